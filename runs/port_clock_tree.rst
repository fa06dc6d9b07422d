Partition clock tree
====================

The partition has one clock. It reaches the free registers, the clock gates
of the pipeline stages and 17 macro clock pins: ``wclk`` and ``rclk`` of the
eight flit banks and ``clk`` of the route table. The macros must be clocked
with the registers around them, so the flow takes their clock pins off the
clock before the tree is built and joins each to the nearest leaf buffer of
the register tree afterwards (``flow/lib/clock.tcl``). Run 5 was the first
clock tree, on the placement of run 4.

First attempt
-------------

The script found no macro clock pin to take off, because it looked only at
nets of type SIGNAL and the clock net is of type CLOCK. The tree builder
then put the 17 macro clock pins and the 12 clock gates on a macro tree of
their own:

::

   [INFO FLW-0911] Took 0 macro clock pins off the clock.
   [INFO CTS-0011]  Clock net "clk" for macros has 29 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1516 sinks.

The run was stopped, the script was changed to take every clock pin of a
macro that is not on a supply net, and the stage was run again:

::

   [INFO FLW-0911] Took 17 macro clock pins off the clock.
   [INFO FLW-0912] u_route.u_table.u_macro/clk on clknet_leaf_31_clk_regs from clkbuf_leaf_31_clk_regs.
   [INFO FLW-0912] u_vcbuf.g_bank\[0\].u_high.u_macro/wclk on clknet_leaf_29_clk_regs from clkbuf_leaf_29_clk_regs.
   [INFO CTS-0011]  Clock net "clk" for macros has 12 sinks.

The 12 remaining sinks of the macro tree are the clock gates.

Results
-------

The registers' mean clock arrival is 289 ps at SS and 162 ps at FF, and the
clock pins of the clock gates see the clock at 145 to 172 ps at SS. The port
budgets count from the registers' mean arrival, so a register clocked
earlier than the mean loses the difference on an input path.

Setup repair started from -148.2 ps at ``u_out.u_out_gate.u_icg/ENA`` and
was bounded at 1,000 iterations (139 s). Hold repair added 2,558 buffers,
mostly at the macros' write data inputs, whose hold time is 50 ps:

::

   [WARNING RSZ-0062] Unable to repair all setup violations.
   Took 139 seconds: repair_timing -setup_margin 0 -hold_margin 10 -repair_tns 100 -setup -max_iterations 1000 -verbose
   [INFO RSZ-0046] Found 1936 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2558 hold buffers.
   worst slack max -66.93
   worst slack min -19.72
   tns max -5498.32

Every remaining setup miss starts at a port whose budget leaves little of
the cycle:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Slack (ps)
     - Start
     - Logic
   * - ``u_out.u_out_gate.u_icg/ENA``
     - -66.9
     - ``xb_ready`` (540 ps)
     - 9 levels, then the gate's setup of 64 to 78 ps before its early clock
   * - ``u_out.g_skid_gate[1].u_gate.u_icg/ENA``
     - -57.6
     - ``xb_ready``
     - the same
   * - ``u_out.g_skid_gate[0].u_gate.u_icg/ENA``
     - -52.4
     - ``xb_ready``
     - the same
   * - ``u_vcbuf.owed[1][4]``
     - -49.0
     - ``xb_ready``
     - credit count
   * - ``u_route.u_config.request_addr[*]``, ``table_wdata[*]``
     - -40
     - ``cfg_valid`` (750 ps)
     - load enable of an input register
   * - ``u_out.skid0_flit[*]``, ``u_out.skid_vc[*]``
     - -31 to -36
     - ``xb_ready``
     - skid load

The decision loop and the bank multiplexer meet after the tree. Hold repair
left the ``occ_level`` input registers about 20 ps short at FF, where the
750 ps setup budget and the 0 ps hold budget leave no room for delay cells.

``scan_en`` was first timed in the flow at 909 ps with its 450 ps input
delay, which failed the SE pins of the clock gates by up to 78 ps. It
changes only between shift and capture, so the flow SDC
(``flow/ipg_port/flow.sdc``) now times it as a multicycle path of 10 cycles,
as the shift mode times it over its 10 ns cycle.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4, placement
     - Run 5, first attempt
     - Run 5
   * - Macro clock pins taken off the clock
     -
     - 0
     - 17
   * - Sinks of the builder's macro tree
     -
     - 29
     - 12
   * - Setup WNS, SS (ps)
     - -9.8 (ideal clock)
     - stopped
     - -66.9
   * - Setup TNS, SS (ps)
     - -16.7
     - stopped
     - -5,498
   * - Hold WNS, SS / FF (ps)
     - -6.2 / -12.2
     - stopped
     - -17.3 / -19.7
   * - Cells
     - 19,115
     - stopped
     - 22,383
   * - Utilization
     - 56.9%
     - stopped
     - 60.5%

Not checked
-----------

Run 5 did not go on to a global route. The stage report of run 5 was not
kept, so its hold slack at SS (-17.3 ps), its utilization and the
per-endpoint slacks in the table above cannot be checked again. The
``scan_en`` miss of up to 78 ps was not kept in a log either. The shift
mode itself was not timed. The clock gates stay on the tree builder's macro
tree, and the spread this gives between a clock gate and its registers is
taken up in the record of runs 6 to 8 (`xb_ready and the configuration
edge`_).

.. _xb_ready and the configuration edge: port_xb_ready.rst
