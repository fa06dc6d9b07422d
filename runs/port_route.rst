Partition routing with the side store
=====================================

Port run 11 took the partition with the output stage's side store (commit
7b0ab84) from placement through the clock tree, global and detailed routing
and fill. It is the first routed partition of that RTL, and the one whose
final database and views the first whole sign-off run and the top's runs
read. Port run 13 started from the refusal fix of commit 349b3f2 and a
denser supply grid, and stopped in global routing. Figures are at SS with
5% OCV and 27 ps setup uncertainty, from ``flow/lib/stage_report.tcl``.

Run 11 by stage
---------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold SS / FF (ps)
     - Overflow or violations
     - Cells
   * - placement
     - -2.8
     - -8.3 / -8.9 (before repair)
     - not run
     - 36,095
   * - clock tree and repair
     - -6.1
     - +6.2 (worst of both corners)
     - not run
     - 
   * - global route and repair
     - -19.6
     - met
     - 0 (100 congestion iterations)
     - 39,711
   * - detailed route, fill, extraction
     - -33.5 (TNS -72.5)
     - +18.2 / +3.5
     - 0 router violations
     - 39,711

The detailed route took 29 minutes on 8 threads. At the final stage the
utilization is 59.5%, SLVT 8.4% of cells, and 5,735 flops, all scan flops.
The named paths of the final report:

::

  path decision loop       slack    33.5 ps  u_route.s4_level_row[10] -> u_route.u_decide.rt_state[1]
  path xb_ready            slack    -1.7 ps  xb_ready -> u_out.rp[1][4]
  path bank mux            slack    59.8 ps  u_vcbuf.g_bank[0].u_high.u_macro/rdata_out[20] -> u_out.xb_valid
  path table read          slack    19.0 ps  u_route.u_table.u_macro/rd_out[27] -> u_route.s3_min_match[11]
  path outputs             slack     6.0 ps  u_route.u_config.cfg_rdata[15] -> cfg_rdata[15]

The worst path runs from a read pointer (``u_out.rp[1][1]``) through the
side store's front-flit multiplexer to the lock compare ``u_out.hit_q``.
Global-route parasitics read 15.6 ps better than extraction on the same
database (-17.9 against -33.5 ps), so the repair before routing now aims
20 ps beyond the clock (``SETUP_SLACK_MARGIN``).

ECO round
---------

``make port-eco`` (``flow/lib/eco.tcl``) repairs a routed database and
routes the changed nets again. The resizer would take neither the extracted
parasitics (EST-0104) nor the incremental global route of the detailed wires
(RSZ-0074, and a crash in ``swapMaster`` under the incremental router), so
the round routes the design globally afresh and repairs on those parasitics.
On run 11 it changed 688 cells, moved 21 and routed 3,221 nets again:

.. list-table::
   :header-rows: 1

   * - 
     - Before
     - Global route of the round
     - After repair (estimate)
     - After routing, extracted
   * - Setup WNS (ps)
     - -33.5
     - -17.9
     - -7.2
     - -18.4
   * - Hold WNS (ps)
     - +3.5
     - +9.2
     - +10.0
     - -15.9

Setup gained 15 ps, but hold fell to -15.9 ps once the 3,221 nets were routed
again, so the round is not taken into the views. The cause of the hold miss
was not analysed. The stock report step then stopped on the variant's
missing SDC, which the target now copies.

Static IR drop
--------------

The first ``signoff`` power and IR run on the run-11 database read 79.7 mW
in the workload, of which 62.0 mW are the macros', and a drop of 0.80% on
VDD and 0.75% on VSS at ``u_vcbuf.g_bank[2].u_high.u_macro``, against the
partition's 0.5%. The macros' Liberty gives 1.345 pJ on each edge of both
``rclk`` and ``wclk``, which at 1.1 GHz is about 5.9 mW a flit macro on top
of the 1.2 mW of the power settings. The M5 straps were 5.4 um apart, so a
flit macro 8.36 um wide met one or two straps of each net on its M4 bars.
Straps 2.16 um apart (three or four on each macro) were tried in runs 13
and 14, since signals used only 15.5% of M5 in run 11's global route, but
run 14's global route did not converge with them (below), so the flow is
back at 5.4 um and the IR miss stands open. No IR run was made on the
denser grid.

Run 13
------

Run 13 read the RTL of commit 349b3f2, whose output stage keeps the reads
behind a refusal and applies the lock state of a discard from registers.
It placed at -33.3 ps, against -2.8 ps for run 11, and reached -104.6 ps
after the tree:

::

  path xb_ready            slack   -73.6 ps  xb_ready -> u_out.xb_flit[89]
  path decision loop       slack   -19.7 ps  u_route.s4_min_cost[22] -> u_route.u_decide.rt_inter[9]
  worst                    slack  -104.6 ps  u_route.u_decide.rt_valid -> u_out.xb_flit[89]

The worst path starts at ``u_out.discarded_q`` or at a head written in the
same cycle (``rt_valid``), crosses the arbitration in about 20 cells and
then buffers the select of the 128-bit output multiplexer through six
repeaters (about 180 ps). Global routing met no overflow at first, but the
repair that followed left one gcell of horizontal overflow above bank 0
(GRT-0232), and the run stopped. The output stage's paths are being restructured in the RTL.

Run 14
------

Run 14 read the frozen RTL (commit 01a2fe3), with the M5 straps at 2.16 um
and repair 20 ps beyond the clock. It placed at +0.4 ps and 56.9%
utilization on an outline of 99.79 x 134.46 um. After the tree it read
-36.9 ps, 265 of the 279 paths beyond 5 ps starting at ``rt_valid`` behind
the decision gate, which the gate balance had delayed 24 ps to the free
mean. The tree was built again with that gate left where the tree put it,
every ``scan_out`` port on a buffer of its own and slew repaired with a 10%
margin. The decision loop then had 20.8 ps left, but the worst path read
-48.9 ps, since the free mean and with it the other gates moved by 20 ps
between the two trees.

Global routing then ran more than 500 congestion iterations in 40 minutes,
taking non-default rules off clock nets on the way, without reaching zero
overflow, and the run was stopped. Run 11, with the straps at 5.4 um,
needed 100. The denser straps take M5 tracks that the partition's vertical
signals need, so the grid is to be settled between the IR drop and M5
capacity (for example straps over the macro columns only). The flow is
back at 5.4 um, and no partition of the frozen RTL has been routed yet.

Run 15
------

Run 15 read the frozen RTL with the M5 straps back at 5.4 um. It placed at
-0.7 ps and 59.7% after the tree, on the outline of run 14, and read
-12.2 ps after the tree, the worst paths still ending at ``xb_flit`` from
``rt_valid``. Global routing stopped after two rounds of congestion
iterations with 14 gcells over capacity by one track (GRT-0116):

::

  M2   273307  112973  41.34%  1 / 0 / 5
  M3   381544  211338  55.39%  0 / 1 / 2
  M4   296764   46845  15.79%  1 / 0 / 7

All 14 lie at the foot of the east flit column's pin edge, at x = 26.8 to
29.6 um and y = 1.7 to 10.3 um, where the read data of the south bank
meets the ``xb_flit`` registers at the south pins. Global placement now
fills the rows below each column's pin corner to half (floorplan.tcl), and
the blockages are taken off before detailed placement, which treats every
blockage as a hard one. The tree's views of run 15 are those on which top
N4 was built.

Run 16
------

Run 16 read commit 3b57d2a, the first change after the freeze (give_way,
F4), with the die width held at 99.792 um so that the top's views keep their
outline. It placed at -22.0 ps, every worst path from ``rt_valid`` through
the eligibility compare and the discard into ``xb_flit``, ``rp`` and
``lock_route_q``, and read -60.2 ps after the tree, with ``xb_ready`` to
``lock_route_q`` at -37.4 ps. It was stopped, and the output stage's
corrections moved behind the registers (31737e0, the same behaviour by a
lockstep comparison), which placed at +0.5 ps on its own. A second start of
run 16 on the grid with the middle straps placed at -7.1 ps and read -57.3
ps after the tree; it was stopped as well.

Run 18
------

Run 18 read commit c069adb (the move up after eight refusals on top of
31737e0), on the grid with a pair of M5 straps over the middle of each flit
column and the half-density corners below the south bank.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
   * - placement (38,754 cells, 57.7%)
     - +1.4
     - 0
     - -10.1 / -11.6
     -
   * - clock tree (41,899 cells, 60.5%)
     - +15.2
     - 0
     - +26.5 / +6.0
     -
   * - global route
     - -14.4
     - -14.4
     - +9.6 / +5.1
     - 0 after 20 iterations

Global routing converged with no overflow, where run 15 had 14 gcells over
at the east column's pin corner. At global route one endpoint misses,
``u_out.fix_hit_q`` (-14.4 ps).

Detailed routing of run 18 ended with no router violations. The stock final
report read -1.6 ps at SS on extracted parasitics, one endpoint
(``rp[4][3]`` into ``u_out.fix_hit_q``), and hold +14.3 ps at SS and +2.4
ps at FF. A whole ``signoff run`` of the routed partition passed lock,
placement, size, structure, grid, design, crossings, bench, macros, equiv,
coverage, parasitics, corners, lvs, routing, drc, exceptions, constrained,
sdc and power. It failed on:

- setup at SS, -1.558 ps on that one endpoint;
- slew, 70 pins up to 0.402 ns against 0.32 ns, all behind one placement
  buffer (a BUFx10 driving 85 loads);
- static IR drop, 0.525% on VDD and 0.567% on VSS at the macros' clock
  buffer ``clkbuf_macro_1`` (0.80% and 0.75% in run 11), against 0.5%;
- mutants, 25 of 30 against a bar of 26;
- gatesim, rtl and clocks only on pending rows of run 11 that no longer
  failed, which were then removed.

Scan shift (``make scan-shift``) passed on the final netlist: 8 chains,
1,948 shift cycles.

ECO round eco1 (``make port-eco``) read the routed database and ran
``repair_design`` with a 10% slew and capacitance margin before setup and
hold repair, which the round before did not (flow/lib/eco.tcl). It left
42,333 cells, setup +10.4 ps and TNS 0, hold +15.7 ps at SS and +2.2 ps at
FF in the flow's final report, 5 buffers on the 4 nets over the slew limit,
194 cells resized, and 0 violations in the round's routing check. The
round's final report had read the clock-tree SDC until ``5_route.sdc`` of
the round was taken from its ``6_1_fill.sdc`` (flow/ipg_port/eco.mk). The
whole ``signoff run`` of eco1 was started and did not finish: the machine
was replaced and the build folder lost with it, so run 18 and eco1 are
being rebuilt from the committed files.

Runs 19 and 20
--------------

Run 19 rebuilt run 18 with the die width frozen at 99.792 um in the flow's
configuration, so that it need not be given on the command line. The
floorplan check of continuous integration then failed on the frozen
outline:

::

  [INFO FLW-0906] Derived die width 101.520 um, frozen at 99.792 um.
  check_floorplan: FAIL utilization 57.1% at the floorplan (target 56% +- 1.0)

The width had been frozen at top N4, for the RTL of the freeze, and the
output stage's later changes added cells that the frozen outline no longer
held at the starting utilization of 56%. Since the top is rebuilt in any
case, run 19 was stopped at global route and run 20 takes the derived
width of 101.520 um.

Run 20 read commit c069adb at the derived width, on the flow of commit
143c859 and later.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Cells, utilization
   * - placement
     - -0.8
     - -0.8
     - -9.4 / -11.6
     - 38,786, 56.7%
   * - clock tree
     - +5.1
     - 0
     - +26.3 / +8.2
     - 41,979, 59.5%
   * - global route (overflow 0)
     - -44.4
     - -72.3
     - +19.6 / +8.8
     - 42,500, 59.8%
   * - final, extracted (0 router violations)
     - -26.5
     - -26.5
     - +17.8 / +5.1
     - 42,500
   * - ECO round, 20 and 10 ps margins
     - -5.3
     - -5.3
     - +22.3 / -3.8
     - 42,521

At global route the worst path runs from ``rp[3][1]`` to ``u_out.fix_hit_q``
(-44.4 ps), with the launching flop clocked 46.5 ps after the capturing one
and one 90 ps wire between two repair buffers. The first ECO round stopped
twice. Its slew repair on the incremental global route met GRT-0183 (heap
underflow) on one of its own new nets, and now runs on placement
parasitics before the global route, where it found nothing to repair.
Routing only the 1,957 touched nets then stopped with DRT-1231, no access
point on the scan pin of a flop whose net was not touched:

::

  [ERROR DRT-1231] Pin u_out.slot_route\[1\]\[543\]$_DFFE_PP_/SI does not have access point

The round now takes every signal wire off and routes the block again along
fresh guides. Its repair reached +13.2 ps of setup and +10.0 ps of hold on
the global-route estimate, and the routed result read -5.3 and -3.8 ps, so
the round's margins were raised to 40 and 25 ps.

The ECO round of run 20 left 32 pins over the slew limit, up to 0.425 ns
against 0.32 ns, all on one net: a BUFx3 placement buffer driving 32
loads, which neither the placement estimate nor the global-route estimate
showed. A second round eco2 was run by hand from eco1, with a hold margin
of 18 ps and a step that read the block's own extraction and swapped the
buffer driving those pins for a stronger one. It changed 3,087 cells and,
routed again in whole, read -43.3 ps of setup and +10.3 ps of hold. Routing
the whole block again moves the slack by tens of picoseconds either way,
so eco2 was set aside, the flow keeps the single round of eco1, and the
next round is to route only the touched nets, with the nets of a pin
without access point taken off as well.

The sign-off of run 20 with eco1 put the static IR drop at 0.688% on VDD
and 0.626% on VSS, at (25.2, 125.0) um. The voltage map showed the drop
rising from 1.5 mV to 4.8 mV along the last 2.5 um of the M1 and M2 rails
between the last M5 strap at x = 22.6 um and the east flit column's halo,
where the rails end and are fed from one side only. The macros' clock
buffers and a receive stage's clock buffer sit at those ends beside the
macros' pins, at each of the four banks.

Run 21 added a pair of M5 straps 1 um clear of each column's pin-side
halo (flow/ipg_port/pdn.tcl) and was otherwise run 20. Its sign-off IR
check on the routed database before any ECO round passed:

.. list-table::
   :header-rows: 1

   * - Run
     - VDD drop
     - VSS drop
     - Worst place
   * - 20, eco1
     - 0.688%
     - 0.626%
     - rail ends beside the east column's pins
   * - 21, before its ECO round
     - 0.385%
     - 0.385%
     - a clock buffer at (36.9, 106.7) um

Run 21 read -7.6 ps at global route, where run 20 read -44.4 ps, and
routed with no violations. Its ECO round, the flow's single round of
commit a7f494d, repaired 103 cells to +7.7 ps of setup and +10.0 ps of hold
on the global-route estimate, and after routing the whole block again read
-73.5 ps of setup and -52.9 ps of hold, with one router violation left. It
was stopped there, so run 21 has no whole sign-off and no top has been
built on it. With eco2 of run 20 this makes three rounds in which routing
the whole block again moved the slack by 18 to 80 ps, so the round is to
route only the touched nets again, with the nets at a pin without access
point (DRT-1231) taken off and routed as well. The committed flow builds
run 21's grid.

ECO by threshold-voltage swaps
------------------------------

Three more rounds were run on run 21's routed database before one held its
timing. Each repaired on the block's own extraction for every net it left
alone (the extraction read in after a placement estimate), which put the
repair's view within 0.1 ps of the extraction's: -6.51 ps of setup and
+4.04 ps of hold before the round, against -7.6 ps at global route.

.. list-table::
   :header-rows: 1

   * - Round
     - Wires
     - Result
   * - new and resized cells legalised, fresh global route, untouched
       wires kept
     - 121 nets touched
     - router at 1,232,609 violations in its first pass, then a crash
       (signal 11), stopped
   * - the same, with the old guides kept and new ones for the touched
       nets only
     - every wire taken off
     - 58 minutes of routing, 2 violations left, setup -78.4 ps
   * - the same, with guides for the touched nets only
     - untouched wires kept
     - router at 526,863 violations at 30% of its first pass, stopped

The router does not take up the wires that a database already holds, and
routing the block again from the same guides gave it other wires and a
slack 72 ps worse, so the scripted round (flow/lib/eco.tcl) now changes
only threshold voltages. A cell of another Vt has the same footprint and
pins, so no cell moves and no wire changes, and the round needs a new GDS
only. It swaps the drivers of slew violations to SLVT, makes every cell on
the worst path of each endpoint within 3 ps of setup one flavour faster,
and undoes a swap on any path within 3 ps of hold. (That was the intent.
The round converted its margins to seconds before find_timing_paths, which
converts -slack_max from ps itself, so in run 21's round eco1 both margins
were in effect 0 ps: it took only paths below zero. This was found on the
top in its round eco2 of N7 and is mended since commit 73f2c10.)

Its first run extracted the block in the same session before writing the
database, which took the router's patches off every wire: sign-off then
read 14,313 minimum-area markers on M2 and 2 wires missing from the GDS.
The round now reads the routed block's own extraction (6_final.spef) and
extracts nothing.

Round eco1 of run 21 swapped ten cells: the two RVT drivers of the slew
violations (a NAND2x1 with nine loads at 0.43 ns and an AO22x1 at
0.33 ns) to SLVT, and eight cells on the two paths into ``u_out.rp`` one
flavour faster. SLVT stayed at 12.4% of the cells. The whole ``signoff run``
(with --record) then passed every check but the mutant bar:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 20, eco1
     - Run 21, eco1
   * - setup, worst of SS, TT, FF
     - -5.3 ps at SS
     - +2.0 ps at SS
   * - hold, worst of SS, TT, FF
     - -3.8 ps at FF
     - +4.0 ps at FF
   * - slew
     - 32 pins up to 0.425 ns
     - pass
   * - static IR drop, VDD / VSS
     - 0.688% / 0.626%
     - 0.39% / 0.38%
   * - drc, lvs, routing, equiv, gatesim, clocks, bench, coverage
     - pass
     - pass
   * - mutants
     - 25 of 30 (bar 26), open
     - 25 of 30 (bar 26), open

The project's clock script on the same database (make port-clock) puts
the 1,043 port registers from -13.7 to +24.1 ps of the registers' mean
insertion delay of 279.6 ps at SS, none beyond the 30 ps target.

Run 21's stamps were written again for the committed flow files. Its
floorplan had read a copy of flow/ipg_port/pdn.tcl given on make's command
line, which differs from the committed file in one comment line only.

Run 23
------

Run 23 read commit c069adb with the partition's M5 straps widened from
0.12 to 0.312 um (flow/ipg_port/pdn.tcl), so that the top's IR check finds
four columns of cuts in each stack over them (runs/top_route.rst, IR drop
at the partitions). The stacks from the straps down to the rails are held
to three columns, which keeps their M3 pads 0.144 um wide. The strap width
takes 9% of M5's routing resource and 1.2% of M3's:

::

  run 22 global route  M3 385511  205188  53.22%   M5 284048  40722  14.34%   0 overflow
  run 23 global route  M3 380929  205169  53.86%   M5 257372  45051  17.50%   0 overflow

Global routing needed 337 s against 48 s, and detailed routing 27 minutes
with no violation left. Timing came out worse than in run 22 at every
stage:

.. list-table::
   :header-rows: 1

   * - Stage (flow's report, SS)
     - Run 22
     - Run 23
   * - placed
     - -6.9 ps
     - -1.6 ps
   * - clock tree
     - +8.0 ps
     - -4.8 ps
   * - global route
     - -7.6 ps
     - -16.2 ps
   * - extracted, before the ECO rounds
     - -6.5 ps, hold +4.0 ps at FF
     - -14.0 ps, hold -1.7 ps at FF

Three ECO rounds followed (flow/flow.mk, PORT_ECO_ROUNDS), each from the
database of the one before:

- eco1, the Vt round of flow/lib/eco.tcl, swapped 83 cells: setup -2.3 ps,
  hold +3.1 ps. It left 55 slew violations up to 345 ps against 320 ps, all
  on one net whose driver was SLVT already: a BUFx10 driving 99 loads over
  about 100 um of M2 to M4 (M3 53 um, M2 32 um, M4 18 um). The driver's own
  slew was 96 ps, and its load model gave 1.41 kohm between the driver and
  most of the 85 fF, so no swap could mend it.
- eco2 (flow/lib/eco_split.tcl) gave the farther 50 loads a second BUFx10
  at their centre, fed from the first driver's input, placed it with the
  fill taken out (3 cells moved in legalisation), and routed the 9 nets it
  touched again with every other wire kept. The router ended with no
  violation after three passes (about 22 minutes at 4 threads). The slew
  violations were gone. Setup -2.4 ps, hold +3.1 ps.
- eco3 (flow/lib/eco_skew.tcl) took the two endpoints still short, whose
  every data cell was SLVT. The Vt round leaves registers and clock
  buffers alone. Each pass tries the launching register one flavour
  faster, and the clock buffers of the launching and the capturing
  register, keeps the best move if it raises the worst setup slack with
  hold at its margin, and stops when none does:

::

  pass 1: u_rx.wr_flit[87] to SDFHx1_ASAP7_75t_SL, worst setup -1.7 ps, worst hold 3.1 ps
  pass 2: u_rx.wr_vc[1] to SDFHx1_ASAP7_75t_SL, worst setup -1.1 ps, worst hold 3.2 ps
  pass 3: clkbuf_4_9__f_u_rx.g_stage[4].u_gate.gated_clk to BUFx12_ASAP7_75t_SL, worst setup -0.6 ps
  pass 4: u_route.u_decide.rt_valid to SDFHx1_ASAP7_75t_SL, worst setup -0.5 ps
  pass 5: clkbuf_leaf_311_clk_regs to BUFx12_ASAP7_75t_SL, worst setup -0.5 ps
  pass 6: clkbuf_leaf_229_clk_regs to BUFx12_ASAP7_75t_SL, worst setup 1.2 ps, worst hold 3.2 ps

The top's drc then found 1,998 markers of M4.W.3 (an M4 shape whose
height is an even multiple of 24 nm) inside ``u_port3``, on the straps over
the west flit column: with 0.312 um straps pdngen joins them to the macros'
M4 bars with VIA45_1_5_58_58, whose M4 pad is 0.312 x 0.096 um, where run
22's VIA45_1_2_58_58 had 0.104 x 0.024 um. The partition's own drc had not
drawn a window there. A fourth round (flow/lib/eco_vias.tcl) replaced the
1,218 vias of that kind by a copy whose M4 pad is 0.072 um high, inside the
old one, so no wire moved and the timing stayed as in eco3.

The top's drc on N9 with eco4's GDS then passed. The rounds eco1 and eco3
were run again after their session setup moved to flow/lib/eco_session.tcl
and gave the same databases byte for byte; eco2 was not run again. The
whole ``signoff run`` of run 23 eco3 (with --record) and again of eco4:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 22, eco1
     - Run 23, eco3 and eco4
   * - setup, worst of SS, TT, FF
     - +3.7 ps at SS
     - +1.2 ps at SS
   * - hold, worst of SS, TT, FF
     - +4.0 ps at FF
     - +3.2 ps at FF
   * - slew
     - pass
     - pass (worst 315.7 ps against 320 ps)
   * - static IR drop, VDD / VSS
     - 0.39% / 0.38%
     - 0.388% / 0.330%
   * - clocks, port skew (func)
     - pass
     - fail: 2 of 1,042 port registers 70.4 ps after the mean at SS
       (61.6 ps at TT, 56.5 ps at FF), against 45.45 ps
   * - drc, lvs, routing, equiv, gatesim, electrical, bench, coverage
     - pass
     - pass
   * - mutants
     - 25 of 30 (bar 26), open
     - 25 of 30 (bar 26), open
   * - verdict
     - SIGNOFF OPEN, 26 checks pass
     - eco3 SIGNOFF FAIL (clocks not yet listed as open); eco4 SIGNOFF
       OPEN, 26 checks pass

The two late registers (``u_out.slot_route[1][178]`` and another of the
same leaf) hang under ``clkbuf_4_2_0_clk_regs``, whose branch reached them
16.2 ps after the mean after the clock tree and 70.5 ps after it once
routed, already in the base database before any ECO round. Its nets run
mostly on M4 and M5. A probe on eco3 made the three clock buffers on that
branch SLVT: the registers moved 25.5 ps earlier at SS but only 9.0 ps at
FF, which is not enough at either corner, and the change was not made. The
cause was traced afterwards (Round eco5 below).

Round eco5
~~~~~~~~~~

The branch's level-4 buffer ``clkbuf_4_2_0_clk_regs`` stands at
(36.45, 48.60) um, just east of the east column of flit macros (x 26.89 to
35.25 um), while its six loads lie west of that column: the two level-5
buffers of the logic between the columns and the clock buffers of four
macros. The clock tree was built on placement parasitics, which do not see
the macros. The global router then sent the net south along the column on
M5 to y 7 um, west under bank 3 on M4 and back north on M3, rather than
through the 2.24 um channel between banks 2 and 3, which it read as full.
At SS the far end saw 132.6 ps of slew and 37.8 ps of wire delay, and the
level-5 buffer after it took 51.4 ps. In the routed block only 42 nets
cross that channel (18 on M2, 24 on M4), so M4 has tracks to spare.

Sizing was tried first, on the timer only: a BUFx16f of SLVT for the
level-4 buffer and SLVT for the level-5 and leaf buffers left the branch's
port registers 48 to 52 ps after the mean at every corner, since the wire
dominates.

Round eco5 (flow/lib/eco_clock_route.tcl) keeps the net's guides at and
above its lowest load, adds one M4 guide along the channel (y 37.05 to
37.62 um) from the loads' M5 trunk to the driver's column, and routes the
net again with every other wire kept. The router reached 0 violations in
six passes (20.5 minutes at 4 threads, beside another run). The net went
from 147.4 to 89.0 um (M3 from 26.4 to 0.7 um):

.. list-table::
   :header-rows: 1

   * - Clock arrivals (flow/lib/clock_skew.tcl)
     - eco4
     - eco5
   * - latest port register from the mean, SS / TT / FF
     - +70.4 / +61.6 / +56.5 ps
     - +30.5 / +24.8 / +21.8 ps
   * - spread of every register, SS / TT / FF
     - 89.9 / 78.9 / 72.2 ps
     - 54.1 / 44.8 / 40.2 ps
   * - worst setup at SS, worst hold at FF (flow's report)
     - +1.2 ps, +3.2 ps
     - +1.2 ps, +3.5 ps

The partition's abstract did not change, and its Liberty views were written
again from eco5.
