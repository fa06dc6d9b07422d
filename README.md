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

![Partition ipg_port after placement, port run 8: the two columns of flit macros on the west with the datapath channel between them, the route table macro on the east](runs/ipg_port_placed.png)

The block is not signed off: no whole `signoff run` has been made yet at
either level, and the items below that miss their target are open. The table
gives each target against the latest measured figure and the run that
measured it (runs/runs.rst and the records beside it). Figures that rest on
the partition's views, or on the macros' typical-only timing, are estimates.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Partition setup at SS, placed (5% OCV, 27 ps uncertainty, scan flops, clock gates) | within about 45 ps of 909 ps | WNS -2.8 ps, TNS -2.8 ps; hold -8.3 ps SS, -8.9 ps FF before the tree | port run 11, 7b0ab84 |
| Partition setup at SS, routed and extracted | slack >= 0 | WNS -66.4 ps (output-stage grant paths); hold +13.9 ps SS, +5.3 ps FF; 0 router violations | port run 9, uncommitted RTL of 06:38 between e15cd84 and 475d761 (output stage before the side store) |
| Top setup at SS, placed on the routed partition's views | within about 45 ps | WNS +15.4 ps, TNS 0 (estimate) | top P12, views of port run 9 |
| Top after its own clock trunk and repair | slack >= 0 | WNS -7.0 ps on xb_ready, hold +15.6 / +10.0 ps (estimate) | top T6, views of port run 9 |
| Top global route | no overflow | 3,488 overflow, mostly M6 over u_port5 to u_port7 | top G4 |
| Port throughput, sustained workload | 140.8 Gb/s | 140.81 Gb/s | bench `+test=workload`, 7b0ab84 |
| Head latency without contention | at most 8 cycles | 8 cycles | bench `+test=latency`, 7b0ab84 |
| Capacity per phase per port | 128 flits | 128 flits | bench `+test=capacity`, 7b0ab84 |
| Bench runs passing | all | 9 of 11 (`ready` and `reset` open, signoff/pending) | signoff bench, 7b0ab84 |
| Withdrawn `fakeregfile_128x64` | in no netlist or macro list | none found | `make withdrawn`, CI |
| SLVT share of cells | at most 32% each level | partition 8.0%, top 16.7% | port run 11; top P7 |
| Partition starting utilization | 56% | 56.4% at placement | port run 11 |
| Channels between partitions | at most 10 um | 9.936 um | top P12 |
| Partition clock skew at port registers | within 30 ps of the mean | -10.6 / +35.0 ps at SS | port run 9 |
| Static IR drop | 0.5% partition, 2.5% top | not run | |
| DRC, LVS, power, equivalence, gate-level simulation | signoff | not run | |
| Placed instances, whole block | about 186,000 planned | 36,095 cells in a partition after placement (port run 11); block total not yet placed | port run 11 |

The output stage's fix for the no-interleave stalls (a side store of every
slot's type bits and route, 2,304 flops a port) raised the partition from
about 22,000 to 36,000 placed cells and widened it from 71.7 to 98.5 um.
Routing of that version and the top on its views have not been run.

## Use

| Command | What it does |
|---|---|
| `make ci` | The test command, run by `.ci/run`: lock, design and bench checks of both levels, the partition through placement with its flow checks, early sign-off of both levels, the withdrawn-shape check, the floorplan and scan targets |
| `make kit` | Builds `build/kit/asap7`, the ASAP7 platform without the withdrawn shape |
| `make port-place`, `make top-place` | The partition and top flows through placement |
| `make model` | The Murphi protocol models (outside CI) |
| `make xreset` | The four-state reset simulation in Icarus |
| `make scan-shift`, `make scan-shift-top` | Shift through every scan chain of a level |
| `make check-floorplan`, `make check-vt` | Floorplan and scan targets; SLVT share |
| `make port-route`, `make port-final`, `make port-abstract` | The partition to GDS and its views for the top |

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
