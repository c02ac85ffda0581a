# Sugarberry-TSN

Sugarberry-TSN is the scheduled talker and listener engine for two redundant
Gigabit TSN ports of an industrial motion-controller SoC. On transmit it
turns a table of 256 streams into launch times in a sorted queue, fetches
each frame from DMA in segments into a staging buffer per port, and releases
it onto the port's 16-bit MAC client when the 64-bit PTP time reaches its
launch time and the port's 802.1Qbv gate is open, with an 802.1CB R-tag on
replicated streams. On receive it removes the R-tag, drops duplicates by
802.1CB vector recovery and interleaves both ports onto a 64-bit stream to
DMA. It is one flat level, `sugarberry_tsn`, in sky130hd with eight SRAM
macros, timed at 83.3 MHz (ss, 1.60 V, 100 C) with four clocks and four
regionally gated branches of the core clock.

![Routed layout, run r11](doc/images/layout_routed.png)

The picture is the routed layout of run r11 (flow of commit ffd22fd on the
frozen RTL of 4fc6a62), drawn by `make picture-final` (`flow/picture.tcl`)
from the final DEF: the SRAM rows north and south, the logic band between
them, the power straps on met4 and met5. The congestion map of its global
route is in `doc/images/congestion_routed.png`.

## RTL freeze

The RTL is frozen at commit 4fc6a62. The last changes gave the registers
that ran at idle clean enables, so that synthesis gates their clocks (the
idle-power report of run r09), and the bench gained the `resume` run for
the two mutants that the change left uncaught. Later RTL changes need a
reason from a report, a review or a failing test.

The freeze fixes the outline (`core_size` in `flow/settings.tcl`), which
`make utilisation` checks on the final layout.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,900.76 | 1,936.64 | 5,617,728 |
| Core | 2,896.16 | 1,931.20 | 5,593,064 |

The frozen netlist (72,254 cells, 2,516,279 um2 with the SRAMs) uses 45.0%
of the core, and the final layout of run r11 49.9% (standard cells without
fill, taps and diodes, and the SRAMs).

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Runs r10 and r11
are the same layout (the rebuild with the outline fixed gave the same DEF
byte for byte); the whole sign-off run is on r11.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core, func | 12.0 ns, slack >= 0 | worst setup slack +0.596 ns, hold +0.154 ns over every mode and corner (sign-off, extracted) | r11, whole sign-off | met |
| clk_tx, clk_rx0, clk_rx1, func | 16.0 ns, 15.998 ns | passed in the same check | r11 | met |
| shift mode, all clocks | 40.0 ns | passed in the same check | r11 | met |
| Host transmit rate | >= 2,600 Mb/s | 2,669.2 Mb/s | bench `workload`, sign-off goals of r11 | met |
| Host receive rate | >= 2,600 Mb/s | 2,666.7 Mb/s | bench `workload`, sign-off goals of r11 | met |
| Launch latency | <= 4 clk_tx cycles | asserted on every launch of every run | bench, e98b4b3 | met on RTL |
| Cells | 74,000 (locked), estimate about 37,000 (requirements) | 72,254 at QUEUE_DEPTH 48 by the synthesis report (sign-off counts 72,246), 1.95 times the estimate, by unit in the Sugarberry-TSN specification, section 1.4 | synthesis of 4fc6a62, `make unit-size` | met (locked limit) |
| Outline | 1.5:1, 45% starting utilisation | frozen at 2,896.16 x 1,931.20 um core, 45.0% at synthesis, 49.9% routed | r11, `make utilisation` | met |
| clk_core tree | insertion <= 3.5 ns, skew <= 0.5 ns per region, <= 0.7 ns domain | insertion 4.69 ns at ss (2.56 at tt, 1.67 at ff); skew 0.254 ns in a region, 0.279 ns across the domain; gate-enable slack >= 6.79 ns; clock-path slew <= 0.471 ns. Three further attempts missed: placed subtree tops 4.51 ns (tree stage), two trunk segments 4.59 ns routed, wider leaves 4.46 ns (tree stage) | `make trunk-report`, r10; attempts r12a to r12c | open: insertion at ss |
| Port registers of the port clocks | within 0.5 ns of the clock's mean | within 0.12 ns after the tree; sign-off clock check passes | r10, r11 | met |
| Gated share of core flops | >= 90% | 92.3% (9,433 of 10,216) | `make gated-share`, r11 final | met |
| Scan chains | eight chains flushed | all eight shift 40 bits through unchanged (17,769 flops) | `make scan-shift`, r11 final netlist | met |
| Control outputs after reset | never unknown | none unknown on the RTL and the synthesized netlist | `make four-state`, r11 | met |
| Coverage | 90% of lines and branches | 98.1% of lines, 96.4% of branches | sign-off coverage with the reset tests, bcaae6d | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 26 of 30 (86.7%), 19 of 20 (95%); 27 of 30 and 20 of 20 at 3a52c3e before the reset tests, the cause of the difference not found | sign-off mutants, bcaae6d | met |
| Resets | each sentence of the requirements on resets tested | the `resets` run holds each reset alone in mid-traffic, an access in the first cycle after each reset, resets of 128 ns alone and together, eight at random times, and resets over every edge of the time snapshot handshake; all pass | bench, bcaae6d | met on RTL, with the gaps listed below |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, read back | `make views` and `make views-check` on the layout of r11: abstract placed as a macro, GDS layers and SRAMs, Liberty port timing within 0.010 ns of flat timing at ss, tt and ff (worst 0.0070 ns at ss), SDC with no unmatched object; each check fails on its bad case | views of r11, 4bfc060 | met |
| Idle power | <= 15% of full load | 25.0% (16.76 of 67.01 mW, tt, final layout of r11 with extracted wires; 23.3% with wires estimated from placement); the port clocks' ungated trees take 7.29 mW at idle | `make idle-power` with the routed extraction, r13 on the r11 layout | open |
| Routing and decks | no DRC, no antenna violation, LVS clean | 0 router violations; sign-off routing, antenna, DRC (kit's KLayout deck, SRAMs as black boxes, density not checked) and LVS pass | r11 | met |
| Static IR drop | <= 3% per rail | 0.26% VGND, 0.27% VPWR at 102 mW (tt), fed at the 142 met5 strap ends of each rail | sign-off ir, r11 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS: 29 checks pass in both modes (slack, clocks, electrical, crossings, equivalence, RTL match, gate-level simulation, power, IR drop 0.27%, routing, antenna, DRC, LVS among them); see `runs/r11_frozen_signoff.rst` | r11, ffd22fd | passed; the job is not done while the two targets above are open |

## State

Closed: the specification, interface description, design review table and
integration notes; the RTL of every unit at full size, frozen at 4fc6a62;
the recovery protocol models; the self-checking bench (twelve runs, all
passing, with the reset tests); constraints for `func` and `shift`;
synthesis and its size by unit; the floorplan, power grid, scan swap,
global placement, location stitching of eight scan chains, detailed
placement, the clock trunk and trees, routing and GDS, with timing met in
both modes at every corner; equivalence of the stitched and of the final
netlist; coverage; the scan shift simulation on the final netlist, the
four-state simulation, the gated share and the utilisation of the outline;
the hand-off views with their read-back; and the landing checks in CI.

Open, each a row of `signoff/pending` under the project's own key:

- clk_core insertion, 4.69 ns against 3.5 ns at ss (design review R19).
  Three further attempts (runs r12a to r12c) missed it, because each
  clkbuf_16 level costs 0.35 ns or more at ss and the G1 subtree still
  needs four to five levels. The flow keeps the signed-off trunk of r11.
- Idle power, 25.0% against 15% on extracted wires (run r13). The coarse
  port clock gates that would stop the port clocks' trees at idle were
  specified in draft and reviewed (design review R21 to R29, high findings
  on peer chains and gate lists), and are not in the RTL or the
  specification yet.

The whole sign-off of run r11 passes (SIGNOFF PASS), so no sign-off check
stands in that list. The requirements call the job done when sign-off
passes with the trunk and idle-power targets met, which is not the case,
so the job is not done. Release 1.0 has not been taken: its run, from a
clean clone with `make signoff SIGNOFF_FLAGS=--release`, waits for the
idle-power change.

Gaps of the reset tests: the one-byte end beat of a frame already being
forwarded is not reached, a receive frame in the first cycle after a core
reset is not tested, and the record FIFO crossing is not swept edge by
edge. The views check pins and obstructions of the abstract but routes
nothing to the block, so antennas on nets across its edge are not judged.

The figures above come from runs r10 to r13 at commits e15fb8d to
4bfc060; the sign-off figures from run r11 at ffd22fd.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It builds the
documents, runs the sign-off groups that need only the sources (lock,
design, bench, coverage and mutants), runs the flow through global placement and
stitching, checks the placed design against the floorplan and scan targets
(and shows that check failing on a bad case), proves the stitched netlist
equal to the RTL, runs the early sign-off on the placed DEF, and runs the
scan shift, four-state, gated-share and utilisation checks, each also on a
bad case that it must fail. It ends with a line `N passed, N failed`. A
clean run took 13 minutes here (15 passed, commit f501c17).

`make signoff` rebuilds every result from synthesis to GDS (`make final`,
about 20 minutes at four threads), writes the feed points of the power
check from the final DEF, runs the whole sign-off and then the project's
own checks on the final layout: the trunk report at every corner and mode,
the scan shift simulation of the final netlist, the four-state simulation,
the gated share, idle power on the typical extraction of the routed wires,
the utilisation of the outline, and the hand-off views with their
read-back. `SIGNOFF_FLAGS=--release` applies the release bars. The whole
sign-off took about 83 minutes and 30 GB here; run nothing else beside it.

Other targets: `make synth`, `make floorplan`, `make place` (through
detailed placement, with timing per mode), `make final` (to the GDS and the
final DEF and netlist), `make trunk-report`, `make idle-power`,
`make picture-final`, `make picture`, `make bench`, `make views` (the hand-off views into `build/sugarberry_tsn/handoff/`), `make views-check` (their read-back), `make unit-size`
(cells and flops by unit from the synthesis netlist, written into
`doc/unit_size.rst`),
`make model` (the recovery protocol models, outside CI), `make docs`.
Results go to `build/`, which may be a link to a cache folder.

The project needs the installed sign-off command `signoff`, which judges
every level (`signoff/sugarberry_tsn.toml`, with the locked limits in
`signoff/sugarberry_tsn.limits.toml`). Synthesis, the router, the simulator
and the equivalence checker, with their versions and the steps that each
runs, are described in [tools/README.rst](tools/README.rst). The SRAM macros
and standard cells come from the sky130A kit in `$PDK_ROOT`, and the
platform files from the OpenROAD flow scripts in `$FLOW_HOME`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | the top-level bench and its reference model |
| `model/` | Murphi models of the 802.1CB recovery |
| `constraints/` | SDC for `func` and `shift`, by clock and interface |
| `flow/` | layout stages in Tcl and their settings |
| `tools/` | the tool commands, the synthesis script and the tools' notes |
| `scripts/` | landing checks and the floorplan check |
| `signoff/` | sign-off configuration, locked limits and pending items |
| `doc/` | specification, interface description, design review, integration notes |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | cases written by the project (`tests/cases/`) |
