# Sutri-IPG

Sutri-IPG is the eight-port input group of a 64-port HyperX cluster switch.
Each port takes one 128-bit flit per cycle from a MAC over a credit-based
link, buffers it in per-VC queues, routes each packet minimally or through a
Valiant intermediate chosen by hop-weighted credit occupancy, and requests the
crossbar with output port and VC. The block is implemented on ASAP7 at 909 ps
(1.1 GHz) as eight hardened `ipg_port` partitions, each with eight
`fakeregfile_64x64` flit macros and one `fakeram7_256x34` route table, and the
top `ipg_top` with the occupancy tracker, the AHB-Lite slave and the reset
pipeline. The withdrawn `fakeregfile_128x64` is used nowhere.

![Partition ipg_port after detailed routing, port run 44 eco7 (RTL fc3593d, make signoff in a work clone of the content of eeadf76; drawn by make port-picture): the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east, the M5 supply straps](runs/ipg_port_routed.png)

![Top ipg_top after detailed routing, top N20 eco1 merged with port run 29 eco7 (RTL c069adb, make signoff at 5158b1b in a work clone): eight partitions in one row with 9.936 um channels, the top region at the east end](runs/ipg_top_routed.png)

The RTL at fc3593d holds an output stage that meets the crossbar rules of
Interface in all twelve testbench runs at both levels, among them directed
tests of the partner deadlock of Design review R2-7, of a VC starved behind
two refused VCs, of the move after eight refusals, of a partner head that
gets no offer within the 256 cycles of Interface, and of the idle cycles
after takes and refusals (Design review, IR-14 and IR-16 to IR-20), with
140.81 Gb/s a port, a head latency of 8 cycles and 128 flits a phase. The
AHB slave answers a transfer that meets its reset with ERROR.

The block is not signed off. The layout of this RTL is port run 44 and top
N23, from `make signoff FLOW_CORES=11 TOP_CORES=10 PORT_ECO_CORES=8
SIGNOFF_JOBS=4` in a work clone holding the content of eeadf76
(runs/output_stage.rst, "The read after a take at the third offer"). The
partition is routed with 0 router violations. Its sign-off read SIGNOFF
FAIL on two rows of `signoff/pending`, clocks and electrical, under which
nothing failed any more (they are removed), and its other misses stand in
`signoff/pending`: setup misses by 84.9 ps at SS on 433 endpoints
(`u_out.q_route[4][2]` into `u_out.q_ptr[4][2]`), the die is 14,522 um2
against the goal of 13,651 um2, the partition's mutants catch 25 of 30
against the bar of 26, and the record is not rewritten. 22 checks pass,
among them DRC, LVS, routing, equivalence, gate-level simulation of all
twelve runs on both netlists, power and IR drop, and every item of clocks
and electrical but the stale row meets its bound (clock slew 59.7 ps). The top
N23 on port run 44's views placed at +43.3 ps, read -3.7 ps at global
route with overflow 0 and routed with 0 router violations (-124.8 ps at SS
in the flow's timing before its ECO round), and was stopped in that round
when the session ended; it is not finished or signed off, so no top view,
sign-off figure or flat timing of this RTL exists yet. The last top that finished is N20 (RTL
c069adb, make signoff at 5158b1b in a work clone), and the hand-off views
of record are still those of `make handoff-release` on top N18 and port
run 28 eco5 (make signoff at 6313b5b), of RTL c069adb, which fails 9 of
the 12 bench runs as they stood at cffabbe.

`scan_en` is timed in the shift mode, every stage and ECO round is redone
on the content of its inputs, the top's clock trunk gives every partition
the same path, and `make handoff` builds and checks the views for the chip
top. What stays open is listed below and in `signoff/pending`. Figures that
rest on the partition's views, or on the macros' typical-only timing, are
estimates. Earlier layouts, of earlier RTL, are recorded in runs/
(runs/runs.rst).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | -73.1 ps (TNS -17,446 ps), -91.0 ps after the tree, -129.3 ps at global route, -123.5 ps routed, -84.9 ps after eco1 and eco7 (flow's timing) | port run 44 (runs/output_stage.rst) |
| Partition global route | no overflow | overflow 0 after 7 congestion iterations; 0 router violations | port run 44 |
| Partition setup and hold, routed and extracted (signoff) | slack >= 0 | setup -84.9 ps at SS on 433 of 12,293 endpoints (TNS -20.22 ns), `u_out.q_route[4][2]` into `u_out.q_ptr[4][2]` (fail); +28.2 ps at TT, +45.5 ps at FF (pass); hold +3.6 ps at FF, +8.2 ps at TT, +15.6 ps at SS (pass) | `signoff-run-ipg_port` step, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| Whole sign-off of the partition | SIGNOFF PASS | SIGNOFF FAIL, on the rows of clocks and electrical in `signoff/pending` under which nothing failed (removed since); slack, goals (die area), mutants and record fail under their pending rows; 22 checks pass: placement, size, grid, structure, design, crossings, equiv, macros, bench, coverage, parasitics, corners, lvs, drc, routing, gatesim (twelve runs on both netlists), rtl, exceptions, constrained, sdc, power (81.59 mW at TT, 61.96 mW of it in the macros) and ir (0.350%) | `signoff-run-ipg_port` step, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| Partition clock skew at port registers | within 45.45 ps (signoff) and 30 ps (own target) | signoff 27.6 ps (pass); own step: -20.0 to +26.3 ps at SS, -13.6 to +17.2 ps at FF, -15.9 to +20.2 ps at TT of the mean over 1,153 port registers (pass) | `signoff-run-ipg_port` and `clock-skew` steps, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| Partition clock slew | 60 ps | 59.7 ps (pass) | `signoff-run-ipg_port` step, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| Scan shift through every chain, final netlist | every chain | partition: 8 chains, 5,806 scan flops, 1,974 shift cycles with a capture cycle (pass); top of RTL fc3593d not built yet (last: 8 chains, 6,302 shift cycles, make signoff at 6313b5b) | `signoff-scan-shift` step, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| Four-state reset simulation | no control output unknown after reset | 9 outputs known from cycle 8 after 8 reset cycles (pass) | `xreset` step, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| Partition starting utilization, datapath channel | 56% +- 1, 18 um | 56.2% at the floorplan, 61.3% routed; channel 17.992 um (pass) | `signoff-floorplan` step, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s (seeds 1, 7, 12); seed 40, outside the run list, 140.72 Gb/s on one port (a listed miss, `make bench-misses`) | bench `+test=workload`, RTL fc3593d, CI run on a clean clone of eeadf76 |
| Head latency without contention | at most 8 cycles | 8 cycles | bench, RTL fc3593d, CI run on a clean clone of eeadf76 |
| Capacity per phase per port | 128 flits | 128 flits | bench, RTL fc3593d, CI run on a clean clone of eeadf76 |
| Bench runs passing | all | 12 of 12 runs at both levels; `third_take` (Design review IR-20) fails on RTL 5a30764 at both levels, an idle cycle on every port, and passes on fc3593d | signoff bench, both levels, CI run on a clean clone of eeadf76 (49.8 minutes) |
| Coverage, lines and branches | 90% | 100% of lines and branches at both levels (pass) | signoff coverage, CI run on a clean clone of eeadf76 |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 25 of 30 (fail, listed in `signoff/pending`), 17 of 20 in control; top 28 of 30, 16 of 20 (pass). The partition's survivors: the decision stage's clock gate enable, the room count of shadowed heads, `stuck` in `crowded_eligible`, a candidate's registered compare with the written route, `armed`, the lock-out route compare of `move_blocks`, the loads of `read_address_q` and `arb_last`; the top's: `stuck`, `doubt`, `move_yields` (mutant 92, `q_tail[e]` inverted, caught on RTL 5a30764 and not on fc3593d; no better test yet), `park_drop`, `table_done` and `shadowed` | signoff mutants, both levels, CI run on a clean clone of eeadf76 |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.350% (pass); top of RTL fc3593d not measured yet | `signoff-run-ipg_port` step, port run 44 eco7, make signoff in a work clone of eeadf76's content |
| SLVT share of cells | at most 32% each level | partition 21.3% of cells after eco7 (flow summary); the `signoff-vt` step waits on the top | port run 44 eco7 |
| Top of RTL fc3593d (N23) on port run 44's views | routed, signed off | placed +43.3 ps, -2.5 ps after the trunk, -3.7 ps at global route with overflow 0, routed with 0 router violations, -124.8 ps at SS and hold -0.8 ps at FF before its ECO round (flow's timing); stopped in round eco1, not finished, not signed off (fail) | top N23, make signoff in the work clone of eeadf76's content |
| Top setup and hold, routed and extracted (signoff) | slack >= 0 | not measured on RTL fc3593d. Last: top N20 eco1 on port run 29's views (RTL c069adb): setup +20.4 ps at SS, hold +5.3 ps at FF (pass) | make signoff at 5158b1b in a work clone |
| Flat timing across the hierarchy | slack >= 0 | not measured on RTL fc3593d. Last: top N20 with port run 29: every boundary path passes (+8.1 ps into `u_port0`), -22.9 ps at SS on the top's own inputs, hold -0.7 ps at FF into `u_port7` (fail) | `flat-timing` step, make signoff at 5158b1b in a work clone |
| Hand-off views | from the layout of record | of top N18 and port run 28 eco5 (RTL c069adb): Liberty within 2 ps of the routed block, LEF pins on their layers (pass); not yet rebuilt from port run 44 and top N23 | `make handoff-release`, make signoff at 6313b5b |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found in the synthesized netlists and kit views (CI); the step on the final netlists waits on the top | CI run on a clean clone of eeadf76 |
| Channels between partitions | at most 10 um | 9.936 um | `signoff-floorplan-top` step, make signoff at 6313b5b |
| Placed instances, whole block | about 186,000 planned | last measured 371,634 cells (8 x 42,468 + 31,890) without taps and fill, 72 macros, 2.00 times the plan; port run 44 places 49,298 cells a partition | `instances` step, make signoff at 6313b5b; port run 44 |

The output stage's side store of every slot's type bits and route (2,304
flops a port) raised the partition from about 22,000 to 42,500 cells and
widened it to 108 um, so the block comes out near 372,000 instances against
the planned 186,000, and the die misses its area goal.

Open items stand in `signoff/pending` with their figures, and Design review,
Findings of the implementation review, gives the state of each finding.
ECO rounds eco2 to eco6 (flow/lib) are outside the default rounds of the
layout; all seven last ran in the make signoff at 5158b1b (port run 29).

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: lock, design, bench, coverage and mutant checks of both levels, the partition through placement with its flow checks, early sign-off of both levels, the withdrawn-shape check, the floorplan and scan targets |
| `make kit` | Builds `build/kit/asap7`, the ASAP7 platform without the withdrawn shape |
| `make port-place`, `make top-place` | The partition and top flows through placement |
| `make model` | The Murphi protocol models (outside CI) |
| `make bench-misses` | The bench's listed miss (`workload` seed 40) at both levels, outside CI; it exits non-zero while the miss stands |
| `make xreset` | The four-state reset simulation in Icarus |
| `make scan-shift`, `make scan-shift-top` | Shift through every scan chain of a level |
| `make check-floorplan`, `make check-vt` | Floorplan and scan targets; SLVT share |
| `make port-route`, `make port-final`, `make port-abstract` | The partition to GDS and its views for the top |
| `make top-route`, `make top-final` | The top to GDS with its ECO round, merged with the partition's |
| `make port-eco`, `make top-eco` | One scripted ECO round on the routed partition (`ECO_FROM`, `ECO_TO`, `ECO_SCRIPT`; `make port-final` runs the rounds of `PORT_ECO_ROUNDS` in turn: Vt swaps, slew split, register and clock Vt, hold pads, register and clock Vt again, a clock buffer of its own for a short capturing register, clock Vt at the port registers; each stage and round is redone when the content of its inputs changes) or the top's round (clock balance and Vt swaps) |
| `make port-handoff`, `make top-handoff` | The hand-off views of each level: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC |
| `make signoff` | Everything from a clean checkout, then the whole sign-off of both levels and the project's own checks, with one summary; each step starts once the steps it needs have ended, up to `SIGNOFF_JOBS` (4) at once, so the partition's checks run while the top is built |
| `make port-picture`, `make top-picture` | The small layout pictures of runs/ |
| `make flat-timing`, `make ir-split`, `make instances`, `make utilization`, `make clock-skew`, `make read-path` | Flat timing across the hierarchy with the times at the partitions' pins, the IR split between levels, the instance count, utilization, the own 30 ps target of clock skew at the partition's port registers, and the flit read path from the macros to the output register at SS for the rebank note |
| `make handoff` | The hand-off for the chip top in `build/handoff/release`: GDS, LEF, Liberty per corner, netlists, SPEF per corner and SDC of each mode of both levels, checked against the layout (`make handoff-checks`, `make handoff-selftest`), with a manifest of checksums |

`build/` holds every generated file. It may be a link to a cache folder.

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD
and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with its built-in slang front
end, Verilator, Icarus Verilog, KLayout, Python 3 and, for `make model`, the
Debian package `rumur`. The ASAP7 kit comes from `$FLOW_HOME/platforms/asap7`.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | The specification: function, pipeline, buffer and rebank, floorplan, clocking, power and budgets |
| `doc/interface.rst` | Ports, formats, protocols and registers |
| `doc/design_review.rst` | The review findings and the test or run that covers each |
| `doc/rebank.rst` | The rebank note for the chip top |
| `doc/integration.rst` | Integration notes |
| `runs/` | The runs table and a record of each deciding run |
