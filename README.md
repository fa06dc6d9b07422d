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

![Partition ipg_port after detailed routing, port run 23 (c069adb) and its ECO rounds: the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east, the M5 supply straps 0.312 um wide](runs/ipg_port_routed.png)

![Top ipg_top after detailed routing, top N9: eight partitions in one row with 9.936 um channels, the top region at the east end](runs/ipg_top_routed.png)

The block is not signed off. Both levels of RTL commit c069adb are built
to GDS with no router violations: the partition as port run 23 with its ECO
rounds (eco5), and the top as top N10. Their sign-offs read SIGNOFF OPEN,
the partition's on its mutant bar and the top's on the partition's level,
and the project's flat timing misses by a few ps on `xb_ready`. Those
figures fill the table below, with the run that made each.

The latest commits change what is checked and how the block is built, and
no build of both levels has been signed off on them. On the new flow the
partition was routed as port run 25 with 0 router violations. Its slew
round (eco2) and its new hold pad round (eco4, `flow/lib/eco_hold.tcl`)
left router violations that routing their nets again did not clear, so
the partition was signed off as trial x3 without them: SIGNOFF FAIL, with
setup -5.9 ps, hold -1.1 ps, two nets over the slew limit and a netlist
fault of the new scan_in port buffers, now mended in `flow/lib/scan.tcl`
but not rebuilt (runs/flow_causes.rst). The top ran as trials N15a and
N15b on views of that partition; routed, N15b misses setup by 109.9 ps on
the occupancy broadcast to the row's far end (runs/top_route.rst).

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
| Partition setup at SS, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | WNS -1.6 ps; -4.8 ps after the tree and -16.2 ps at global route | port run 23 (RTL c069adb, flow e4eda63) |
| Partition setup and hold, routed and extracted (signoff) | slack >= 0 | new flow, port run 25 trial x3 (rounds eco1 and eco3, eco2 left out): setup -5.9 ps at SS on `xb_ready` into `u_out.xb_flit`, hold -1.1 ps at FF on one scan input (fail); routed -11.5 ps and -7.0 ps before the rounds, 0 router violations; the hold pad round eco4 and the slew round eco2 left router violations they could not clear (runs/flow_causes.rst). Last pass: port run 23 eco5, setup +1.2 ps, hold +3.5 ps | port run 25 x3 (flow 2408d8d), port run 23 eco5 (flow 6567f32) |
| Top setup at SS, placed on the partition's views | within about 45 ps | WNS +43.7 ps, TNS 0 (estimate) | top N9 (flow e4eda63), views of port run 23 eco1 |
| Top after clock trunk and global route | no overflow | overflow 0; on port run 25's views (trial N15b): partitions' registers 1.2 ps apart after the tree, 6.5 ps at global route and 38.2 ps once routed and extracted; on the older views N14b read 14.2 and 31.2 ps, and 11.5 ps after its ECO round's clock balance | top N15b on views of port run 25 eco1, N14b (runs/top_route.rst) |
| Top setup and hold, routed and extracted (signoff) | slack >= 0 | trial N15b before its ECO round: setup -109.9 ps at SS on the occupancy broadcast into `u_port0` (eight channel repeaters, 891 ps to the pin against 750), hold -11.4 ps at FF, 0 router violations (not signed off). Last pass: top N10, setup +14.1 ps, hold +13.2 ps at FF | top N15b (flow 2408d8d), top N10 on port run 23 eco5 |
| Scan shift through every chain, final netlists | every chain | partition: 8 chains, 1,958 shift cycles with one capture cycle, and `scan_en` held for four cycles at every edge, pass; top with the partition netlist in all eight places: 8 chains, 6,302 shift cycles, pass | `tests/scan/run.py` on the hand-off netlists of port run 23 eco5 and top N10, run directly at 9f3fff6 (`make scan-shift` runs the same) |
| Four-state reset simulation | no control output unknown after reset | 9 outputs known from cycle 8 after 8 reset cycles, pass | `xreset` step, RTL c069adb |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s | bench `+test=workload`, c069adb |
| Head latency without contention | at most 8 cycles | 8 cycles | bench `+test=latency`, c069adb |
| Capacity per phase per port | 128 flits | 128 flits | bench `+test=capacity`, c069adb |
| Bench runs passing | all | RTL c069adb with the exact bench: 3 of 12 runs pass at both levels (`route_directed`, `table_load` with `registers`, `tracker`); the other 9 fail on the move after eight refusals, idle cycles and the R2-7 deadlock (`cut_lock`); with the bench before it was made exact, 12 of 12 passed, also on both netlists of each level; a third change of the output stage passed every run but missed 909 ps by about 380 ps (runs/output_stage.rst) | signoff bench, both levels, at the commit of this README |
| Coverage, lines and branches | 90% | open while bench runs fail; with the earlier bench, partition 99.4% and 99.1%, top 99.5% and 99.2% | signoff coverage, both levels, c069adb |
| Mutants caught | 26 of 30, 14 of 20 in control | open while bench runs fail; with the earlier bench, top 29 and 16 (pass), partition 25 (fail) and 17 | signoff mutants, both levels, c069adb |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.388% VDD, 0.330% VSS (pass); top 2.132% VDD at `u_port3`, 1.893% VSS at `u_port7`, at the partitions' mid-height with 0.312 um straps and the top's M8 1.3 um from there (pass; 5.01% and 6.31% with 0.12 um straps; runs/top_route.rst) | port run 23 eco5 and top N10 sign-offs |
| IR split between the levels | 0.5%, 2.5% and 3% in all | VDD 0.388% + 2.132% = 2.520%, VSS 0.330% + 1.893% = 2.223% (pass) | `ir-split` step on the same sign-offs |
| Flat timing across the hierarchy | slack >= 0 | N15b with port run 25 x3 (estimate): setup -120.8 ps at SS (occupancy into `u_port0`), `xb_ready` -19.6 to +6.5 ps, hold -16.2 ps on a scan hop between partitions; the check fails, also on the partition's scan_in netlist fault. Top N10 with port run 23 eco5: setup -5.7 ps at SS and hold -7.2 ps at FF on `xb_ready` (fail) | `flat-timing` on N15b and port run 25 x3; on N10 and port run 23 eco5 |
| Whole sign-off of the partition | SIGNOFF PASS | SIGNOFF FAIL on port run 25 trial x3: 18 checks pass (drc, lvs, routing, equiv, crossings, sdc, corners and the rest); fail structure (the scan_in port buffers' netlist, mended in `flow/lib/scan.tcl`, not rebuilt), slack, clocks (clock slew at TT on 2 pins), electrical (slew on 2 nets, round eco2), power and IR (no workload activity while the workload run fails) and record; bench, coverage, mutants and gatesim open. Port run 23 eco5 read SIGNOFF OPEN with the earlier bench | `signoff run` on port run 25 x3; port run 23 eco5 with `--record` |
| Whole sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN: 28 checks pass and the record written rather than compared (`--record`); open is the partition's level only | top N10 |
| LVS, routing, equivalence, clocks, slew, power, IR, gatesim, bench, coverage and mutants of the top | signoff | pass | top N10 |
| DRC of the top | signoff | pass (the deck ran on 264 of the die's 1,316 windows, as the tool draws them); before the supply via round eco4 of the partition it read 1,998 markers of M4.W.3 inside `u_port3` (top N9) | top N10 |
| Partition clock skew at port registers | within 45.45 ps (signoff) and 30 ps (own target) | signoff passes; own `clock-skew` step: 2 registers at +35.3 ps of the mean at SS (fail), +27.1 ps at TT and +23.5 ps at FF pass | port run 25 x3 |
| Hand-off Liberty against the routed block | within 2 ps | views written with the derates: setup and hold within 0.00 ps, clock-to-output within 1.18 ps at SS, FF and TT (pass); the views written before the change read up to 78.5 ps of setup and 43.2 ps of hold too little at SS (5,784 misses) | `make handoff-checks` on top N10, development copy; the whole `make handoff` not run |
| Hand-off LEF pins against the GDS | every pin | top 2,644 pins, partition 891, on their layers and edges (pass) | `make handoff-checks`, top N10 and port run 23 eco5 |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found (140 files) | `signoff-withdrawn` step on the hand-off netlists of port run 23 eco5 and top N10, CI |
| SLVT share of cells | at most 32% each level | partition 12.4%, top 12.5% | `signoff-vt` step, port run 23 eco5 and top N10 |
| Partition starting utilization | 56% | 56.1% at the floorplan, 59.9% final | `utilization` and `signoff-floorplan` steps, port run 23 |
| Channels between partitions | at most 10 um | 9.936 um | `signoff-floorplan-top` step, top N10 |
| Placed instances, whole block | about 186,000 planned | 368,686 cells (8 x 42,465 + 28,966) without taps and fill, 72 macros | `instances` step, port run 23 eco5 and top N10 |

The output stage's side store of every slot's type bits and route (2,304
flops a port), which fixed the no-interleave stalls, raised the partition
from about 22,000 to 42,500 cells and widened it to 101.5 um, so the block
comes out near 370,000 instances against the planned 186,000.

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
| `make flat-timing`, `make ir-split`, `make instances`, `make utilization`, `make clock-skew` | Flat timing across the hierarchy with the times at the partitions' pins, the IR split between levels, the instance count, utilization, and the own 30 ps target of clock skew at the partition's port registers |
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
