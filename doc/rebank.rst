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

A flit is read from one bank pair a cycle. The output stage picks a VC and
presents its read VC and pointer in cycle 5, the cycle in which the flit is
written. At the end of that cycle ``ipg_vcbuf`` registers the read address
and one read enable a bank next to the macros (``read_address_q``,
``read_enable_q``). The macros take them at the start of cycle 7, when the
bank select (``bank_select_q``) is loaded beside them from the read enables.
In cycle 7 the selected pair drives its 128 data bits through the 4:1 bank
mux (an AND-OR of the four banks' data under ``bank_select_q``) into the
output register ``xb_flit``, or into one of the three skid entries behind
it. The same data give the head bit and route that set ``xb_valid``,
``xb_port`` and ``xb_vc`` for that cycle.

.. list-table:: Read path at SS to ``xb_flit[116]``, port run 28 eco5 (estimate)
   :header-rows: 1

   * - Step
     - ps
     - Time (ps)
   * - Clock at the macro's ``rclk`` (bank 0, bits 127:64)
     - 303.5
     - 303.5
   * - Macro ``rclk`` to read data, with the 10% typical-view derate
     - 239.8
     - 543.3
   * - Bank mux (AO22 and AO221) and the wire from the macro column
     - 307.9
     - 851.2
   * - Select between the macro data and the skid entries (OA211 and AO21)
     - 120.6
     - 971.8
   * - Required at the register (clock 273.4 ps, 27 ps uncertainty, 24.0 ps setup)
     -
     - 1,131.5
   * - Slack
     -
     - +159.7

The worst slack of any path that starts at a flit macro's read is +38.6 ps,
at ``xb_valid``, where the head bit and route read through the bank mux
decide the offer. A skid entry is reached with +168.4 ps
(``g_slot[1].flit[116]``).

The figures come from ``make read-path`` (``scripts/read_path.tcl``) on the
final netlist, the SS parasitics and the functional constraints of the
partition's sign-off of port run 28 eco5, the partition of ``make
signoff`` at commit 6313b5b (runs/make_signoff.rst), whose worst setup
slack is -0.6 ps, on two ``xb_ready`` paths. They rest on the macro's
typical-only model and are estimates. The partition's worst setup path lies
elsewhere in the output stage, so the bank mux leaves the read cycle with
margin.

Latency
-------

The bank mux shares the read cycle with the macro, so the rebank adds no
pipeline stage. A head flit on the ``rx_`` pins in cycle 0 is written to its
slot in cycle 5, its read address is registered in cycle 6, the macro data
pass the bank mux into the output register in cycle 7, and ``xb_valid`` rises
in cycle 8. The head latency stays at 8 cycles, the bound for a head that
meets no contention. The testbench's latency run measures 8 cycles on the
RTL and on the final netlists of both levels.

Status
------

The testbench's capacity run fills every VC through its credits with
``xb_ready`` low and measures 128 flits per phase at every port, on the RTL
and on both levels' netlists. The withdrawn-shape check (``make withdrawn``)
reads the installed kit, the flow configurations and design descriptions of
both levels, the synthesized netlists and the hand-off netlists of port run
28 eco5 and top N18 (``make signoff`` at 6313b5b), 140 files in all, and
finds no ``fakeregfile_128x64``.
