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

![Routed layout, run r16b](doc/images/layout_routed.png)

The picture is the routed layout of run r16b (commit 21cb448), drawn by
`make picture-final` (`flow/picture.tcl`) from the final DEF: the SRAM rows
north and south, the logic band between them, the power straps on met4 and
met5. The congestion map of its global route is in
`doc/images/congestion_routed.png` (`scripts/congestion_map.py`).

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
measured figure, with the run and commit that gave it. Run r16b is the
layout of commit 21cb448: a clk_core trunk of clkinv_16 inverters, each
regional gate copied at its flop clusters, and every branch balanced by
the midpoint of its earliest and latest flop (`runs/r16_inverter_trunk.rst`).
Its whole sign-off with `--record` (commit 8278e6f renews
`runs/signoff.csv` from it) and its release run (`make signoff
SIGNOFF_FLAGS=--release` in a clean clone of d477f00, run r16c) gave the
sign-off figures.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core, func | 12.0 ns, slack >= 0 | sign-off: worst setup slack +1.087 ns, hold +0.135 ns, over both modes and every corner; the flow's routed timing reads +0.902 ns, hold +0.139 ns | r16b, 21cb448 | met |
| clk_tx, clk_rx0, clk_rx1, func | 16.0 ns, 15.998 ns | met in the same report | r16b | met |
| shift mode, all clocks | 40.0 ns | met in the same report | r16b | met |
| Host transmit rate | >= 2,600 Mb/s | 2,669.2 Mb/s | bench `workload` | met |
| Host receive rate | >= 2,600 Mb/s | 2,666.7 Mb/s | bench `workload` | met |
| Launch latency | <= 4 clk_tx cycles | asserted on every launch of every run, with launches staged exactly four cycles ahead on idle ports | bench | met on RTL |
| Cells | 74,000 (locked), estimate about 37,000 (requirements) | 68,171 at QUEUE_DEPTH 48 by the synthesis report, 1.84 times the estimate, by unit in the Sugarberry-TSN specification, section 1.4 | synthesis of 90978e6, `make unit-size` | met (locked limit) |
| Outline | 1.5:1, 45% starting utilisation | fixed at 2,896.16 x 1,931.20 um core, 44.3% at synthesis | `make utilisation` | met |
| clk_core tree | insertion <= 3.5 ns, skew <= 0.5 ns per region, <= 0.7 ns domain | insertion 3.224 ns at ss, 1.769 ns at tt, 1.196 ns at ff; skew 0.347 ns in a region (G1), 0.373 ns across the domain at ss; every trunk segment routed within 9% of its course | `make trunk-report`, r16b | met |
| Port registers | within 0.5 ns of the clock's mean | sign-off at ss: clk_core 0.148 ns, clk_tx 0.169 ns, clk_rx0 0.213 ns, clk_rx1 0.136 ns | sign-off clocks, r16b | met |
| Gated share of core flops | >= 90% | 92.3% (9,433 of 10,216) | `make gated-share`, r16b | met |
| Idle power | <= 15% of full load | 13.3% (8.80 of 66.38 mW, tt, final layout of r16b with extracted wires; 12.0% on r15f) | `make idle-power`, r16b | met |
| Coverage | 90% of lines and branches | 98.2% of lines, 96.1% of branches | sign-off coverage, r16b | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 28 of 30, 20 of 20; survivors 17 and 21 change no output, as argued in `doc/mutant_survivors.rst` | sign-off mutants, r16b | met |
| Resets | each sentence of the requirements on resets tested | the `resets` run holds each reset alone in mid-traffic, an access in the first cycle after each reset, resets of 128 ns alone and together, eight at random times, resets over the snapshot handshake, and resets with every port idle | bench | met on RTL, with the gaps listed below |
| Routing | no DRC, no antenna violation | 0 router violations, 0 antenna violations; sign-off routing, antenna, DRC and LVS pass | r16b | met |
| Electrical | Liberty's slew and capacitance | no pin over the slew, capacitance or fanout limits at any corner | sign-off electrical, r16b | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks pass (among them lock, slack, clocks, electrical, crossings, equivalence, RTL match, gate-level simulation, bench, coverage, mutants, power, IR drop 0.27%, routing, antenna, DRC with the SRAMs as black boxes and no density check, LVS, goals with the die area, record); every script of `make signoff` passes | release run r16c, d477f00 | met |

## State

Closed in release 1.1 (commit d477f00): the specification, interface description, design review table and
integration notes; the RTL of every unit at full size; the recovery
protocol models; the self-checking bench (twelve runs, all passing, with
the reset tests and the idle-port cases of the port gates); constraints
for `func` and `shift`; synthesis and its size by unit; the floorplan,
power grid, scan swap, global placement, location stitching of eight scan
chains, detailed placement, the clock trunk and trees, routing and GDS,
with timing met in both modes at every corner; the clk_core insertion
within 3.5 ns at ss (3.224 ns), with skew within its limits; equivalence
of the stitched and of the final netlist; coverage; the scan shift
simulation on the final netlist, also with every regional gate cell's
enable tied to 0 (design review R37), the four-state simulation, the gated
share and the utilisation of the outline; idle power within 15% of full
load on the final layout (13.3%); the electrical limits and the port skew
in sign-off; the hand-off views with their read-back; and the landing
checks in CI.

Release 1.1 (commit d477f00). The release run, `make signoff
SIGNOFF_FLAGS=--release` once in a clean clone with the locked limits
beside it (70 minutes, layout included), gave SIGNOFF PASS with 30 checks
passed, and every project script of the target passed: the trunk report at
every corner in both modes, the scan shift simulation of all eight chains,
the four-state simulation, the gated share, idle power, the utilisation
and the views' read-back. Its final DEF equals that of r16b byte for byte.
Every target of the specification is now met, the clk_core insertion
among them, so the job is done; release 1.1 replaces release 1.0 (commit
b4d6294). The pending list is empty.

Release 1.2 was attempted and is not released (run r17, record
`runs/r17_power_placement.rst`). Its flow is on this branch: placement
regions for every unit, the port-clock units included; a planned spine of
clkinv_16 inverters for each port clock with copies of the port gates;
clock cells only in every tree, with leaves of up to 24 sinks; and the scan
chains stitched again in the tree stage from the clock arrivals. Its last
layout, run r17e of commit 0c1a336, gave the figures below against release
1.1 (run r16b).

| Figure | Aim | r16b (release 1.1) | r17e | State |
|---|---|---|---|---|
| Clock network at full load, tt | at most 21.8 mW | 29.08 mW | 22.21 mW | missed by 0.41 mW (r17b: 21.68 mW) |
| Clock network at idle, tt | at most 7.5 mW | 6.91 mW | 4.79 mW | met |
| Idle power against full load | at most 15% | 13.3% | 11.4% (6.75 of 59.42 mW) | met |
| Port-clock insertion at ss, views | at most 3.5 ns | 5.589, 4.281, 4.874 ns | clk_tx 3.415, clk_rx0 2.895, clk_rx1 3.504 ns | clk_rx1 over by 4 ps |
| Hold buffers at scan data inputs | at most 267 | 2,666 of 2,954 | 340 of 822 | missed |
| Standard-cell area | below 1,062,375 um2 | 1,062,375 um2 | 1,032,754 um2 (84,812 cells) | met |
| clk_core latest flop at ss, trunk report | at most 3.5 ns | 3.224 ns | 3.640 ns | not held |
| Trunk segments, routed against course | within 10% | 1.031, 1.089, 1.002 | 1.002, 1.094, 1.127 | not held |
| Setup and hold, flow's routed timing | 0 or more | +0.902, +0.139 ns | +0.586, +0.158 ns | met |

Because r17e does not hold the clk_core insertion of release 1.1, the
trunk report fails on it, and release 1.1 stays the release. A `make
signoff` of this branch rebuilds r17e and fails at the trunk report; the
release is rebuilt from commit d477f00. A whole sign-off of r17e, without the release bars, passed 27 checks
(setup +0.758 ns, hold +0.143 ns, IR drop 0.26%, DRC, LVS, RTL match of the
restitched netlist among them) and failed three: the latch allowance
matched nothing (r17e has no latch; taken out since), the record (figures
of release 1.1), and clock slew at tt, where 583 clock pins exceed the
locked 150 ps (worst 210 ps), because the trees' slew aim of 0.3 ns at ss
was checked only against the 1.0 ns limit of the constraints. The routed
clk_core tree comes out 0.35 to 0.5 ns later than the tree stage's
estimate, to which its branches are balanced; the record gives the stage
figures and the next step, a balance of the tap delay cells on the routed
database.

Open items:

- Release 1.2 (above): the clk_core insertion and trunk segment 2 on the
  layout of this branch, the clock slew at tt (583 pins over 150 ps), clock
  power at full load, the clk_rx1 insertion and the hold buffers at scan
  data inputs.
- The receive FIFOs' word-gate trees and some clk_tx trees end on
  clkbuf_16 leaves, against the rule of clkbuf_8 or clkinv_8 leaves
  (specification, section 11).
- Design review R49: the read port of `u_hist0` lies in the G4 region.
- The tree stage's netlist is proved against the stitched one, not against
  the RTL. The proof pairs registers by name and assumes that the copies of
  a clock gate power up alike (Sugarberry-TSN tools, section 3).

- The south macro row faces the die edge with its 73-pin side, which
  detours wires round the row (run r15's record). The global route
  overflowed by 5,046 tracks on r15f and by 1,636 on r16b.
- Hold buffers end mostly at scan data inputs: 3,929 of the 4,439 hold
  buffers of r15f, 2,666 of the 2,954 of r16b, and 340 of the 822 of r17e
  (`make hold-buffer-ends`).
- The clk_core trunk takes 1.43 ns to the G1 taps, over its 0.85 ns share
  of the budget; the stages below make it up (run r16's record, section 4).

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

The figures of the targets table come from run r16b, its sign-off with
`--record` and its release run r16c, and those of release 1.2's table from
run r17e (records in `runs/`), at the commits named.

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
ends with a line `N passed, N failed`. A clean run took 12.5 minutes here
(17 passed, commit a27903f).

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
sign-off of r16b took 43 minutes here, and its release run from a clean
clone, layout included, 70 minutes (126 to 136 minutes for release 1.0).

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
