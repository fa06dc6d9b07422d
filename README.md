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

![Partition ipg_port after detailed routing, port run 18 (c069adb): the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east](runs/ipg_port_routed.png)

The block is not signed off. The partition of the current RTL (port run 18,
commit c069adb) has been routed and taken through a whole `signoff run`
before its scripted ECO round; what it still fails is listed below and in
`signoff/pending`. Its databases were lost with a replaced machine and are
being rebuilt from the committed files (port run 20). The top has been placed, clocked and globally routed on
the partition's clock-tree views of the frozen RTL (top N4), but its
detailed route did not converge and it has no final stage on the current
partition; its last whole sign-off is of top N3 on port run 11. The table
gives each target against the latest measured figure and the run that
measured it (runs/runs.rst and the records beside it). Figures that rest on
the partition's views, or on the macros' typical-only timing, are
estimates. The RTL was frozen at commit 01a2fe3 and changed three times
since, each for a failing test or report (doc/specification.rst, RTL
freeze).

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at SS, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | WNS +1.4 ps, TNS 0; +15.2 ps after the clock tree; -14.4 ps at global route (one endpoint) | port run 18, c069adb |
| Partition setup at SS, routed and extracted | slack >= 0 | signoff -1.558 ps (1 endpoint, read pointer to `fix_hit_q`), hold +14.3 ps SS and +2.4 ps FF in the flow's report, 0 router violations; after ECO round eco1 +10.4 ps in the flow's report (its signoff not finished) | port run 18 and eco1, c069adb |
| Top setup at SS, placed on the partition's views | within about 45 ps | WNS +49.0 ps, TNS 0 (estimate) | top N4, clock-tree views of port run 15, 390d37d |
| Top after clock trunk and global route | no overflow | overflow 0, WNS -7.9 ps, TNS -12.5 ps (estimate); +0.2 ps with M2 and M4 obstructed at the die's edges, which took the north pins' access in detailed routing (68 violations left, run stopped) | top N4, 33bb31f and 390d37d |
| Top setup and hold, routed and extracted (signoff) | slack >= 0 | setup -200.0 ps at SS, 329 endpoints (occupancy broadcast to `u_port0` through eight BUFx4 channel repeaters); hold -8.6 ps at FF (`ahb_hready`, 2 endpoints); 0 router violations | top N3 sign-off, views of port run 11, fadad40 |
| Top clock balance against the partitions | within 30 ps | partitions' registers 657.2 to 683.7 ps at SS against a top mean of 662.3 ps; signoff clocks pass | top N3 final |
| Scan shift through every chain, final netlists | every chain | partition: 8 chains, 1,946 shift cycles, pass; top with the partition netlist in all eight places: 8 chains, 6,289 shift cycles, pass | `make scan-shift`, `make scan-shift-top` on port run 11 and top N3 final |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s | bench `+test=workload`, c069adb |
| Head latency without contention | at most 8 cycles | 8 cycles | bench `+test=latency`, c069adb |
| Capacity per phase per port | 128 flits | 128 flits | bench `+test=capacity`, c069adb |
| Bench runs passing | all | 12 of 12 at both levels (`give_way` seeds 4, 11, 15 and 16, outside the sign-off's runs, fail; Design review) | signoff bench, both levels, c069adb |
| Coverage, lines and branches | 90% | partition 99.4% and 99.1%, top 99.5% and 99.2% (the shed's lock update is not reached) | signoff coverage, both levels, c069adb |
| Mutants caught | 26 of 30, 14 of 20 in control | top 29 and 16 (pass), partition 25 (fail) and 17 | signoff mutants, both levels, c069adb (in CI) |
| Static IR drop | 0.5% partition, 2.5% top | partition 0.525% VDD, 0.567% VSS at the macros' clock buffer (fail; 0.80% and 0.75% in port run 11); top 7.72% VDD, 9.84% VSS (fail) | port run 18 and top N3 sign-off |
| Flat timing across the hierarchy | slack >= 0 | setup -211.0 ps at SS; hold -34.4 ps at FF over 790 endpoints (`ahb_hready`, `rx_flit` into the partitions); partitions' registers 27 to 51 ps before the top's | `make flat-timing` on port run 11 and top N3 |
| DRC, LVS, routing, equivalence of the partition | signoff | pass | port run 18 sign-off (before eco1) |
| LVS, routing, equivalence, clocks of the top | signoff | pass | top N3 sign-off |
| DRC of the top | signoff | 443 M6.W.2 and 68 V7.M7.EN.1 markers, the first named in the top region (fail) | top N3 sign-off |
| Partition clock skew at port registers | within 45.45 ps (signoff) and 30 ps (own target) | signoff clocks pass at every corner and mode; own skew script not re-run on run 18 (62.3 ps at 2 side-store flops in port run 11) | port run 18 sign-off |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found | `make withdrawn`, CI |
| SLVT share of cells | at most 32% each level | partition 8.4%, top 18.7% | port run 11 final; top N3 global route |
| Partition starting utilization | 56% | 56.9% at placement | port run 14 |
| Channels between partitions | at most 10 um | 9.936 um | top N3 |
| Placed instances, whole block | about 186,000 planned | 339,202 cells (8 x 39,711 + 21,514), 72 macros, derived | port run 11, top placement of 15:39 |

The output stage's side store of every slot's type bits and route (2,304
flops a port), which fixed the no-interleave stalls, raised the partition
from about 22,000 to 40,000 placed cells and widened it to 98.5 um, so the
block comes out near 340,000 instances against the planned 186,000.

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
