Specification
=============

Sutri-IPG is the eight-port input group of a 64-port HyperX cluster switch.
Each port receives flits from a MAC on a 128-bit credit-based link, stores
them in per-VC buffers, routes every packet minimally or by Valiant routing,
and offers the flits to the crossbar at up to one flit per cycle. The block
runs on one clock of 909 ps (1.1 GHz) and is implemented in ASAP7. It is built
from the hardened partition ``ipg_port``, placed eight times as ``u_port0`` to
``u_port7`` from west to east, and the top level ``ipg_top``, which holds the
occupancy tracker, the AHB-Lite slave and the clock and reset distribution.
The block contains 72 SRAM macros.

Ports, flit and table formats, the routing rule, the cost formula, the link
and crossbar protocols, reset behaviour and the register map are defined in
Interface, and are not repeated here. This specification gives the structure
that implements them, the floorplan, clocking and power, and the budgets that
the implementation is checked against. Figures marked as estimates were set
before the first synthesis and placement, which will replace them.

Function
--------

A port accepts one flit per cycle, which is 128 bits at 1.1 GHz or
140.8 Gb/s, against the 100 Gb/s of its MAC. The head flit of a packet names
the destination switch, which indexes the port's route table of 256 words.
For a new packet the port chooses between the minimal path and a Valiant path
through a randomly drawn intermediate switch, by comparing the hop-weighted
occupancy of the first hop of each path. Every flit is then stored in the
buffer of its link VC, and the output stage offers it to the crossbar with its
output port and output VC. A credit returns to the MAC for every flit that
leaves the buffer or is dropped.

The top counts, for each of the 64 switch outputs and both phases, the flits
sent on that output by any of the switch's 64 inputs and not yet returned. It
broadcasts a 4-bit level of every count to all eight ports. Software
configures the block over AHB-Lite: own coordinates, dimension sizes, port
bases, weights and bias for all ports, an LFSR seed per port, and the route
table, which is written to all eight ports at once.

.. list-table:: Sizes (planning estimates, to be corrected by the first synthesis)
   :header-rows: 1

   * - Level
     - Instances
     - Macros
   * - ``ipg_port``
     - 21,000
     - 8 ``fakeregfile_64x64``, 1 ``fakeram7_256x34``
   * - ``ipg_top``, own logic
     - 18,000
     - none
   * - Whole block, placed
     - 186,000 (8 x 21,000 + 18,000)
     - 64 + 8 = 72

The parameter ``VCS_PER_PHASE`` (2 or 4) moves the partition size most. It is
set after the first synthesis to the value that comes nearer to 21,000
instances. Throughput does not depend on it. If the partition is still far
from 21,000, the planned size is corrected and the design is neither padded
nor cut.

Port pipeline
-------------

Cycles are counted from the cycle in which a flit is on the ``rx_`` pins of
its port (cycle 0). A value "in cycle n" is the output of a register loaded at
the n-th rising edge. The table gives the path of a head flit that finds its
VC empty and the output stage idle.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - link
     - Flit on the ``rx_`` pins.
   * - 1
     - ``ipg_rx``, ``ipg_route``
     - Flit in the receive register. The head is decoded and its ``dest``
       field is presented to the table macro. For a new head the LFSR steps.
       Every flit enters the delay line.
   * - 2
     - ``ipg_route``
     - Table word out of the macro. Route steps 1 and 2, aligned dimensions,
       minimal port and hop count. Intermediate draw, Valiant first port and
       hop count.
   * - 3
     - ``ipg_route``
     - Levels of both candidates selected from the ``occ_level`` input
       register. Claims of the older heads, both path costs and both
       corrections that the previous head can cause.
   * - 4
     - ``ipg_route``
     - Decision loop: correction selected by the previous head's decision,
       costs compared, decision and claim registered.
   * - 5
     - ``ipg_route``, ``ipg_vcbuf``, ``ipg_out``
     - Route registered (``rt_*``) beside the head at the end of the delay
       line. The head is written to its slot with its route fields. VC
       arbitration sees the new flit.
   * - 6
     - ``ipg_out``
     - Read address and bank select in their registers.
   * - 7
     - ``ipg_vcbuf``, ``ipg_out``
     - Macro read data, bank mux, output register loaded at the end of the
       cycle.
   * - 8
     - ``ipg_out``
     - ``xb_valid`` with the head.

The head latency is therefore 8 cycles, which is exactly the bound of the
requirements, so no stage can be added to this path. Every flit, head or not,
passes the same delay line and is written in its cycle 5, so the flits of a
VC are stored in arrival order and each head is written together with its
route (design review DR-1). A VC can therefore hold as many queued packets as
it has slots, with no route store beside the buffer. The receive register and
the delay line are five registers of 132 bits (flit, VC and valid), about 660
flops a port (estimate).

A slot is read no earlier than the cycle after its write. The write in cycle 5
is sampled by the macro at the edge that ends cycle 5, and the earliest read
is sampled at the next edge.

Routing
-------

Each head is routed in three ordered steps, as defined in Interface, section
Routing. The order matters because the steps overlap.

1. A head in phase 0 that has reached its intermediate switch changes to
   phase 1.
2. A head that is not in phase 0 and has reached its destination, or whose
   table entry is invalid, is ejected on its terminal port. A head in phase 0 is never ejected, so a Valiant packet
   that passes its destination on the way to its intermediate goes on.
3. Any other head is routed by its state: minimally toward the destination in
   phase 1, minimally toward the intermediate in phase 0, or, for a new head,
   by the decision below.

Before this order was fixed, only new packets were ejected, so a phase-1
packet at its destination found no port and traffic between switches was
never delivered (DR-4).

Steps 1 and 2 and the minimal ports are settled in cycle 2 from the table
word, the head's state and intermediate, and the ``OWN``, ``SIZE`` and
``BASE`` registers. Minimal routing takes the first dimension, in the order x,
y, z, in which the coordinates differ. Toward the destination the port comes
from the table word. Toward an intermediate it is computed from the
dimension's port base.

For a new head the intermediate is drawn from the port's LFSR, which advances
16 steps for every new head at the table read in cycle 1. A drawn intermediate
can equal this switch in every dimension. The Valiant path then has no first
port, so the head is forced to the minimal route in phase 1 and no comparison
is made (second review R2-3). The forced decision enters the decision loop
like any other, so the next head sees its claim.

Route decision
--------------

A new head for another switch has two candidates. The minimal candidate
leaves in phase 1 on the minimal port toward the destination. The Valiant
candidate leaves in phase 0 on the minimal port toward the drawn
intermediate, and its hop count adds the hops from the intermediate to the
destination. Each candidate's cost is its weight times its hop count times
the occupancy seen on its first port, ``8 x level + claim``, and the Valiant
cost adds the bias. The exact formula is in Interface, section Decision. The
costs are at most 17 bits wide (a weight of 15, six hops, a level of 15 and
claims of 256 flits, plus a 16-bit bias).

The level is the tracker's broadcast for the candidate's output and phase. It
reflects every ``cr_`` event at the top pins up to the cycle before the
head's cycle 0, because the path from the pins to the partition's input
register is four registers long and the head reads that register in its
cycle 3.

The claim corrects the level for heads that this port has routed but whose
flits the broadcast cannot show yet. It is the sum of ``length + 1`` over the
heads that were on the ``rx_`` pins 1 to 16 cycles earlier and were routed to
the candidate's output and phase. Every head makes a claim, including heads
that are ejected, routed by their state, or dropped later. The heads 2 to 16
cycles older are held in a claim window, which stage 3 sums for both
candidates. The head one cycle older is being decided in the same cycle, so
its claim enters as a correction.

Decision loop
~~~~~~~~~~~~~

The decision of one head must include the claim of the head directly before
it, which is decided one cycle earlier. With single-flit packets a head can
arrive every cycle, so the decision is a loop of one cycle. It runs
from the registered costs and corrections, through the select of the
correction by the previous decision bit, the addition and the compare, to the
decision register and the claim window.

Stage 3 removes everything else from the loop. It computes both candidate
costs with the claims of every older head except the one now in stage 4. It
also computes the two corrections that this head in stage 4 can cause: its
claim on the minimal cost if it goes minimal on the same port, and its claim
on the Valiant cost if it goes Valiant on the same port. In the next cycle,
stage 4 selects one correction with that head's registered decision, adds it,
compares the costs and registers the new decision.

Pipelining cannot remove the loop. A register inside it would delay each
decision by a cycle, so a head would be decided without the claim of the head
just before it, against the claims rule in Interface. The loop's budget is
given under Timing budgets.

Flit buffer and rebank
----------------------

Each phase of a port holds 128 flits in ``VCS_PER_PHASE`` VCs of
``FLITS_PER_VC = 128 / VCS_PER_PHASE`` slots, statically partitioned. The link
VC is ``{phase, index}``. The buffer is built from eight
``fakeregfile_64x64`` macros (64 words of 64 bits, separate read and write
clocks), organised as two phases by two banks by two halves. A bank holds 64
slots, one macro for flit bits 63:0 and one for bits 127:64. A VC's slots lie
in one bank. With four VCs a phase, each bank holds two VCs of 32 slots. With
two, each bank holds one VC of 64 slots, and flits on indices 2 and 3 are
dropped.

.. list-table:: Buffer organisation
   :header-rows: 1

   * - Item
     - Value
   * - Capacity per phase
     - 128 flits (2 banks of 64)
   * - Capacity per port
     - 256 flits, 32 kbit
   * - Flit macros per port
     - 8 ``fakeregfile_64x64`` (8.36 x 28.0 um)
   * - Table macro per port
     - 1 ``fakeram7_256x34`` (8.93 x 42.0 um)
   * - Macros in the block
     - 64 + 8 = 72
   * - Writes and reads
     - one flit written and one read every cycle, both macro clocks on ``clk``

``VCS_PER_PHASE`` must be 2 or 4, and elaboration fails otherwise. With 3, a
VC would have 42 slots, a phase would hold 126 flits instead of 128, and the
third VC of a phase would fit in neither 64-slot bank (DR-11).

The architecture was first sized on the two-clock 1R1W ``fakeregfile_128x64``,
two per phase, one for each flit half. The memory release used for tape-out
withdraws that shape for yield, and it appears in no netlist or macro list of
either level. The rebank replaces each 128-word macro by two 64-word banks,
which keeps the capacity at 128 flits per phase and doubles the flit macros
from four to eight a port. The read path gains a 4:1 bank mux in place of the
phase select, and the mux shares the read cycle with the macro, so the head
latency stays at 8 cycles.

A flit is read from one bank pair a cycle. The read address and the bank
select are registered together in cycle 6. In cycle 7 the selected pair's
data pass the 4:1 mux of 128 bits into the output register. The other banks
have their read enable low and hold their outputs.

Drops and credits
~~~~~~~~~~~~~~~~~

Drops are decided at the write in cycle 5. A flit is dropped, and counted in
``DROPS``, when it is a body or tail flit on a VC with no open packet, when
its VC has no free slot, or when it uses an unused index with two VCs a
phase. After reset no VC has an open packet, so the body flits of a packet
cut by a reset are dropped and cannot block the VC (DR-8). A MAC that keeps
to its credits never finds a VC full, so a drop for lack of a slot only
follows a MAC error.

When the link comes up the port owes ``FLITS_PER_VC`` credits on every VC.
After that one credit falls due for every flit that the crossbar takes and
for every flit that is dropped (R2-5). Credits are returned at most one per
cycle from a register. Credits that fall due together are kept in per-VC
counts and returned in later cycles, so none is lost. A slot is freed, and
its credit falls due, only when the crossbar takes the flit.

Crossbar requests
-----------------

Each cycle the port offers at most one flit on ``xb_valid``, with
``xb_port``, ``xb_vc`` and ``xb_flit`` from the output register. The flit is
taken in a cycle in which ``xb_valid`` and ``xb_ready`` are both high.

Requests are not sticky (DR-9). A flit that is not taken stays at the front
of its VC, and in the next cycle the port may offer a flit of another VC. A
blocked VC therefore never holds back the others. A sticky request would let
a phase-0 flit blocked in the output register stop the phase-1 flits behind
it. That joins the channel dependencies of the two phases and can deadlock
Valiant routing.

VC arbitration is round robin over the VCs that hold a flit that may be
offered. Because a read takes two cycles from the read address register to
the output register, the port reads ahead of the grant: it issues reads on
the assumption that each offered flit will be taken, and up to two flits are
in flight behind the one offered.

``xb_ready`` is used in the cycle in which it arrives and is never registered
(DR-2). A register on it would leave the output stage unable to tell whether
its flit was taken. It would then lose or repeat flits, or run at one flit
every two cycles (70 Gb/s). ``xb_ready`` drives only the last select of the
output register, the read pointers and the skid storage, with both outcomes
prepared earlier in the cycle.

On a refusal the port does one of two things.

- If another VC holds a flit that may be offered, the refused flit and the
  reads behind it from the same VC are discarded, the VC's read pointer goes
  back to the refused flit, and arbitration moves on. The refused flit is read
  again later.
- If no other VC may offer, the refused flit stays in the output register and
  is offered again in the next cycle. The flits already read behind it go to
  the skid storage and follow it without a gap (R2-4).

Before R2-4 every refused flit cost two idle cycles for the re-read, so a
single VC facing a crossbar that refused every other offer fell to one flit
in four cycles, 35 Gb/s. With the skid storage a refusal costs only the
refused cycle.

Two packets must not interleave on one output VC (R2-1). Input VCs
``{0, i}`` and ``{1, i}`` both map to output VC index ``i``, so two of them
can be routed to the same ``xb_port`` and ``xb_vc``. From the cycle in which
a head is taken to the cycle in which its tail is taken, the port offers no
head of another input VC with the same ``xb_port`` and ``xb_vc``. A per-VC
route register holds the route of the packet being sent, loaded as its head
leaves, and gives ``xb_port`` and ``xb_vc`` of its body and tail flits.

Occupancy tracker
-----------------

``ipg_tracker`` keeps 128 counters of 8 bits, one for each switch output and
phase. It adds ``cr_send``, a flit sent on the output from any of the switch's
64 inputs, and subtracts ``cr_return``, so it follows all traffic on the
output and not only that of this group (DR-3). The counting rules, the
saturation and the ``UNDERFLOW`` bit are defined in Interface, section
Occupancy tracker.

Two rules keep the counts true when links change. While ``cr_link_up[o]`` is
low both counters of output ``o`` are held at 0, and ``cr_return`` never
carries the credits that a neighbour returns when its link comes up (R2-6).
Counting those initial credits as returns drove the counters to 0 and hid the
flits actually in flight.

The level path is four registers long: the ``cr_`` input register, the
counter, the broadcast register and each port's ``occ_level`` input register.
The tracker and broadcast registers are behind clock gates that open on any
event or on reset. The broadcast leaves a register in the top region and
reaches the east edge of every partition. To ``u_port0`` this is up to about
650 um of repeated wire. If that path misses at the far partitions, a
register stage in the channel between ``u_port3`` and ``u_port4`` serves the
west half, and Interface must then give those four ports one cycle of extra
age.

Configuration
-------------

``ipg_ahb`` decodes the register map of Interface and reaches the ports over
their ``cfg_`` buses, one request at a time to a port. Registers held in the
top answer with no wait state. Accesses that reach a port take wait states
until the port returns ``cfg_rvalid``. A write to ``TABLE_HI[i]`` writes the
held word to entry ``i`` of all eight tables and completes when every port
has written it.

Each table has a single port, and heads always have priority on it (DR-5). A
configuration access waits at the port, with ``cfg_busy`` and its ``BUSY``
bit set and the AHB data phase held, until a cycle with no head at the table
read. No head is delayed or lost. The wait lasts as long as a run of
back-to-back heads. A MAC at 100 Gb/s uses at most 71% of the cycles, so
such runs end, but the link protocol alone does not bound them.

Reset and enable
----------------

There is one reset, ``rst_n``, synchronous to ``clk`` and active low. It is
pipelined by two register stages in the top and one in each partition, and
every reset inside the block is synchronous. The AHB front end (address-phase
register, ``ahb_hreadyout`` and ``ahb_hresp``) is reset by ``rst_n``
directly.

Inside a port the partition stage gives ``rst_q``, which resets the
configuration registers, the table-port control and the LFSR. A second
register gives ``dp_rst = rst_q | ~enable``, which resets the datapath:
receive stage, route pipeline and claims, buffer state, credit logic and
output stage. ``CTRL.enable`` resets to 0, so after any reset every port
stays disabled with its links down until software has configured it and set
the bit (R2-2). Clearing ``CTRL.enable`` resets one port's datapath in the
same way, while its configuration registers and table keep their values.

.. list-table:: Reset timeline, ``rst_n`` low in cycles 0 to L-1
   :header-rows: 1

   * - Cycles
     - State
   * - 1 to L
     - First top stage asserted
   * - 2 to L+1
     - Second top stage asserted, the top's reset
   * - 3 to L+2
     - Top logic at its reset values, partition stage ``rst_q`` asserted
   * - from 4
     - Port configuration at reset values, ``CTRL.enable`` 0, ``dp_rst``
       asserted until software enables the port
   * - from 5
     - Port datapath at its reset values

.. list-table:: Interfaces through a reset of L cycles
   :header-rows: 1

   * - Interface
     - Behaviour
   * - ``rx_``
     - ``rx_link_up`` low from cycle 4 until ``CTRL.enable`` is set.
       ``rx_valid`` ignored and no credit returned while it is low.
   * - ``xb_``
     - ``xb_link_up`` and ``xb_valid`` low from cycle 4 until ``CTRL.enable``
       is set. ``xb_ready`` ignored.
   * - ``cr_``
     - Counters, levels and ``UNDERFLOW`` at 0. Events on the pins up to
       cycle L+1 are lost, and events from cycle L+2 on are counted.
   * - ``ahb_``
     - While ``rst_n`` is low, OKAY with no wait state and no effect. From
       cycle L a transfer is accepted and held with wait states.
   * - ``cfg_``, ``occ_``
     - Both ends reset. A configuration request in flight is discarded.
   * - ``scan_``
     - Not affected by reset.

The link-up outputs leave a register and fall when ``dp_rst`` rises. The
valid outputs ``xb_valid`` and ``rx_credit_valid`` must be low in every cycle
in which the link-up outputs are low. A flit that the MAC sends while
``rx_link_up`` is still high but ``dp_rst`` is already asserted is not
received. It belongs to a packet that the link going down cuts anyway, and
the MAC clears its credits when it sees the link down.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

``rst_n`` must be low for at least 8 cycles with ``clk`` running. For a reset
of L cycles the top logic, the port configuration and the port datapath are
all held in reset together in cycles 5 to L+2. At least one such cycle is
needed, after the ports' outputs have reached their reset values and passed
the top's input registers (cycle 6). Otherwise the top could leave reset and
take a configuration response or ``cfg_busy`` from before the reset. This
gives L of at least 4. The required 8 cycles keep all levels in reset
together for six cycles, which also flushes every register that has no reset
of its own (delay line and output data, the ``occ_level`` and ``cfg_`` input
registers, the top's registers on the port outputs) from any start state.
The one clock has no crossings, so no synchronizer adds to this length.

Reset forces every functional clock gate open, so that the synchronous reset
of the registers behind it takes effect (DR-6). The gate's enable is the
stage's incoming valid or its reset. Valid and state bits sit on ungated
flops. Without this, a gated tracker counter that saw no event during reset
would keep its power-up value, and a four-state simulation would leave
``occ_level`` and ``xb_port`` unknown.

An AHB transfer is accepted from the first cycle after ``rst_n`` rises (DR-7).
The front end leaves reset with the bus master and holds the data phase with
wait states until the logic behind it is out of reset: two cycles for the
top's registers and three for a port's configuration registers. Behind two
reset stages, the slave would otherwise miss a NONSEQ transfer whose address
phase falls in the first cycle after reset and answer OKAY. While ``rst_n`` is
low, the front end answers OKAY with no wait state and the transfer has no
effect.

Reset of the group alone
~~~~~~~~~~~~~~~~~~~~~~~~

The MACs, the crossbar and the other groups keep running through a reset of
this group (DR-8). While a port's logic is in reset or disabled,
``rx_link_up`` and ``xb_link_up`` are low and no port accepts a transfer. The
MAC clears its credits and sends nothing, and the crossbar ends any packet
left open by the port. When the port is enabled it returns every VC's credits
one a cycle, so a MAC never holds credits from before the reset.

The tracker counters restart at 0 while flits sent before the reset may
still be downstream, because ``cr_link_up`` of the switch outputs does not
fall with this group's reset. Until those flits return, the levels read low
and returns on counters at 0 set ``UNDERFLOW``. Routing stays correct, only
its choice of path is affected, and software clears ``UNDERFLOW`` after
start-up.

Clocks and test
---------------

There is one clock, ``clk``. The macros' read and write clocks and the AHB
interface run on it. The functional mode runs at 909 ps and the scan shift
mode at 10 ns (100 MHz). The clock enters the top at the north edge between
``u_port3`` and ``u_port4``, and the top's tree reaches each partition's
``clk`` pin on its east edge and the top region.

Clock gates are the wrapper ``ipg_clock_gate`` around ``ICGx1_ASAP7_75t_R``,
with the test enable on ``scan_en``. They sit on the wide registers: the
receive register and delay line, the output register, the tracker counters
and the broadcast register.

Every flop is a scan flop (``SDFH``) with a synchronous reset only, so the
design is fully scanned. A partition has eight chains, from ``scan_in[i]`` on
its west edge to ``scan_out[i]`` on its east edge. Because the partitions sit
in one row, top chain ``i`` runs from ``scan_in[i]`` on the die's west edge
through chain ``i`` of ``u_port0`` to ``u_port7``, then through the top's own
segment ``i``, to ``scan_out[i]`` on the east edge. ``scan_en`` is a
buffered static net, never registered, and low in functional mode (DR-10).
A register on it would shift with the chains. The macros are not in the
chains and have no built-in self test.

.. list-table:: Scan chains (estimates)
   :header-rows: 1

   * - Item
     - Value
   * - Flops per partition
     - about 2,600, so about 325 per chain
   * - Flops in the top's own logic
     - about 2,400, so about 300 per segment
   * - Top chain
     - about 2,900 flops, one load in about 29 us at 100 MHz

Floorplan
---------

Partition
~~~~~~~~~

Flits move north to south through a partition. The receive register and the
delay line sit in rows along the north edge, below the ``rx_`` pins. The eight
flit macros form two columns of four on the west side, facing each other
across a datapath channel. The west column is mirrored (MY) and the east
column is in R0, so that the macros' pins, all on one edge, face the channel.
Each row holds one bank, with bits 63:0 in the west column and bits 127:64 in
the east. The bank mux, the output register and the skid storage sit in rows
along the south edge, above the ``xb_`` pins.

Route compute, the broadcast input register and the configuration logic sit
on the east side, next to the ``occ_`` and ``cfg_`` pins. The table macro is
placed there in R0 with its pins facing west toward the route logic. A strip
of about 12 um between it and the east edge holds the ``occ_level`` and
``cfg_`` input registers, which must sit at the pins.

.. list-table:: Partition outline
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Flit macro
     - 8.36 x 28.0 um
     - LEF
   * - Macro column, four macros at 28.08 um pitch
     - 112.2 um
     - derived
   * - Rows north and south of the column
     - about 10.6 um each
     - estimate
   * - Core height
     - 133.4 um
     - derived
   * - Datapath channel
     - 18 um
     - estimate, set by global route
   * - Macro block width (8.36 + 18 + 8.36)
     - 34.7 um
     - derived
   * - Standard cell area (21,000 x 0.155 um2)
     - about 3,260 um2
     - estimate
   * - Macro area (8 x 234.1 + 375.1 um2)
     - 2,248 um2
     - LEF
   * - Core area at 56% utilization
     - about 9,830 um2
     - derived
   * - Core width (9,830 / 133.4)
     - 73.7 um
     - derived
   * - Partition outline with 0.54 um margins
     - about 74.5 x 134.5 um
     - estimate

Utilization counts macros and standard cells over the core area. The average
cell of 0.155 um2 is an estimate for logic dominated by flops and wide muxes.
The first synthesis gives the real area, and the outline is then redrawn at
56%.

The channel width follows from its wire count. Over the macros only M5 is free
for signals, because the macros block M1 to M4. Across the boundary above the
southern bank the channel carries the write data (128 wires), the read data of
the three northern banks toward the bank mux (384), and the read and write
addresses and enables (about 20), about 530 wires in all. The channel's
vertical tracks on M3 and M5 (36 and 48 nm pitch) number about 875 in 18 um,
so the wires take about 60% of them, leaving room for the straps and for the
hold buffers of the macro inputs (50 ps hold in the macro model). The width
is confirmed by a global route with no overflow (DR-13).

.. list-table:: Partition pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Layer
   * - North
     - ``rx_``
     - 137
     - M3
   * - South
     - ``xb_``
     - 140
     - M3
   * - East
     - ``occ_``, ``cfg_``, ``clk``, ``rst_n``, ``scan_en``, ``scan_out``
     - 604
     - M4
   * - West
     - ``scan_in``
     - 8
     - M4

The 604 east pins need one M4 track in about five along the 133 um edge. The
``scan_in`` pins sit north and south of the macro column, which lines the
west edge.

Top
~~~

The die is a long rectangle with the eight partitions in one row from west to
east, all in R0, with channels of 10 um between them. The top's own logic
sits in a region east of ``u_port7``, beside the ``cr_`` and ``ahb_`` pins.
The partitions reach the north and south die edges with a margin of about
2 um, and the top's ``rx_`` and ``xb_`` pins stand over the matching
partition pins, so those interfaces cross the top in a few micrometres. The
``clk`` pin is on the north edge in the channel between ``u_port3`` and
``u_port4``, and ``scan_in`` is on the west edge.

.. list-table:: Top outline (estimates)
   :header-rows: 1

   * - Item
     - Value
   * - Partitions, 8 x 74.5 um
     - 596 um
   * - Channels, 7 x 10 um, and 10 um to the top region
     - 80 um
   * - Top region (18,000 x 0.155 um2 at 56% over 133 um)
     - about 37 um
   * - Die, with 2 um margins
     - about 717 x 138.5 um

.. list-table:: Top pins
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - North
     - ``rx_``, ``clk``
     - 1,097
   * - South
     - ``xb_``
     - 1,120
   * - East
     - ``cr_``, ``ahb_``, ``rst_n``, ``scan_en``, ``scan_out``
     - 417
   * - West
     - ``scan_in``
     - 8

The broadcast and the ``cfg_`` buses leave registers in the top region and run
west over the partitions on M6 and M7. Each drops in the channel east of its
partition to the partition's east-edge pins on M4, with repeaters in the
channels. The 512 broadcast wires and the configuration buses use less than
half of the roughly 2,090 M6 tracks over a partition's height. A channel holds
the drop buffers of its partition and the repeaters of the wires passing
through, about 1,100 cells in 1,340 um2 (estimate).

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``ipg_port``
     - M1 to M5
     - M1 and M2 rails, M5 straps, which are the supply pins
   * - ``ipg_top``
     - M1 to M7
     - M8 and M9 straps, joined to the partitions' M5 straps by via stacks

The chip feeds each rail from bumps on a 50 um grid. The IR analysis models
each bump as source points on the M9 straps under its pad, not as one point.
Static IR drop is limited to 3% per rail in total. The drops of the two levels
add, so the limit is shared as 0.5% inside a partition and 2.5% at the top
(DR-12). The top takes the larger share because its grid carries the current
of all eight partitions and its own logic from the bumps, while a partition's
grid carries only its own current over a few micrometres to the via stacks.

Macro power is 1.2 mW per ``fakeregfile_64x64`` and 0.8 mW per
``fakeram7_256x34``. A partition's macros draw 10.4 mW, about 1.0 W/mm2 over
its 0.010 mm2, and the block's 72 macros draw 83.2 mW. The logic's power comes
from the activity of the testbench's sustained workload, which has not been
run yet.

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. Clock
uncertainty is 27 ps for setup and 8 ps for hold, so 882 ps of the 909 ps
cycle are usable. The SRAM macros have a typical view only, and their delays
are derated by 10% instead of 5%. Every figure in this section except the
port budgets and the macro's 218 ps is an estimate until placed timing.

Port budgets
~~~~~~~~~~~~

The top's budgets are those of the requirements. Every partition input is
registered at the partition edge and every partition output leaves a register
with no logic after it, except ``scan_en`` (static) and ``xb_ready`` (below).
The partition's budget for an interface that crosses the top to a die pin is
the top's budget plus 40 ps for the top's port buffer and the offset between
the clock arrivals of the two levels. The ``occ_``, ``cfg_`` and ``rst_n``
connections run between a top register and a partition register across up
to about 650 um of repeated wire. The top's part of that path, about 645 ps
at SS with OCV to ``u_port0``, is given 750 ps of the 882 ps.

.. list-table:: Port budgets, ps
   :header-rows: 1

   * - Partition ports
     - Dir
     - Top budget
     - Partition budget
     - Left in the partition
   * - ``rx_valid``, ``rx_vc``, ``rx_flit``
     - in
     - 360
     - 400
     - 482
   * - ``rx_credit_valid``, ``rx_credit_vc``, ``rx_link_up``
     - out
     - 360
     - 400
     - 482
   * - ``xb_valid``, ``xb_port``, ``xb_vc``, ``xb_flit``, ``xb_link_up``
     - out
     - 500
     - 540
     - 342
   * - ``xb_ready``
     - in
     - 500
     - 540
     - 342
   * - ``occ_level``, ``cfg_`` inputs, ``rst_n``
     - in
     - top register
     - 750
     - 132
   * - ``cfg_rvalid``, ``cfg_rdata``, ``cfg_busy``
     - out
     - top register
     - 750
     - 132

The top's other budgets are ``cr_`` inputs 450 ps, ``ahb_`` inputs and
outputs 410 ps and ``rst_n`` 410 ps, all registered in the top region at the
east pins. The 132 ps left for the ``occ_`` and ``cfg_`` inputs is why their
input registers sit in the strip at the east edge.

Decision loop
~~~~~~~~~~~~~

.. list-table:: Decision loop, SS (estimate)
   :header-rows: 1

   * - Step
     - ps
   * - Clock to output of the cost and correction registers
     - 60
   * - Select of the correction by the previous decision
     - 40
   * - 17-bit addition and compare (carry-save, then one compare)
     - 280
   * - Fan-out of the decision to the claim window and the next select
     - 60
   * - Setup
     - 30
   * - Uncertainty
     - 27
   * - Total, of 909
     - about 500

The loop must close in one cycle, so it gets no multicycle path. Its margin
of about 400 ps is spent if logic that stage 3 can compute moves into it.

xb_ready paths
~~~~~~~~~~~~~~

``xb_ready`` arrives 500 ps into the cycle at the die pin, which leaves about
380 ps after the uncertainty, or 342 ps within the partition's budget. It
reaches the output register's last select, the read pointers and the skid
storage, about 150 loads.

.. list-table:: xb_ready to the output register, SS (estimate)
   :header-rows: 1

   * - Step
     - ps
   * - Left at the partition pin
     - 342
   * - Buffer tree to about 150 loads
     - 80
   * - Last 2:1 select
     - 35
   * - Setup
     - 30
   * - Margin
     - about 200

Bank mux
~~~~~~~~

.. list-table:: Macro read to the output register, SS
   :header-rows: 1

   * - Step
     - ps
     - Basis
   * - Macro clock to read data
     - 218
     - library, typical view
   * - With the 10% typical-view derate
     - 240
     - constraint
   * - 4:1 bank mux of 128 bits and wire
     - about 60
     - estimate
   * - Setup of the output register
     - about 25
     - estimate
   * - Uncertainty
     - 27
     - requirement
   * - Total, with skew between macro and register
     - about 400
     - estimate

The mux select is registered beside the read address, so only the data pass
the mux after the macro. The path leaves about 500 ps, which is why the mux
can share the read cycle and the rebank adds no stage.

Verification
------------

The self-checking testbench is written from Interface and this specification
against the project's reference model, by an engineer other than the RTL's
author. Its sustained workload run measures the throughput and gives the
activity for power. The specification's limits that the testbench reports are
a port throughput of at least 140.8 Gb/s, a head latency of at most 8 cycles,
and a capacity of exactly 128 flits per phase per port. The runs that cover
each design review finding are listed in Design review. A scan shift
simulation through every chain and a four-state simulation, in which no
control output is unknown after reset, complete the checks of this
specification. None of these has been run yet.
