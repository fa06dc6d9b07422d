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

![Partition ipg_port after detailed routing, port run 41 eco7 (RTL fe562d4, make signoff in a work clone, flow of 4e79c62): the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east, the M5 supply straps](runs/ipg_port_routed.png)

![Top ipg_top after detailed routing, top N20 eco1 merged with port run 29 eco7 (make signoff at 5158b1b in a work clone): eight partitions in one row with 9.936 um channels, the top region at the east end](runs/ipg_top_routed.png)

The block is not signed off. The RTL holds a new output stage (commit
ece7bd9, mended in a6872d7, c96ccb5, 90330c7, fe562d4 and 5a30764 and
restructured for timing in 257b222 to 46fdd8d and cfc2ddf) that meets the
crossbar rules in all 12
testbench runs at both levels, among them directed tests of the partner
deadlock of Design review R2-7, of a VC starved behind two refused VCs, of
the move after eight refusals, of a partner head that gets no offer within
the 256 cycles of Interface and of the idle cycles after a take at the
eighth offer, after a take that locks out a partner's flits read ahead
as cover or in a move, and after refusals that keep the offer while the
refused VC's head is queued on its partner's output VC (Design review,
IR-14, IR-16, IR-17, IR-18 and IR-19), with
140.81 Gb/s a port,
a head latency of 8 cycles and 128 flits a phase. The AHB slave answers a
transfer that meets its reset with ERROR (commit 6031808).

The layouts below are of RTL fe562d4, ahead of the mend of IR-19 (RTL 5a30764). The partition of RTL 5a30764 (port run 42, `make signoff` in a work clone, flow of 4e79c62, runs/output_stage.rst) placed at -55.3 ps at its derived width of 108.432 um, read -81.0 ps after the clock tree and stopped in global routing with 151 gcells over capacity at the east flit column; the top on provisional views of that run's clock tree (top N22) routed with 0 router violations but is neither finished nor signed off. No layout of RTL 5a30764 has reached sign-off. The partition of RTL fe562d4 is laid out and not signed off. `make
signoff` in a work clone (port run 41, flow of 4e79c62 with the rounds
eco1 and eco7 alone, runs/output_stage.rst) placed it at its derived width
of 107.568 um (14,464 um2 against the die-area goal of 13,651 um2) with
setup -40.9 ps, -65.8 ps after the clock tree, and routed it with 0 router
violations. Its sign-off fails setup by 103.7 ps at SS (435 endpoints,
`xb_ready` into `u_out.xb_flit[48]` through a 56.6 fF net whose far load
sees about 190 ps of wire), clock slew at TT on 14 pins, slew on 6 to 8
cloned cells and the die-area goal; 19 checks pass, among them DRC, LVS,
routing, equivalence, gate-level simulation of all twelve runs on the
synthesized and the final netlist, power (81.26 mW) and IR drop (0.450%
VDD, 0.361% VSS). Round eco2, the slew split, split the worst path's net
but its detailed route did not converge in four attempts, and was
stopped. The earlier structures are in runs/output_stage.rst: 46fdd8d
(port run 37) placed at -28.5 ps, the mend of IR-17 (90330c7) at -48.3 ps
and -107.3 ps after the tree (port run 38).

The top of RTL fe562d4, top N21 in the same `make signoff` on port run
41's views, placed at +21.9 ps, read -59.6 ps after the clock trunk and
-66.4 ps at global route with overflow 0, on `xb_ready[4]` into `u_port4`
through the partition's view, and was stopped in the first optimization iteration of its detailed
route (10,296 router violations after the first pass, 1,848 at 90% of
that iteration), since it could not reach sign-off in the session. The top, with the AHB slave's answer to
a transfer in reset, is not signed off on this RTL.

The earlier layouts that reached sign-off are of the output stage of c069adb,
which fails 9 of the 12 bench runs as they stood at cffabbe. One `make signoff` in a clean clone of
commit 6313b5b (4 hours 42 minutes, runs/make_signoff.rst) built both
levels to GDS, whose figures the table gives: the partition, port run 28,
passes DRC, LVS, routing and clocks and misses setup by 0.6 ps at SS; the
top, N18, passes DRC, LVS, routing, clocks and hold and misses setup by
18.9 ps on the configuration read back from `u_port0`. A later `make
signoff` at commit 5158b1b, in a work clone that kept the keyed stages of
that run (not a clean clone), gave port run 29 (setup -0.13 ps on two
endpoints, which the capture round at 6 ps brings to +1.0 ps at sign-off
in a trial) and top N20 (SIGNOFF OPEN, setup +20.4 ps, hold +5.3 ps);
flat timing of N20 with run 29 passes every path across a partition's
boundary and misses by 22.9 ps on the top's own inputs at SS and by 0.7 ps
of hold at FF into `u_port7`, because the top's ECO round moves the top's
registers 44 ps ahead of the partitions' for the broadcast to `u_port0`
(runs/top_route.rst, Top N19). A `make signoff` of commit 6031808 was
stopped in the partition's round eco4 (port run 30), to give its threads
to port run 31.

`scan_en` is timed in the shift mode, every stage and ECO round is redone
on the content of its inputs, the top's clock trunk gives every partition
the same path, and `make handoff` builds and checks the views for the chip
top. What stays open is listed below and in `signoff/pending`. Figures
that rest on the partition's views, or on the macros' typical-only
timing, are estimates.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at SS, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | WNS -0.4 ps; -11.5 ps after the tree (one endpoint) and -11.4 ps at global route (port run 26: -5.7, -13.8 and -35.6 ps) | port run 28, make signoff at 6313b5b |
| Partition of the RTL of ece7bd9 in the flow | placed and routed without overflow, setup within about 45 ps | die 101.952 x 134.46 um (13,708 um2 against the goal of 13,651); setup -47.1 ps after the tree on `xb_ready` paths, TNS -5,918 ps; global route 51 overflows in the datapath channel, stopped at GRT-0116 (fail) | port run 31, flow da28970, clean clone (runs/output_stage.rst) |
| Partition of the RTL of a6872d7 in the flow | as above | setup after the tree -49.2 ps at the derived width of 102.816 um, -32.3 ps with the die held at 101.52 um (fail). With the write route registered in `ipg_port` and the two outcomes kept: placed -4.4 ps, -26.6 ps after the tree, overflow 0 at global route and -38.7 ps in its repair, stopped (fail) | port runs 32, 32f and 33, clean clones (runs/output_stage.rst) |
| Partition of the mended output stage in the flow | as above | placed at 101.52 um: -89.2 ps, TNS -26,990 ps, from the written flit's head bit into the queue (fail); with the two outcomes kept -132.7 ps; not laid out | port runs 35 (cffabbe) and 34 (929481d), clean clones (runs/output_stage.rst) |
| Partition of the output stage restructured for timing in the flow | as above | 41,502 cells after synthesis, derived width 106.704 um (14,347 um2 against the goal of 13,651); setup -28.5 ps placed (TNS -4,602 ps), -54.8 ps after the tree (TNS -8,633 ps, `xb_ready` into `u_out.rp`), overflow 0 at global route, -67.6 ps at iteration 230 of its repair, stopped (fail) | port run 37, make signoff at 46fdd8d in a work clone (runs/output_stage.rst) |
| Partition of the mend of IR-17 in the flow | as above | 41,440 cells after synthesis, derived width 106.704 um; setup -48.3 ps placed (TNS -11,716 ps), -107.3 ps after the tree (TNS -29,390 ps, `write_route` into `u_out.kept_route` through the move's drop of the refused flit) (fail) | port run 38, 90330c7 in a work clone (runs/output_stage.rst) |
| Partition of the mend of IR-18 in the flow | as above | 41,931 cells after synthesis, derived width 107.568 um; setup -40.9 ps placed (TNS -8,311 ps), -65.8 ps after the tree (TNS -15,814 ps), -119.0 ps at global route with overflow 0, -102.6 ps routed with 0 router violations, -96.8 ps after round eco7 (fail). The same function written as a mask of `doubt` placed at -120.0 ps (port run 40) | port run 41, make signoff in a work clone, flow of 4e79c62, rounds eco1 and eco7 (runs/output_stage.rst) |
| Partition of the mend of IR-19 in the flow | as above | 42,611 cells after synthesis, derived width 108.432 um; setup -55.3 ps placed (TNS -11,131 ps), -81.0 ps after the tree (TNS -19,160 ps); global route stopped at GRT-0116 with 151 gcells over capacity on M2, M4 and M5 at the east flit column's ends and over its banks (fail). Top N22 on provisional views of its clock tree: +38.8 ps placed, -40.5 ps at global route, overflow 0, 0 router violations, not finished | port run 42 and top N22, make signoff and make top-route in work clones of 5a30764, flow of 4e79c62 (runs/output_stage.rst) |
| Partition setup and hold, routed and extracted (signoff) | slack >= 0 | port run 41 eco7 (RTL fe562d4): setup -103.7 ps at SS on 435 of 12,293 endpoints, `xb_ready` into `u_out.xb_flit[48]`, -42.0 ps at TT, -17.4 ps at FF (fail); hold +4.6 ps at FF, +7.9 ps at TT, +14.1 ps at SS (pass). RTL c069adb: port run 28 eco5: setup -0.6 ps at SS on 2 of 12,167 endpoints, `xb_ready` into `u_out.rp[4][2]` and `u_out.xb_flit[12]` (fail), hold +9.6 ps at FF, +15.2 ps at TT, +21.1 ps at SS (pass); routed -5.1 ps and +0.3 ps before the rounds, 0 router violations; round eco4's 55 hold pads and its reroute after two DRT-1231 stops took the flow's +0.6 ps to -0.07 ps. Port run 27 eco5 on the earlier budgets: +1.2 ps and +9.2 ps (pass). Port run 29 eco7 (make signoff at 5158b1b in a work clone): setup -0.13 ps at SS on 2 endpoints (fail), hold +7.3 ps at FF; the capture round at 6 ps, tried on its database: +1.0 ps and +7.8 ps (sign-off timing only) | `signoff run` on port run 41 eco7 (make signoff in a work clone, flow of 4e79c62); `signoff run` on port run 28 eco5 (make signoff at 6313b5b) and run 27 eco5 (flow 372318f) |
| Top setup at SS, placed on the partition's views | within about 45 ps | WNS +47.9 ps, TNS 0 (estimate) | top N18, views of port run 28 eco5, make signoff at 6313b5b |
| Top after clock trunk and global route | no overflow | N21 (RTL fe562d4, port run 41's views): setup -59.6 ps after the trunk, -66.4 ps at global route (`xb_ready[4]` into `u_port4`), overflow 0, hold +20.0 ps at FF (fail). overflow 0; N18: setup +8.0 ps after the trunk, +2.2 ps and hold +20.0 ps at FF at global route; the partitions 21.3 ps apart at SS once routed and 14.1 ps after the ECO round's balance (N17: 18.6 and 8.8 ps) | top N21, port run 41's make signoff; top N18, make signoff at 6313b5b (runs/make_signoff.rst) |
| Top setup and hold, routed and extracted (signoff) | slack >= 0 | N18 eco1: setup -18.9 ps at SS on 1 of 10,477 endpoints, `u_port0/cfg_rdata[2]` into `u_ahb.rdata_q[2]` (fail); hold +14.2 ps at FF, +23.5 ps at TT, +38.8 ps at SS (pass); routed -127.4 ps before the round, whose clock balance for the broadcast to `u_port0` (9 clock cells, to -81.4 ps) and 48 setup swaps left the return path short. N17 eco1b on port run 27's views: +4.0 ps and +3.9 ps (pass). Top N20 eco1 on port run 29's views (make signoff at 5158b1b in a work clone): setup +20.4 ps at SS, hold +5.3 ps at FF (pass) | `signoff run` on top N18 (make signoff at 6313b5b) and N17 eco1b (flow c3e419b) |
| Scan shift through every chain, final netlists | every chain | port run 41 eco7: 8 chains, 1,974 shift cycles (pass). Earlier: partition: 8 chains, 1,958 shift cycles with one capture cycle, `scan_en` held for four cycles at every edge (pass); top with the partition netlist in all eight places: 8 chains, 6,302 shift cycles (pass) | `signoff-scan-shift` of port run 41's make signoff; `signoff-scan-shift` and `signoff-scan-shift-top` steps, make signoff at 6313b5b |
| Four-state reset simulation | no control output unknown after reset | 9 outputs known from cycle 8 after 8 reset cycles, pass | `xreset` step of make signoff at 46fdd8d in a work clone; make signoff at 6313b5b (RTL c069adb) |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s (seeds 1, 7, 12) | bench `+test=workload`, 9744b7a |
| Head latency without contention | at most 8 cycles | 8 cycles | bench `+test=latency`, 9744b7a |
| Capacity per phase per port | 128 flits | 128 flits | bench `+test=capacity`, 9744b7a |
| Bench runs passing | all | 12 of 12 runs at both levels on RTL 5a30764, with the cases of Design review IR-14, IR-16, IR-17, IR-18 and IR-19 (`refused_cover` and `eighth_take` fail on RTL fe562d4, an idle cycle on every port; `idle_cycles` seeds 531, 851 and 1602 fail on RTL 90330c7, two errors each). `workload` seed 40, outside the run list, reads 140.72 Gb/s on one port on RTL fe562d4 and 5a30764 alike (a listed miss). RTL 9744b7a: 11 of 12 (`take_near` with six `idle_cycles` seeds, 2,534 errors); RTL c069adb, which the layouts of record hold, 3 of the 12 runs as they stood at cffabbe | signoff bench, both levels, CI run on a clean clone of 92d5eba (RTL 5a30764, 34.7 minutes); the two cases and seed 40 on fe562d4 in a Verilator build of the bench outside CI |
| Coverage, lines and branches | 90% | 100% of lines and branches at both levels (pass) | signoff coverage, both levels, CI run on a clean clone of 92d5eba (RTL 5a30764) |
| Mutants caught | 26 of 30, 14 of 20 in control | partition 25 of 30 (fail, listed in `signoff/pending`), 17 of 20 in control; top 28 of 30, 17 of 20 (pass). The partition's survivors: the decision stage's clock gate enable, the room count of shadowed heads, `stuck` in `crowded_eligible`, a candidate's registered compare with the written route (new with cfc2ddf), `armed`, the lock-out route compare of `move_blocks`, the loads of `read_address_q` and `arb_last`; the top's: `stuck`, `doubt`, `park_drop`, `table_done` and `shadowed`. RTL 90330c7: partition 26 of 30 | signoff mutants, both levels, CI run on a clean clone of 92d5eba (RTL 5a30764, the same draw and survivors as on RTL fe562d4, CI run on 06d0ce3); b98fe54 (RTL 90330c7) |
| Static IR drop | 0.5% partition, 2.5% top | partition of port run 41 eco7: 0.450% VDD, 0.361% VSS (pass); the top not yet measured on RTL fe562d4. Earlier: not measured on port run 28 and top N18: the IR check takes the workload run's activity, which fails on RTL c069adb (open). Last measured: partition 0.388% VDD, 0.330% VSS; top 2.132% VDD at `u_port3`, 1.893% VSS at `u_port7` (pass) | `signoff run` on port run 41 eco7; port run 23 eco5 and top N10 sign-offs |
| IR split between the levels | 0.5%, 2.5% and 3% in all | `ir-split` step fails on make signoff at 6313b5b, since neither level measured its drop (listed in `signoff/pending`); last measured VDD 0.388% + 2.132% = 2.520%, VSS 0.330% + 1.893% = 2.223% | `ir-split` step, make signoff at 6313b5b; port run 23 eco5 and top N10 |
| Flat timing across the hierarchy | slack >= 0 | top N18 with port run 28: func at SS setup -25.6 ps over 4 endpoints, the return of `cfg_rdata[2]` from `u_port0` and the broadcast into `u_port0` (-8.0 ps) (fail); `xb_ready` passes into every partition (+3.4 to +14.5 ps); hold +27.6 ps at SS and +9.9 ps at FF, func at FF and shift at SS and FF pass. N17 eco1b with port run 27: setup -11.5 ps on `xb_ready` (411 endpoints). Top N20 with port run 29 (make signoff at 5158b1b in a work clone): func at SS setup -22.9 ps on 27 endpoints, the top's own inputs (fail), every boundary path passes (+8.1 ps into `u_port0`); hold -0.7 ps at FF on 3 endpoints into `u_port7` (fail) | `flat-timing` step, make signoff at 6313b5b |
| Whole sign-off of the partition | SIGNOFF PASS | port run 41 eco7 (RTL fe562d4): SIGNOFF FAIL on slack, clocks (clock slew 70.6 ps at TT on 14 pins), electrical (slew on 6 to 8 cloned cells) and goals (die area); 19 checks pass, among them drc, lvs, routing, equiv, gatesim (twelve runs on both netlists), power (81.26 mW at TT) and ir; open mutants and record. RTL c069adb: port run 28 eco5: SIGNOFF FAIL on slack (-0.6 ps); 20 checks pass (design, size, equiv, rtl, structure, crossings, placement, macros, grid, routing, drc, lvs, corners, parasitics, clocks, electrical, sdc, constrained, exceptions, goals); open bench, coverage, mutants, gatesim, power, IR (the workload run fails on RTL c069adb) and record. Port run 27 eco5: SIGNOFF OPEN with 22 checks passing. Port run 29 eco7 (make signoff at 5158b1b in a work clone): SIGNOFF FAIL on slack (-0.13 ps), 20 checks pass | `signoff-run-ipg_port` step of port run 41's make signoff; `signoff-run-ipg_port` step, make signoff at 6313b5b; run 27 eco5 |
| Whole sign-off of the top | SIGNOFF PASS | top N18 eco1: SIGNOFF FAIL on slack (-18.9 ps); 19 checks pass (drc, lvs, routing, clocks, electrical, equiv, structure and the rest); open bench, coverage, mutants, gatesim, power, IR, the partition's level, goals (bench figures not measured) and record (runs/signoff.csv holds N10's). Top N20 eco1 (make signoff at 5158b1b in a work clone): SIGNOFF OPEN, 20 checks pass, slack and drc among them | `signoff-run-ipg_top` step, make signoff at 6313b5b |
| LVS, routing, equivalence, clocks, slew, power, IR, gatesim, bench, coverage and mutants of the top | signoff | N18: LVS, routing, equivalence, clocks and slew pass; power, IR, gatesim, bench, coverage and mutants open on the workload run. Top N10: all pass with the earlier bench | top N18 (make signoff at 6313b5b), top N10 |
| DRC of the top | signoff | pass on N18 (18 minutes), N17 eco1b, t3 and N10 | top N18 (make signoff at 6313b5b), N17 eco1b, t3, N10 |
| Partition clock skew at port registers | within 45.45 ps (signoff) and 30 ps (own target) | port run 41 eco7: signoff 27.9 ps at SS (pass); own step -17.0 to +27.9 ps at SS, +22.9 ps at FF, +23.9 ps at TT (pass). Port run 28 eco5: signoff: 29.1 ps at SS (pass); own `clock-skew` step: -15.9 to +29.1 ps at SS, +22.2 ps at FF, +24.5 ps at TT (pass), round eco5 needing no swap | port run 41 eco7; port run 28 eco5, make signoff at 6313b5b |
| Hand-off Liberty against the routed block | within 2 ps | setup and hold within 0.00 ps, clock-to-output within 1.24 ps at SS, 0.75 ps at FF and 0.92 ps at TT (pass) | `make handoff-release` in the clone of the make signoff at 6313b5b (top N18, port run 28 eco5): 24 files with their manifest |
| Hand-off LEF pins against the GDS | every pin | top 2,644 pins, partition 891, on their layers and edges (pass) | `make handoff-release` on top N18 and port run 28 eco5, make signoff at 6313b5b |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found (140 files) | `signoff-withdrawn` step on the hand-off netlists of port run 28 eco5 and top N18, make signoff at 6313b5b; CI |
| SLVT share of cells | at most 32% each level | partition 12.5%, top 11.4% | `signoff-vt` step, make signoff at 6313b5b |
| Partition starting utilization | 56% | 56.1% at the floorplan, 59.8% final | `utilization` step, make signoff at 6313b5b |
| Channels between partitions | at most 10 um | 9.936 um | `signoff-floorplan-top` step, make signoff at 6313b5b |
| Placed instances, whole block | about 186,000 planned | 371,634 cells (8 x 42,468 + 31,890) without taps and fill, 72 macros, 2.00 times the plan | `instances` step, make signoff at 6313b5b |

The output stage's side store of every slot's type bits and route (2,304
flops a port), which fixed the no-interleave stalls, raised the partition
from about 22,000 to 42,500 cells and widened it to 101.5 um, so the block
comes out near 372,000 instances against the planned 186,000.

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
