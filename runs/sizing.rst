Sizing of VCS_PER_PHASE
=======================

The partition was synthesized with both allowed values of ``VCS_PER_PHASE``
from the same RTL, with the partition flow's synthesis settings (slang front
end, CORNER WC, LVT RVT SLVT, DFFHQx4 barred, no adder map, ``-noabc``, 909 ps).
The value 2 was set through the flow's ``VERILOG_TOP_PARAMS``. Cell counts
are from the synthesis statistics, before scan, clock tree and repair.

.. list-table::
   :header-rows: 1

   * - VCS_PER_PHASE
     - Cells
     - Flops
   * - 2
     - 16,370
     - 2,850
   * - 4
     - 18,208
     - 2,985

The value 4 comes nearer the planned 21,000 instances a partition and is
kept. Both counts are below the plan, which the specification corrects from
the placed count. A first synthesis of an earlier version of the RTL, with
``VCS_PER_PHASE`` of 4, gave 14,400 cells and 2,529 flops.
