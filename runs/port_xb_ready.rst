xb_ready and the configuration edge
===================================

Every partition input is registered at the partition edge except
``xb_ready``, which ``ipg_out`` uses in the cycle in which it arrives. Its
budget of 540 ps from the registers' mean clock arrival leaves the
partition 909 - 27 - 540 = 342 ps from the pin to the output register, the
read pointers and the clock gates of the output stage. The ``occ_level``
and ``cfg_`` inputs and ``rst_n`` have 750 ps and go straight into edge
registers. The ``cfg_`` outputs leave registers. This record covers the
timing of runs 6 to 8 and of the placement on the RTL of 05:16 that came
before them, all after the outline was settled (`Partition outline`_).

Setup by path group
-------------------

The stage report times one worst path for each group. Placement is timed
with ideal clocks, and the clock tree columns include the tree and its
repair.

.. list-table::
   :header-rows: 1

   * - Group
     - RTL 05:16, placement
     - Run 6, placement
     - Run 7, clock tree
     - Run 8, placement
     - Run 8, clock tree
   * - ``xb_ready`` to ``ipg_out``
     - -41.6
     - -83.1
     - -184.6
     - -82.0
     - -188.4
   * - decision loop
     - -20.5
     - -3.4
     - -20.2
     - -2.3
     - -24.7
   * - table read
     - +26.2
     - -3.3
     - -71.5
     - -1.7
     - -68.2
   * - bank multiplexer
     - -32.2
     - +130.9
     - -0.9
     - +120.7
     - +20.8
   * - ``cfg_rdata`` outputs
     - -19.9
     - -44.5
     - -76.1
     - -40.3
     - -75.8
   * - ``cfg_valid`` to its edge register
     - +50.2
     - +51.9
     - +12.3
     - +49.5
     - +42.3
   * - ``occ_level`` to its edge registers
     - +74.4
     - +75.5
     - +3.4
     - +73.3
     - +3.7
   * - Worst of all (WNS)
     - -41.6
     - -83.1
     - -239.6
     - -82.0
     - -237.7

Slacks are in ps at SS.

Clock gate enables
------------------

After the tree the worst endpoints are the enables of the clock gates of
``ipg_out`` (``u_out_gate`` and the three ``g_skid`` gates). The worst path
into them starts at a register of the buffer or of the receive stage, and
the worst path from ``xb_ready`` to the same pins has -188.4 ps. In run 8:

::

   Startpoint: u_rx.wr_vc[1]$_SDFF_PP0_
   Endpoint: u_out.u_out_gate.u_icg
                         302.8  302.8   clock network delay (propagated)
        1    0.6   22.4   59.0  361.8 v u_rx.wr_vc[1]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
        ...
                   31.3    6.5 1184.7 ^ u_out.u_out_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
                         909.0  909.0   clock clk (rise edge)
                         121.2 1030.2   clock network delay (propagated)
                         -27.0 1003.2   clock uncertainty
                           9.7 1012.9   clock reconvergence pessimism
                         -66.0  947.0   library setup time
                               -237.7   slack (VIOLATED)

The enable of each gate is computed in the cycle in which it is used, from
``xb_ready`` and from the state of the buffer, through 29 cells with the
buffers included. The gate samples it against its clock pin, which the
tree reaches about 180 ps before the launching register, and needs 52 to
66 ps of setup before that. At SS the clock pins of the 13 gates see the clock
at 139 to 210 ps. The registers behind each gate see it at a median of 273
to 304 ps, and the free registers at 299 to 362 ps (median 314 ps), so the
spread of the tree is about 90 ps.

A trial delayed the clock of each gate until the mean arrival of its
registers met that of the free registers. Every group was already within
12.3 ps of that mean. The trial inserted 8 clock buffers and made setup
worse, so it was dropped:

::

   [INFO FLW-0913] u_out.g_skid\[0\].u_gate.u_icg: registers 12.3 ps from the free ones' mean (313.6 ps)
   [INFO FLW-0914] Inserted 8 clock buffers ahead of clock gates.
   worst slack max -282.12
   worst slack min -62.25

The fix is in the RTL. In the change under way, the output and skid clock
gates of ``ipg_out`` are enabled from registered state only (a valid
landing read, a valid first skid entry and the free skid slot), and the
next state of the output stage is computed for both values of
``xb_ready``, which selects between them in front of the registers. A flit
is written once, from the bank multiplexer, into a skid slot and stays
there. No run has been made with this RTL yet.

Hold at the configuration edge
------------------------------

Hold repair in run 8 (2,173 endpoints, 1,414 buffers) left the
configuration edge registers short:

::

   Startpoint: cfg_valid (input port clocked by clk)
   Endpoint: u_route.u_config.edge_valid$_SDFF_PP0_
                         252.0  252.0   clock network delay (propagated)
                           0.0  252.0 v input external delay
        1    0.5    8.5   20.1  276.3 v input530/Y (BUFx2_ASAP7_75t_L)
        1    0.6   10.8   25.4  301.7 v _35112_/Y (AND2x2_ASAP7_75t_R)
                         323.9  323.9   clock network delay (propagated)
                           8.0  331.9   clock uncertainty
   u_route.u_config.edge_valid$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  337.13  301.73  -35.40 (VIOLATED)

The input delay counts from the registers' mean clock arrival, which is
252 ps at SS with the early derate, and the capturing register sees the
clock at 324 ps. The inputs' window of 750 ps late and 0 ps early is
narrower than the spread of the tree plus OCV, and the setup side leaves
only about 42 ps for delay cells.

The constraints were changed. The ``occ_level`` and ``cfg_`` inputs and
``rst_n`` now have an earliest arrival of 60 ps, which is the top
register's clock-to-output and its port buffer at FF and which the top's
flat timing must hold. The ``cfg_`` outputs now have 700 ps instead of
750 ps, which leaves the partition 182 ps for the clock-to-output, the QN
inverter and the port buffer. The return path to the top is no longer
than the broadcast, which needs about 700 ps including its launch.
The sign-off configuration of the partition follows both changes.

Before and after
----------------

No run has been made with the new constraints. The right-hand column is
the run 8 figure shifted by the change of the budget, which is arithmetic
and not a result.

.. list-table::
   :header-rows: 1

   * - Path
     - Run 8, old budgets (ps)
     - New budgets, by arithmetic (ps)
   * - ``cfg_valid`` to ``edge_valid``, hold at SS
     - -35.4
     - about +24.6
   * - ``cfg_rdata[14]``, setup at placement
     - -40.3
     - about +9.7
   * - ``cfg_rdata[9]``, setup after the tree
     - -75.8
     - about -25.8

Early sign-off
--------------

``signoff run --early`` on the placement of run 8 gave SIGNOFF PARTIAL,
with lock, placement (taps only), exceptions, constrained and sdc passing
on 14,722 timed endpoints. It runs with ideal clocks and no parasitics.

Not checked
-----------

The RTL change and the new constraints have not been through the flow. The
endpoint of the worst hold slack at FF (-26.2 ps) was not reported. The
decision loop (-24.7 ps) and the table read (-68.2 ps) after the tree have
no fix yet. No run has reached detailed routing, parasitic extraction or
the shift mode.

.. _Partition outline: port_outline.rst
