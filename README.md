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

![Routed layout, run r05](doc/images/layout_routed.png)

The picture is the routed layout of run r05 (flow of commit bcae099 on the
RTL of ba8b158), drawn by `make picture` (`flow/picture.tcl`) from the final
DEF: the SRAM rows north and south, the logic band between them, the power
straps on met4 and met5. The congestion map of its global route is in
`doc/images/congestion_routed.png`.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. The routed figures
are of run r05, whose RTL (ba8b158) predates the last RTL change
(3f67533, reset synchronisers without a test-mode bypass); the layout of
that RTL is not routed yet.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core, func | 12.0 ns, slack >= 0 | +0.764 ns setup at ss, +0.091 ns hold at ff, extracted; sign-off slack check passed on this layout | r05, bcae099 | met on r05 |
| clk_tx, func | 16.0 ns | +0.574 ns setup at ss, extracted | r05, bcae099 | met on r05 |
| clk_rx0, clk_rx1, func | 15.998 ns | +3.912, +3.582 ns setup at ss, extracted | r05, bcae099 | met on r05 |
| shift mode, all clocks | 40.0 ns | at least +14.1 ns setup; hold as in func | r05, bcae099 | met on r05 |
| Placement within 5% of the period | clk_core >= -0.6 ns, ports >= -0.8 ns | -0.099 ns, +1.103 ns (r02); +0.285 ns, +1.358 ns (r07) | r02, r07 | met |
| Host transmit rate | >= 2,600 Mb/s | 2,669.2 Mb/s | bench `workload`, 9fda0de | met |
| Host receive rate | >= 2,600 Mb/s | 2,666.7 Mb/s | bench `workload`, 9fda0de | met |
| Launch latency | <= 4 clk_tx cycles | asserted on every launch of every run | bench, e98b4b3 | met on RTL |
| Cells | about 37,000 (requirements), 74,000 (locked) | 71,007 at QUEUE_DEPTH 48 (70,002 at r07) | queue-depth synthesis, r07 | see open items |
| Outline | 1.5:1, 45% starting utilisation | 2,899.84 x 1,933.92 um core, 49.9% after routing (r05) | r02, r05 | met |
| clk_core tree | insertion <= 3.5 ns, skew <= 0.5 ns per region, <= 0.7 ns domain | insertion 4.96 ns at ss (2.69 at tt, 1.77 at ff); skew 0.276 ns in a region, 0.316 ns across the domain; gate-enable slack >= 6.12 ns | `make trunk-report`, r05 | open: insertion at ss |
| Gated share of core flops | >= 90% | 92.3% (9,433 of 10,216) on the placed design | `make gated-share`, r07 | met on the placed design |
| Scan chains | eight chains flushed | all eight shift 40 bits through unchanged (17,769 flops) | `make scan-shift`, r07 | met on the stitched netlist |
| Control outputs after reset | never unknown | none unknown on the RTL and the synthesized netlist | `make four-state`, r07 | met |
| Coverage | 90% of lines and branches | 97.7% of lines, 95.9% of branches | sign-off coverage, 3f67533 | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30 (90%), 20 of 20 (100%) | sign-off mutants, 3f67533 | met |
| Idle power | <= 15% of full load | 17.5% (8.66 of 49.49 mW, tt, placed netlist, estimated wires) | `make idle-power`, r07 | open |
| Static IR drop | <= 3% per rail | not measured: the final netlist of r05 could not be read | sign-off, r05 | open |
| Routing and decks | no DRC, no antenna violation, LVS clean | 0 router violations; sign-off antenna, DRC (kit's KLayout deck) and LVS pass | r05, r08 | met on r05 |
| Sign-off | SIGNOFF PASS | first whole run on r05: 19 checks pass (slack, clocks, DRC, LVS among them); netlist checks, electrical, parasitics and the router check open; see `runs/r08_first_signoff.rst` | r08 | open: SIGNOFF FAIL on stale pending rows, now renewed |

## State

Closed: the specification, interface description, design review table and
integration notes; the RTL of every unit at full size; the recovery protocol
models; the self-checking bench (eleven runs, all passing); constraints for
`func` and `shift`; synthesis; the floorplan, power grid, scan swap, global
placement, location stitching of eight scan chains, detailed placement, the
clock trunk and trees, routing and GDS, with routed timing met in both modes
at ss and ff; equivalence of the
stitched netlist with the RTL; coverage; the scan shift simulation, the
four-state simulation and the gated share; and the landing checks in CI.

Open: clock insertion (4.96 ns on r05, 5.36 ns on r09, against 3.5 ns at
ss), idle power (17.5% against 15%), the sign-off items listed in
`signoff/pending`, and RTL freeze. Run r09 rebuilt the layout of the latest
RTL (3f67533) with the faults of the first sign-off run fixed (a legal final
netlist, the scan_en tree and port buffers, the trunk nets' parasitics):
timing meets in both modes at ss and ff (worst setup +0.301 ns, hold
+0.122 ns), and sign-off's structure and parasitics checks pass on it, but
one clk_core tree buffer still breaks slew and capacitance, and the whole
sign-off has not been run on it.
`signoff/pending` lists every open sign-off item with its figure. The design
is not signed off.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It builds the
documents, runs the sign-off groups that need only the sources (lock,
design, bench, coverage and mutants), runs the flow through global placement and
stitching, checks the placed design against the floorplan and scan targets
(and shows that check failing on a bad case), proves the stitched netlist
equal to the RTL, runs the early sign-off on the placed DEF, and runs the
scan shift, four-state and gated-share checks, each also on a bad case that
it must fail. It ends with a line `N passed, N failed`. A clean run took
16 minutes here.

Other targets: `make synth`, `make floorplan`, `make place` (through
detailed placement, with timing per mode), `make picture`, `make bench`,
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
