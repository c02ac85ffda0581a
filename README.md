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

![Routed layout, run r23a](doc/images/layout_r23a.png)

The picture is the routed layout of run r23a (RTL of commit f99d02d), the
layout of release 1.7, drawn by `flow/picture.tcl` (`make picture-final`)
from the final DEF: the SRAM rows north and south, the logic band between
them, the power straps on met4 and met5. The congestion map of its global
route is in `doc/images/congestion_r23a.png` (`scripts/congestion_map.py`).

## RTL and outline

The RTL was frozen at commit 4fc6a62 for run r11. It changed four times
after that. For idle power (run r13's report), each transmit and receive
port sits behind a clock gate of its own, with always-on twins for the
logic that must see edges at idle, a capture stage on the MAC receive
inputs, word gates on the receive FIFOs and explicit gates on the `clk_tx`
settings and the window timer (Sugarberry-TSN specification, section 10;
design review R21 to R29). For the clk_core insertion, the window timer's
gate takes `clk_core` at a tap of its own (commit 90978e6). For release
1.3, eight faults found at the ports and in the clock crossings were mended
(design review R73 to R80, run record `runs/r19_port_faults.rst`): transmit
slots are freed in any order, a frame stalled on a MAC client is given up
at its drop limit, a `clk_tx` reset flushes every frame in progress, an
abort keeps the waiting beat, a receive reset sets no interrupt, an early
`tlast` ends its frame and is counted, the staging buffers returned freed
words through a Gray count that never showed more room than was free, and
every side of a crossing sees a peer's reset through a flop of its own
clock. For release 1.5 that count moved in 16-word blocks and was sampled
on G2's always-on branch, so that words freed in bulk reached the
dispatcher within the lead time (design review R81, run record
`runs/r21_bulk_free.rst`). For release 1.6 a count of freed words returned
beside it, so that the room was exact once that count had caught up
(design review R82, run record `runs/r22_exact_room.rst`). For release 1.7
both counts gave way to a request and acknowledge handshake that passes
each port's exact freed pointer to the ingress on G2's always-on branch,
because the word count could trail the freed pointer without bound while
frames were dropped in bulk (design review R83, run record
`runs/r23_freed_handshake.rst`). Later RTL changes need a reason from a
report, a review or a failing test.

The outline stayed fixed (`core_size` in `flow/settings.tcl`), which
`make utilisation` checks on the final layout.

| Outline | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 2,900.76 | 1,936.64 | 5,617,728 |
| Core | 2,896.16 | 1,931.20 | 5,593,064 |

The netlist (66,192 cells, 2,476,175 um2 with the SRAMs) uses 44.3% of the
core.

## Targets and results

The table gives each target of the specification against the latest
measured figure, with the run and commit that gave it. Run r23a is the
layout of release 1.7: the RTL with the freed-pointer handshake (commit
f99d02d) on release 1.6's flow unchanged (`runs/r23_freed_handshake.rst`).
Its whole sign-off with `--record`, run r23b (commit d2c522e renews
`runs/signoff.csv` from it), gave the sign-off figures, and the release run
r23c rebuilt the layout from a clean clone of commit 2522a1f.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| clk_core, func | 12.0 ns, slack >= 0 | sign-off: worst setup slack +0.955 ns, hold +0.126 ns, over both modes and every corner | r23b, d2c522e | met |
| clk_tx, clk_rx0, clk_rx1, func | 16.0 ns, 15.998 ns | met in the same report | r23b | met |
| shift mode, all clocks | 40.0 ns | met in the same report (setup +14.577 ns) | r23b | met |
| Host transmit rate | >= 2,600 Mb/s | 2,667.9 Mb/s | bench `workload`, r23b | met |
| Host receive rate | >= 2,600 Mb/s | 2,666.7 Mb/s | bench `workload`, r23b | met |
| Launch latency | <= 4 clk_tx cycles | asserted on every launch of every run, with launches staged exactly four cycles ahead on idle ports, and in the `queue` run on frames dispatched just after a bulk free with the lead time at the DMA latency plus 9.6 us and on a frame that fits the room behind a frame at a closed gate, over six cycles, and on a maximum frame that waits while dropped frames free words faster than one per `clk_tx` cycle, at queue depths 48, 64 and 80 (`make bench-depths`) | bench | met on RTL |
| Cells | 74,000 (locked), estimate about 37,000 (requirements) | 66,192 at QUEUE_DEPTH 48 by the synthesis report, 1.79 times the estimate, by unit in the Sugarberry-TSN specification, section 1.4 | synthesis of f99d02d, `make unit-size` | met (locked limit) |
| Outline | 1.5:1, 45% starting utilisation | fixed at 2,896.16 x 1,931.20 um core, 44.3% at synthesis | `make utilisation` | met |
| clk_core tree | insertion <= 3.5 ns, skew <= 0.5 ns per region, <= 0.7 ns domain | insertion 3.482 ns at ss, 1.967 ns at tt, 1.332 ns at ff; skew at most 0.321 ns in a region (G1) and 0.342 ns across the domain at ss; trunk segments routed at 0.994, 1.010 and 1.005 of their course | `make trunk-report`, r23a | met |
| Port registers | within 0.5 ns of the clock's mean | sign-off at ss: clk_core 0.106 ns, clk_tx 0.112 ns, clk_rx0 0.097 ns, clk_rx1 0.110 ns | sign-off clocks, r23b | met |
| Gated share of core flops | >= 90% | 91.7% (9,367 of 10,212) | `make gated-share`, r23b | met |
| Idle power | <= 15% of full load | 12.0% (7.766 of 64.732 mW, tt, final layout with extracted wires) | `make idle-power`, r23b | met |
| Coverage | 90% of lines and branches | 98.7% of lines, 96.7% of branches | sign-off coverage, r23b | met |
| Mutants | 85% of 30, 70% of 20 in control logic | 27 of 30, 20 of 20; survivors 16, 20 and 21 change no output, as argued in `doc/mutant_survivors.rst` | sign-off mutants, r23b | met |
| Resets | each sentence of the requirements on resets tested | the `resets` run holds each reset alone in mid-traffic, an access in the first cycle after each reset, resets of 128 ns alone and together, eight at random times, resets over the snapshot handshake, resets with every port idle, and a `clk_tx` reset while a frame waits for staging room; the crossing simulation asserts core and receive resets a fraction of a cycle before an edge of the far clock, with late sampling | bench, `make crossing-sim` | met on RTL, with the gaps listed below |
| Routing | no DRC, no antenna violation | 0 router violations, 0 antenna violations; sign-off routing, antenna, DRC and LVS pass | r23b | met |
| Electrical | Liberty's slew and capacitance | no pin over the slew, capacitance or fanout limits at any corner; clock pins at most 128.72 ps at tt against 150 ps | sign-off electrical and clocks, r23b | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 checks pass (among them lock, slack, clocks, electrical, crossings, equivalence, RTL match, gate-level simulation, bench, coverage, mutants, power, IR drop 0.27%, routing, antenna, DRC with the SRAMs as black boxes and no density check, LVS, goals with the die area, record); every script of `make signoff` passes, the views' read-back included (timing models within 0.0001 ns of flat timing at every corner) | release run r23c, 2522a1f | met |

## State

Closed in release 1.7 (commit 2522a1f): the specification, interface
description, design review table and integration notes; the RTL of every
unit at full size, with the eight faults found at the ports and crossings,
the late return of staging words freed in bulk, the rounded staging room
and the staging room that wrapped under fast frees mended; the recovery protocol models; the self-checking bench (twelve runs, all passing, with
the reset tests, the idle-port cases of the port gates and a test of each
mended fault); the crossing simulation, which takes changing bits late at
random on the RTL's synchronisers and on every flop of the synthesized
netlist; constraints for `func` and `shift`; synthesis and its size by
unit; the floorplan with placement regions for every unit and a keep-out
along the clk_core trunk, power grid, scan swap, global placement,
location stitching of eight scan chains, detailed placement, the clock
trunk, the port-clock spines and the trees, the chains stitched again from
the arrivals of the balanced tree, routing and GDS, with timing met in
both modes at every corner; the clk_core insertion within 3.5 ns at ss
(3.482 ns), with skew within its limits and every trunk segment within 10%
of its course; every register clock pin within 150 ps at tt; equivalence
of the stitched netlist to the RTL and of the tree stage's netlist to the
stitched one; coverage; the scan shift simulation on the final netlist,
also with every clock gate cell but the always-on twins closed, and the
gate copy check; the four-state simulation, the gated share and the
utilisation of the outline; idle power within 15% of full load; the
electrical limits and the port skew in sign-off; the hand-off views with
their read-back, the timing models at every corner included; and the
landing checks in CI.

Release 1.7 (commit 2522a1f, layout of run r23a). The freed-word count of
release 1.6 gained one word per `clk_tx` cycle, fewer than the ingress can
write, so frames dropped in bulk faster than that let it trail the freed
pointer without bound. Once the write pointer led it by 1,024 words, the
room read nearly empty, segments were requested with no room, and a staged
frame left at its launch time with a good FCS and another frame's bytes.
Each port now passes its exact freed pointer to the ingress by a request
and acknowledge handshake, and a free reaches the dispatcher within 116 ns
(commit f99d02d). The bench's `queue` run drives 29 class 0 frames
dropped at a closed gate while a maximum frame waits (commit f8b456a); it
failed on release 1.6's RTL with 85 requests beyond the buffer and the
waiting frame's bytes overwritten, and passes on the mended RTL at queue
depths 48, 64 and 80. The layout was built again on release 1.6's flow
unchanged (run r23a). The release run, `make signoff SIGNOFF_FLAGS=--release`
once in a clean clone of 2522a1f with the locked limits beside it (run
r23c, 67 minutes, layout included), gave SIGNOFF PASS with 30 checks
passed, the lock and the record among them, and every project script of
the target passed. Its final DEF equals that of r23a byte for byte. No ECO
or metal patch became unneeded: the tap trim of the repair stage still takes out a delay cell.
The hold buffers at scan data inputs came to 326 on r23a, over their aim
of 267 (223 on r22b). Commits after 2522a1f change documents and the bench
only.

After release 1.7 the bench's `gates` run gained a case of selection
(commit fe4ca05): four port 0 frames with one launch time, staged into a
port that holds no other frame, must leave in staging order in each of two
cycles (interface description, section 2.2). It reads the staging order
from the order in which the host stream delivered the frames' last beats.
With the settle condition of the transmit port's slot table inverted
(`settling != '1` in `tsn_tx_port`) the case fails in both cycles, with the
simulator and in sign-off's bench run (staged 190 191 192 193, sent 191
192 193 190); on the RTL it passes, and the `gates` run has 303 checks.
`make signoff-function` at commit fe4ca05 passed lock, design, bench,
coverage (98.7% of lines, 96.7% of branches) and mutants (27 of 30 and 20
of 20, survivors 16, 20 and 21). No RTL, constraint or flow file changed, so
the layout and the whole sign-off were not run again; release 1.7's figures
stand.

Release 1.6 (commit 9a0cc41, layout of run r22b) added a count of freed
words beside the block count (`runs/r22_exact_room.rst`), release 1.5
(commit 51ee26a, layout of run r21c) returned freed staging
words in 16-word blocks sampled on G2's always-on branch
(`runs/r21_bulk_free.rst`), release 1.4 (commit c103e87, layout of run
r19d) made the views' timing models time their clock-to-output tables at
every index (`runs/r20_timing_model.rst`), and release 1.3 (commit
e9bdd87, layout of run r19d) mended eight faults at the ports and
crossings (`runs/r19_port_faults.rst`). Each passed its release run (r22d,
r21e, r20a and r19e).

Release 1.7 against release 1.6. Figures of r22b are from the trunk report
and its sign-off run r22c, those of r23a from the trunk report and the
sign-off run r23b, each with `make idle-power`, `make hold-buffer-ends`
and the timing models of `make views` in its build.

| Figure | Aim | r22b (release 1.6) | r23a (release 1.7) |
|---|---|---|---|
| Clock network at full load, tt | at most 21.8 mW | 26.29 mW | 26.15 mW |
| Clock network at idle, tt | at most 7.5 mW | 5.87 mW | 5.53 mW |
| Idle power against full load | at most 15% | 12.8% | 12.0% |
| Port-clock insertion at ss, views | at most 3.5 ns | clk_tx 2.933, clk_rx0 2.759, clk_rx1 2.943 ns | clk_tx 3.036, clk_rx0 2.866, clk_rx1 3.182 ns |
| Hold buffers at scan data inputs | at most 267 | 223 of 447 | 326 of 612 |
| Standard-cell area | below 1,062,375 um2 | 1,035,927 um2 (82,351 cells) | 1,032,212 um2 (82,829 cells) |
| clk_core latest flop at ss, trunk report | at most 3.5 ns | 3.396 ns | 3.482 ns |
| Trunk segments, routed against course | within 10% | 0.994, 1.011, 1.014 | 0.994, 1.010, 1.005 |
| Clock pins at tt, sign-off | at most 150 ps | 127.76 ps | 128.72 ps |
| Setup and hold, sign-off | 0 or more | +0.733, +0.122 ns | +0.955, +0.126 ns |
| Total power, sign-off workload | -- | 96.27 mW (clock 21.75 mW) | 96.29 mW (clock 21.46 mW) |
| Global route overflow | -- | 863 tracks | 811 tracks |

The worst setup path of r23b runs inside the ingress, from the segment
read pointer to the oversize counter, with 0.955 ns of slack at ss. The
path from the word count's synchroniser into the dispatcher, which set
release 1.6's margin, went with that count. The latest `clk_core` flop
lies 18 ps inside the 3.5 ns limit.

Open items:

- The cause of the router's model-writer offsets on clock-to-output arcs
  was not found; the project times those tables itself. The off-point
  probes of the new tables ran at ss only.
- Clock network power at full load: 26.15 mW against the aim of 21.8 mW.
- Hold buffers at scan data inputs: 326 on r23a against the aim of 267
  (223 on r22b). The count moves from layout to layout with the repair on
  extracted wires, after the tree stage's restitch left 3 links under the
  repair margin on its estimate.
- The crossing simulation runs on the synthesized netlist only, takes
  neither a reset release nor a clock-gate latch enable as late, and does
  not sweep a `clk_tx` reset seen from the core or a core reset against
  receive traffic.
- The crossing simulation's `freed_pointer` run takes the freed-pointer
  handshake's toggles late with G2 held open; the bench's bulk-free cases
  let G2 shut but sample every bit at once.
- The `queue` run's case of frees faster than one word per `clk_tx` cycle
  lets the class 1 frames after the waiting maximum frame start late or be
  dropped, because with that input the host stream cannot fetch them in
  time on any design (release 1.5's RTL drops two of them too). Its room
  check pairs a stream's n-th first request with its n-th launch, which
  holds only where no launch is flushed.
- The receive FIFOs' word-gate trees and some clk_tx trees end on
  clkbuf_16 leaves of seven to eight loads on average, which the tree
  builder chose.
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
  overflowed by 811 tracks on r23a (863 on r22b).

Gaps of the tests: the one-byte end beat of a frame already being
forwarded is not reached, a receive frame in the first cycle after a core
reset is not tested, and the record FIFO crossing is not swept edge by
edge. Of the port-gate cases, resetting the transmit hold register to 0
and moving a receive FIFO's write-side synchroniser onto the gated clock
pass every run (design review R21 and R29). The views check
pins and obstructions of the abstract but routes nothing to the block, so
antennas on nets across its edge are not judged. Sign-off mutants 16, 20
and 21 survive every run; `doc/mutant_survivors.rst` argues, edge by edge,
that none changes an output of the block, so they stand as listed misses.
The run-by-run output comparison of 16 and 21 was made on release 1.5's
bench and was not repeated with the `queue` run's later cases or the
`gates` run's case of frames with one launch time, and none was made for
20. Frames with one launch time are tested only when staged into a port
that holds no other frame; tied frames staged behind a frame that the port
still holds are not tested.

The figures of the targets table and of release 1.7's table come from run
r23a, its sign-off with `--record` (run r23b) and the release run r23c
(records in `runs/`), at the commits named.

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
for the run with the gates closed), and the crossing simulation
(`make crossing-sim`, whose two tests failed on the RTL of release 1.2). It
ends with a line `N passed, N failed`. A clean run took 14.2 minutes here
(22 passed, 0 failed, commit 38aaf4d).

`make signoff` rebuilds every result from synthesis to GDS (`make final`,
about 15 minutes at four threads), writes the feed points of the power
check from the final DEF, runs the whole sign-off and then the project's
own checks: the trunk report at every corner and mode, the proof of the
tree stage's netlist against the stitched one and its bad case,
the scan shift simulation of the final netlist (with the chain lengths
that the tree stage logged when it stitched the chains again), also with the gates
closed and on that run's three bad cases, the gate copy check and its bad case,
the four-state simulation, the crossing simulation,
the gated share, idle power on the typical extraction of the routed wires,
the utilisation of the outline, and the hand-off views with their
read-back. `SIGNOFF_FLAGS=--release` applies the release bars. The whole
sign-off of r23b with the project's scripts took 63 minutes here, part of
it beside a CI run, and the release run of release 1.7 from a clean clone,
layout included, 67 minutes.

Other targets: `make synth`, `make floorplan`, `make place` (through
detailed placement, with timing per mode), `make final` (to the GDS and the
final DEF and netlist), `make equivalence-tree` (the tree stage's netlist
against the stitched one, register by register, after the stitched
netlist's proof against the RTL) and `make equivalence-tree-bad-case` (one
NAND of a copy turned into a NOR, which must not pass), `make trunk-report`, `make idle-power`,
`make picture-final`, `make picture`, `make bench`, `make bench-depths` (the
`queue` run, or `DEPTH_TEST`, at queue depths 48, 64 and 80 on a copy of the
top level with its default changed), `make views` (the hand-off views into `build/sugarberry_tsn/handoff/`), `make views-check` (their read-back), `make views-bad-case` (a bad abstract, GDS, timing model and SDC that the read-back must fail, and a measured file without one point that the timing models' output-arc script must refuse), `make hold-buffer-ends`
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
| `tests/` | cases written by the project (`tests/cases/`), the four-state bench and the late-sampling models of the crossing simulation (`tests/crossing/`) |
