Rebank of the flit buffers
==========================

Each Sutri-IPG port buffers 128 flits per phase in two-clock SRAM macros and
keeps its route table in one single-port macro. The architecture was sized on
``fakeregfile_128x64``, two macros a phase. The memory release used for
tape-out withdraws that shape for yield, and the build removes it from the
installed kit. The buffers now use ``fakeregfile_64x64``, and the withdrawn
shape appears in no netlist or macro list of ``ipg_port`` or ``ipg_top``.

Shapes and counts
-----------------

.. list-table::
   :header-rows: 1

   * - Shape
     - Size (um)
     - Use
     - Per port
     - Block
   * - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - flit buffer, 64 words of 64 bits, separate read and write clocks
     - 8
     - 64
   * - ``fakeram7_256x34``
     - 8.93 x 42.0
     - route table, 256 words of 34 bits, single port
     - 1
     - 8
   * - Total
     -
     -
     - 9
     - 72
   * - ``fakeregfile_128x64`` (withdrawn)
     - 8.36 x 33.6
     - formerly the flit buffer
     - 0 (was 4)
     - 0 (was 32)

The eight flit macros of a port are organised as two phases by two banks by
two halves. A bank holds 64 slots, with one macro for flit bits 63:0 and one
for bits 127:64, and a VC's slots lie in one bank. The capacity is unchanged
at 128 flits per phase per port (two banks of 64), 256 flits a port.
``VCS_PER_PHASE`` may be 2 or 4, giving VCs of 64 or 32 slots. A value of 3
would leave a VC that fits in no bank, so elaboration rejects it.

The rebank costs macro area and pin access. Flit macro area per port grows
from 1,124 um2 (4 x 280.9 um2) to 1,873 um2 (8 x 234.1 um2), and the signal
pins to reach from 840 to 1,664. The flit macros draw 9.6 mW a port
(1.2 mW each) and the table macro 0.8 mW.

Read path
---------

A flit is read from one bank pair a cycle. The read address and the bank
select are registered together at the macros in cycle 6. In cycle 7 the
macro pair drives its data through a 4:1 mux of 128 bits into the output
register, which offers the flit to the crossbar, or into one of the three
skid entries behind it.

.. list-table:: Read path budget at SS
   :header-rows: 1

   * - Step
     - ps
   * - Macro clock to read data (typical view)
     - 218
   * - With the 10% typical-view derate
     - 240
   * - 4:1 bank mux and wire (estimate)
     - 60
   * - Setup of the output register (estimate)
     - 25
   * - Clock uncertainty
     - 27
   * - Total with clock skew (estimate)
     - about 400 of 909

At SS the bank mux paths of port run 8 have a slack of +120.7 ps after
placement and of +20.8 ps after the clock tree. These are estimates, because
the macro has a typical view only and the partition has not been routed.

Latency
-------

The bank mux shares the read cycle with the macro, so the rebank adds no
pipeline stage. A head flit on the ``rx_`` pins in cycle 0 is written to its
slot in cycle 5, its read address is registered in cycle 6, the macro data
pass the bank mux into the output register in cycle 7, and ``xb_valid`` rises
in cycle 8. The head latency stays at 8 cycles, the bound for a head that
meets no contention, and the testbench's latency run measures 8 cycles on
the RTL.

Status
------

The testbench's capacity run fills every VC through its credits with
``xb_ready`` low and measures 128 flits per phase at every port, and
passes. The latency run
measures a head latency of 8 cycles and passes. The withdrawn-shape check
(``make withdrawn``) reads the installed kit, the flow configurations and
design descriptions of both levels, the partition's synthesized netlist and
the top's netlist, and passes. The read path timing rests on the macro's
typical-only model, so every figure of it is an estimate.
