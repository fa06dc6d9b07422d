Integration notes
=================

Sutri-IPG is handed to the chip top as one hard block, ``ipg_top``, with its
eight ``ipg_port`` partitions and 72 SRAM macros inside. It has one clock,
one synchronous reset, eight MAC links on the north edge, eight crossbar
ports on the south edge, and the credit events and AHB-Lite slave on the east
edge. Ports, formats, protocols and registers are defined in Interface.

The block is not signed off. The views come from ``make signoff`` in a
clean clone of commit 6313b5b: top N18 on the final views of port run 28
eco5, whose sign-offs read SIGNOFF FAIL on slack (the partition by 0.6 ps,
the top by 18.9 ps on the configuration read returned from ``u_port0``),
and the flat timing across the two levels misses by 25.6 ps on that return
(runs/make_signoff.rst). Every figure below names the run that measured
it. Figures that rest on the macros' typical-only timing are estimates.

Views
-----

``make handoff`` builds the views of both levels from a checkout and
gathers them in ``build/handoff/release``, the top's at its root and the
partition's in ``ipg_port/``. The manifest ``manifest.txt`` gives the git
commit on its first line and the sha256 of every file. It is written only
after the two checks below have passed.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``ipg_top.gds``
     - Full layout, with the eight partitions' layouts merged in. The SRAM
       macros are abstracts with no layout.
   * - ``ipg_top.lef``
     - Abstract: outline, signal pins, the M9 supply pins, obstructions
   * - ``ipg_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing model at SS, TT and FF, each written in a session with its one
       corner loaded
   * - ``ipg_top.v``, ``ipg_top_pg.v``
     - Final netlist without and with supply pins, scan chains stitched
   * - ``ipg_top_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - Extracted parasitics of the top level
   * - ``ipg_top_func.sdc``, ``ipg_top_shift.sdc``
     - Constraints of the functional mode (909 ps) and of scan shift (10 ns),
       resolved on the layout
   * - ``ipg_port/``
     - The same views of the partition. Its GDS, LEF and Liberty are those
       the top was built on.

The Liberty views are written without a driving cell, clock uncertainty or
port budgets. Their setup and hold figures carry the block's 5% OCV. Their
clock-to-output tables carry none, so the chip must derate them as it
derates its own cells. One table serves both the late and the early
clock-to-output, and the early arrival of the block is up to 27.4 ps sooner
than the table less 5% at SS (``ahb_hreadyout``), 18.4 ps at TT and 13.1 ps
at FF. Hold checks at the chip's registers behind these outputs must keep
that much margin.

Two checks run in ``make handoff``, and the target fails where one fails.
``make handoff-timing`` times the top's routed database with its SPEF at
each corner, one corner a session, and holds every setup, hold and
clock-to-output figure of the Liberty view against it within 2 ps.
``make handoff-pins`` holds every LEF pin of both levels against the GDS
pin shape of the same name (layer and rectangle) and checks the edge of
every signal pin. ``make handoff-selftest`` feeds both checks bad inputs
built from ``tests/cases/``.

Outline and pins
----------------

The block is 937.008 x 138.78 um, with the eight partitions of
101.52 x 134.46 um in one row and the top's own logic at the east end
(top N10). The ``rx_`` pins of port ``p`` stand over partition ``u_port<p>``
on the north edge and its ``xb_`` pins below it on the south edge, so each
link enters and leaves within the width of its partition.

.. list-table:: Pins by edge, functional mode
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
     - Budget (ps)
   * - North
     - ``rx_valid``, ``rx_vc``, ``rx_flit``
     - 1,096 with the outputs below
     - M3
     - 360 input delay
   * - North
     - ``rx_credit_valid``, ``rx_credit_vc``, ``rx_link_up``
     -
     - M3
     - 360 output delay
   * - North
     - ``clk``
     - 1
     - M5
     -
   * - South
     - ``xb_valid``, ``xb_port``, ``xb_vc``, ``xb_flit``, ``xb_link_up``
     - 1,120 with ``xb_ready``
     - M3
     - 500 output delay
   * - South
     - ``xb_ready``
     -
     - M3
     - 500 input delay
   * - East
     - ``cr_send``, ``cr_send_phase``, ``cr_return``, ``cr_return_phase``,
       ``cr_link_up``
     - 417 with the rows below
     - M4
     - 450 input delay
   * - East
     - ``ahb_`` inputs and outputs
     -
     - M4
     - 410 input and output delay
   * - East
     - ``rst_n``, ``scan_en``, ``scan_out``
     -
     - M4
     - 410
   * - West
     - ``scan_in``
     - 8
     - M4
     - 410

Budgets count from the mean clock arrival at the block's registers. Inputs
are driven through a ``BUFx2_ASAP7_75t_R`` and outputs see a 5 fF load. In
shift mode the scan ports have 4,000 ps. ``xb_ready`` acts in the cycle in
which it arrives, on the output register of its port, so its 500 ps budget
must be kept at the chip level.

Clock
-----

``clk`` enters on M5 at x = 443.0 um on the north edge, in the channel
between ``u_port3`` and ``u_port4``. It is 909 ps in functional mode and
10 ns in scan shift, and the block's timing assumes 27 ps of setup and 8 ps
of hold uncertainty at the pin. A trunk of buffers in the channels brings
it to each partition's clock pin and to the top's region. The insertion
delay below runs from the ``clk`` pin to the clock pins of the registers,
with the partitions' own trees.

.. list-table:: Insertion delay at the registers, ps
   :header-rows: 1

   * - Corner
     - Mean, all 48,314 registers
     - Mean, the top's 2,370
     - Earliest
     - Latest
     - Spread
   * - SS
     - 540.4
     - 505.9
     - 475.4 (top)
     - 575.1 (``u_port5``)
     - 99.7
   * - FF
     - 341.1
     - 327.2
     - 308.5 (top)
     - 369.6 (``u_port1``)
     - 61.1

The figures come from the flat timing of top N18 with port run 28 eco5
(``make signoff`` at 6313b5b, runs/make_signoff.rst), with the
partitions' macros left out. Flat timing runs at SS and FF only, so TT is
not given. The top's registers lie 28 to 40 ps ahead of the partitions' at
SS and 6 to 20 ps at FF, where the ECO round's clock balance left them for
the occupancy broadcast. The chip's clock tree must balance
the ``clk`` pin against the mean of all registers. The Liberty views'
clock tree figures stop short of the partitions' registers, so they do not
serve for balancing. Top N10, which the rest of this note still describes,
read 614.0 ps (all registers) and 598.3 ps (the top's) at SS.

Reset
-----

``rst_n`` is active low and synchronous to ``clk``. It must be low for at
least 8 cycles with ``clk`` running, which holds every level of the block
in reset together for six cycles (Specification, Minimum reset length). The
group can be reset alone while its neighbours run. After a reset every port
is disabled, with ``rx_link_up`` and ``xb_link_up`` low, until software sets
its ``CTRL.enable``. The route tables keep their contents through a reset
and are undefined after power-up. An AHB transfer may start in the first
cycle after ``rst_n`` rises, and the slave holds its data phase with wait
states until the logic behind it is out of reset.

The start-up order is as follows:

1. Hold ``rst_n`` low for at least 8 cycles with ``clk`` running, then
   release it.
2. Write ``OWN``, ``SIZE``, ``BASE``, ``WEIGHT`` and ``BIAS``, which go to
   all eight ports.
3. Write ``SEED[p]`` of each port, each with a different value.
4. Write all 256 table words, ``TABLE_LO[i]`` and then ``TABLE_HI[i]``.
   Entries that hold no switch are written with ``valid`` clear.
5. Clear ``TRACKER.UNDERFLOW`` by writing 1 to it.
6. Set ``CTRL.enable`` of each port that is to carry traffic.

The register map, the transfer rules of the AHB-Lite slave and the meaning
of each field are in Interface. A table write while traffic runs waits for
a cycle with no head at the port's table and never delays or drops a head.

Credit events and links
-----------------------

The ``cr_`` buses report what happens on each of the 64 switch outputs, bit
``o`` for output ``o`` (Interface). ``cr_return`` must not carry the credits
that a neighbour returns when its link comes up, since those are not
occupancy. While ``cr_link_up[o]`` is low the tracker holds both counts of
output ``o`` at 0. The MAC must clear its credits and send nothing while
``rx_link_up`` is low, and the crossbar must end any packet left open by an
input whose ``xb_link_up`` falls.

Scan
----

The block has eight scan chains, from ``scan_in[i]`` on the west edge through
chain ``i`` of ``u_port0`` to ``u_port7`` and then the top's own segment
``i``, to ``scan_out[i]`` on the east edge. On the hand-off netlists of top
N10 and port run 23 eco5 the chains hold 6,032 to 6,041 flops, and the
shift check passes through all eight (``make scan-shift-top``). One load
takes about 60.4 us at 100 MHz. ``scan_en`` is a static net and must be held
low in functional mode. The SRAM macros are not in the chains and have no
built-in self test.

Power
-----

The supply pins are the block's M9 straps, with the M8 straps below them.
The block's IR analysis feeds each rail from bumps on a 50 um grid, as
source points on the M9 straps under each pad. Static IR drop is limited to
3% per rail from the bumps to any cell. The block uses the share below, and
the rest is left to the chip's package and bump connection.

.. list-table:: Static IR drop, top N10 on port run 23 eco5
   :header-rows: 1

   * - Rail
     - Partition
     - Top
     - Block
     - Left to the chip
   * - VDD
     - 0.388%
     - 2.132%
     - 2.520%
     - 0.480%
   * - VSS
     - 0.330%
     - 1.893%
     - 2.223%
     - 0.777%

On the testbench's sustained workload at TT the block draws 649.6 mW, of
which each partition draws 80.1 mW (sign-offs of top N10 and port run 23
eco5, 100% of pins annotated). The macros count at their typical-only
power model, so the figure is an estimate.

Layers
------

The partitions route signals on M2 to M5 and the top on M2 to M7, with
most of the top's wire on M6 (about 530 mm in top N10) for the broadcast
and the configuration buses over the partitions. M8 and M9 carry the power
grid, and the M9 straps, 1.6 um wide and 10.8 um apart on each rail, are
the supply pins. The abstract obstructs M1 to M9 over the whole outline,
so no layer is left free above the block. The chip routes nothing across
it and reaches its signal pins at the edges only.

What the chip top provides
--------------------------

- ``clk`` at the north pin, balanced against the mean insertion delay
  of all registers above, with no more than 27 ps of setup and 8 ps of hold
  uncertainty.
- Inputs and outputs within the budgets above, timed against the Liberty
  views with the chip's own OCV on the block's delay arcs and the early
  clock-to-output margin above.
- ``rst_n`` low for at least 8 cycles with ``clk`` running, and
  ``scan_en`` held low in functional mode.
- The supplies on M9 from bumps on a 50 um grid, within the IR drop left
  above.
- Routing to the pins from outside the outline.
- ``cr_`` events from every switch output without the initial credits, and
  MACs and a crossbar that follow the link rules above.
