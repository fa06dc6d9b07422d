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

![Partition ipg_port after detailed routing, port run 21 (c069adb) and its ECO round: the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east](runs/ipg_port_routed.png)

![Top ipg_top after detailed routing, top N7: eight partitions in one row with 9.936 um channels, the top region at the east end](runs/ipg_top_routed.png)

The block is not signed off. `make signoff` has been run from a clean
clone at commit 73f2c10 (runs/make_signoff.rst): it built both levels of
the current RTL (commit c069adb) to GDS with no router violations, the
partition as port run 22 with its ECO round and the top as top N8 with its
round on the partition's final views (byte for byte the database of top
N7 eco2), and ran the whole `signoff run` of both levels and the project's
own checks. Its checks ran in a second and third invocation of make
signoff with chosen steps, as the record says. The partition passes every
check but its mutant bar (SIGNOFF OPEN, 26 checks pass). The top (SIGNOFF
OPEN, 27 checks pass) meets setup and hold at every corner once its ECO
round has balanced the routed clock trunk, and slew, routing, LVS, DRC and
the rest; its IR drop limit is missed, at the partitions' supply straps.
The project's flat timing and IR split fail. What stays open is listed
below and in `signoff/pending`. The table gives each target against the
latest measured figure and the run that measured it (runs/runs.rst and the
records beside it). Figures that rest on the partition's views, or on the
macros' typical-only timing, are estimates. The RTL was frozen at commit
01a2fe3 and changed three times since, each for a failing test or report
(doc/specification.rst, RTL freeze).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at SS, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | WNS -0.8 ps, TNS -0.8 ps; -7.6 ps at global route | port run 21 (RTL c069adb, flow 3236aec) |
| Partition setup and hold, routed and extracted (signoff) | slack >= 0 | after ECO round eco1 (15 Vt swaps, 3 ps margins): setup +3.7 ps at SS, hold +4.0 ps at FF, pass; -6.5 ps and +4.0 ps before the round; 0 router violations (run 21 eco1, with margins of 0 ps: +2.0 and +4.0 ps) | port run 22 eco1 (make signoff, clean clone at 73f2c10; RTL c069adb) |
| Top setup at SS, placed on the partition's views | within about 45 ps | WNS +43.7 ps, TNS 0 (estimate) | top N7 (flow a684218), final views of port run 21 eco1 |
| Top after clock trunk and global route | no overflow | overflow 0, WNS +2.3 ps after the tree and -11.4 ps at global route (estimates) | top N7 |
| Top setup and hold, routed and extracted (signoff) | slack >= 0 | setup +7.3 ps at SS; hold +3.0 ps at FF, +17.3 ps at TT, +29.3 ps at SS (pass), after the clock balance of round eco2 (four trunk buffers of another Vt); before it, hold -17.7 ps at FF over 329 endpoints into the west partitions (eco1); 0 router violations | top N8 eco1 (make signoff, clean clone at 73f2c10), byte for byte top N7 eco2 |
| Scan shift through every chain, final netlists | every chain | partition: 8 chains, 1,948 shift cycles, pass; top with the partition netlist in all eight places: 8 chains, 48,314 flops, 6,297 shift cycles, pass | `signoff-scan-shift` and `signoff-scan-shift-top` steps on the hand-off netlists of port run 22 eco1 and top N8 eco1 (make signoff, clean clone at 73f2c10) |
| Four-state reset simulation | no control output unknown after reset | 9 outputs known from cycle 8 after 8 reset cycles, pass | `xreset` step (make signoff, clean clone at 73f2c10), RTL c069adb |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s | bench `+test=workload`, c069adb |
| Head latency without contention | at most 8 cycles | 8 cycles | bench `+test=latency`, c069adb |
| Capacity per phase per port | 128 flits | 128 flits | bench `+test=capacity`, c069adb |
| Bench runs passing | all | 12 of 12 at both levels, and on both netlists of each level (gatesim); `give_way`, `blocking` and `workload` seeds outside the sign-off's runs fail with idle cycles (Design review) | signoff bench and gatesim, port run 22 eco1 and top N8 eco1 (make signoff, clean clone at 73f2c10) |
| Coverage, lines and branches | 90% | partition 99.4% and 99.1%, top 99.5% and 99.2% (the shed's lock update is not reached) | signoff coverage, both levels, c069adb |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 16 (pass), partition 25 (fail) and 17 | signoff mutants, both levels, c069adb (in CI) |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.39% VDD, 0.38% VSS (pass); top 5.01% VDD, 6.31% VSS at the partitions' mid-height, where the check draws each partition's 80.2 mW through 1 to 2 um of its 0.12 um M5 strap and a six-cut stack (fail; runs/top_route.rst) | port run 22 eco1 and top N8 eco1 sign-offs (make signoff, clean clone at 73f2c10) |
| IR split between the levels | 0.5%, 2.5% and 3% in all | partition 0.385%, top 6.312% on VSS, 6.697% in all (fail) | `ir-split` step on the same sign-offs |
| Flat timing across the hierarchy | slack >= 0 | setup -6.6 ps at SS over 5 endpoints (`xb_ready[3]` into `u_port3`, whose port budget counts from the register nearest the mean of all registers, the partitions' included); hold -9.0 ps at FF over 221 endpoints (`scan_in` into `u_port0`) (fail); top N7 eco1 read -29.7 and -18.7 ps | `flat-timing` step on the same sign-offs |
| Whole sign-off of the partition | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass (drc, lvs, routing, equiv, slack, electrical, ir, clocks, gatesim, bench, coverage and the rest); the mutant bar is open | port run 22 eco1 (make signoff, clean clone at 73f2c10), and again with `signoff run --record` |
| Whole sign-off of the top | SIGNOFF PASS | SIGNOFF OPEN: 27 checks pass; open are IR drop and the partition's level (its mutant bar) | top N8 eco1 (make signoff, clean clone at 73f2c10); top N7 eco2 with `signoff run --record` |
| LVS, routing, equivalence, clocks, slew, power, gatesim, bench, coverage and mutants of the top | signoff | pass | top N8 eco1 (make signoff, clean clone at 73f2c10) |
| DRC of the top | signoff | pass (the deck ran on 264 of the die's 1,316 windows, as the tool draws them) | top N8 eco1 (make signoff, clean clone at 73f2c10) |
| Partition clock skew at port registers | within 45.45 ps (signoff) and 30 ps (own target) | signoff clocks pass at every corner and mode; own script: 1,043 port registers from -13.7 to +24.1 ps of the mean of 279.6 ps at SS, pass | port run 22 eco1 (make signoff, clean clone at 73f2c10) |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found (140 files) | `signoff-withdrawn` step (make signoff, clean clone at 73f2c10), CI |
| SLVT share of cells | at most 32% each level | partition 12.4%, top 12.8% | `signoff-vt` step (make signoff, clean clone at 73f2c10) |
| Partition starting utilization | 56% | 56.1% at the floorplan, 59.8% final | `utilization` and `signoff-floorplan` steps (make signoff, clean clone at 73f2c10) |
| Channels between partitions | at most 10 um | 9.936 um | `signoff-floorplan-top` step (make signoff, clean clone at 73f2c10) |
| Placed instances, whole block | about 186,000 planned | 366,961 cells (8 x 42,366 + 28,033) without taps and fill, 72 macros | `instances` step (make signoff, clean clone at 73f2c10) |

The output stage's side store of every slot's type bits and route (2,304
flops a port), which fixed the no-interleave stalls, raised the partition
from about 22,000 to 42,500 cells and widened it to 101.5 um, so the block
comes out near 370,000 instances against the planned 186,000.

Open items stand in `signoff/pending` with their figures. Beyond them, the
partner-lock deadlock (Design review, R2-7) is open in the interface.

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
| `make port-eco`, `make top-eco` | The scripted ECO round (threshold-voltage swaps) on the routed partition or top |
| `make port-handoff`, `make top-handoff` | The hand-off views of each level: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC |
| `make signoff` | Everything from a clean checkout, then the whole sign-off of both levels and the project's own checks, with one summary; each step starts once the steps it needs have ended, up to `SIGNOFF_JOBS` (4) at once, so the partition's checks run while the top is built |
| `make port-picture`, `make top-picture` | The small layout pictures of runs/ |
| `make flat-timing`, `make ir-split`, `make instances`, `make utilization` | Flat timing across the hierarchy, the IR split between levels, the instance count and utilization |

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
