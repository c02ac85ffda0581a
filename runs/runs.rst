.. ----------------------------------------------------------------------------
.. runs.rst
.. Table of layout runs of Sugarberry-TSN
.. ----------------------------------------------------------------------------

========================
Sugarberry-TSN run table
========================

Every layout run that decided something is listed below, with its record.
Slack is at ss_100C_1v60 with ideal clocks up to the clock tree, in the
functional mode unless the row says otherwise. Area is that of the
synthesized netlist, SRAMs included. Overflow and DRC counts stand only
for runs that reached global or detailed routing. WNS and hold are the
worst over the modes and corners that the run timed.

.. table:: Runs

   ====  ==========  =======================  =============================  ========  ========  =========  ========  ========  ==========  =============================
   Run   Date        RTL and settings         Stage reached                  WNS (ns)  TNS (ns)  Hold (ns)  Overflow  DRC       Area (um2)  Record
   ====  ==========  =======================  =============================  ========  ========  =========  ========  ========  ==========  =============================
   r01   2026-12-23  5da3be8, depth 64        detailed placement             -2.093    -247      0.615      --        --        2,598,799   ``r01_first_placement.rst``
   r02   2026-12-23  ca5daa2, depth 48        detailed placement             -0.099    -0.16     0.495      --        --        2,519,270   ``r02_depth48_placement.rst``
   r03   2026-12-23  ca5daa2, depth 48        clock tree, estimated wires    +0.14     0         0.07       --        --        2,519,270   ``r03_clock_tree.rst``
   r04   2026-12-23  b42220c, regions shrunk  global route, no tree          +1.63     0         --         470       --        2,521,962   ``r04_route_overflow.rst``
   r05   2026-12-24  ba8b158, depth 48        detailed route, extracted      +0.574    0         0.091      2,429     0         2,520,051   ``r05_routed_layout.rst``
   r06   2026-12-23  b42220c and 1f7e7c2      clock tree, estimated wires    --        --        --         --        --        2,522,829   ``r06_trunk_insertion.rst``
   r07   2026-12-24  reset bypass removed     detailed placement             +0.285    0         0.470      --        --        2,505,934   ``r07_port_clock_gating.rst``
   r08   2026-12-24  bcae099 on r05           whole sign-off                 pass      0         pass       --        --        2,520,051   ``r08_first_signoff.rst``
   r09   2026-12-24  3f67533, sign-off fixes  ECO route, extracted           +0.301    0         0.122      770       0         2,505,934   ``r09_signoff_fixes.rst``
   r10   2026-12-24  4fc6a62, trees rebuilt   whole flow, sign-off slack     +0.596    0         0.154      2,326     0         2,516,279   ``r10_idle_and_trees.rst``
   r11   2026-12-24  4fc6a62, outline fixed   whole sign-off                 pass      0         pass       2,326     0         2,516,279   ``r11_frozen_signoff.rst``
   r12a  2026-12-24  placed G1, G2 tops       clock tree, estimated          --        --        --         --        --        2,516,279   ``r12a_placed_subtree.rst``
   r12b  2026-12-24  trunk in 2 segments      detailed route, extracted      --        --        --         2,412     --        2,516,279   ``r12b_trunk_segments.rst``
   r12c  2026-12-24  leaves of 30, 0.24 ns    clock tree, estimated          --        --        --         --        --        2,516,279   ``r12c_leaf_clusters.rst``
   r13   2026-12-24  r11 layout, idle power   final, extracted               --        --        --         --        --        2,516,279   ``r13_idle_extracted.rst``
   r14a  2026-12-24  467a211, port gates      final, idle power              --        --        --         --        0         2,507,326   ``r14_port_gates.rst``
   r14b  2026-12-24  6545b94, FIFO words      final, idle power              --        --        --         --        0         2,474,903   ``r14_port_gates.rst``
   r14c  2026-12-24  791a2a5, explicit gates  whole sign-off, stopped        +0.471    0         0.134      4,668     0         2,478,387   ``r14_port_gates.rst``
   r14d  2026-12-24  4039414, nested trees    final, extracted               --        --        --         --        0         2,478,387   ``r14_port_gates.rst``
   r14e  2026-12-24  24b4c26, second ECO      whole sign-off                 +0.894    0         0.139      --        0         2,478,387   ``r14_port_gates.rst``
   r14f  2026-12-24  284f68a, slew margin     final, extracted               +0.818    0         0.140      --        0         2,478,387   ``r14_port_gates.rst``
   r15a  2026-12-25  port leaves 0.25 ns      ECO, stopped                   --        --        --         4,664     --        2,478,387   ``r15_port_leaves.rst``
   r15b  2026-12-25  ECO routed rounds        final, extracted               +0.745    0         --         4,664     0         2,478,387   ``r15_port_leaves.rst``
   r15c  2026-12-25  repeaters at 1.0 ns      final, sign-off partial        +0.745    0         0.134      4,664     0         2,478,387   ``r15_port_leaves.rst``
   r15d  2026-12-25  port leaves 0.12 ns      final, extracted               --        --        --         5,046     0         2,478,387   ``r15_port_leaves.rst``
   r15e  2026-12-25  0884529, repeaters 0.95  sign-off partial               +0.521    0         0.129      5,046     0         2,478,387   ``r15_port_leaves.rst``
   r15f  2026-12-25  2fca51c, via resistance  release run                    +0.518    0         0.132      5,046     0         2,478,387   ``r15_port_leaves.rst``
   r15g  2026-12-25  b4d6294, as r15f         release run, SIGNOFF PASS      +0.518    0         0.132      5,046     0         2,478,387   ``r15_port_leaves.rst``
   r16a  2026-12-25  3167a82, inverter trunk  detailed route, extracted      --        --        --         --        --        2,478,771   ``r16_inverter_trunk.rst``
   r16b  2026-12-25  21cb448, A1 balanced     final, extracted               +0.902    0         0.139      1,636     0         2,478,771   ``r16_inverter_trunk.rst``
   r16c  2026-12-25  d477f00, as r16b         release run, SIGNOFF PASS      +1.087    0         0.135      1,636     0         2,478,771   ``r16_inverter_trunk.rst``
   r17   2026-12-25  regions, spines, leaves  clock tree, estimated wires    --        --        --         --        --        2,478,771   ``r17_power_placement.rst``
   r17a  2026-12-25  d5fc997 and restitch     final, extracted               +0.415    0         0.130      1,349     0         2,478,771   ``r17_power_placement.rst``
   r17b  2026-12-25  G1 0.86, slew aims 0.3   final, extracted               --        --        --         1,285     0         2,478,771   ``r17_power_placement.rst``
   r17c  2026-12-25  copies 13, 5, 3, 3       final, extracted               --        --        --         --        0         2,478,771   ``r17_power_placement.rst``
   r17d  2026-12-25  clkinv_8 leaves          final, extracted               --        --        --         --        0         2,478,771   ``r17_power_placement.rst``
   r17e  2026-12-25  0c1a336, G3 2 copies     final, extracted               +0.586    0         0.158      1,541     0         2,478,771   ``r17_power_placement.rst``
   r18a  2026-12-26  trunk course, 0.2 aims   final, extracted               --        --        --         --        --        2,478,771   ``r18_closure.rst``
   r18b  2026-12-26  8cc2082, slew rules      final, extracted               --        --        --         --        --        2,478,771   ``r18_closure.rst``
   r18c  2026-12-26  met3 default spacing     routed, trunk report           --        --        --         --        --        2,478,771   ``r18_closure.rst``
   r18d  2026-12-26  e9a4c1f, met3 default    final, extracted               +0.655    0         0.114      1,128     0         2,478,771   ``r18_closure.rst``
   r18e  2026-12-26  7701c11, x8 leaves       final, extracted               --        --        --         --        --        2,478,771   ``r18_closure.rst``
   r18f  2026-12-26  08e9f7a, as r18d         release run, SIGNOFF PASS      +0.856    0         0.128      1,128     0         2,478,771   ``r18_closure.rst``
   r19a  2026-12-26  0228e2a, rebuilt         final, repair timing           +0.66     0         --         1,128     0         2,478,771   ``r19_port_faults.rst``
   r19b  2026-12-26  12dcded, faults mended   final, sign-off partial        +1.171    0         0.109      1,497     0         2,478,047   ``r19_port_faults.rst``
   r19c  2026-12-26  ca9ac81, gate copy ties  whole sign-off, stopped        +0.982    0         0.091      1,374     0         2,478,047   ``r19_port_faults.rst``
   r19d  2026-12-26  2bf1fd0, no latches      whole sign-off                 +1.207    0         0.095      1,229     0         2,478,047   ``r19_port_faults.rst``
   r19e  2026-12-26  e9bdd87, as r19d         release run, SIGNOFF PASS      +1.207    0         0.095      1,229     0         2,478,047   ``r19_port_faults.rst``
   r20a  2026-12-26  c103e87, model tables    release run, SIGNOFF PASS      +1.207    0         0.095      1,229     0         2,478,047   ``r20_timing_model.rst``
   r21a  2026-12-26  e9907d1, block count     final, trunk report failed     --        --        --         1,010     0         2,474,899   ``r21_bulk_free.rst``
   r21b  2026-12-26  171d09a, far registers   final, trunk report            --        --        --         1,022     0         2,474,899   ``r21_bulk_free.rst``
   r21c  2026-12-26  0471d9f, leaf groups     final, trunk report            --        --        --         1,052     0         2,474,899   ``r21_bulk_free.rst``
   r21d  2026-12-26  cc3c103, as r21c         whole sign-off                 +1.242    0         0.111      1,052     0         2,474,899   ``r21_bulk_free.rst``
   r21e  2026-12-26  51ee26a, as r21c         release run, SIGNOFF PASS      +1.242    0         0.111      1,052     0         2,474,899   ``r21_bulk_free.rst``
   r22a  2026-12-26  c99fa0d, freed words     final, clock pins over at tt   --        --        --         933       --        2,480,965   ``r22_exact_room.rst``
   r22b  2026-12-26  62d2c8d, tree-net split  final, trunk report            --        --        --         863       0         2,480,965   ``r22_exact_room.rst``
   r22c  2026-12-26  0e195c7, as r22b         whole sign-off                 +0.733    0         0.122      863       0         2,480,965   ``r22_exact_room.rst``
   r22d  2026-12-27  9a0cc41, as r22b         release run, SIGNOFF PASS      +0.733    0         0.122      863       0         2,480,965   ``r22_exact_room.rst``
   r23a  2026-12-27  f99d02d, handshake       final, trunk report            --        --        --         811       0         2,476,175   ``r23_freed_handshake.rst``
   r23b  2026-12-27  5bff7d3, as r23a         whole sign-off                 +0.955    0         0.126      811       0         2,476,175   ``r23_freed_handshake.rst``
   r23c  2026-12-27  2522a1f, as r23a         release run, SIGNOFF PASS      +0.955    0         0.126      811       0         2,476,175   ``r23_freed_handshake.rst``
   ====  ==========  =======================  =============================  ========  ========  =========  ========  ========  ==========  =============================
