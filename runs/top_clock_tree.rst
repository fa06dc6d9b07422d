Top clock tree
==============

The clock of ``ipg_top`` enters on the north edge between ``u_port3`` and
``u_port4`` and must reach the eight partition clock pins, spread over
650 um, and the top's registers in the region east of ``u_port7``. Each
partition has a clock tree inside, behind its clock pin. T1 ran the stock tree
builder on this floorplan (``make -f flow/ipg_top/top.mk top-cts``), from
the placement of P6 and on the estimate abstract of the partition. Its
figures are estimates and show only what the stock builder does.

First attempt
-------------

The first attempt stopped in the legalizer after the tree, because the new
clock buffers lay inside the top region and were not in its group:

::

   [INFO DPL-0034] Detailed placement failed on the following 56 instances:
   [INFO DPL-0035]  clkload57
   [INFO DPL-0035]  clkbuf_1_0__f_u_tracker.g_output\[39\].g_phase\[0\].count_clk
   [ERROR DPL-0036] Detailed placement failed.

The region only steers global placement, so it is now released before
the tree (``flow/ipg_top/cts_pre.tcl``).

Second attempt
--------------

The second attempt finished, with the SDC read again after the tree and a
repair (``flow/ipg_top/cts_post.tcl``). The builder puts the eight
partition clock pins on its macro tree, together with the 145 clock gates
of the top:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 153 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 562 sinks.

It neither balances the partition pins with one another nor with the top's
registers. The worst setup path crosses one channel, from ``u_port0`` to
``u_port1``, with 141 ps between their clock pins:

::

   Startpoint: u_port0 (rising edge-triggered flip-flop clocked by clk)
   Endpoint: u_port1 (rising edge-triggered flip-flop clocked by clk)
                         735.5  735.5   clock network delay (propagated)
                  150.6    0.0  735.5 ^ u_port0/clk (ipg_port)
        1    3.4   20.0  431.6 1167.0 ^ u_port0/scan_out[3] (ipg_port)
                   20.0    1.2 1168.2 ^ u_port1/scan_in[3] (ipg_port)
                         594.5 1503.5   clock network delay (propagated)
                        -432.0 1067.5   library setup time
                               -100.7   slack (VIOLATED)

The worst hold paths enter ``u_port0`` from the top's west pins, launched
at the mean arrival of the top's registers (604 ps) and captured at
``u_port0/clk`` (735.5 ps):

::

   u_port0/scan_in[3] (ipg_port)         743.5  624.0 -119.5 (VIOLATED)
   u_port0/rx_flit[32] (ipg_port)        743.5  624.0 -119.5 (VIOLATED)

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - P6, placement
     - T1, clock tree
   * - Setup WNS / TNS, SS
     - -22.2 ps / -17.8 ns
     - -100.7 ps / -68.6 ns
   * - Setup WNS, FF
     - -6.2 ps
     - +95.5 ps
   * - Hold WNS, SS / FF
     - +11.8 / +1.5 ps
     - -119.5 / -114.4 ps
   * - Clock latency, SS
     - ideal
     - 604 ps at the top's registers (mean), 735.5 ps at ``u_port0/clk``,
       594.5 ps at ``u_port1/clk``, 150 ps slew there
   * - Cells
     - 21,453
     - 25,862
   * - Top region utilization
     - 34.0%
     - 40.9%

Fix
---

The stock builder's tree cannot serve the top. The top needs a dedicated clock
trunk along the row of partitions, with a tap in each channel for the
partition's clock pin, balanced against the partition's insertion
delay as its real views give it. That trunk is open.

Not checked
-----------

The estimate views have no insertion delay inside the partition, so T1
says nothing about the final skew between the partitions' registers and
the top's. T1 started from P6, before the ``scan_out`` buffering of P7.
Routing and parasitics were not run.

Arrivals at every corner
------------------------

The clock report of each stage (flow/ipg_top/clock_report.tcl) now also
runs at the typical corner, in a session of its own. A partition's
registers are taken at its clock pin plus the midpoint of its view's
shortest and longest clock path. On the routed tops after their ECO
rounds:

.. list-table::
   :header-rows: 1

   * - Top, corner
     - Top's registers, mean
     - Partitions' registers against it
     - Spread between the partitions
   * - N7 eco2, SS
     - 621.4 ps
     - -3.2 to +17.3 ps
     - 20.4 ps
   * - N7 eco2, TT
     - 470.5 ps
     - -9.5 to +16.1 ps
     - 25.6 ps
   * - N7 eco2, FF
     - 381.9 ps
     - -12.2 to +23.2 ps
     - 35.3 ps
   * - N9 eco1, SS
     - 598.3 ps
     - +22.0 to +55.4 ps
     - 33.3 ps
   * - N9 eco1, TT
     - 467.8 ps
     - +7.8 to +40.6 ps
     - 32.8 ps
   * - N9 eco1, FF
     - 395.0 ps
     - -12.0 to +28.4 ps
     - 40.5 ps

The views of port run 23 have a longest clock path 70 ps past the
registers' mean (runs/port_route.rst, Run 23), so their midpoint at SS is
252.3 ps against 236.3 ps in the views of port run 22, and N9's
partitions read later by that much. The top's ECO round balances on
slack, not on these arrivals.
