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

![Placed layout, run r02](doc/images/layout_placed.png)

The picture is the placed layout of run r02 (commit ca5daa2), drawn by
`make picture` (`flow/picture.tcl`): the SRAM rows north and south, the
logic band between them, and the power straps on met4 and met5.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Timing figures are
placed, with ideal clocks, until the clock-tree stage lands.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core, func | 12.0 ns, WNS >= 0 | -0.099 ns placed (TNS -0.16 ns) | r02, ca5daa2 | open: no clock tree or routing yet |
| clk_tx, func | 16.0 ns | +1.756 ns placed | r02, ca5daa2 | open: not routed |
| clk_rx0, clk_rx1, func | 15.998 ns | +3.965, +1.103 ns placed | r02, ca5daa2 | open: not routed |
| shift mode, all clocks | 40.0 ns | +13.254 ns worst setup, +0.495 ns hold, placed | r02, ca5daa2 | open: not routed |
| Placement within 5% of the period | clk_core >= -0.6 ns, ports >= -0.8 ns | -0.099 ns, +1.103 ns | r02, ca5daa2 | met |
| Host transmit rate | >= 2,600 Mb/s | 2,669.2 Mb/s | bench `workload`, 9fda0de | met |
| Host receive rate | >= 2,600 Mb/s | 2,666.7 Mb/s | bench `workload`, 9fda0de | met |
| Launch latency | <= 4 clk_tx cycles | asserted on every launch of every run | bench, 9fda0de | met on RTL |
| Cells | about 37,000 (requirements), 74,000 (locked) | 71,007 at QUEUE_DEPTH 48 | queue-depth synthesis | see open items |
| Outline | 1.5:1, 45% starting utilisation | 2,943 x 1,961 um, 51.6% after legalisation | r02, ca5daa2 | met |
| clk_core tree | insertion <= 3.5 ns, skew <= 0.5 ns per region, <= 0.7 ns domain | not built | -- | open |
| Gated share of core flops | >= 90% | not measured | -- | open |
| Idle power | <= 15% of full load | not measured | -- | open |
| Static IR drop | <= 3% per rail | not measured | -- | open |
| Sign-off | SIGNOFF PASS | lock, design and bench pass; the rest not run | 9fda0de | open |

## State

Closed: the specification, interface description, design review table and
integration notes; the RTL of every unit at full size; the recovery protocol
models; the self-checking bench (eight runs, all passing); constraints for
`func` and `shift`; synthesis; the floorplan, power grid, scan swap, global
placement, location stitching of eight scan chains and detailed placement,
with placed timing within 5% of the period in both modes; equivalence of the
stitched netlist with the RTL; and the landing checks in CI.

Open: the clock trunk and trees, routing, GDS, the whole sign-off run and the
project's own sign-off scripts (scan shift simulation, four-state
simulation, trunk report, gated share, idle power); coverage; RTL freeze.
`signoff/pending` lists every open sign-off item with its figure. The design
is not signed off.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It builds the
documents, runs the sign-off groups that need only the sources (lock,
design, bench and mutants), runs the flow through global placement and
stitching, checks the placed design against the floorplan and scan targets
(and shows that check failing on a bad case), proves the stitched netlist
equal to the RTL, and runs the early sign-off on the placed DEF. It ends with
a line `N passed, N failed`.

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
