Runs
====

The partition ``ipg_port`` and the top ``ipg_top`` are built with
OpenROAD-flow-scripts on the ASAP7 kit, through the flows in
``flow/ipg_port`` and ``flow/ipg_top``. The first table lists the runs of both
levels up to partition run 8 and top run T1, and the early sign-off runs,
and the second the later ones, failed and stopped runs included, in the
order in which they were made. The last column links the record of each
run that decided something.

Slack is given at the slow corner (SS, 0.63 V, 100 C) with the 5% OCV
derates and the 27 ps setup uncertainty of the constraints, as reported by
``flow/lib/stage_report.tcl``. Clocks are ideal up to placement and
propagated from the clock tree on. Hold slack is given at the slow and fast
corners. The RTL column gives the time of the copy of the RTL that the run
read, because the RTL changed between runs, and later its commit. The DRC
column counts the router's violations, and gives the sign-off's drc
verdict where one was run.

Every timing figure is an estimate except those of the rows that name
a sign-off. The SRAM macros have a
typical view only, which both corners use with a 10% derate. The top's runs
also time each partition through an estimate abstract, made from the
partition's outline, pin order and port budgets, in place of its views. The
column "Timed with" gives the basis of each row.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - RTL
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Overflow
     - DRC
     - Cells, cell area, utilization
     - Timed with
     - Record
   * - ``ipg_port``
     - port run 1
     - 04:15
     - synthesis
     -
     -
     -
     - not run
     - not routed
     - 14,400 cells, 1,877.7 um2
     -
     - `Partition outline`_
   * - ``ipg_port``
     - sizing, ``VCS_PER_PHASE`` 2 and 4
     - not recorded
     - synthesis
     -
     -
     -
     - not run
     - not routed
     - 16,370 and 18,208 cells
     -
     - `Sizing of VCS_PER_PHASE`_
   * - ``ipg_port``
     - port run 2
     - 04:29
     - placement, outline 58.806 x 134.46 um
     - -13.8
     - -193.4
     - -9.8 / -9.6
     - not run
     - not routed
     - 19,505 cells, 2,655.7 um2, 64.4%
     - typical SRAM views
     - `Partition outline`_
   * - ``ipg_port``
     - port run 3
     - 04:42
     - synthesis
     -
     -
     -
     - not run
     - not routed
     - 18,199 cells, 2,348.4 um2
     -
     - `Partition outline`_
   * - ``ipg_port``
     - port run 4
     - 04:42
     - placement, outline 66.312 x 134.46 um
     - -9.8
     - -16.7
     - -6.2 / -12.2
     - not run
     - not routed
     - 19,115 cells, 2,636.6 um2, 56.9%
     - typical SRAM views
     - `Partition outline`_
   * - ``ipg_port``
     - port run 5
     - 04:42
     - clock tree and repair (first attempt stopped)
     - -66.9
     - -5,498
     - -17.3 / -19.7
     - not run
     - not routed
     - 22,383 cells, 60.5%
     - typical SRAM views
     - `Partition clock tree`_
   * - ``ipg_port``
     - stopped run (not numbered)
     - not recorded
     - stopped in global placement, outline 66.312 x 134.46 um
     -
     -
     -
     - not run
     - not routed
     - 19,392 cells, 2,525.5 um2 (synthesis)
     -
     -
   * - ``ipg_port``
     - placement on the RTL of 05:16 (not numbered)
     - 05:16
     - placement, outline 69.552 x 134.46 um from the netlist
     - -41.6
     - -4,183
     - -8.5 / -12.0
     - not run
     - not routed
     - 21,239 cells, 2,922.9 um2, 57.4%
     - typical SRAM views
     - `xb_ready and the configuration edge`_
   * - ``ipg_port``
     - port run 6
     - 05:23
     - placement, outline 69.984 x 134.46 um from the netlist
     - -83.1
     - -15,747
     - -9.3 / -11.4
     - not run
     - not routed
     - 22,235 cells, 3,022.2 um2, 58.1%
     - typical SRAM views
     - `xb_ready and the configuration edge`_
   * - ``ipg_port``
     - port run 7
     - 05:23
     - clock tree and repair, global route failed (GRT-0116)
     - -239.6
     - -57,576
     - -11.7 / -15.8
     - 383 (M2 336, M4 47)
     - not routed
     - 26,306 cells, 3,401.0 um2, 62.2%
     - typical SRAM views
     - `Macro column corridors`_
   * - ``ipg_port``
     - port run 8, placement
     - 05:23
     - placement, banks 2.24 um apart
     - -82.0
     - -14,401
     - -10.1 / -13.0
     - not run
     - not routed
     - 22,250 cells, 3,018.6 um2, 58.1%
     - typical SRAM views
     - `Macro column corridors`_
   * - ``ipg_port``
     - port run 8, clock tree
     - 05:23
     - clock tree and repair, global route
     - -237.7
     - -55,885
     - -35.4 / -26.2
     - 0
     - not routed
     - 26,287 cells, 3,390.8 um2, 62.1%
     - typical SRAM views
     - `xb_ready and the configuration edge`_
   * - ``ipg_port``
     - early sign-off of port run 8
     - 05:23
     - ``signoff run --early`` on the placement: PARTIAL, 5 checks pass
     -
     -
     -
     -
     - not routed
     - 14,722 timed endpoints
     - typical SRAM views
     - `xb_ready and the configuration edge`_
   * - ``ipg_top``
     - top C1
     - stub netlists
     - ``sta`` and ``signoff run --early`` on stubs: FAIL (sdc), then PARTIAL
       with port entries
     -
     -
     -
     -
     - not routed
     -
     -
     - `Top placement`_
   * - ``ipg_top``
     - top C2
     - first top netlist
     - ``signoff run --early`` on the netlist: PARTIAL, 4 checks pass
     -
     -
     -
     -
     - not routed
     -
     -
     - `Top placement`_
   * - ``ipg_top``
     - top P1
     - not recorded
     - failed in placement (``lsort -stable``)
     -
     -
     -
     - not run
     - not routed
     -
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - top P2
     - not recorded
     - failed in global placement (EST-0104)
     -
     -
     -
     - not run
     - not routed
     -
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - top P3
     - not recorded
     - failed in detailed placement (DPL-0036)
     - -502.8
     - -938,694
     -
     - not run
     - not routed
     -
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - top P4
     - not recorded
     - stopped in detailed placement
     - -2,148
     - -2,396,048
     -
     - not run
     - not routed
     -
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - top P5
     - not recorded
     - failed in global placement (GPL-0305)
     -
     -
     -
     - not run
     - not routed
     -
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - top P6
     - about 05:00
     - placement (first attempt DPL-0036)
     - -22.2
     - -17,772
     - +11.8 / +1.5
     - not run
     - not routed
     - 21,453 cells, 2,724.1 um2, top region 34.0%
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - top P7
     - about 05:00
     - placement
     - +1.3
     - 0
     - +11.8 / +1.6
     - not run
     - not routed
     - 21,453 cells, 2,724.1 um2, top region 34.0%
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - early sign-off of P6 and P7 (C3)
     - about 05:00
     - ``signoff run --early``: PARTIAL, 5 checks pass (first FAIL on
       identical estimate corners)
     -
     -
     -
     -
     - not routed
     - 23,342 timed endpoints
     - estimate abstract
     - `Top placement`_
   * - ``ipg_top``
     - top T1
     - about 05:00
     - clock tree and repair from P6 (first attempt DPL-0036)
     - -100.7
     - -68,624
     - -119.5 / -114.4
     - not run
     - not routed
     - 25,862 cells, 3,196.7 um2, top region 40.9%
     - estimate abstract
     - `Top clock tree`_
   * - ``ipg_top``
     - early sign-off of the CI netlist
     - as of 06:22
     - ``signoff run --early`` on the netlist with ``ipg_port`` as a black
       box: PARTIAL, 4 checks pass
     -
     -
     -
     -
     - not routed
     -
     -
     -

The P3 and P4 figures are those of the setup repair that runs before
detailed placement, which then failed, so they come from no stage report. The hold slack at
SS and the utilization of port run 5 come from a stage report that was not
kept.

.. _Partition outline: port_outline.rst
.. _Sizing of VCS_PER_PHASE: sizing.rst
.. _Partition clock tree: port_clock_tree.rst
.. _Macro column corridors: port_corridors.rst
.. _xb_ready and the configuration edge: port_xb_ready.rst
.. _Top placement: top_placement.rst
.. _Top clock tree: top_clock_tree.rst

Later runs
----------

These runs are recorded here in brief. Their records in the style of the
others are not written yet.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold slow / fast (ps)
     - Overflow
     - DRC
     - Area
   * - port run 9
     - uncommitted, 06:38
     - final, extracted
     - -66.4
     - -7,361
     - +13.9 / +5.3
     - 0
     - 0 router violations
     - 72.576 x 134.46 um
   * - port run 11
     - 7b0ab84
     - placement
     - -2.8
     - -2.8
     - -8.3 / -8.9
     - not run
     - not routed
     - 98.50 x 134.46 um, 56.4%
   * - port run 11
     - 7b0ab84
     - global route
     - -19.6
     -
     - met
     - 0
     - not routed
     - 39,711 cells
   * - port run 11
     - 7b0ab84
     - final, extracted
     - -33.5
     - -72.5
     - +18.2 / +3.5
     - 0
     - 0 router violations; signoff drc pass
     - 39,711 cells, 59.5%
   * - port run 11, ECO round 1
     - 7b0ab84
     - ECO, extracted (not adopted)
     - -18.4
     - -86.8
     - -15.9 (worst)
     - 
     - not counted
     - 688 cells changed
   * - port run 13
     - 349b3f2
     - global route (stopped, GRT-0232)
     - -148.9 (repair)
     - 
     - 
     - 1 gcell after repair
     - not routed
     - 98.93 x 134.46 um
   * - port run 14
     - 01a2fe3
     - placement
     - +0.4
     - 0
     - -9.5 / -9.4
     - not run
     - not routed
     - 99.79 x 134.46 um, 56.9%
   * - port run 15
     - 01a2fe3
     - clock tree
     - -12.2
     - -345.9
     - +23.8 / +10.0
     - not run
     - not routed
     - 40,982 cells, 59.7%
   * - port run 15
     - 01a2fe3
     - global route (stopped, GRT-0116)
     -
     -
     -
     - 14 gcells (M2 5, M3 2, M4 7)
     - not routed
     - 99.79 x 134.46 um
   * - port run 16
     - 3b57d2a
     - placement
     - -22.0
     -
     - -8.9 / -11.7
     - not run
     - not routed
     - 39,441 cells, 58.1%
   * - port run 16
     - 3b57d2a
     - clock tree (stopped)
     - -60.2
     -
     - +20.9 / +10.0
     - not run
     - not routed
     -
   * - port run 18
     - c069adb
     - placement
     - +1.4
     - 0
     - -10.1 / -11.6
     - not run
     - not routed
     - 38,754 cells, 57.7%
   * - port run 18
     - c069adb
     - clock tree
     - +15.2
     -
     - +26.5 / +6.0
     - not run
     - not routed
     -
   * - port run 18
     - c069adb
     - global route
     - -14.4
     - -14.4
     - +9.6 / +5.1
     - 0
     - not routed
     -
   * - port run 18
     - c069adb
     - final, extracted (signoff setup -1.558)
     - -1.6
     - -1.6
     - +14.3 / +2.4
     - 0
     - 0 router violations; signoff drc passes
     -
   * - port run 18, eco1
     - c069adb
     - final after the ECO round (its signoff not finished)
     - +10.4
     - 0
     - +15.7 / +2.2
     - 0
     - 0 in the round's check
     - 42,333 cells
   * - port run 19
     - c069adb, width 99.792 um
     - global route (stopped)
     - 
     - 
     - 
     - 
     - not routed
     - 57.1% at the floorplan, over target
   * - port run 20
     - c069adb
     - placement
     - -0.8
     - -0.8
     - -9.4 / -11.6
     - not run
     - not routed
     - 38,786 cells, 56.7%
   * - port run 20
     - c069adb
     - clock tree
     - +5.1
     - 0
     - +26.3 / +8.2
     - not run
     - not routed
     - 41,979 cells, 59.5%
   * - port run 20
     - c069adb
     - global route
     - -44.4
     - -72.3
     - +19.6 / +8.8
     - 0
     - not routed
     - 42,500 cells, 59.8%
   * - port run 20
     - c069adb
     - final, extracted
     - -26.5
     - -26.5
     - +17.8 / +5.1
     - 0
     - 0 router violations
     - 101.52 x 134.46 um
   * - port run 20, eco1
     - c069adb
     - signoff after the ECO round
     - -5.3
     - -5.3
     - +22.3 / -3.8
     - 0
     - signoff drc passes
     - 42,521 cells
   * - port run 21
     - c069adb, straps at the pin-side rail ends
     - global route (IR trial, stopped after final)
     - -7.6
     - -23.3
     - +24.0 / +9.4
     - 0
     - 0 router violations
     - 42,366 cells
   * - port run 21, eco1
     - c069adb, straps at the pin-side rail ends
     - ECO round, flow's report (stopped)
     - -73.5
     - -192.4
     - -52.9 at FF
     - 0
     - 1 router violation
     -
   * - port run 21, ECO trials
     - c069adb, straps at the pin-side rail ends
     - ECO rounds that routed again (Vt-swap round, below)
     - -78.4
     - -223.7
     - +23.3 / +6.3
     - 0
     - 2 router violations; two other trials stopped at over 500,000
     -
   * - port run 21, eco1
     - c069adb, straps at the pin-side rail ends
     - signoff after the Vt-swap ECO round
     - +2.0
     - 0
     - +19.6 / +4.0
     - 0
     - signoff drc, routing and lvs pass
     - 42,366 cells
   * - port run 22, eco1
     - c069adb, make signoff in a clean clone at 73f2c10 (`make signoff from a clean clone`_)
     - signoff after the Vt-swap ECO round with 3 ps margins (15 cells)
     - +3.7
     - 0
     - +19.6 / +4.0
     - 0
     - signoff drc, routing and lvs pass; before the round equal to run 21
     - 42,366 cells
   * - port run 23
     - c069adb, M5 straps 0.312 um wide
     - final, extracted
     - -14.0
     - -91.2
     - +19.1 / -1.7
     - 0
     - 0 router violations
     - 101.52 x 134.46 um, 59.9%
   * - port run 23, eco1 to eco4
     - c069adb, M5 straps 0.312 um wide
     - signoff after four ECO rounds: Vt swaps, a split slew net, launching registers and clock buffers, supply vias (`Partition routing`_)
     - +1.2
     - 0
     - +14.9 / +3.2
     - 0
     - 0 router violations after the split; port skew 70.4 ps at 2 port registers (open)
     - 42,465 cells
   * - port run 23, eco5
     - c069adb, the clock net of clkbuf_4_2_0 routed through the channel between banks 2 and 3
     - signoff after the fifth ECO round (`Partition routing`_)
     - +1.2
     - 0
     - +14.9 / +3.5
     - 0
     - 0 router violations; port registers +30.5 ps of the mean at SS (pass); open on the mutant bar alone
     - 42,465 cells
   * - port run 25, trial x3
     - c069adb, flow 2408d8d, rounds eco1 and eco3
     - signoff (`Flow causes`_)
     - -5.9
     -
     - / -1.1
     - 0
     - 0 router violations; the rounds that route (eco2, eco4) left router violations; scan_in netlist fault
     -
   * - port run 26, eco4
     - c069adb, flow 55ba65a, from synthesis on an empty build folder
     - signoff after four ECO rounds: Vt swaps, slew splits (none), register and clock Vt, hold pads (`Flow causes`_)
     - +0.7
     - 0
     - +18.9 / +9.7
     - 0
     - 0 router violations; signoff drc, lvs and routing pass; clock slew 139 ps at TT on 2 pins (open)
     - 43,314 cells
   * - port run 28, eco5
     - c069adb, flow 6313b5b from synthesis in a clean clone (``make signoff``), the input budgets taken from flat timing (`make signoff from a clean clone`_)
     - signoff after five ECO rounds
     - -0.6 (2 endpoints, ``xb_ready``)
     - -0.8
     - +21.1 / +9.6
     - 0
     - 0 router violations before the rounds; round eco4 left 280 on clock nets against the rails after two DRT-1231 restarts; signoff drc, lvs, routing and clocks pass
     - 42,468 cells
   * - port run 29, eco7
     - c069adb, flow 5158b1b (``make signoff`` in a work clone that kept run 28's stages to eco2), rounds eco3 to eco7 (`make signoff from a clean clone`_)
     - signoff after seven ECO rounds
     - -0.13 (2 endpoints, ``xb_ready`` and ``cfg_wdata[33]``)
     - -0.2
     - +17.5 / +7.3
     - 0
     - round eco4 left 280 router violations as in run 28; signoff drc, lvs, routing and clocks pass
     - 42,472 cells
   * - port run 29, eco8t
     - run 29 eco7 with the capture round at 6 ps (trial, not a stage of the flow)
     - signoff timing only
     - +1.0
     - 0
     - +17.6 / +7.8
     - 0
     - 6 nets routed again without violations; drc and lvs not run
     - 42,475 cells
   * - port run 30
     - c069adb, flow 6031808 from synthesis in a clean clone (``make signoff``, `make signoff from a clean clone`_)
     - stopped in round eco4 after its two DRT-1231 restarts, as in run 29
     - -11.5 after the tree, -5.1 routed, +0.9 after round eco3
     - -11.5 after the tree, 0 after round eco3
     - +20.7 / +6.2 after round eco3
     - 0
     - not signed off
     - 42,054 cells after the tree, 59.4%
   * - port run 31
     - ece7bd9 (the fourth output stage), flow of da28970, from synthesis in a clean clone with 6 threads (`Output stage structures`_)
     - global route, stopped by GRT-0116
     - -47.1 after the tree (``xb_ready`` into ``u_out.rp[1][0]``)
     - -5,918.4 after the tree
     - +21.9 / +9.0 after the tree
     - 51 (M2 2, M4 20, M5 29) in the datapath channel
     - not routed
     - 43,667 cells, 5,808.3 um2, 60.5% at the derived width of 101.952 um
   * - port run 32
     - a6872d7, flow of 618de32, from synthesis in a clean clone with 6 threads (`Output stage structures`_)
     - clock tree; global route not reached in the session
     - -49.2 after the tree (``u_out.kept_route[1][1]``; ``xb_ready`` paths -25.3)
     - -4,803.1 after the tree
     - +17.9 / +9.5 after the tree
     - not reached
     - not routed
     - 43,529 cells, 5,808.8 um2, 59.9% at the derived width of 102.816 um
   * - port run 32f
     - as run 32, with the die held at 101.52 um (``PORT_DIE_WIDTH``), the width that meets the die-area goal
     - clock tree; global route not reached in the session
     - -32.3 after the tree (``u_out.kept_route[1][1]``; ``xb_ready`` paths -31.5)
     - -3,821.8 after the tree
     - +17.3 / +9.8 after the tree
     - not reached
     - not routed
     - 43,525 cells, 5,807.8 um2, 60.7%
   * - port run 32a
     - a6872d7 with the write route registered in ``ipg_port`` (c74cfb1), die at 101.52 um, clean clone (`Output stage structures`_)
     - clock tree, repair stopped
     - -6.3 placed; -62 at iteration 1,057 of the repair after the tree (diverged)
     - -41.8 placed
     - not read
     - not reached
     - not routed
     - 38,304 cells after synthesis
   * - port run 32b
     - as run 32a, with the two outcomes of the output stage kept as wires
     - clock tree; the session ended in the repair
     - -2.9 placed; -25.4 at iteration 350 of the repair after the tree
     - -3.7 placed; -2,520 after the tree
     - not read
     - not reached
     - not routed
     - 39,053 cells after synthesis
   * - port run 33
     - as run 32b, from f7e7c73 in a clean clone with 8 threads (`Output stage structures`_)
     - global route, stopped in its repair
     - -4.4 placed, -26.6 after the tree (``xb_ready`` into ``u_out.rp``), -38.7 in the repair after global route
     - -61.0 placed, -2,330.6 after the tree
     - +24.7 / +9.9 after the tree
     - 0
     - not routed
     - 38,944 cells after synthesis, 44,067 after the tree, 61.1%
   * - port run 34
     - 929481d, the mended output stage with the kept outcomes, ``make signoff`` in a clean clone (`Output stage structures`_)
     - placement; stopped in the clock tree's repair
     - -132.7 placed (``u_out.free_vc`` into ``q_tail``)
     - -64,229.7 placed
     - not read
     - not reached
     - not routed
     - 40,621 cells after synthesis, 43,001 placed, 59.7%
   * - port run 35
     - cffabbe (run 34 without the ``keep`` attributes), clean clone, 6 threads
     - placement; stopped in the clock tree
     - -89.2 placed (``u_rx.wr_flit`` into ``u_out.q_route``)
     - -26,989.5 placed
     - not read
     - not reached
     - not routed
     - 38,800 cells after synthesis, 41,514 placed, 58.7%
   * - port run 36
     - as run 35 with copies of the write register's head, tail and VC for the write control (trial, not kept)
     - placement
     - -113.7 placed (``u_rx.wr_head`` into ``u_out.q_head``)
     - -26,970.2 placed
     - not read
     - not reached
     - not routed
     - 38,793 cells after synthesis, 41,679 placed, 58.8%
   * - port run 37
     - 46fdd8d (the output stage restructured for timing), ``make signoff`` in a work clone with 8 threads (`Output stage structures`_)
     - global route; stopped in its repair at iteration 230
     - -28.5 placed (``write_route`` into ``u_out.after_ptr``), -54.8 after the tree (``xb_ready`` into ``u_out.rp``), -67.6 in the repair after global route
     - -4,602 placed, -8,633 after the tree
     - +24.9 / +10.0 after the tree
     - 0
     - not routed
     - 41,502 cells after synthesis, 46,936 at global route, 56% at the derived width of 106.704 um
   * - port run 38
     - 90330c7 (the mend of Design review IR-17), ``make port-place port-cts`` in a work clone with 8 threads (`Output stage structures`_)
     - clock tree
     - -48.3 placed (``u_out.out_route`` into ``after_ptr``), -107.3 after the tree (``write_route`` into ``u_out.kept_route``)
     - -11,716 placed, -29,390 after the tree
     - +19.4 / +9.9 after the tree
     - not reached
     - not routed
     - 41,440 cells after synthesis, 56% at the derived width of 106.704 um
   * - port run 39
     - 90330c7 with the write route's compares in registers (trial, work clone, 4 threads; `Output stage structures`_)
     - clock tree, stopped in its repair at iteration 920
     - -36.4 placed (``u_out.out_vc`` into ``arb_last``), -58.7 in the tree's repair
     - -4,958 placed, -8,837 in the tree's repair
     - not read
     - not reached
     - not routed
     - 42,284 cells after synthesis, 56% at the derived width of 108.000 um
   * - port run 40
     - 12c5858 (the mend of Design review IR-18 as a mask of ``doubt``, on cfc2ddf), ``make signoff`` in a work clone with 10 threads (`Output stage structures`_)
     - global route; stopped in its repair
     - -120.0 placed (``u_out.out_vc`` into ``u_out.q_ptr[4]``), -135.8 after the tree's bounded repair
     - -38,226 placed, -22,184 after the tree
     - not read
     - not read
     - not routed
     - 42,328 cells after synthesis, 56% at the derived width of 108.000 um
   * - port run 41
     - fe562d4 (the mend of IR-18 as one OR in ``eligible``, on cfc2ddf), ``make signoff FLOW_CORES=12 TOP_CORES=12 PORT_ECO_CORES=8`` in a work clone from the placement of 4 threads, then with ``PORT_ECO_ROUNDS`` = eco1 and eco7 (`Output stage structures`_)
     - final, round eco7 (flow's timing)
     - -40.9 placed, -65.8 after the tree, -119.0 at global route, -102.6 routed (``xb_ready`` into ``u_out.xb_flit[48]``), -105.9 after eco1, -96.8 after eco7
     - -8,311 placed, -15,814 after the tree, -31,560 at global route, -24,867 routed, -17,390 after eco7
     - +14.1 / +4.6 after eco7
     - 0
     - 0 router violations
     - 41,931 cells after synthesis, 48,630 routed, 6,335.5 um2, 61.0% at the derived width of 107.568 um
   * - port run 42
     - 5a30764 (the refused VC's read with no cover to read, and the refusal's drop of a doomed landing flit), ``make signoff FLOW_CORES=10 TOP_CORES=10 PORT_ECO_CORES=8`` in a work clone, flow of 4e79c62 (`Output stage structures`_)
     - global route, stopped at GRT-0116 (fail)
     - -55.3 placed, -81.0 after the tree (``xb_ready`` into ``u_out.follows[1][2]`` at -61.9)
     - -11,131 placed, -19,160 after the tree
     - -34.3 at FF placed, before hold repair
     - 151 gcells at global route (93 on M2, 47 on M4, 11 on M5), at the east flit column's ends and over its banks
     - not routed
     - 42,611 cells after synthesis, 45,964 placed, 6,033.3 um2, 58.4% at the derived width of 108.432 um
   * - port run 43
     - 5a30764 with the floorplan of 881eb65 (the east flit column's ends and corridor mouths thinned to 40%), ``make port-handoff FLOW_CORES=11 PORT_ECO_CORES=8`` in a work clone on a new machine (`Output stage structures`_)
     - placement; stopped as the clock tree began, to lay out fc3593d
     - -59.2 placed (worst ``u_out.q_ptr[4][0]``)
     - -12,896 placed
     - -34.2 at FF placed, before hold repair
     - a probe global route of the same placement without clock nets: 0 after 40 congestion iterations (port run 42's floorplan: 2 on M4)
     - not routed
     - 42,611 cells after synthesis, 46,082 placed, 58.4% at the derived width of 108.432 um
   * - port run 44
     - fc3593d (the round robin at the refused VC while it is exempt, Design review IR-20), floorplan of 881eb65, ``make port-handoff FLOW_CORES=11 PORT_ECO_CORES=8`` then ``make signoff FLOW_CORES=11 TOP_CORES=10 PORT_ECO_CORES=8 SIGNOFF_JOBS=4`` in the same work clone (content of eeadf76), rounds eco1 and eco7 (`Output stage structures`_)
     - final, round eco7; sign-off SIGNOFF FAIL on two stale pending rows (clocks, electrical), open on slack, goals, mutants and record, 22 checks pass
     - -73.1 placed, -91.0 after the tree, -129.3 at global route, -123.5 routed, -84.9 after eco1 and eco7 (flow's timing); sign-off -84.9 at SS (``u_out.q_route[4][2]`` into ``u_out.q_ptr[4][2]``, 433 endpoints), +28.2 at TT, +45.5 at FF
     - -17,446 placed, -25,568 after the tree, -39,768 at global route
     - +17.7 / +3.6 after eco7 (flow's timing)
     - 0 after 7 congestion iterations
     - 0 router violations; drc passes
     - 42,270 cells after synthesis, 45,315 placed, 49,298 routed, 6,409.2 um2, 61.3% at the derived width of 108.000 um
   * - top P12
     - views of port run 9
     - placement (estimate)
     - +15.4
     - 0
     - +16.9 / -25.3
     - not run
     - not routed
     - top region 33.9%
   * - top T6
     - views of port run 9
     - own clock trunk and repair (estimate)
     - -7.0
     - -35.7
     - +15.6 / +10.0
     - not run
     - not routed
     - top region 39.6%
   * - top G4
     - views of port run 9
     - global route (estimate)
     -
     -
     -
     - 3,488 (M6 3,413)
     - not routed
     -
   * - top N3
     - views of port run 11
     - placement (estimate)
     - +39.3
     - 0
     - +16.6 / -25.7
     - not run
     - not routed
     - top region 33.9%
   * - top N3
     - views of port run 11
     - global route (estimate)
     - -22.0
     - -85.6
     - +22.9 / +10.0
     - 0
     - not routed
     - top region 40.2%
   * - top N4
     - clock-tree views of port run 15
     - clock tree (estimate)
     - +0.4
     - 0
     - +27.3 / +14.9
     - not run
     - not routed
     - 27,657 cells
   * - top N4
     - clock-tree views of port run 15
     - global route (estimate), M2 and M4 obstructed at the die's edges
     - +0.2
     - 0
     - +16.0 / +14.4
     - 0
     - not routed
     - 28,452 cells
   * - top N5
     - clock-tree views of port run 20
     - placement (estimate)
     - +43.1
     - 0
     - +14.8 / -18.8
     - not run
     - not routed
     - 21,501 cells
   * - top N5
     - clock-tree views of port run 20
     - clock tree (estimate)
     - +0.9
     - 0
     - +29.2 / +16.9
     - not run
     - not routed
     - 27,516 cells
   * - top N5
     - clock-tree views of port run 20
     - global route (estimate)
     - -1.0
     - -1.0
     - +25.1 / +20.0
     - 0
     - not routed
     - 28,329 cells
   * - top N5
     - views of port run 20 eco1
     - signoff
     - -223.9
     - 
     - -25.3 at FF
     - 0
     - 0 router violations; signoff drc passes
     - 937.01 x 138.78 um
   * - top N6
     - final views of port run 20 eco1, lanes in reverse order
     - final, flow's report
     - -9.4
     - -30.1
     - +40.6 / +12.7
     - 0
     - 0 router violations
     - 
   * - top N7
     - final views of port run 21 eco1
     - global route (estimate)
     - -11.4
     - -12.4
     - +37.9 / +20.0
     - 0
     - not routed
     - 28,033 cells
   * - top N7, eco1
     - final views of port run 21 eco1
     - signoff
     - +5.5
     - 0
     - -7.2 at SS / -17.7 at FF
     - 0
     - 0 router violations
     - 937.01 x 138.78 um
   * - top N7, eco2
     - final views of port run 21 eco1
     - signoff
     - +7.3
     - 0
     - +3.0 at FF (+17.3 at TT, +29.3 at SS)
     - 0
     - 0 router violations; clock balance by four trunk Vt swaps
     - 937.01 x 138.78 um
   * - top N8, eco1
     - final views of port run 22 eco1 (byte for byte those of run 21 eco1), make signoff in a clean clone
     - signoff
     - +7.3
     - 0
     - +3.0 at FF
     - 0
     - final database byte for byte that of N7 eco2
     - 937.01 x 138.78 um
   * - top N9
     - views of port run 23 eco1, M8 straps 1 um apart around the partitions' middle
     - global route (estimate)
     - -38.9
     -
     - +39.9 / +20.0
     - 0
     - not routed yet
     - 937.01 x 138.78 um
   * - top N9, eco1
     - final views of port run 23 eco4 for the ECO round and sign-off (`Top global route`_)
     - signoff
     - +14.1
     - 0
     - +6.4
     - 0
     - 0 router violations; IR drop 2.13% VDD, 1.89% VSS
     - 937.01 x 138.78 um
   * - top, clean clone
     - make signoff in a clean clone at 7dd1202, on the final views of port run 23 eco4 throughout (`make signoff from a clean clone`_)
     - signoff
     - +13.0
     - 0
     - +5.8
     - 0
     - 0 router violations; flat timing -8.6 ps setup, -8.7 ps hold (open)
     - 937.01 x 138.78 um
   * - top N10
     - N9's routed database; ECO round again on the final views of port run 23 eco5, with the partitions' spread in the clock balance (`Top global route`_)
     - signoff
     - +14.1
     - 0
     - +13.2
     - 0
     - 0 router violations; flat timing -5.7 ps setup, -7.2 ps hold (open)
     - 937.01 x 138.78 um
   * - top N11
     - N9's placement; clock trunk of equal paths, views of port run 23 eco5 up to routing and the views with derated setup and hold for the ECO round (`Top global route`_)
     - ECO round, not signed off
     - -41.5
     - -7,496.6 (setup and hold)
     - -50.6
     - 0
     - 0 router violations; partitions 58.4 ps apart at SS once routed, 2.0 ps at the clock tree stage
     - 937.01 x 138.78 um
   * - top N12
     - N11 with double width and spacing on the trunk's nets; a first start on the derated views stopped at the clock tree stage (RSZ-0060 after 6,446 hold buffers)
     - detailed route, stopped
     -
     -
     -
     - 0
     - 142 violations from the sixth to the sixteenth iteration; partitions 8.2 ps apart at global route
     - 937.01 x 138.78 um
   * - top N13
     - committed flow of e735ce4 from synthesis, views of port run 23 eco5 (`Top global route`_)
     - global route (estimate)
     - -8.2
     -
     - -10.6 at FF
     - 0
     - not routed; partitions 19.3 ps apart at global route, 2.1 ps at the clock tree stage
     - 937.01 x 138.78 um
   * - top t1
     - clock tree views of port run 26, flow 129c1a8 (`Top global route`_)
     - final, extracted (trial)
     - -79.8
     -
     -
     - 0
     - 0 router violations; broadcast to u_port0 through two hold pads on its trunk
     - 937.01 x 138.78 um
   * - top t2
     - clock tree views of port run 26, hold kept off the channel trunks (`Top global route`_)
     - global route (estimate)
     - +2.6
     - 0
     - / +0.6
     - 0
     - margin boxes on gcell boundaries, no GRT-0113; not routed
     - 937.01 x 138.78 um
   * - top N16, eco1
     - final views of port run 26 eco4, flow 55ba65a from synthesis (`Top global route`_)
     - signoff
     - +4.4
     - 0
     - -23.0 at FF (235 endpoints)
     - 0
     - 0 router violations; signoff drc, lvs, routing and clocks pass; flat timing -24.9 ps setup, -21.0 ps hold
     - 937.01 x 138.78 um
   * - top t3, eco1
     - N16's placement on port run 26's views, from the clock tree stage with the trunk's spacing rule, flow b4ab78a (`Top global route`_)
     - signoff
     - +3.1
     - 0
     - +1.2 at FF
     - 0
     - 0 router violations; drc, lvs pass; flat timing -14.9 ps setup, hold passes
     - 937.01 x 138.78 um
   * - top N17, eco1b
     - final views of port run 27 eco5, flow b4ab78a from synthesis, round eco1b with the balance for hold (`Top global route`_)
     - signoff
     - +4.0
     - 0
     - +3.9 at FF
     - 0
     - 0 router violations; drc, lvs, routing and clocks pass; flat timing -11.5 ps setup, hold passes
     - 937.01 x 138.78 um
   * - top t4, eco1
     - N17's placement with the broadcast's gates moved up the top's tree (not kept)
     - flow's round
     - +4.6
     - 0
     - -5.9 at FF
     - 0
     - 0 router violations; not signed off
     - 937.01 x 138.78 um
   * - top N18, eco1
     - final views of port run 28 eco5, flow 6313b5b from synthesis in a clean clone (``make signoff``, `make signoff from a clean clone`_)
     - signoff
     - -18.9 (1 endpoint, ``u_port0/cfg_rdata[2]`` into ``u_ahb``)
     - -18.9
     - +38.8 at SS / +14.2 at FF
     - 0
     - 0 router violations; drc, lvs, routing and clocks pass; flat timing -25.6 ps setup at SS on 4 endpoints (the round trip to ``u_port0``), ``xb_ready`` passes, hold passes
     - 937.01 x 138.78 um
   * - top N19, eco1
     - final views of port run 28 eco5, flow 5158b1b from synthesis in a work clone (`Top global route`_, Top N19)
     - signoff timing only
     - +9.8 (``ahb_hready`` into ``u_ahb``)
     - 0
     - +23.5 at SS / +5.0 at FF
     - 0
     - 0 router violations; drc and lvs not run; flat timing -36.2 ps setup at SS on the top's own inputs, every boundary path passes setup, hold -1.0 ps at FF into ``u_port7``
     - 937.01 x 138.78 um
   * - top N20, eco1
     - final views of port run 29 eco7, flow 5158b1b from synthesis (``make signoff`` in a work clone, `make signoff from a clean clone`_)
     - signoff
     - +20.4
     - 0
     - +28.0 at SS / +5.3 at FF
     - 0
     - 0 router violations; SIGNOFF OPEN: drc, lvs, routing, clocks and slack pass; flat timing -22.9 ps setup at SS on the top's own inputs, every boundary path passes, hold -0.7 ps at FF into ``u_port7``
     - 937.01 x 138.78 um
   * - top N21
     - final views of port run 41 eco7, RTL fe562d4, from synthesis in port run 41's ``make signoff`` (work clone, 12 threads)
     - detailed route, stopped in its first optimization iteration (it could not reach sign-off in the session)
     - +21.9 placed, -59.6 after the trunk, -66.4 at global route (``xb_ready[4]`` into ``u_port4`` on the partition's view)
     - 0 placed, -593 after the trunk, -523 at global route
     - +35.0 at SS / +20.0 at FF at global route
     - 0
     - 10,296 router violations after the first pass, 1,848 at 90% of the first optimization iteration; not signed off
     - 985.392 x 138.78 um, 32,332 cells at global route
   * - top N22
     - provisional views of port run 42's clock tree database (``make port-views VIEW_STAGE=4_cts``), RTL 5a30764, ``make top-route TOP_CORES=4`` in a work clone
     - detailed route, 0 router violations; no final views, so not finished or signed off
     - +38.8 placed, -33.1 after the trunk, -40.5 at global route
     - -311.7 at global route
     - +16.5 at SS placed; +38.6 at SS / +20.0 at FF at global route
     - 0
     - 0 router violations
     - 992.30 x 138.78 um, 31,385 cells
   * - top N23
     - final views of port run 44 eco7, RTL fc3593d, in port run 44's ``make signoff`` (work clone of eeadf76's content, 10 threads)
     - detailed route, 0 router violations; stopped in its ECO round eco1 at the end of the session, not signed off
     - +43.3 placed, -2.5 after the trunk, -3.7 at global route, -124.8 routed before the round
     - 0 placed and after the trunk
     - +15.9 at SS placed; +41.8 at SS / +6.9 at FF at global route; -0.8 at FF routed
     - 0
     - 0 router violations after 2 hours 8 minutes of detailed routing (12,611 after the first pass, 626 after the second iteration)
     - 988.85 x 138.78 um, 32,754 cells at global route

Port run 9 had its clock on M2 and M3 in routing, which widened the spread at
the port registers to -10.6 / +35.0 ps of the mean at SS. Port run 11 is the
first with the side store of slot type bits and routes in the output stage,
which raised the placed count to 36,095 cells. The top's global route
overflowed in G4 where M6, the only horizontal layer over the partitions,
carries the broadcast and the configuration returns over u_port5 to u_port7,
and routes without overflow since N3 (`Top global route`_). Port runs 11, 13
to 16 and 18 are recorded in `Partition routing`_. Port run 17 read commit
31737e0 and was stopped during placement once c069adb was ready.

.. _Top global route: top_route.rst
.. _make signoff from a clean clone: make_signoff.rst
.. _Partition routing: port_route.rst
.. _Flow causes: flow_causes.rst
.. _Output stage structures: output_stage.rst
