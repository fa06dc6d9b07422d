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

![Partition ipg_port after detailed routing, port run 27 eco4 (RTL c069adb): the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east, the M5 supply straps](runs/ipg_port_routed.png)

![Top ipg_top after detailed routing, top N17 eco1b merged with port run 27 eco5: eight partitions in one row with 9.936 um channels, the top region at the east end](runs/ipg_top_routed.png)

The block is not signed off. RTL commit c069adb was built to GDS at both
levels. The partition is port run 27 (the flow of c194ba7 from global
route on run 26's clock tree database; a clean clone of c194ba7 repeated it
from synthesis line for line through round eco3) with round eco5, which
brings the port registers within the 30 ps skew target: every check of its
layout passes at sign-off (setup +1.2 ps, hold +9.2 ps, DRC, LVS, clocks),
and it reads SIGNOFF OPEN on what needs the workload run, which the RTL
fails. The top N17 was built on run 27 eco5's views with the clock trunk
under a spacing rule, which keeps the routed partitions within 18.6 ps
where N16 had 43.7 ps; after its ECO round (eco1b, with the new balance for
hold) every corner passes setup and hold at sign-off (+4.0 ps, +3.9 ps),
with DRC and LVS clean. Flat timing of the two levels passes hold and
misses setup by 11.5 ps at SS on `xb_ready`, whose partition budgets are
not yet set from the measured arrivals (runs/top_route.rst,
runs/flow_causes.rst).

The testbench checks the crossbar rules of Interface exactly, with every
failing seed in its run list, and Interface ends a lock at the VC's next
stored head, which removes the partner deadlock of Design review R2-7. The
RTL of c069adb fails 9 of the 12 runs (`signoff/pending`). Three changes of
the output stage were built and set aside (runs/output_stage.rst). Two
outgrew the frozen partition outline, and the third, which passed every
run, also missed 909 ps by about 380 ps at the floorplan. `scan_en` is
timed in the shift mode, the flow's patches on generated objects are
replaced at their causes, every stage and ECO round is redone on the
content of its inputs, the top's clock trunk gives every partition the same
path, and `make handoff` builds and checks the views for the chip top. What
stays open is listed below and in `signoff/pending`. Figures that rest on
the partition's views, or on the macros' typical-only timing, are
estimates.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at SS, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | WNS -5.7 ps; -13.8 ps after the tree and -35.6 ps at global route | port run 26 (RTL c069adb, flow 55ba65a) |
| Partition setup and hold, routed and extracted (signoff) | slack >= 0 | port run 27 eco5: setup +1.2 ps at SS, hold +9.2 ps at FF (pass), after five ECO rounds (Vt swaps, slew splits of which none was needed, register and clock Vt, 135 hold pads, Vt of three clock buffers for the skew target); routed -18.5 ps and -1.4 ps before the rounds, 0 router violations. Run 27 eco4: +2.0 ps and +9.2 ps. Port run 26, the views of top N16: setup +0.7 ps, hold +9.7 ps (pass) (runs/flow_causes.rst) | `signoff run` on port run 27 eco5 (flow of this commit), eco4 and run 26 (flow 55ba65a) |
| Top setup at SS, placed on the partition's views | within about 45 ps | WNS +47.9 ps, TNS 0 (estimate) | top N17 (flow b4ab78a), views of port run 27 eco5 |
| Top after clock trunk and global route | no overflow | overflow 0 and no GRT-0113 underflow; N17: setup +2.2 ps, hold +8.7 ps at FF at global route; the partitions' registers 18.6 ps apart at SS once routed and 8.8 ps after the ECO round's balance, with the trunk under its spacing rule (N16 without it: 43.7 and 25.7 ps) | top N17 (flow b4ab78a, runs/top_route.rst) |
| Top setup and hold, routed and extracted (signoff) | slack >= 0 | N17 eco1b: setup +4.0 ps at SS, hold +3.9 ps at FF, +11.6 ps at TT, +15.3 ps at SS (pass); routed -122.3 ps setup (the broadcast to `u_port0`) and +11.8 ps hold before the round, which balanced the clocks, swapped 66 cells for setup and gave back 2 clock flavours for hold. Trial t3 on port run 26's views: +3.1 ps and +1.2 ps (pass). Top N16, before the trunk's spacing rule: hold -23.0 ps at FF over 235 endpoints (fail) | `signoff run` on top N17 eco1b (flow of this commit, runs/top_route.rst), t3 (flow b4ab78a), N16 (flow 55ba65a) |
| Scan shift through every chain, final netlists | every chain | partition: 8 chains, 1,958 shift cycles with one capture cycle, and `scan_en` held for four cycles at every edge, pass (port run 26's hand-off netlist); top with the partition netlist in all eight places: 8 chains, 6,302 shift cycles, pass (top N10, not run on N16) | `make scan-shift` on port run 26's hand-off netlist; `tests/scan/run.py` on top N10's, at 9f3fff6 |
| Four-state reset simulation | no control output unknown after reset | 9 outputs known from cycle 8 after 8 reset cycles, pass | `xreset` step, RTL c069adb |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s | bench `+test=workload`, c069adb |
| Head latency without contention | at most 8 cycles | 8 cycles | bench `+test=latency`, c069adb |
| Capacity per phase per port | 128 flits | 128 flits | bench `+test=capacity`, c069adb |
| Bench runs passing | all | RTL c069adb with the exact bench: 3 of 12 runs pass at both levels (`route_directed`, `table_load` with `registers`, `tracker`); the other 9 fail on the move after eight refusals, idle cycles and the R2-7 deadlock (`cut_lock`); with the bench before it was made exact, 12 of 12 passed, also on both netlists of each level; a third change of the output stage passed every run but missed 909 ps by about 380 ps (runs/output_stage.rst) | signoff bench, both levels, at the commit of this README |
| Coverage, lines and branches | 90% | open while bench runs fail; with the earlier bench, partition 99.4% and 99.1%, top 99.5% and 99.2% | signoff coverage, both levels, c069adb |
| Mutants caught | 26 of 30, 14 of 20 in control | open while bench runs fail; with the earlier bench, top 29 and 16 (pass), partition 25 (fail) and 17 | signoff mutants, both levels, c069adb |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.388% VDD, 0.330% VSS (pass); top 2.132% VDD at `u_port3`, 1.893% VSS at `u_port7`, at the partitions' mid-height with 0.312 um straps and the top's M8 1.3 um from there (pass; 5.01% and 6.31% with 0.12 um straps; runs/top_route.rst) | port run 23 eco5 and top N10 sign-offs |
| IR split between the levels | 0.5%, 2.5% and 3% in all | VDD 0.388% + 2.132% = 2.520%, VSS 0.330% + 1.893% = 2.223% (pass) | `ir-split` step on the same sign-offs |
| Flat timing across the hierarchy | slack >= 0 | top N17 eco1b with port run 27 eco5: setup -11.5 ps at SS in func on `xb_ready` into the partitions (411 endpoints, fail); hold +19.3 ps at SS and +8.7 ps at FF (pass); shift at SS passes. Top N16 with port run 26: setup -24.9 ps, hold -21.0 ps | `make flat-timing` on the sign-offs of top N17 eco1b and port run 27 eco5 |
| Whole sign-off of the partition | SIGNOFF PASS | port run 27 eco5: SIGNOFF OPEN, not signed off; 22 checks pass (lock, placement, size, structure, grid, design, crossings, equiv, macros, electrical, parasitics, corners, slack, lvs, routing, drc, rtl, exceptions, clocks, constrained, sdc, goals); open bench, coverage, mutants, gatesim, power, IR (the workload run fails on RTL c069adb) and record. Run 27 eco4 read FAIL on a clock slew row of `signoff/pending` under which nothing failed any more (taken out). Port run 26: also open on clock slew at TT (139 ps on 2 pins, the leaf net that run 27's guides mend) | `signoff run` on port run 27 eco5 (flow of this commit), eco4 and run 26 |
| Whole sign-off of the top | SIGNOFF PASS | top N17 eco1b: SIGNOFF FAIL on the two hold rows of `signoff/pending` alone, under which nothing fails any more (taken out); 20 checks pass (drc, lvs, routing, clocks, electrical, structure, equiv and the rest); open bench, coverage, mutants, gatesim, power, IR, the partition's level, goals (bench figures not measured) and record (runs/signoff.csv holds N10's). Top N10 read SIGNOFF OPEN with the earlier bench | `signoff run` on top N17 eco1b; N10 with `--record` |
| LVS, routing, equivalence, clocks, slew, power, IR, gatesim, bench, coverage and mutants of the top | signoff | N17 eco1b: LVS, routing, equivalence, clocks and slew pass; power, IR, gatesim, bench, coverage and mutants open on the workload run. Top N10: all pass with the earlier bench | top N17 eco1b, top N10 |
| DRC of the top | signoff | pass on N17 eco1b (20 minutes), t3 and N10 | top N17 eco1b, t3, N10 |
| Partition clock skew at port registers | within 45.45 ps (signoff) and 30 ps (own target) | signoff passes; own `clock-skew` step after round eco5 (Vt swaps of three clock buffers above the latest registers): -20.0 to +26.8 ps at SS, +22.6 ps at TT, +21.4 ps at FF (pass); before it, eco4 read +38.9 ps at SS and +31.1 ps at TT (fail) | port run 27 eco5 (`make clock-skew`), flow of this commit |
| Hand-off Liberty against the routed block | within 2 ps | views written with the derates: setup and hold within 0.00 ps, clock-to-output within 1.18 ps at SS, FF and TT (pass); the views written before the change read up to 78.5 ps of setup and 43.2 ps of hold too little at SS (5,784 misses) | `make handoff-checks` on top N10, development copy; the whole `make handoff` not run |
| Hand-off LEF pins against the GDS | every pin | top 2,644 pins, partition 891, on their layers and edges (pass) | `make handoff-checks`, top N10 and port run 23 eco5 |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found (140 files) | `signoff-withdrawn` step on the hand-off netlists of port run 23 eco5 and top N10, CI |
| SLVT share of cells | at most 32% each level | partition 12.2%, top 11.8% | `check-vt` step, port run 27 eco5 and top N17 eco1b |
| Partition starting utilization | 56% | 56.1% at the floorplan, 60.2% final | `utilization` step, port run 26 |
| Channels between partitions | at most 10 um | 9.936 um | `utilization` step, top N16 |
| Placed instances, whole block | about 186,000 planned | 377,568 cells (8 x 43,323 + 30,984) without taps and fill, 72 macros, 2.03 times the plan | `instances` step, port run 27 eco5 and top N17 eco1b |

The output stage's side store of every slot's type bits and route (2,304
flops a port), which fixed the no-interleave stalls, raised the partition
from about 22,000 to 43,300 cells and widened it to 101.5 um, so the block
comes out near 377,000 instances against the planned 186,000.

Open items stand in `signoff/pending` with their figures, and Design review,
Findings of the implementation review, gives the state of each finding.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: lock, design, bench, coverage and mutant checks of both levels, the partition through placement with its flow checks, early sign-off of both levels, the withdrawn-shape check, the floorplan and scan targets |
| `make kit` | Builds `build/kit/asap7`, the ASAP7 platform without the withdrawn shape |
| `make port-place`, `make top-place` | The partition and top flows through placement |
| `make model` | The Murphi protocol models (outside CI) |
| `make xreset` | The four-state reset simulation in Icarus |
| `make scan-shift`, `make scan-shift-top` | Shift through every scan chain of a level |
| `make check-floorplan`, `make check-vt` | Floorplan and scan targets; SLVT share |
| `make port-route`, `make port-final`, `make port-abstract` | The partition to GDS and its views for the top |
| `make top-route`, `make top-final` | The top to GDS with its ECO round, merged with the partition's |
| `make port-eco`, `make top-eco` | One scripted ECO round on the routed partition (`ECO_FROM`, `ECO_TO`, `ECO_SCRIPT`; `make port-final` runs the rounds of `PORT_ECO_ROUNDS` in turn: Vt swaps, slew split, register and clock Vt; each stage and round is redone when the content of its inputs changes) or the top's round (clock balance and Vt swaps) |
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
