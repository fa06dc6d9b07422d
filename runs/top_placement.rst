Top placement
=============

The top ``ipg_top`` places the eight partitions in one row, ``u_port0`` at
the west end, with channels of 9.72 um between them, and holds its own
logic in a region east of ``u_port7``. The occupancy broadcast, the
configuration bus and the partitions' reset run from top registers in that
region to the partitions' east-edge pins, with one repeater in each channel
they cross. The runs below checked the constraints (C1 to C3) and brought
the top through placement (P1 to P7). No views of the partition existed
yet, so the timing figures of the top here are estimates. They rest on an
estimate abstract of ``ipg_port`` made from the partition's outline, pin
order and port budgets, and on the typical-only view of the SRAM macros.

Constraint checks
-----------------

C1 read each SDC in ``sta`` on stub netlists, with one flop for each port
bit, and ``check_setup -verbose`` was empty. ``signoff run --early`` on the
partition stub failed the sdc check in both modes, because the sign-off
configuration gave no port entries:

::

   cfg_addr[0], cfg_addr[1], cfg_addr[2] and 555 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.75] ns as written at SS)
   cfg_addr[0], cfg_addr[1], cfg_addr[2] and 697 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

With a ``[[timing.port]]`` entry for each port in both modes, lock,
exceptions, constrained and sdc passed (SIGNOFF PARTIAL). A shift SDC
without the functional port delays failed the constrained check (691
inputs without ``set_input_delay``), so every port keeps a delay in both
modes and needs an entry in both.

C2 ran ``signoff run --early`` on the first top netlist, before scan
insertion and without partition views. Lock, exceptions (the two case
analyses, each with its reason), constrained (12 items) and sdc (20 items)
passed, and the verdict was SIGNOFF PARTIAL.

C3 ran the early sign-off on the placed databases. On P6 with the project's
configuration it passed five checks, with the partition paths not judged
for lack of views. With a copy of the configuration that points at the
estimate views, the sdc check first failed ``derate/func`` and
``derate/shift`` on every ``u_port`` ("derated 5%, with a typical view
only"), because the three corner files of the estimate were identical. With
corner views that differ, all five checks passed on P6 and again on P7,
with 23,342 timed endpoints. The partition's placement of 05:05 passed the
same five checks with 13,676 timed endpoints.

Placement runs
--------------

The placements were run with ``make -f flow/ipg_top/top.mk top-place``
on the estimate abstract. P2 to P5 used the first partition outline
(58.806 um wide, top region 34.56 um), and P6 and P7 the outline of 05:05
(66.312 um wide, top region 43.2 um from x = 610.416 um).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Outcome
   * - P1
     - stock global placement, repeaters after it
     - failed, ``lsort -stable`` is not in Tcl 8.6
   * - P2
     - repeaters by ``insert_buffer``
     - failed on EST-0104, and the timing-driven placer had already
       buffered the partition nets over the partitions
   * - P3
     - ``GPL_TIMING_DRIVEN = 0``
     - failed on DPL-0036, the top logic spread over the channels and
       margins
   * - P4
     - region and group for the top logic, taps in the group by mistake
     - repair added 10,370 buffers, detailed placement did not finish
   * - P5
     - taps left out, port buffers before placement
     - failed on GPL-0305
   * - P6
     - port buffers after global placement, new cells join the region's
       group before legalization, top region 43.2 um
     - placed after one DPL-0036 attempt, -22.2 ps
   * - P7
     - port buffers after the top's scan segments are stitched,
       parasitics estimated again before ``buffer_ports``
     - placed, +1.3 ps

P2 stopped in the repeater step after global placement:

::

   [WARNING RSZ-0069] -net argument is ignored if there is only one load pin.
   [ERROR EST-0104] inconsistent parasitics state

A trial of the repeater step on a timing-driven placement still ended at
-398.9 ps at ``u_port0/occ_level[190]``, because the placer's repair had
already buffered the partition nets across the partitions.

In P3 nothing held the top logic east of ``u_port7``, so the placer
used the rows of the channels and margins, which then overflowed. In P4 a
region and a group held the top logic, but the taps were in the group as
well:

::

   [INFO FLW-0933] Held 24154 cells in the top region.
   [INFO RSZ-0038] Inserted 10370 buffers in 3023 nets.

In P5 the 923 port buffers were the only loose cells in a core of fixed
partitions, and global placement diverged:

::

   [INFO GPL-0006] Number of instances:             19139
   [INFO GPL-0007] Movable instances:                 923
   [INFO GPL-1012] Total routability artificial inflation: 1845.81 (+80.73%)
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The fix is a region over the top region with all movable cells of the
netlist in its group (``flow/ipg_top/place_pre.tcl``). The legalizer treats
an INCLUSIVE region as a fence, so the east port buffers and later repair
buffers join the group before each detailed placement
(``flow/ipg_top/region.tcl``). The first P6 attempt failed on DPL-0036 for
425 cells, 415 of them port buffers. With the join, P6 placed:

::

   [INFO FLW-0934] 494 new cells joined the top region.

P6 gave -22.2 ps on the ``rx_credit_vc`` and ``xb_`` outputs, because the
clock-to-output arcs of the estimate Liberty held the partition budgets and
the top's 5% late cell derate applied to them again. The estimate now holds
the budget divided by 1.05. The partition's real views will carry arcs of
their own. In P6 the ``scan_out`` buffers were left driving nothing and the
ports hung on the last flops. P7 buffers the ports after the top's scan
segments are stitched, so every ``scan_out[i]`` is driven by its port
buffer from the last flop of chain i.

P7 results
----------

These figures are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 653.616 x 138.78 um, channels 9.72 um, margins 2.16 um
   * - Cells
     - 21,453 (12,074 without buffers), 9,379 buffers, 2,370 top scan flops
   * - Channel repeaters
     - 5,684 on 847 nets
   * - Setup WNS / TNS, SS
     - +1.3 ps / 0
   * - Setup WNS, FF
     - +154.9 ps
   * - Hold WNS, SS / FF
     - +11.8 / +1.6 ps
   * - Top region
     - 14,515 cells, 1,994.4 um2 of 5,874.3 um2 of rows (34.0%)
   * - Channels
     - 14,195 cells, 838.4 um2 (8.6%)
   * - Margins
     - 2,453 cells, 174.4 um2 (12.5%)

Worst slack by path class at SS:

.. list-table::
   :header-rows: 1

   * - Paths
     - Slack (ps)
     - At
   * - top registers to partitions (occupancy, configuration, reset)
     - 41.9
     - ``u_port0/cfg_wdata[29]``
   * - broadcast to ``u_port0``
     - 48.5
     - ``u_port0/occ_level[498]``
   * - broadcast to ``u_port7``
     - 560.6
     - ``u_port7/occ_level[146]``
   * - partitions to top registers (configuration returns)
     - 119.9
     - ``u_ahb.busy_q[0]``
   * - inputs to top registers
     - 14.0
     - ``u_port0/scan_in[1]``
   * - ``rx_`` inputs to partitions
     - 14.8
     - ``u_port4/rx_flit[73]``
   * - partitions to ``rx_`` outputs
     - 1.9
     - ``rx_credit_vc[17]``
   * - ``xb_ready`` to partitions
     - 15.3
     - ``u_port1/xb_ready``
   * - partitions to ``xb_`` outputs
     - 1.3
     - ``xb_flit[5]``

The broadcast to ``u_port0`` runs through eight BUFx4 repeaters, one in
each channel, at about 76 ps a stage with the platform's average wire RC.
The wires will be on M6 and M7, whose resistance is about a third of that
average:

::

      73.1   73.1 ^ u_tracker.g_group[15].g_level[4].level[2]$_SDFF_PP1_/QN (SDFHx1_ASAP7_75t_L)
      46.1  119.1 v _12568_/Y (INVx1_ASAP7_75t_R)
      60.2  179.4 v occ_level__498___channel77747/Y (BUFx4_ASAP7_75t_L)
      ...
      64.2  701.4 v occ_level__498___channel07740/Y (BUFx4_ASAP7_75t_L)
       0.2  701.5 v u_port0/occ_level[498] (ipg_port)

The north and south port paths have 1 to 2 ps left, because the port
buffer (BUFx2 LVT into 5 fF, 38 ps) takes nearly all of the 40 ps
allowance of the partition budgets, as the estimate views are built. On
the placement of P6, ``check_power_grid`` found all shapes of VDD and VSS
connected, with 30,526 special vias on VDD.

Not checked
-----------

The clock tree (see `Top clock tree`_), routing, parasitics and the shift
mode were not run in these placements. All timing figures rest on the
estimate abstract and is to be replaced by the figures on the partition's
real views. The failing line of P1 and the failing C3 report on identical
corners were not kept in a log.

.. _Top clock tree: top_clock_tree.rst
