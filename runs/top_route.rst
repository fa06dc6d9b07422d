Top global route on the wider partition
=======================================

Top runs N1 to N3 placed ``ipg_top`` on the views of port run 11, whose
partition is 98.50 um wide, and took N3 through detailed routing. The die is
912.816 x 138.78 um, with 9.936 um channels and a 43.2 um top region. All
timing figures are estimates, since the macros have a typical view only.

M6 capacity
-----------

Global route G4, on the views of port run 9, overflowed 3,488 times, 3,413 of
them on M6, the only horizontal layer over the partitions. The wires were not
too many. Over ``u_port7`` 819 nets cross the middle of a partition (512
broadcast, 45 to 51 ``cfg_`` forward, 36 returns of each partition to the
west and 4 others), against about 2,100 M6 tracks over its 134.46 um.

The global router counted only 3 M6 tracks per 0.57 um gcell over every
partition, 708 over a partition's height. It treats M6 as a transition layer,
because the M6 end of the default V6 via (0.054 um) exceeds 0.8 of the M6
pitch (0.064 um), and then halves M6 wherever the layer below is blocked,
which the partition's abstract does for all of M5. Demand passes 708 from
``u_port5`` eastward, where G4 overflowed (294 on ``u_port5``, 689 on
``u_port6``, 2,447 on ``u_port7``).

No signal via lands on M5 over a partition, so the halving models nothing
there, and ``grt_pre.tcl`` gives M6 an adjustment of -0.9, which doubles its
count and keeps the 5% that M7 keeps. In the channels and the top region M6
is then counted at twice its tracks. On the same database, stock settings
left 16,476 M6 overflow after three passes, and the adjustment none. The
guides of N3 exceed the real M6 tracks in about 1% of tiles (at most 17
wires against about 8.8 tracks), and the detailed router took the M6 shorts
from 847 to 2 by its second pass.

Return lanes and repeaters
--------------------------

All seven partitions' configuration returns first shared one 8 um band,
where they detoured up to 2.8 times their length, and ``u_port0``'s returns
missed setup by 75 ps (N2). Each partition's returns now have a lane of
their own, about 15.9 um high, east of its channel, among the broadcast
wires. The routed length over the pin box fell from 1.31 to 1.13, and the
return paths went from -75.0 to -2.4 ps. Repair after the tree had removed
859 channel repeaters in N1 (-72 ps), so ``SKIP_BUFFER_REMOVAL`` is set.
Signal wires are estimated as M6 up to global route.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Cells
     - Top region
   * - G4
     - global route (old views)
     -
     -
     -
     - 3,488 (M6 3,413)
     -
     -
   * - N1
     - placement
     - -13.4
     - -367.6
     - +16.7 / -26.4
     -
     - 21,514
     - 33.9%
   * - N1
     - clock tree
     - -72.0
     - -6,227.6
     - +18.3 / +9.4
     -
     - 24,816
     -
   * - N2
     - placement
     - +50.6
     - 0
     - +16.6 / -25.0
     -
     - 21,501
     - 33.9%
   * - N2
     - global route
     - -75.0
     - -212.4
     - +20.2 / +10.1
     - 0 (M6 25.0%)
     - 25,128
     - 40.2%
   * - N3
     - placement
     - +39.3
     - 0
     - +16.6 / -25.7
     -
     - 21,501
     - 33.9%
   * - N3
     - clock tree
     - -16.9
     - -134.3
     - +21.0 / +9.8
     -
     - 25,062
     - 40.0%
   * - N3
     - global route
     - -22.0
     - -85.6
     - +22.9 / +10.0
     - 0 (M6 25.6%)
     - 25,205
     - 40.2%

At N3's global route the partitions' registers are +0.6 to +28.0 ps from the
top registers' mean of 647.0 ps at SS (``u_port3`` the widest) and +10.2 to
+18.2 ps at FF, and all 2,370 top registers are within 30 ps of their mean.
The remaining setup misses are ``xb_ready`` into every partition, up to
-22.0 ps, where the input buffer takes about 19 ps of the top's 40 ps and
OCV acts on 700 ps of clock, ``u_port0/occ_level[484]`` at -12.0 ps and two
returns at about -2 ps. The ``xb_ready`` miss needs the partition's budget
or its arc to change. The detailed route of N3 had 8,121 violations after
its first pass and 768 after its second, mostly cut spacing on V3 and V4
and end-of-line keep-out on M2.

Final stage
-----------

N3 routed with no router violation after its fifth pass, and ``make
top-final`` filled, extracted, reported and merged the partition's GDS (port
run 11) into the top's. Extraction at SS reads -200.0 ps of setup, against
-22.0 ps at global route, and hold reads +15.9 ps at SS and -8.5 ps at FF:

::

  Startpoint: u_tracker.g_group[0].g_level[3].level[1]
  Endpoint: u_port0 (occ_level[13])
     2   33.7   91.4   57.6  863.7 v occ_level__13___channel74683/Y (BUFx4_ASAP7_75t_L)
     2   32.6   87.1  131.8  995.4 v occ_level__13___channel64682/Y (BUFx4_ASAP7_75t_SL)
     ...
     1    1.1   21.5  101.2 1657.4 v occ_level__13___channel04676/Y (BUFx4_ASAP7_75t_L)
                                 -200.0   slack (VIOLATED)

The occupancy broadcast to ``u_port0``, at the far west, crosses eight
channel repeaters, each a BUFx4 that drives about 33 fF of M6 over a
partition and takes 100 to 130 ps. Global route estimated these wires well
below their extracted load, so its repair left them at BUFx4. Two fixes are
open: a repair on the extracted parasitics that sizes the repeaters up (an
ECO round of the top), and, if that is not enough, the register stage
between ``u_port3`` and ``u_port4`` that the plan allows for the west half,
which the specification would then state as one cycle of extra age. Neither
was run.

At the final stage the partitions' registers spread over 26.5 ps at SS
(657.2 to 683.7 ps against the top registers' mean of 662.3 ps) and 49.6 ps
at FF (400.8 to 450.4 ps against 421.6 ps), and all 2,370 top registers are
within 30 ps of their mean at both corners.

Sign-off and flat timing
------------------------

The whole ``signoff run`` of the top on N3 (views and GDS of port run 11)
passes equivalence, LVS, routing, clocks, placement, grid, crossings, the
SDC checks and the RTL comparison, and fails on:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - setup at SS
     - -200.0 ps, 329 endpoints, occupancy broadcast to ``u_port0``
   * - hold at FF
     - -8.6 ps, 2 endpoints, ``ahb_hready`` to ``u_ahb.data_word``
   * - slew
     - 35 pins up to 452.8 ps at SS, on ``cfg_rdata`` channel repeaters
   * - static IR drop
     - 7.72% on VDD at ``u_port0``, 9.84% on VSS at ``u_port5``, against 2.5%
   * - ``give_way`` and the coverage and mutant runs that stop on it
     - F4, as on the RTL

``make flat-timing`` read the top's and the partition's final netlists with
each partition copy's SPEF, one mode and corner a session. It agrees with
the top's setup miss (-211.0 ps at SS, 1,158 endpoints) and shows more at
FF: hold -34.4 ps over 790 endpoints, ``ahb_hready`` into the AHB slave and
``rx_flit`` into the partitions' receive registers (-30.1 ps into
``u_port7``), which the top's own sign-off times against the partition's
Liberty view and reads as met. Flat, the partitions' registers are clocked
27 to 51 ps before the top's registers, and spread over 121 ps at SS inside
a partition, where the views give the top one insertion delay a partition.
The top's trunk was balanced to that single figure, so it is to be balanced
again on the flat arrivals.

The sign-off's DRC, which took 58 minutes, found 443 M6 shapes over the
640 nm vertical width limit (M6.W.2) and 68 V7 cuts without the M7
enclosure on two opposite sides (V7.M7.EN.1). The markers that the report
names lie at x = 875 to 881 um, in the top region, where the supply grid's
M6 and M7 straps meet; where the others lie was not read.

Channel nets on M2
------------------

After N3's sign-off, the channel nets of N3's global route were read layer
by layer. 454 of the 5,804 nets that leave a channel repeater had more than
40 um of guides on M2 to M4. The broadcast and the returns dropped from the
repeater's row to the rows and the halo strip below the partitions
(y = 0.57 to 2.28 um), ran along M2 to the next channel and climbed back:

::

  net4426 global route wire length: 166.44um
    Layer M2   : 111.72um
    Layer M3   :  52.44um
    Layer M6   :   1.14um

A span of M2 between two channels took about 90 ps with a 275 ps slew at
its end, against about 20 ps on M6, so the BUFx4 repeaters were not the
cause. Replacing every channel repeater by a BUFx12f on N3's extracted
parasitics, with ideal clocks, moved the worst setup slack from -73.1 to
+59.2 ps, and a BUFx8 only to -63.7 ps.

Top N4 was built on the clock-tree views of port run 15 (frozen RTL) with
BUFx12f repeaters, a hold margin of 20 ps and six-row supply stacks. Its
first global route still sent 508 nets along the strips and read -179.8 ps.
``grt_pre.tcl`` then gave M2 and M4 no capacity in the strips below and
above the partitions. The adjustment acts only on gcells inside its box:
with the box from the core's edge to the partition's, the gcell row that
straddles the partition's edge stayed open (363 nets, -144.1 ps), and with
the box reaching one gcell over the partitions, the row at the die's edge
below the core stayed open (160 nets along M2 and M4 at y = 0 to 0.57 um,
-7.9 ps). M2 and M4 were then obstructed between the die's and the core's
edges, where no cell lies (but see the detailed route below). A hold margin of 35 ps was tried on
the way and dropped: the repair after global route inserted 1,500 buffers
and put a 155 ps hold buffer on the ``ahb_haddr`` setup path (-92.4 ps).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Cells
     - Channel nets with over 40 um on M2 and M4
   * - N4
     - placement
     - +49.0
     - 0
     - +15.1 / -14.6
     -
     - 21,508
     -
   * - N4
     - clock tree
     - +0.4
     - 0
     - +27.3 / +14.9
     -
     - 27,657
     -
   * - N4
     - global route, margins open
     - -179.8
     - -4,129.1
     - +15.6 / +14.2
     - 0
     - 33,007
     - not counted
   * - N4
     - global route, die-edge row open
     - -7.9
     - -12.5
     - +15.9 / +14.4
     - 0
     - 28,476
     - 160
   * - N4
     - global route, strips obstructed
     - +0.2
     - 0
     - +16.0 / +14.4
     - 0 (M6 26.6%)
     - 28,452
     - 69

The first N4 global route above ran with the hold margin of 35 ps; the
later ones with 20 ps.

N4's detailed route went from 15,802 violations after its first pass to
1,333, 74 and then 68, where it stayed for 15 iterations on stubborn tiles,
and was stopped. All 68 lie at the north edge (y = 138.2 to 138.6 um):
shorts of ``rx_flit`` and ``rx_credit_valid`` pins with VSS on M3, and an
M4 short with the new obstruction. The top's signal pins on the north and
south edges are M3 shapes that reach into the strip between the die's and
the core's edges, and their vias to M2 and M4 lie there, so the obstruction
took their access. It has been taken out of ``grt_pre.tcl`` again, which
leaves the flow at the global route of -7.9 ps with 160 nets along the
die's edge rows. Keeping those nets off M2 and M4 without closing the pins'
access (obstructions between the pins only, or over the partitions' width
only) is open, and so are N4's final stage and sign-off.

Top N5
------

Top N5 was built on the clock-tree views of port run 20 (the derived width
of 101.52 um, so a die of 937.01 x 138.78 um). Reading the router's source
showed why the row at the die's edge stayed open in N4. A region
adjustment gives the gcells on the box's edges a reduction of their
covered tracks times one minus the adjustment, so at 1.0 it takes nothing
from them. ``grt_pre.tcl`` now applies each margin box twice, at 1.0 and at
0.0, and the second pass leaves the edge gcells one track.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold SS / FF (ps)
     - Overflow
     - Cells
   * - placement
     - +43.1
     - 0
     - +14.8 / -18.8
     -
     - 21,501
   * - clock tree
     - +0.9
     - 0
     - +29.2 / +16.9
     -
     - 27,516
   * - global route
     - -1.0
     - -1.0
     - +25.1 / +20.0
     - 0
     - 28,329

At global route, 16 nets have more than 10 um of M2 and M4 guides outside
the partitions' rows, 874 um in all (counted with a scratch script on the
guides), where N4 had 160 nets along the die's edge row, and the worst
slack is -1.0 ps where N4 read -7.9 ps. No obstruction is drawn, so the
north and south pins keep their access.

N5's detailed route converged in 1 h 11 min on six threads, from 14,956
violations after its first pass to 1,006, 512, 6, 1, 1 and 0, with the
north and south pins reached. The report on the routed database, still on
global-route parasitics and the clock-tree views, reads -1.0 ps of setup
and +25.1 / +20.0 ps of hold.

N5's final stage merged the GDS of port run 20 (its ECO round eco1), whose
abstract has the same pins and outline as the clock-tree abstract that N5
was built on. A ``signoff run`` of every check but drc, on the views of
eco1, passed 23 checks, among them routing, lvs, equiv, clocks, power,
gatesim of both netlists and structure, and failed on these:

.. list-table::
   :header-rows: 1

   * - Check
     - Top N5
     - Top N3
   * - setup at SS
     - -223.9 ps, 31 endpoints, ``u_port0/cfg_rdata`` to ``u_ahb.rdata_q``
     - -200.0 ps, 329 endpoints, occupancy broadcast to ``u_port0``
   * - hold at FF
     - -25.3 ps, 240 endpoints, ``rx_flit`` and ``xb_ready`` into the
       partitions
     - -8.6 ps, 2 endpoints
   * - slew
     - 87 pins up to 0.469 ns at SS, ``cfg_rdata`` and ``cfg_rvalid``
       channel repeaters
     - 35 pins up to 0.453 ns
   * - static IR drop
     - 5.42% on VDD, 6.83% on VSS, against 2.5%
     - 7.72% and 9.84%

The broadcast paths that set N3's figure now meet, so the BUFx12f channel
repeaters and the closed margins did what the detour analysis predicted.
What is left is the configuration return from the far end of the row: the
``cfg_rdata`` and ``cfg_rvalid`` repeaters were not among those made
BUFx12f and miss the slew limit, and their chain sets the setup miss. The
hold misses are on the inputs that go straight into the partitions, whose
clock the top balanced against the clock-tree views (the routed
partition's registers are clocked later), as the closing notes of the
sign-off tool warn. Neither has been repaired yet. The top's DRC was run
on its own (below).

The top's DRC, run as a check of its own in 35 minutes, passed: the deck
ran on 264 of the die's 1,316 windows, which the tool draws, and the M6
width and V7 enclosure markers of N3 did not return with the six-row via
stacks.

Configuration returns, top N6
-----------------------------

The paths that set N5's setup figure were read from the sign-off's
extraction. Every return repeater there is a BUFx12f (the reading above
that they were not was wrong). The cost sits in the first segment of
``u_port0``'s returns, from the repeater at the pin in its own channel down
to its lane and east to the next channel:

.. code-block:: text

   u_port0/cfg_rvalid (ipg_port)                    357 ps after the clock pin
   cfg_rvalid__0___channel03979/Y   62.5 fF   10.7 ps slew
   cfg_rvalid__0___channel13978/A            449.4 ps slew   149.3 ps wire
   ...                                  each later channel 80 ps
   u_ahb.rvalid_q[0]/D                       slack -176.7 ps
   u_port1/cfg_rvalid, the same way          slack +117.5 ps

``u_port0`` had the bottom lane, so its returns dropped 120 um on M5 in its
channel and ran along the die's bottom edge, while ``u_port1``'s lane was
16 um higher and its returns met timing by 117 ps. Routed over the lanes,
``cfg_rdata`` of ``u_port1`` also read 63 to 91 ps a channel where its
``cfg_rvalid`` read 60.

Top N6 (flow/ipg_top/place.tcl) gives ``u_port0`` the top lane and
``u_port6`` the bottom one, so that the partitions with the longest way
east have the shortest drop, and puts a second repeater at the lane where
a drop is longer than 50 um. Repair at placement and global route keeps a
20% margin on slew and capacitance, for the scan enable's loads in the
tracker (0.36 ns at N5). N6 was built on the final views of port run 20
eco1, as an experiment for the lanes, and routed with no violations. The
final report of each run reads the flow's extraction. For N5 it read the
setup figure of the sign-off (-223.8 against -223.9 ps):

.. list-table::
   :header-rows: 1

   * - Final report, flow extraction
     - Top N5
     - Top N6
   * - setup at SS
     - -223.8 ps (``cfg_rdata`` of ``u_port0``)
     - -9.4 ps (``ahb_hready`` to ``ahb_hrdata``)
   * - TNS
     - -3,043.7 ps
     - -30.1 ps
   * - hold at SS / FF
     - -11.1 / -24.5 ps
     - +40.6 / +12.7 ps

Top N7
------

Top N7 is N6's flow (commit a684218) on the views of port run 21 eco1,
built from synthesis in one make run: 5,984 channel repeaters on 862 nets,
global route without overflow, detailed route with no violations, 28,033
cells. Its final report read +1.7 ps of setup at SS, and hold of -11.1 ps
at SS and -18.4 ps at FF. The misses are on inputs that go straight into
``u_port0`` (``rx_flit``, ``scan_in``). The trunk was balanced at the
clock tree stage on placement parasitics, where every partition's
registers and the top's met within 4 ps at SS. Extracted, the top's
registers see the clock at 576.0 ps and the partitions' from 586.6 ps
(``u_port7``) to 634.8 ps (``u_port0``), so the west partitions capture
late:

.. list-table::
   :header-rows: 1

   * - Registers, from the clock report of 6_final
     - SS
     - FF
   * - top
     - 576.0 ps
     - 362.7 ps
   * - ``u_port0``
     - +58.8 ps
     - +44.9 ps
   * - ``u_port3``
     - +42.3 ps
     - +7.1 ps
   * - ``u_port7``
     - +10.6 ps
     - +15.2 ps

The scripted ECO round read the same database through the flow's
constraints at +5.5 ps of setup and -20.0 ps of hold. It found no slew
violation and no setup path to swap, and made 386 cells on the hold paths
one Vt slower, which gained 1.8 ps (-18.2 ps), since the paths into
``u_port0`` are short and their cells were mostly RVT already. The fix is
the trunk balance on the routed top, which has not been made.

The whole ``signoff run`` of N7 eco1 (with --record) passed every check
but hold and IR drop, drc included (below):

.. list-table::
   :header-rows: 1

   * - Check
     - Top N5
     - Top N7, eco1
   * - setup, worst of SS, TT, FF
     - -223.9 ps at SS
     - +5.5 ps at SS
   * - hold at SS / TT / FF
     - -13.7 / -19.6 / -25.3 ps
     - -7.2 / -10.3 / -17.7 ps, 13, 150 and 329 endpoints
   * - slew
     - 87 pins up to 0.469 ns
     - pass
   * - static IR drop, VDD / VSS
     - 5.42% / 6.83%
     - 5.01% / 6.31%
   * - lvs, routing, equiv, clocks, gatesim, bench, coverage, mutants
     - pass (drc run apart)
     - pass

The IR check draws each partition's power (80.2 mW) at the nodes where its
M5 straps cross the partition's middle height (y = 69.39 um), from where
about 6 mA a strap runs along the 0.12 um strap to the nearest M5 to M8
stack. Every partition reads its worst voltage there. The partition's own
check, which spreads its cells' power over its rows, reads 0.39%.

The first run failed slack, electrical and record on pending rows of N5
that nothing failed under any more. With those rows taken off, a second
whole run (with --record) read SIGNOFF OPEN: 26 checks pass, and hold, IR
drop and the partition's level stay open.

Clock balance on the routed top, N7 eco2
----------------------------------------

The extracted arrivals of N7 against those of its clock tree stage show
where the balance went: the west half of the trunk and the partitions' own
chains came out within 10 ps of the estimate, while the east half of the
trunk and the top's own tree came out faster (SS, from the clock reports of
4_cts and 6_final):

.. list-table::
   :header-rows: 1

   * - Point on the trunk, SS
     - 4_cts, placement estimate
     - 6_final, extracted
   * - ``clkbuf_trunk_3`` (hub)
     - 89.7 ps
     - 75.7 ps
   * - ``clkbuf_trunk_0`` (west end)
     - 277.8 ps
     - 286.4 ps
   * - ``clkbuf_trunk_7`` (east end)
     - 345.0 ps
     - 305.8 ps
   * - ``clkbuf_tap_top``
     - 374.3 ps
     - 334.1 ps
   * - top registers, mean
     - 626.9 ps
     - 576.0 ps
   * - ``u_port0`` registers
     - 626.9 ps
     - 634.8 ps

The global route estimate (5_1_grt) was no better: it put ``u_port0``
39.3 ps before the top's registers, where the extraction puts it 58.8 ps
after. The balance can therefore only be judged on the extraction. A
probe on N7's routed database (the flow's timing, slow and fast corners)
measured what a change of threshold voltage in the clock cells does:
the east trunk and the top's tap made RVT moved the top's registers by
+65.0 ps at SS and +27.2 ps at FF and met hold at both corners, with
setup -2.8 ps on ``xb_ready`` into ``u_port3``; the top's whole tree made
RVT moved them +64.2 and +20.3 ps, with setup -30.5 ps; the west
partitions' taps and delay chains made SLVT moved ``u_port3`` by -46.2 ps
at SS and only -12.0 ps at FF. A chain of cells shifts the slow corner
three to four times as much as the fast one, so the wire-heavy path to
``u_port0``, late by 44.9 ps at FF, cannot be pulled in at FF without
putting it early at SS.

The ECO round of the top now starts with a clock balance
(flow/ipg_top/eco_clock.tcl): groups of clock cells (the top's tap and its
delay buffers, each trunk buffer but the root and the hub, each
partition's tap with its delay chain) each offer a move of their next cell
one flavour slower or faster, every move is timed on the extraction, and
the best is kept, pass by pass. On N7 it made four moves:

.. code-block:: text

   Clock balance: worst hold -20.0 ps, worst setup 5.5 ps, TNS -3973.5 ps.
   pass 1: clkbuf_trunk_4 to BUFx12_ASAP7_75t_R, worst slack -13.2 ps, TNS -1783.5 ps.
   pass 2: clkbuf_trunk_6 to BUFx12_ASAP7_75t_R, worst slack  -7.6 ps, TNS -467.8 ps.
   pass 3: clkbuf_trunk_5 to BUFx12_ASAP7_75t_R, worst slack  -1.9 ps, TNS -22.3 ps.
   pass 4: clkbuf_trunk_0 to BUFx12_ASAP7_75t_SL, worst slack  0.2 ps, TNS 0.0 ps.
   registers against the top's, SS: u_port0 +6.8, u_port3 -3.2, u_port6 +17.3 ps
   registers against the top's, FF: u_port0 +23.2, u_port3 -12.2, u_port7 +15.2 ps

The round's data passes then made five cells on two setup paths faster
and 38 cells on hold paths slower, and ended at setup +7.3 ps and hold
+2.5 ps in the flow's timing. These passes had taken only paths below
zero in every earlier round: the margins were converted to seconds before
find_timing_paths, which converts its -slack_max itself, so a 3 ps margin
became 3e-24 ps. The margins are now passed in ps, and round eco2 of N7 is
the first with them.

IR drop at the partitions
-------------------------

The top's IR check (top N7, the sign-off's ir/VDD.current.csv and
ir/VSS.current.csv, with the tool's resistances: M5 0.463 ohm a square,
V5 11.8 ohm and V6, V7 8.2 ohm a cut) draws each partition's current at one
node in the middle of each of its M5 supply straps (y = 69.39 um), about
4.6 mA a strap. From there it runs along the 0.12 um strap (3.86 ohm/um) to
the nearest M5-to-M8 stack, which has one column of six cuts on each via
level (about 4.7 ohm):

.. list-table::
   :header-rows: 1

   * - Net, strap
     - Nearest stacks
     - Current on the M5 piece, drop
     - Stack, drop
     - Worst drop read
   * - VDD, ``u_port3``, x = 380.76 um
     - 1.15 um above (70.54 um), 9.65 um below
     - 3.78 mA over 1.15 um, 16.8 mV
     - 3.38 mA, about 16 mV
     - 35.1 mV, 5.01%
   * - VSS, ``u_port7``, x = 826.39 um
     - 2.05 um below (67.34 um), 8.75 um above
     - 3.46 mA over 2.05 um, 27.4 mV
     - 3.10 mA, about 15 mV
     - 44.2 mV, 6.31%

The M8 and M9 mesh adds only about 2 mV. Stacks exist at every crossing
of a partition strap with an M8 strap (325 of each net over ``u_port3``), so
the grid is complete. The limit of 2.5% is 17.5 mV, which the stack alone
nearly takes: even a stack right at the middle node would carry all of
the strap's 4.6 mA, about 22 mV, and leave about 24 mV (3.4%) on VDD. Under this model the drop falls only with
less current a strap or more cuts a stack, that is, more or wider M5
straps in the partition (its pins), which takes a new partition run. The
partition's own check, which spreads the current over its cells, reads
0.39% on the same straps. Both the partition's straps and the top's M8
were changed for port run 23 and top N9, below.

Wider partition straps and the M8 positions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before a new partition run, a probe put each change into the floorplan
alone: the partition's floorplan with its grid, its abstract written from
that, the top's floorplan with its grid on the abstract, and OpenROAD's
analyze_power_grid on it with the layer and cut resistances of the top's
sign-off and each partition drawing its 80.2 mW (the top's own cells, 8.4
mW in all, left out). On the unchanged grids it read 5.01% and 6.31%, the
sign-off's figures, so the top's cells add nothing that shows. M5 takes
only the widths 0.024 + k x 0.096 um (PDN-0114), so 0.216 and 0.312 um
were tried, and the deck asks 1 um between M8 edges longer than 1 um
(M8.S.8), which sets how close the two nets' straps can come to the
middle node.

.. list-table:: Drop at the partitions, probe on floorplans
   :header-rows: 1

   * - Partition straps (cuts a level)
     - Top M8 straps (width, spacing, offset)
     - VDD
     - VSS
   * - 0.12 um (6)
     - 1.6, 1.6, 2.0 um
     - 5.01%
     - 6.31%
   * - 0.216 um (18)
     - 1.6, 1.6, 2.0 um
     - 2.33%
     - 3.25%
   * - 0.312 um (24)
     - 1.6, 1.6, 2.0 um
     - 2.06%
     - 2.29%
   * - 0.312 um (24)
     - 1.6, 1.0, 2.75 um (nodes 1.3 um from each net)
     - 2.13%
     - 1.89%
   * - 0.312 um (24)
     - 1.0, 1.0, 3.05 um (1.0 um)
     - 2.12%
     - 1.86%

The partition's straps are now 0.312 um wide, where the stacks of the
top take four columns of six cuts on each via level, and the stacks down
to the partition's rails are held to three columns (add_pdn_connect
-max_columns 3), so that their M3 pads are 0.144 um wide as before
rather than 0.30 um. The top's M8 straps keep their 1.6 um width and stand
1 um apart, the VSS strap 1.3 um below and the VDD strap 1.3 um above the
partitions' middle (flow/ipg_top/pdn.tcl).

Top N9
------

Top N9 is N8's flow on the views of port run 23, with three changes: the
M8 straps of the probe above (flow/ipg_top/pdn.tcl), a minimum input delay
15 ps earlier in the flow's own constraints on the inputs that run straight
into a partition (``rx_valid``, ``rx_vc``, ``rx_flit`` and ``scan_in``;
constraints/ipg_top_flow.sdc), against the flat timing's hold misses of N8
there, and the clock report of each stage at the typical corner as well.

.. list-table::
   :header-rows: 1

   * - Stage (flow's report, SS)
     - N8 (as N7)
     - N9
   * - placed
     - +43.7 ps
     - +43.7 ps
   * - clock trunk and tree
     - +2.3 ps
     - +1.5 ps
   * - global route
     - -11.4 ps
     - -38.9 ps
   * - extracted, before the ECO round
     - +1.7 ps, hold -18.4 ps at FF
     - -9.1 ps, hold +14.6 ps at FF
   * - after the ECO round, flow's timing
     - +7.3 ps, hold +2.5 ps
     - +12.8 ps, hold +3.3 ps

The global route's worst path was ``cfg_wdata[29]`` from ``u_ahb`` into
``u_port0`` through its eight channel repeaters, about 110 ps a stage in
the estimate, which the repair made SLVT. Detailed routing took 48 minutes
at 8 threads and left no violation. The ECO round's clock balance made six
moves (``clkbuf_trunk_4`` to ``clkbuf_trunk_7``, ``clkbuf_tap_top`` and a
delay buffer of the top's tap to SLVT) and took the worst slack from -6.4
to +1.9 ps, and its data pass swapped 9 cells on three setup paths.

N9 was placed, given its tree and routed on the views of port run 23's
first ECO round, because it started before the partition's later rounds.
Its ECO round, its GDS and its sign-off read the views of the last round
(eco4), whose timing differs from eco1's only on the paths that eco2 and
eco3 touched. Writing the partition's views while N9 ran made its final
stage start the top again from synthesis, since the partition's Liberty is
a prerequisite of synthesis, floorplan and global placement in the stock
flow. That second start was stopped in global placement. Its synthesis
equalled N8's byte for byte, and the databases it had written again from
the same inputs were dated back before the routed database, as were the
views, so that the final stage and the ECO round ran on the routed
database. A build from a clean checkout places the top on the last views
throughout, so it will not give N9's database byte for byte.

The whole ``signoff run`` of N9 eco1:

.. list-table::
   :header-rows: 1

   * - Check
     - N7 eco2
     - N9 eco1
   * - setup, worst of SS, TT, FF
     - +7.3 ps at SS
     - +14.1 ps at SS (``ahb_hready``)
   * - hold, SS / TT / FF
     - +29.3 / +17.3 / +3.0 ps
     - +8.2 / +6.4 / +9.7 ps (``xb_ready[0]`` into ``u_port0``)
   * - static IR drop, VDD / VSS
     - 5.01% / 6.31%
     - 2.13% at ``u_port3`` / 1.89% at ``u_port7``, both at y = 69.39 um
   * - drc
     - pass
     - 1,998 markers of M4.W.3 inside ``u_port3`` on the partition's eco3;
       pass on its eco4 (runs/port_route.rst, Run 23)
   * - levels
     - open (the partition's mutant bar)
     - open (the partition's mutant bar and port skew)
   * - verdict
     - SIGNOFF OPEN, 27 checks pass
     - SIGNOFF OPEN, 29 checks pass

The IR figures are those of the probe to the hundredth of a percent. The
IR split reads 2.520% on VDD and 2.224% on VSS in all (limit 3%). Flat
timing no longer misses hold from ``scan_in`` or ``rx_flit``, but misses
setup by 9.3 ps at SS over 193 endpoints from ``xb_ready`` into
``u_port3`` to ``u_port7``, and hold by 9.1 ps at FF over 7 endpoints from
``xb_ready`` into ``u_port0`` and ``u_port7``. Those budgets count from the
register nearest the mean of every register, and the partitions' registers
lie 33 to 41 ps apart at each corner (runs/top_clock_tree.rst, Arrivals at
every corner).

Top N10
-------

Top N10 is N9's routed database with the ECO round run again, on the views
of port run 23 eco5 (runs/port_route.rst, Round eco5), whose abstract is
that of eco4, and with a second phase in the round's clock balance
(flow/ipg_top/eco_clock.tcl). N9's balance had only the top's own slack to
go by, and its six moves left the partitions' clock pins 33 ps apart at SS
and 40 ps at FF. Flat timing counts the port budgets from the mean of every
register, most of which are the partitions', so an early partition misses
setup from ``xb_ready`` and a late one misses hold. The second phase takes,
pass by pass, the Vt move of a trunk buffer or a partition's tap that
narrows the spread of the pins at the worse corner the most, while the
worst slack of setup and hold stays where the first phase left it. It made
two moves (``clkbuf_trunk_2`` to SLVT, ``clkbuf_tap_3`` to RVT) and took
the spread from 40.5 to 33.0 ps, then found no move that narrows it
without a loss of slack. The data pass swapped 7 cells.

.. list-table::
   :header-rows: 1

   * - Check
     - N9 eco1
     - N10
   * - setup, worst of SS, TT, FF
     - +14.1 ps at SS
     - +14.1 ps at SS (``ahb_hready``)
   * - hold, SS / TT / FF
     - +8.2 / +6.4 / +9.7 ps
     - +20.2 / +14.2 / +13.2 ps (``xb_ready`` into ``u_port3``,
       ``u_port0`` and ``u_port7``)
   * - static IR drop, VDD / VSS
     - 2.13% / 1.89%
     - 2.132% / 1.893%
   * - drc
     - pass
     - pass (264 of 1,316 windows)
   * - levels
     - open (the partition's mutant bar and port skew)
     - open (the partition's mutant bar)
   * - verdict
     - SIGNOFF OPEN, 29 checks pass
     - SIGNOFF OPEN, 28 checks pass and the record written (``--record``)
   * - flat timing, setup at SS
     - -9.3 ps over 193 endpoints
     - -5.7 ps over 47 endpoints (``xb_ready`` into ``u_port4`` to
       ``u_port7``)
   * - flat timing, hold at FF
     - -9.1 ps over 7 endpoints
     - -7.2 ps over 4 endpoints (``xb_ready`` into ``u_port0`` and
       ``u_port7``)

The flat timing's mean arrival at each partition's registers, from the
top's registers' mean:

::

  SS  u_port0 +26.6  u_port1 +21.6  u_port2 +20.4  u_port3 +31.8  u_port4 +10.4  u_port5 +8.7  u_port6 +8.9  u_port7 +3.6 ps
  FF  u_port0  +2.1  u_port1 -11.2  u_port2 -22.1  u_port3 -29.6  u_port4 -22.1  u_port5 -17.4  u_port6 -10.7  u_port7 +3.4 ps

At FF the partitions at the ends of the row come latest and ``u_port3``,
next to the hub, earliest, since the trunk's long wires to the ends slow
down less from FF to SS than the delay buffers in front of the nearer
partitions. ``u_port7`` is therefore among the earliest at SS and the
latest at FF, and a Vt move on its tap cannot help one corner without
hurting the other. Closing flat timing needs a trunk whose paths to every
partition have the same mix of wire and cells, for example repeaters on the
long runs in place of delay buffers at the near partitions. That means a
new clock trunk and routing of the top, which was not run.

Top N11 and N12, a trunk of equal paths
---------------------------------------

Top N11 replaced N10's chain of trunk buffers by a tree in which every
partition's clock pin has the same path: a root under the ``clk`` pin, two
first-level buffers half a partition pitch below and above the partitions'
clock pins, four repeaters and four leaf buffers in the channels, and a leaf
buffer feeding the taps one pitch to either side of it
(flow/ipg_top/cts_pre.tcl). The top's registers take a chain of their own,
delayed after the tree to the partitions' registers at SS. It ran from N9's
placement, in a separate work folder on the views of port run 23 eco5, to a
routed database with 0 router violations and the ECO round.

At the clock tree stage, on placement parasitics, the partitions' registers
lay within 2.0 ps at SS and 1.8 ps at FF, where N10's trunk had left 28 ps
and 33 ps. Extracted, they lay 58.4 ps apart at SS and 52.1 ps at FF, with
the four western partitions latest:

::

  SS  clk pin u_port0 437.1  u_port1 441.8  u_port2 435.7  u_port3 442.4  u_port4 399.5  u_port5 387.0  u_port6 405.2  u_port7 384.1 ps
  FF  clk pin u_port0 303.5  u_port1 308.0  u_port2 302.3  u_port3 308.7  u_port4 271.0  u_port5 259.1  u_port6 276.0  u_port7 256.6 ps

Each branch toward the west came out slower than its twin toward the east,
on the same net. The first-level buffer ``clkbuf_trunk_1_3`` reached its
western repeater 84.7 ps after its input and its eastern one 74.8 ps after,
over 102 um of M6 each, and the pattern repeated at every level. The
buffers stood where the script put them, all BUFx12, and each branch had
nearly the same length on each layer, but the repeaters' output nets read
30.7 fF to the west and 14.2 fF to the east. The lower row of the trunk
stood 4.6 um from the die's south edge, and its nets ran on M4 and M5 in the
2.16 um strip below the partitions with many jogs. The extracted delays
therefore depend on the coupling to the wires beside each branch and on the
layers the router chose, neither of which the tree controls.

N12 gave the trunk's nets double width and spacing on M4 to M7. On global
route parasitics the partitions lay within 8.2 ps at SS and 7.4 ps at FF,
with no west-east pattern. Detailed routing did not converge: it stood at
142 violations from its sixth to its sixteenth iteration, against N11's
clean route, and was stopped. A first start of N12 on partition views whose
setup and hold figures carry the derates (Design review, IR-12) stopped at
the clock tree stage: hold repair inserted 6,446 buffers and ended with
RSZ-0060, with ``u_port0/xb_ready`` 12 ps short.

N11's ECO round ran on those derated views. Its clock balance moved four
cells of the top's branch and read hold -50.6 ps and setup -41.5 ps, and its
second phase found no move that narrowed the partitions' spread. Neither
run was signed off, and flat timing was not run on them.

The tree's geometry is what gives it equal paths, and the extraction shows
that the wires must be equal in their surroundings as well. Both rows of the
trunk sit at the partitions' clock pin height plus or minus half a pitch, and
the pin sits at 58.3 um of the partition's 134.46 um, which puts the lower
row in the strip below the partitions. With the pin at the partition's
mid-height (67.2 um), both rows lie 11.5 um inside the partitions' span, where
only M6 and M7 are free, and every branch runs over the partitions alike.
The partition's floorplan now puts the clock pin in the middle of the east
edge, which takes effect at its next build. The
committed flow builds N11's trunk, without the double width and spacing of
N12, which is to be tried again on M6 and M7 alone.

Top N13, the committed flow to global route
-------------------------------------------

Top N13 ran the committed flow of commit e735ce4 from synthesis to global
route in a work folder of its own, at 8 threads, on the views of port run 23
eco5: the stage keys, the M8 offset derived from the partition's abstract
(2.750 um, as typed before), the margin boxes found by master, and the
trunk of N11. Every stage ran, and global routing ended with no overflow.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS
     - Hold at FF
     - Partitions' registers apart, SS / FF
   * - placement
     - +43.7 ps
     - -9.0 ps
     -
   * - clock tree
     - +1.6 ps
     - -1.8 ps
     - 2.1 / 1.8 ps
   * - global route
     - -8.2 ps
     - -10.6 ps
     - 19.3 / 19.4 ps

On global route parasitics the western partitions again came out later,
``u_port3`` at 642.7 ps and ``u_port4`` at 623.4 ps at SS, as in N11's
extraction. The partitions' clock pins of port run 23 stand at 58.3 um, so
the lower row of the trunk still runs in the strip below them. The router's
M2 and M4 capacity in the margin boxes reads 187 million tracks, the wrap
that runs/flow_causes.rst records. N13 was not routed further.

Top N14a to N14c, the trunk's layers
------------------------------------

The three trials ran the committed top flow of commit 945859f in work
folders of their own, on the partition abstract of port run 24's placement
(clock pin in the middle of the east edge, at 67.1 um) with the timing views
and GDS of port run 23 eco5. They were run to find why the trunk of equal
paths does not keep the partitions together once routed, and none of them
is a top that can be signed off.

N14a ran the flow as committed. At the clock tree stage the partitions'
registers were 1.7 ps apart at SS, and at global route 46.7 ps, with every
partition on the trunk's lower row (``u_port0``, 2, 4 and 6) 23 to 30 ps
later than its twin on the upper row. The guides of the root's net show
why: its drop from the north edge to the lower row ran 106 um on M3 down the
channel, and its run to the upper row 112 um on M4 along the margin, whose
capacity the wrap of the margin boxes shows as free.

::

  clk_trunk drv=clkbuf_trunk_root@439,135 M4 112 M5 27 M3 106

M3 has about three times the resistance of M6 and M7 (36.3 against 11.9
and 12.5 mohm/um). N14b routed every clock net on M6 and M7 (``set_routing_layers
-clock M6-M7`` in ``grt_pre.tcl``) and estimated clock wires as M6. N14c
took N14b's global route and replaced the guides of the eleven trunk nets by
one M6 row at each driver's height and an M7 riser to each load.

.. list-table:: Partitions' registers apart at SS (FF), ps
   :header-rows: 1

   * - Stage
     - N14a
     - N14b
     - N14c
   * - clock tree
     - 1.7 (1.5)
     - 1.2 (1.0)
     - as N14b
   * - global route
     - 46.7 (39.9)
     - 14.2 (11.7)
     - as N14b
   * - routed and extracted
     - not routed
     - 31.2 (27.1)
     - 75.6 (58.3)
   * - after the ECO round's clock balance
     -
     - 11.5
     -

In N14b the nets of the lower row still took 16 to 23 um more M7 than those
of the upper row at global route, and ``u_port6`` came 14 ps after its twin.
Once routed, the order changed: ``u_port0`` came 18 ps before ``u_port2``,
which shares its leaf buffer. N14c kept each leaf's two partitions within
0.7 ps but set the leaves 34 ps apart, since the router left the
single-gcell rows wherever they were blocked. The guides are therefore not
in the flow, and the layers are (commit dfd14b4). The ECO round's clock
balance brought N14b's partitions to 11.5 ps with two moves
(``clkbuf_tap_0`` to RVT and ``clkbuf_trunk_1_4`` to SLVT); it ended at
+9.9 ps setup and -8.6 ps hold on the partitions' old views.

The same round reported slew up to 437 ps, against 320 ps, on the
``scan_en`` net of the top region (a BUFx24 driving 107 scan enables of
``u_ahb``). The flow times ``scan_en`` as a free input since commit
0250ca6, so the flow's reports show its slew. The placement stage's repair
buffered it, and the routed net is slower than estimated. This is not
mended yet, and no top of that flow has been through sign-off.

Flat timing (``make flat-timing``) ran on N14b after its ECO round, with
the top's extraction of the flow and, for the partitions, the netlist and
extraction of port run 23 eco5, whose clock pin stood 8.8 um lower than the
abstract that N14b was placed on. The figures are therefore an estimate of
the new trunk, not a result of a build that can be signed off.

.. list-table:: Flat timing of N14b eco1 with port run 23 eco5, functional mode
   :header-rows: 1

   * - Check
     - Result
   * - setup at SS
     - -38.8 ps over 233 endpoints, worst ``ahb_haddr[7]`` into
       ``u_ahb.data_port`` inside the top; into the partitions, -16.2 ps
       on ``xb_ready[6]`` into ``u_port6``
   * - hold at FF
     - -4.0 ps over 123 endpoints, worst from ``u_tracker`` into
       ``u_port7``'s ``occ`` register
   * - ``xb_ready`` at the partitions' pins, SS, latest
     - 566.7 to 590.6 ps, against the budget of 540 ps
   * - ``xb_ready``, FF, earliest
     - -18.1 to +1.2 ps, against 0 ps
   * - ``occ_`` inputs, SS, latest
     - 236.0 to 788.7 ps, against 750 ps
   * - ``rx_`` inputs, SS, latest
     - 532.4 to 564.0 ps, against 400 ps

In the shift mode setup passes at SS (+4,022 ps) and hold fails at FF by
the same -4.0 ps, from ``u_tracker`` into ``u_port7``'s ``occ`` register.
The partition's budgets are not changed on this estimate.

Top N14d, the scan enables' fanout
----------------------------------

In N14b the scan enables of the top region hung on 49 nets, the largest of
106 loads, each behind one BUFx24 at the edge of its cluster of registers
(read from N14b's routed database). The placement's repair had estimated
their slew within its 20% margin, and routed they reached 437 ps. The
flow's SDC (``constraints/ipg_top_flow.sdc``) now sets a fanout limit of 32,
which the flow's repair keeps and sign-off's modes do not read.

N14d ran the committed top flow with that limit, on the same views as N14b
(port run 24's abstract, port run 23 eco5's timing views), to global route
at three threads. The placement's repair found one fanout violation, on
``scan_en``, and built its tree with 286 buffers in place of 59. The 2,515
scan enables of the top now hang on 251 nets of at most 17 loads.

.. list-table:: N14b and N14d, the same flow and views but the fanout limit
   :header-rows: 1

   * - Stage
     - N14b
     - N14d
   * - placement, setup at SS / hold at FF
     - +47.5 / -9.4 ps
     - +48.1 / -9.0 ps
   * - clock tree stage, hold buffers
     - 4,671
     - 4,421
   * - global route, setup at SS / hold at FF
     - +0.8 / +12.5 ps
     - +0.0 / +11.5 ps
   * - global route, partitions' registers apart at SS / FF
     - 14.2 / 11.7 ps
     - 4.5 / 3.3 ps

The two differ only in the top region's buffers, so the partitions'
narrower spread at global route in N14d is a different global route of the
trunk's nets, not an effect of the limit. N14d was not routed; the routed
slew of the scan enables is judged on the top built on port run 25.

Top N15a and N15b, on port run 25's views
-----------------------------------------

N15a and N15b ran the committed top flow on views written, one corner a
session, from port run 25 eco1 (``flow/lib/views.tcl``, into a scratch
folder), the partition's first routed database of the new flow. They are
trials: the partition's eco2 did not finish (runs/flow_causes.rst), so the
views are not those of a signed-off partition.

The new views put 30 ps more insertion delay inside the partition at FF
(``max_clock_tree_path`` 204.5 against 174.6 ps), and the top balanced its
registers to 609.6 ps at SS after the tree. The clock stage's hold repair
then stopped at its default limit of 20% of the instances (RSZ-0060 at
6,490 buffers); with a limit of 30% (``flow/ipg_top/cts_post.tcl``) it
finished with 6,734 buffers. Routed and extracted, N15a missed setup by
160.1 ps at SS on the occupancy broadcast from ``u_tracker`` into
``u_port0``: the repair had padded the scan hop of the launching register
with four buffers on the net that it shares with the broadcast, about 100
ps, and the eight channel repeaters took 80 to 125 ps each. N14b had
missed the same paths by 84.8 ps before its ECO round. The partitions'
registers lay 44.8 ps apart at SS once routed (6.5 ps at global route).

N15b pads each scan input below the 20 ps hold margin beside its pin before
the repair (``flow/lib/scan_pad.tcl``): 1,769 scan inputs took 2,380
buffers, and the repair then added 4,524. After the tree both read -9.4 ps
setup at SS on ``xb_ready`` and +19.7 ps hold at FF.

Routed and extracted (the flow's own extraction, before the ECO round),
N15b read:

.. list-table:: N15a and N15b routed and extracted, SS setup and FF hold
   :header-rows: 1

   * - Figure
     - N15a
     - N15b
   * - setup at SS, worst
     - -160.1 ps (``u_tracker`` to ``u_port0/occ_level[451]``)
     - -109.9 ps (the same path)
   * - setup TNS at SS
     - -594.6 ps
     - -365.1 ps
   * - hold at FF, worst
     - -11.7 ps
     - -11.4 ps
   * - partitions' registers apart, SS / FF
     - 44.8 / 37.9 ps
     - 38.2 / 32.8 ps
   * - router violations
     - 0
     - 0 (detailed route 55 minutes at eight threads beside other runs)

On N15b's worst path one pad still stands on the shared net (32.1 ps), and
the eight channel repeaters of the broadcast to ``u_port0``, at the row's
far end, take 36 to 126 ps each. The pin is reached 891.1 ps after the
launching register's clock, against the 750 ps that the partition's budget
allows. The
partitions' registers spread from 6.5 ps at global route to 38.2 ps once
routed, ``u_port5`` and ``u_port6`` the latest: the trunk's nets on M6 and
M7 routed otherwise than their global route, as in N14b (31.2 ps).

Flat timing (``make flat-timing`` with N15b's base netlist and extraction
and the netlist and extraction of port run 25 trial x3, in its own work
folder) read setup -120.8 ps at SS over 666 endpoints, the same broadcast
into ``u_port0``, with ``xb_ready`` from -19.6 ps (``u_port2``) to +6.5 ps
(``u_port5``), and hold -16.2 ps on the scan hop from ``u_port4`` into
``u_port5``. The check failed on the timer's warnings that the partition's
extraction names ``scan_in`` nets the netlist does not hold (the netlist
fault of the scan port buffers, runs/flow_causes.rst), so these figures are
an estimate. The top's ECO round was not finished when these records were
written.
