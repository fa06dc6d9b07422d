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

![Partition ipg_port after detailed routing, port run 20 (c069adb) and its ECO round: the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east](runs/ipg_port_routed.png)

![Top ipg_top after detailed routing, top N5: eight partitions in one row with 9.936 um channels, the top region at the east end](runs/ipg_top_routed.png)

The block is not signed off. Both levels of the current RTL (commit
c069adb) have been rebuilt from the committed files, routed with no router
violations, streamed and taken through `signoff run`: the partition as port
run 20 with its scripted ECO round, and the top as top N5 on the
partition's views. What they still fail is listed below and in
`signoff/pending`. The partition misses setup and hold by a few
picoseconds, slew behind one placement buffer and its IR drop limit. The
top misses setup on the configuration return from the far end of the row,
hold on the inputs that go straight into the partitions, slew on the
configuration repeaters and its IR drop limit. `make signoff` has not yet
been run from a clean checkout in one piece; its steps were run one by one.
The table gives each target against the latest measured figure and the run
that measured it (runs/runs.rst and the records beside it). Figures that
rest on the partition's views, or on the macros' typical-only timing, are
estimates. The RTL was frozen at commit 01a2fe3 and changed three times
since, each for a failing test or report (doc/specification.rst, RTL
freeze).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at SS, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | WNS -0.8 ps, TNS -0.8 ps; +5.1 ps after the clock tree; -44.4 ps at global route | port run 20 (RTL c069adb, flow a7f494d) |
| Partition setup and hold, routed and extracted (signoff) | slack >= 0 | after ECO round eco1: setup -5.3 ps at SS (1 endpoint, read pointer to `hit_q`), hold -3.8 ps at FF (2 endpoints into a flit macro's write data); -26.5 ps before the round; 0 router violations | port run 20 (RTL c069adb, flow a7f494d), eco1 |
| Top setup at SS, placed on the partition's views | within about 45 ps | WNS +43.1 ps, TNS 0 (estimate) | top N5, clock-tree views of port run 20 |
| Top after clock trunk and global route | no overflow | overflow 0, WNS -1.0 ps (estimate); 16 nets left in the margins (160 in top N4) | top N5 |
| Top setup and hold, routed and extracted (signoff) | slack >= 0 | setup -223.9 ps at SS, 31 endpoints (`cfg_rdata` of `u_port0` to the AHB slave); hold -25.3 ps at FF, 240 endpoints (`rx_flit`, `xb_ready` into the partitions); 0 router violations | top N5 (views of port run 20 eco1, flow a7f494d) |
| Scan shift through every chain, final netlists | every chain | partition: 8 chains, 1,948 shift cycles, pass; top with the partition netlist in all eight places: 8 chains, 6,297 shift cycles, pass | `make scan-shift`, `make scan-shift-top` on port run 20 eco1 and top N5 sign-off netlists |
| Four-state reset simulation | no control output unknown after reset | 9 outputs known from cycle 8 after 8 reset cycles, pass | `make xreset`, c069adb |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s | bench `+test=workload`, c069adb |
| Head latency without contention | at most 8 cycles | 8 cycles | bench `+test=latency`, c069adb |
| Capacity per phase per port | 128 flits | 128 flits | bench `+test=capacity`, c069adb |
| Bench runs passing | all | 12 of 12 at both levels, and on both netlists of each level (gatesim); `give_way`, `blocking` and `workload` seeds outside the sign-off's runs fail with idle cycles (Design review) | signoff bench and gatesim, port run 20 (RTL c069adb, flow a7f494d) and top N5 (views of port run 20 eco1, flow a7f494d) |
| Coverage, lines and branches | 90% | partition 99.4% and 99.1%, top 99.5% and 99.2% (the shed's lock update is not reached) | signoff coverage, both levels, c069adb |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 16 (pass), partition 25 (fail) and 17 | signoff mutants, both levels, c069adb (in CI) |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.688% VDD, 0.626% VSS at rail ends beside the east flit column's pins (fail; 0.385% with the straps that port run 21 added there, its IR check only); top 5.42% VDD, 6.83% VSS (fail) | port run 20 (RTL c069adb, flow a7f494d) eco1 and top N5 (views of port run 20 eco1, flow a7f494d) sign-off |
| IR split between the levels | 0.5%, 2.5% and 3% in all | 7.46% in all on VSS (fail) | `make ir-split` on the same sign-offs |
| Flat timing across the hierarchy | slack >= 0 | setup -232.0 ps at SS (`cfg_rdata` from `u_port0`), hold -20.7 ps at FF over 223 endpoints (fail); shift mode setup passes | `make flat-timing` on the same sign-offs |
| DRC, LVS, routing, equivalence of the partition | signoff | pass | port run 20 (RTL c069adb, flow a7f494d) eco1 sign-off |
| LVS, routing, equivalence, clocks, power, gatesim of the top | signoff | pass | top N5 (views of port run 20 eco1, flow a7f494d) sign-off without drc |
| DRC of the top | signoff | pass (the deck ran on 264 of the die's 1,316 windows, as the tool draws them); the M6 width and V7 enclosure markers of top N3 are gone with the six-row stacks | top N5 (views of port run 20 eco1, flow a7f494d) |
| Partition clock skew at port registers | within 45.45 ps (signoff) and 30 ps (own target) | signoff clocks pass at every corner and mode; own script: 4 of 1,042 port registers beyond 30 ps of the mean at SS, up to +44.7 ps (fail) | port run 20 (RTL c069adb, flow a7f494d) eco1 |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found | `make withdrawn`, CI |
| SLVT share of cells | at most 32% each level | partition 12.4%, top 12.7% | port run 20 (RTL c069adb, flow a7f494d) eco1 and top N5 (views of port run 20 eco1, flow a7f494d) final |
| Partition starting utilization | 56% | 56.1% at the floorplan, 59.8% final | `make utilization`, port run 20 (RTL c069adb, flow a7f494d) |
| Channels between partitions | at most 10 um | 9.936 um | `make utilization`, top N5 (views of port run 20 eco1, flow a7f494d) |
| Placed instances, whole block | about 186,000 planned | 368,497 cells (8 x 42,521 + 28,329) without taps and fill, 72 macros | `make instances`, port run 20 (RTL c069adb, flow a7f494d) eco1 and top N5 (views of port run 20 eco1, flow a7f494d) |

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
| `make top-route`, `make top-final` | The top to GDS, merged with the partition's |
| `make port-eco` | A timing ECO round on the routed partition |
| `make port-handoff`, `make top-handoff` | The hand-off views of each level: GDS, LEF, Liberty per corner, netlists, SPEF per corner, SDC |
| `make signoff` | Everything from a clean checkout, then the whole sign-off of both levels and the project's own checks, with one summary |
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
