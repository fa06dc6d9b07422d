Partition outline
=================

The partition is 134.46 um high, a height set by the flit macro column, and
its width follows from the cell area at 56% utilization. Runs 1 to 4 fixed
how the width is derived, how the route table macro is turned and how the
pins are held on their edges.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - What was run
   * - 1
     - 04:15
     - Synthesis, from which the first outline was derived
   * - 2
     - 04:29
     - Floorplan and placement in the outline of run 1
   * - 3
     - 04:42
     - Synthesis of the complete RTL
   * - 4
     - 04:42
     - Floorplan and placement in an outline derived from run 3

Cause
-----

Run 1 gave 14,400 cells and 2,529 flops, and the outline was derived from
them (58.806 um wide). By run 2 the RTL had 2,984 flops, 18% more, and
the core filled to 64.4%:

::

   flops 2984 (2984 scan), clock gates 12, macros 9, taps 1906
   area cells 2655.7 um2, macros 2247.7 um2, taps 55.6 um2
   outline 58.81 x 134.46 um, core 57.73 x 133.38 um, utilization 64.4%
   setup slow: worst slack -13.795465 ps

The worst paths of run 2 started at ``cfg_valid``, which was used as the
load enable of the ``table_wdata`` and ``request_addr`` registers in
``ipg_route_config`` without an edge register:

::

   750.0  750.0 v input external delay
    23.9  784.5 v input530/Y (BUFx12f_ASAP7_75t_SL)
    21.6  806.1 v place5901/Y (BUFx12f_ASAP7_75t_SL)
    33.4  839.5 v place5900/Y (BUFx12f_ASAP7_75t_SL)
     9.8  849.3 ^ _26611_/Y (NOR2x1_ASAP7_75t_SL)
    18.1  867.4 ^ _26612_/Y (AO21x1_ASAP7_75t_SL)
                -13.8   slack (VIOLATED)

The decision loop (``u_decide.rt_claim``) missed by 5.8 ps and the bank
read address (``g_bank[3].u_high.u_macro/raddr_in``) by 2.3 ps.

Two floorplan faults showed in the same run. The route table macro was
placed MY with its pins facing east, away from the route logic, while the
specification places it R0 with its pins facing west. The pins were
written PLACED by ``flow/ipg_port/pins.tcl``, and ORFS clears
``FOOTPRINT_TCL`` at the place stage before it tests it, so its io
placement step (``3_2_place_iop``) ran ``place_pins`` and moved them. On a
scratch run of the same flow, ``clk`` moved from the east edge to
(0, 114.43) and 680 of 889 ports left their edges.

Fix
---

For run 4 the outline was derived again from the synthesis of run 3
(66.312 um wide), the table macro was turned to R0 with its pins facing
west, and the pins were made FIXED, which the io placement step leaves in
place:

::

   [INFO FLW-0903] u_route.u_table.u_macro at (44.820 45.360) (53.750 87.360) R0
   outline 66.31 x 134.46 um, core 65.23 x 133.38 um, utilization 56.9%
   setup slow: worst slack -9.781828 ps

Because the RTL kept growing, the outline is derived in every run from the
synthesized netlist from run 6 on (``flow/ipg_port/outline.tcl``), which
prints its derivation in the floorplan log:

::

   [INFO FLW-0904] Cells 2588.8 um2, scan 236.6 um2, taps 70.0 um2, macros 2247.7 um2, total 5143.2 um2.
   [INFO FLW-0905] Core 68.86 x 133.38 um at 56%, die 0 0 69.984 134.460.

In the RTL, every ``cfg_`` input is now registered at the edge
(``u_route.u_config.edge_valid`` and the other edge registers) before the
request registers, so ``cfg_valid`` no longer drives a load enable from the
pin. The path from ``cfg_valid`` to ``edge_valid`` had +50.2 ps in the
placement on the RTL of 05:16 and +51.9 ps in run 6.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 4
   * - Flops
     - 2,984
     - 2,985
   * - Outline (um)
     - 58.806 x 134.46
     - 66.312 x 134.46
   * - Utilization
     - 64.4%
     - 56.9%
   * - Setup WNS / TNS, SS (ps)
     - -13.8 / -193.4
     - -9.8 / -16.7
   * - Hold WNS, SS / FF (ps)
     - -9.8 / -9.6
     - -6.2 / -12.2
   * - SLVT share
     - 11.8%
     - 14.4%
   * - Table macro
     - MY, pins east
     - R0, pins west
   * - Pins
     - PLACED, moved by io placement
     - FIXED

In run 4 all register-to-register paths meet at SS with ideal clocks. The
three misses are edge paths:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Logic
   * - ``cfg_rdata[1]`` (output, 750 ps budget)
     - -9.8
     - SDFH QN, inverter, port buffer
   * - ``cfg_rdata[29]``
     - -3.9
     - the same
   * - ``u_route.u_config.table_wdata[4]``
     - -1.5
     - ``cfg_valid`` pin, two buffers, NOR2, AO21

The ``cfg_rdata`` registers are scan flops with only a QN output (SDFH), so
each registered output pays an inverter of about 20 ps. With 750 ps of the
period given to the top, 132 ps remained for the clock-to-output, the
inverter and the port buffer. The output budget was later changed to
700 ps (see `xb_ready and the configuration edge`_).

Not checked
-----------

Both placements were timed with ideal clocks and no hold repair, and
neither went on to a clock tree or a global route. The stage report of
run 2 first stopped on ``STA-0562`` (``report_worst_slack -corner``) and
was run again on the same database. The floorplan log of run 2 was not
kept, so the pin moves of that run are known only from the scratch run
quoted above.

.. _xb_ready and the configuration edge: port_xb_ready.rst
