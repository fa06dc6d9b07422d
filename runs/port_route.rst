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
