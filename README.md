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

![Routed layout, run r18d](doc/images/layout_r18d.png)

The picture is the routed layout of run r18d (commit e9a4c1f), the layout
of release 1.2, drawn by `make picture-final` (`flow/picture.tcl`) from
the final DEF: the SRAM rows north and south, the logic band between them,
the power straps on met4 and met5. The congestion map of its global route
is in `doc/images/congestion_r18d.png` (`scripts/congestion_map.py`).

## RTL and outline

The RTL was frozen at commit 4fc6a62 for run r11. It changed twice after
that. For idle power (run r13's report), each transmit and receive port
now sits behind a clock gate of its own, with always-on twins for the
logic that must see edges at idle, a capture stage on the MAC receive
inputs, word gates on the receive FIFOs and explicit gates on the
`clk_tx` settings and the window timer (Sugarberry-TSN specification,
section 10; design review R21 to R29). For the clk_core insertion (the
trunk report of release 1.0 and run r16), the window timer's gate takes
`clk_core` at a tap of its own instead of `clk_a1` (commit 90978e6); the
bench passes unchanged. Later RTL changes need a reason from a report, a
review or a failing test.

The outline stayed fixed (`core_size` in `flow/settings.tcl`), which
`make utilisation` checks on the final layout.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,900.76 | 1,936.64 | 5,617,728 |
| Core | 2,896.16 | 1,931.20 | 5,593,064 |

The netlist (68,171 cells, 2,478,771 um2 with the SRAMs) uses 44.3% of the
core.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Run r18d is the
layout of commit e9a4c1f, release 1.2: the clk_core trunk on release 1.1's
course with a placement keep-out, branches balanced on a global route of
the tree stage, the tap delay cells trimmed on the routed database, and
every net that drives clock pins held to 0.2 ns at ss
(`runs/r18_closure.rst`). Its whole sign-off with `--record` (commit
08e9f7a renews `runs/signoff.csv` from it) gave the sign-off figures, and
its release run is run r18f.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core, func | 12.0 ns, slack >= 0 | sign-off: worst setup slack +0.856 ns, hold +0.128 ns, over both modes and every corner; the flow's routed timing reads +0.655 ns, hold +0.114 ns | r18d, e9a4c1f | met |
| clk_tx, clk_rx0, clk_rx1, func | 16.0 ns, 15.998 ns | met in the same report | r18d | met |
| shift mode, all clocks | 40.0 ns | met in the same report (setup +14.229 ns) | r18d | met |
| Host transmit rate | >= 2,600 Mb/s | 2,669.2 Mb/s | bench `workload` | met |
| Host receive rate | >= 2,600 Mb/s | 2,666.7 Mb/s | bench `workload` | met |
| Launch latency | <= 4 clk_tx cycles | asserted on every launch of every run, with launches staged exactly four cycles ahead on idle ports | bench | met on RTL |
| Cells | 74,000 (locked), estimate about 37,000 (requirements) | 68,171 at QUEUE_DEPTH 48 by the synthesis report, 1.84 times the estimate, by unit in the Sugarberry-TSN specification, section 1.4 | synthesis of 90978e6, `make unit-size` | met (locked limit) |
| Outline | 1.5:1, 45% starting utilisation | fixed at 2,896.16 x 1,931.20 um core, 44.3% at synthesis | `make utilisation` | met |
| clk_core tree | insertion <= 3.5 ns, skew <= 0.5 ns per region, <= 0.7 ns domain | insertion 3.222 ns at ss, 1.793 ns at tt, 1.219 ns at ff; skew 0.358 ns in a region (G1), 0.385 ns across the domain at ss; trunk segments routed at 0.994, 1.019 and 1.006 of their course | `make trunk-report`, r18d | met |
| Port registers | within 0.5 ns of the clock's mean | sign-off at ss: clk_core 0.175 ns, clk_tx 0.127 ns, clk_rx0 0.116 ns, clk_rx1 0.160 ns | sign-off clocks, r18d | met |
| Gated share of core flops | >= 90% | 92.3% (9,433 of 10,216) | `make gated-share`, r18d | met |
| Idle power | <= 15% of full load | 11.1% (6.873 of 61.691 mW, tt, final layout of r18d with extracted wires; 13.3% on r16b) | `make idle-power`, r18d | met |
| Coverage | 90% of lines and branches | 98.2% of lines, 96.1% of branches | sign-off coverage, r18d | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20; survivors 17 and 21 change no output, as argued in `doc/mutant_survivors.rst` | sign-off mutants, r18d | met |
| Resets | each sentence of the requirements on resets tested | the `resets` run holds each reset alone in mid-traffic, an access in the first cycle after each reset, resets of 128 ns alone and together, eight at random times, resets over the snapshot handshake, and resets with every port idle | bench | met on RTL, with the gaps listed below |
| Routing | no DRC, no antenna violation | 0 router violations, 0 antenna violations; sign-off routing, antenna, DRC and LVS pass | r18d | met |
| Electrical | Liberty's slew and capacitance | no pin over the slew, capacitance or fanout limits at any corner; clock pins at most 145.98 ps at tt against 150 ps | sign-off electrical and clocks, r18d | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks pass (among them lock, slack, clocks, electrical, crossings, equivalence, RTL match, gate-level simulation, bench, coverage, mutants, power, IR drop 0.26%, routing, antenna, DRC with the SRAMs as black boxes and no density check, LVS, goals with the die area, record); every script of `make signoff` passes | release run r18f, 08e9f7a | met |

## State

Closed in release 1.2 (commit 08e9f7a): the specification, interface
description, design review table and integration notes; the RTL of every
unit at full size; the recovery protocol models; the self-checking bench
(twelve runs, all passing, with the reset tests and the idle-port cases of
the port gates); constraints for `func` and `shift`; synthesis and its size
by unit; the floorplan with placement regions for every unit and a keep-out
along the clk_core trunk, power grid, scan swap, global placement, location
stitching of eight scan chains, detailed placement, the clock trunk, the
port-clock spines and the trees, the chains stitched again from the
arrivals of the balanced tree, routing and GDS, with timing met in both
modes at every corner; the clk_core insertion within 3.5 ns at ss (3.222
ns), with skew within its limits and every trunk segment within 10% of its
course; every clock pin within 150 ps at tt; equivalence of the stitched
netlist to the RTL and of the tree stage's netlist to the stitched one;
coverage; the scan shift simulation on the final netlist, also with every
clock gate cell but the always-on twins closed, and the gate copy check;
the four-state simulation, the gated share and the utilisation of the
outline; idle power within 15% of full load (11.1%); the electrical limits
and the port skew in sign-off; the hand-off views with their read-back;
and the landing checks in CI.

Release 1.2 (commit 08e9f7a, layout of run r18d). The release run,
`make signoff SIGNOFF_FLAGS=--release` once in a clean clone with the
locked limits beside it (run r18f, 74 minutes, layout included), gave
SIGNOFF PASS with 30 checks passed, the record among them, and every
project script of the target passed: the trunk report in both modes at
every corner, the tree stage's equivalence and its bad case, the scan
shift of all eight chains, also with the gates closed and on its three bad
cases, the gate copy check and its bad case, the four-state simulation,
the gated share, idle power, the utilisation and the views' read-back. Its
final DEF equals that of r18d byte for byte. Release 1.2 holds every figure
of release 1.1 and improves on it in clock-network power (24.55 against
29.08 mW) and standard-cell area (1,031,212 against 1,062,375 um2); it
replaces release 1.1 (commit d477f00). The pending list is empty.

Release 1.2 against release 1.1, with the aims of the recovery. Figures of
r16b and r17e are from their records; those of r18d from `make
idle-power`, `make clock-network`, `make hold-buffer-ends`, `make
utilisation`, the trunk report and the timing models (`make views`) on its
final layout, and from its sign-off.

| Figure | Aim | r16b (release 1.1) | r17e | r18d (release 1.2) | State |
|---|---|---|---|---|---|
| Clock network at full load, tt | at most 21.8 mW | 29.08 mW | 22.21 mW | 24.55 mW | improved on 1.1; aim missed by 2.75 mW (r18e: 22.83 mW, not taken) |
| Clock network at idle, tt | at most 7.5 mW | 6.91 mW | 4.79 mW | 4.97 mW | met |
| Idle power against full load | at most 15% | 13.3% | 11.4% | 11.1% (6.873 of 61.691 mW) | met |
| Port-clock insertion at ss, views | at most 3.5 ns | 5.589, 4.281, 4.874 ns | 3.415, 2.895, 3.504 ns | clk_tx 3.167, clk_rx0 2.704, clk_rx1 2.971 ns | met |
| Hold buffers at scan data inputs | at most 267 | 2,666 of 2,954 | 340 of 822 | 272 of 561 | missed by 5 |
| Standard-cell area | below 1,062,375 um2 | 1,062,375 um2 | 1,032,754 um2 | 1,031,212 um2 (85,184 cells) | met |
| clk_core latest flop at ss, trunk report | at most 3.5 ns | 3.224 ns | 3.640 ns | 3.222 ns | held |
| Trunk segments, routed against course | within 10% | 1.031, 1.089, 1.002 | 1.002, 1.094, 1.127 | 0.994, 1.019, 1.006 | held |
| Clock pins at tt, sign-off | at most 150 ps | passed | 210.23 ps, 583 over | 145.98 ps, 0 over | held |
| Setup and hold, sign-off | 0 or more | +1.087, +0.135 ns | +0.758, +0.143 ns | +0.856, +0.128 ns | held |
| Total power, sign-off workload | -- | 97.91 mW | 91.83 mW | 93.51 mW (clock 19.99 mW) | -- |

Release 1.2 took runs r18a to r18e (record `runs/r18_closure.rst`). The
trunk went back to release 1.1's course with a placement keep-out, the
tree stage balances its branches on a global route instead of placement
estimates, the tap delay cells of the latest branch are trimmed on the
routed layout, and every net that drives clock pins is held to 0.2 ns at
ss (leaves raised to the x16 cell where needed, directly driving gates
split into copies on the same enables). The met3 trunk at double width
jogged at every power strap and took segment 2 to 1.102 of its course on
r18b and r18c, so met3 keeps the default rule. Run r18e, which first took
every leaf to the x8 cell, drew 22.83 mW in its clock network (3.424 ns
latest flop), but its restitch placed one lock-up latch that the tree
stage's equivalence could not pair; it was neither signed off nor taken.

Open items:

- Clock network power at full load: 24.55 mW on r18d against the aim of
  21.8 mW. The 251 split gate copies (sdlclkp_4) and the x16 leaves that
  hold the clock pins to 0.2 ns cost most of what r17e had saved; the
  best figure seen is r18e's 22.83 mW.
- Hold buffers at scan data inputs: 272 against the aim of 267.
- Clock pins at tt reach 145.98 ps against 150 ps, a margin of 4 ps.
- The receive FIFOs' word-gate trees and some clk_tx trees end on
  clkbuf_16 leaves of seven to eight loads on average, which the tree
  builder chose (r18e took them to clkbuf_8).
- Findings of the closure's review left open (design review R53, R60 to
  R63, R65, R66 and R69): the trim's step of taking a cell out is not
  timed for setup, SRAM-only copies are not trimmed with their region,
  the restitch is not run again after the trim, the load that split gates
  put on a twin's output is not checked, the leaf raise is one pass, no
  crosstalk analysis was run, and the scan order does not weigh where two
  branches part.
- Design review R49: the read port of `u_hist0` lies in the G4 region.
- The tree stage's netlist is proved against the stitched one, not against
  the RTL. The proof pairs registers by name and assumes that the copies of
  a clock gate power up alike (Sugarberry-TSN tools, section 3).
- The south macro row faces the die edge with its 73-pin side, which
  detours wires round the row (run r15's record). The global route
  overflowed by 1,128 tracks on r18d (1,636 on r16b).

Gaps of the tests: the one-byte end beat of a frame already being
forwarded is not reached, a receive frame in the first cycle after a core
reset is not tested, and the record FIFO crossing is not swept edge by
edge. Of the port-gate cases, resetting the transmit hold register to 0
and moving a receive FIFO's write-side synchroniser onto the gated clock
pass every run, and no case isolates a frame that needs exactly the
staging room just freed (design review R21, R28, R29). The views check
pins and obstructions of the abstract but routes nothing to the block, so
antennas on nets across its edge are not judged. Sign-off mutants 17 and 21
survive every run; `doc/mutant_survivors.rst`
argues, edge by edge, that neither changes an output of the block, so they
stand as listed misses.

The figures of the targets table and of release 1.2's table come from run
r18d, its sign-off with `--record` and its release run r18f (records in
`runs/`), at the commits named.

## Building and testing

The test command is `make ci` (CI runs it through `.ci/run`). It builds the
documents, runs the sign-off groups that need only the sources (lock,
design, bench, coverage and mutants), runs the flow through global placement and
stitching, checks the placed design against the floorplan and scan targets
(and shows that check failing on a bad case), proves the stitched netlist
equal to the RTL, runs the early sign-off on the placed DEF, and runs the
scan shift (also with every gate but the always-on twins closed), the gate
copy, four-state, gated-share and utilisation checks, each also on a bad
case that it must fail (a regional gate, a port gate and an inferred gate
for the run with the gates closed). It
ends with a line `N passed, N failed`. A clean run took 14.1 minutes here
(21 passed, commit 08e9f7a).

`make signoff` rebuilds every result from synthesis to GDS (`make final`,
about 13 minutes at four threads), writes the feed points of the power
check from the final DEF, runs the whole sign-off and then the project's
own checks: the trunk report at every corner and mode, the proof of the
tree stage's netlist against the stitched one and its bad case,
the scan shift simulation of the final netlist (with the chain lengths
that the tree stage logged when it stitched the chains again), also with the gates
closed and on that run's three bad cases, the gate copy check and its bad case,
the four-state simulation,
the gated share, idle power on the typical extraction of the routed wires,
the utilisation of the outline, and the hand-off views with their
read-back. `SIGNOFF_FLAGS=--release` applies the release bars. The whole
sign-off of r18d took 47 minutes here, and its release run from a clean
clone, layout included, 74 minutes (70 for release 1.1).

Other targets: `make synth`, `make floorplan`, `make place` (through
detailed placement, with timing per mode), `make final` (to the GDS and the
final DEF and netlist), `make equivalence-tree` (the tree stage's netlist
against the stitched one, register by register, after the stitched
netlist's proof against the RTL) and `make equivalence-tree-bad-case` (one
NAND of a copy turned into a NOR, which must not pass), `make trunk-report`, `make idle-power`,
`make picture-final`, `make picture`, `make bench`, `make views` (the hand-off views into `build/sugarberry_tsn/handoff/`), `make views-check` (their read-back), `make hold-buffer-ends`
(where the hold buffers of a stage end, `HOLD_STAGE=route` or `eco`), `make unit-size`
(cells and flops by unit from the synthesis netlist, written into
`doc/unit_size.rst`),
`make unit-nets` (nets between units, SRAM ports and pins, which place
the regions), `make clock-network` (clock cells, leaf nets and loads of each
clock, `CLOCK_STAGE=cts` or `eco`),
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
| `doc/` | specification, interface description, design review, integration notes, surviving mutants |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/` | cases written by the project (`tests/cases/`) |
