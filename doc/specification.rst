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
the implementation is checked against. Sizes, outlines and timing are given
with the run that measured them, as recorded in Runs. The latest recorded
runs are port run 29 with its rounds to eco7 and top N20 on that
partition's views, both from one ``make signoff`` at commit 5158b1b in a
work clone. Neither level has passed sign-off. The partition reads SIGNOFF
FAIL on slack and the top SIGNOFF OPEN. Those runs hold the output stage
of commit c069adb. The output stage that Crossbar requests describes was
built to global routing only (port run 31). Every timing figure is an estimate,
because the SRAM macros have a typical view only. Figures marked as
estimates have no run behind them.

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
leaves the buffer or is dropped on a VC in use.

The top counts, for each of the 64 switch outputs and both phases, the flits
sent on that output by any of the switch's 64 inputs and not yet returned. It
broadcasts a 4-bit level of every count to all eight ports. Software
configures the block over AHB-Lite: own coordinates, dimension sizes, port
bases, weights and bias for all ports, an LFSR seed per port, and the route
table, which is written to all eight ports at once.

Size
----

The requirements planned 21,000 instances a partition, 18,000 in the top and
186,000 for the block. The counts below are standard cells, for
``VCS_PER_PHASE`` of 4 and the RTL of commit c069adb. Macros are not counted,
and neither are the tap cells (2,680 a partition, 9,776 in the top) and the
fill.

.. list-table:: Instances, planned and measured
   :header-rows: 1

   * - Level and stage
     - Plan
     - Measured
     - Run
   * - ``ipg_port``, synthesis
     - 21,000
     - 37,810 cells, of which 3,304 buffers, with 5,743 flops and 13 clock
       gates
     - port run 26
   * - ``ipg_port``, placement
     -
     - 38,999
     - port run 26
   * - ``ipg_port``, clock tree and repair
     -
     - 42,193
     - port run 26
   * - ``ipg_port``, routed with its ECO rounds
     -
     - 42,468 (run 27 eco5: 43,323)
     - port run 28 eco5
   * - ``ipg_top``, own logic, synthesis
     - 18,000
     - 12,997 cells, with 2,370 flops and 145 clock gates
     - top N16
   * - ``ipg_top``, own logic, placement
     -
     - 21,906, of which 9,832 buffers and repeaters
     - top N16
   * - ``ipg_top``, own logic, routed
     -
     - 31,890 (N17 eco1b: 30,984)
     - top N18
   * - Whole block, routed
     - 186,000
     - 371,634 (8 x 42,468 + 31,890)
     - port run 28 eco5 and top N18, make signoff at 6313b5b

A partition holds 8 ``fakeregfile_64x64`` and 1 ``fakeram7_256x34``, and the
block 64 + 8 = 72.

``VCS_PER_PHASE`` (2 or 4) moves the partition size most. The sizing
syntheses gave 16,370 cells with 2 and 18,208 with 4 (Sizing of
VCS_PER_PHASE), so 4 is kept as the value nearer 21,000. Throughput does not
depend on it. The partition then doubled, because the output stage keeps the
head bit, tail bit and route of every buffer slot in flops (2,304 a port,
with 32:1 multiplexers in front of the arbitration), which the no-interleave
rule needed (Crossbar requests). A structure without that store was built
and was larger (runs/output_stage.rst). The planned size is therefore about
42,500 cells a partition and 372,000 for the block, measured on the routed
design (port run 28 and top N18, make signoff at 6313b5b), and it is to be
measured again on the next build of changed RTL. The
design is neither padded nor cut to reach a size.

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
     - ``ipg_vcbuf``
     - Read address and bank select in their registers at the macros.
   * - 7
     - ``ipg_vcbuf``, ``ipg_out``
     - Macro read data, bank mux, output register (or a skid entry) loaded
       at the end of the cycle.
   * - 8
     - ``ipg_out``
     - ``xb_valid`` with the head.

The head latency is therefore 8 cycles, which is exactly the bound of the
requirements, so no stage can be added to this path. The testbench's latency
run measures 8 cycles on the RTL. Every flit, head or not,
passes the same delay line and is written in its cycle 5, so the flits of a
VC are stored in arrival order and each head is written together with its
route (design review DR-1). A VC can therefore hold as many queued packets as
it has slots, with no route store beside the buffer. The receive register and
the delay line are five registers of 132 bits (flit, VC and valid), about 660
flops a port (estimate).

A slot is read no earlier than the cycle after its write. The write in cycle 5
is sampled by the macro at the edge that ends cycle 5, and the earliest read
is sampled at the next edge.

The output stage compares the route of each flit written in cycle 5 with the
routes that it holds. It reads that route from a register of its own in
``ipg_port``, loaded in cycle 4 from the decision or from the delay line's
fourth stage, and not from the last stage, which also drives the macros' data
pins and carries their hold buffers.

Routing
-------

Each head is routed in three ordered steps, as defined in Interface, section
Routing. The order matters because the steps overlap.

1. A head in phase 0 that has reached its intermediate switch changes to
   phase 1.
2. A head that is not in phase 0 and has reached its destination, or whose
   table entry is invalid, is ejected on its terminal port. A head in
   phase 0 is never ejected, so a Valiant packet that passes its destination
   on the way to its intermediate goes on.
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

For a new head the intermediate is drawn from the port's 32-bit LFSR, which
advances 16 steps for every head in state 0 at the table read in cycle 1, and
the draw is taken from the state after those steps (Interface, section
Intermediate draw). The LFSR keeps the states one and two advances ahead in
registers, so the draw for a head comes from a register. A drawn intermediate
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
the candidate's output and phase. Every head received while the link is up
makes a claim, including heads that are ejected, routed by their state, or
not stored. The heads 2 to 16 cycles older are held in a claim window, which
stage 3 sums for both candidates. The head one cycle older is being decided
in the same cycle, so its claim enters as a correction.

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
either level (``make withdrawn``). The rebank replaces each 128-word macro by
two 64-word banks, which keeps the capacity at 128 flits per phase and
doubles the flit macros from four to eight a port. The read path gains a
4:1 bank mux in place of the phase select, and the mux shares the read cycle
with the macro, so the head latency stays at 8 cycles.

A flit is read from one bank pair a cycle. The output stage sees a flit in
the cycle of its write (cycle 5) and presents its read address, which is
registered at the macros together with the bank select in cycle 6. In cycle
7 the selected pair's data pass the 4:1 mux of 128 bits into the output
register or a skid entry. The other banks have their read enable low and hold
their outputs.

Drops and credits
~~~~~~~~~~~~~~~~~

Drops are decided at the write in cycle 5. A flit is dropped, and counted in
``DROPS``, when it is a body or tail flit on a VC with no open packet, when
its VC has no free slot, or when it uses an unused index with two VCs a
phase. A head opens its VC's packet only when it is stored, and a tail closes
the packet whether it is stored or dropped, so the body and tail flits behind
a dropped head are dropped too. After reset no VC has an open packet, so the
body flits of a packet cut by a reset are dropped and cannot block the VC
(DR-8). A MAC that keeps to its credits never finds a VC full, so a drop for
lack of a slot only follows a MAC error.

A MAC can also cut a packet by sending a head on a VC whose packet is still
open. That head ends the open packet without a tail and starts its own. The
protocol models found that an open packet with no tail would otherwise hold
its output VC for good (M-1).

When the link comes up the port owes ``FLITS_PER_VC`` credits on every VC.
After that one credit falls due for every flit that the crossbar takes and
for every flit that is dropped (R2-5), except a flit on an unused index,
which was sent without a credit. Credits are returned at most one per cycle
from a register. Credits that fall due together are kept in per-VC counts
and returned in later cycles, so none is lost. The return is round robin
over the VCs that owe a credit. A take reaches the owed counts through the
registered free, in the second cycle after it, and a drop in the cycle after
it. A VC that begins to owe can find the seven other VCs served before it,
and the credit output is a register, so its credit is returned within ten
cycles of the take or nine of the drop that made it due. With a fixed
priority, a VC streaming one flit a cycle would hold back another VC's
credit for good (M-2). A slot is freed, and its credit falls due, only when
the crossbar takes the flit.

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

The output stage reads ahead of the grant. A read address presented in one
cycle gives data at the bank mux two cycles later, so the flits already read
stand in a short queue: the output register, three skid entries, the landing
read and the read at the macros, oldest first. Each skid entry names one of
three slot registers that holds its flit, so a flit is written once and the
entries are reordered by their names alone. Every queued flit carries its
VC, buffer slot, head bit, tail bit and route. The flit macros hold the same
bits, but the control never waits for the bank mux.

.. list-table:: State of the output stage
   :header-rows: 1

   * - State
     - Contents
   * - Slot store
     - Head bit, tail bit and route of every buffer slot (9 x 256 flops). A
       body or tail flit stores the route of its packet, written from a
       per-VC register of the last stored head's route.
   * - Front register, per VC
     - Head bit, tail bit and route of the flit at the read pointer, loaded
       from the slot after it when the pointer steps, from a queued flit
       when the pointer is rewound, or from the write. No slot multiplexer
       stands in front of the arbitration.
   * - Read pointer, per VC
     - Next slot to read. It steps with each read and is rewound to the
       oldest dropped flit when queued flits are dropped.
   * - Lock, per VC
     - Lock flag and route of the packet that the VC has open on its output
       VC.
   * - Output register
     - Offered flit with its VC, slot, head bit, tail bit and route, and its
       count of refusals in a row (up to 7).
   * - Skid entries, reads in flight
     - Three entries and two read stages with the same fields, and three
       slot registers of 128 bits.

Reads are round robin over the VCs whose next flit may be read. A read is
issued while the queue keeps room for it once the output register is taken.
A head queued behind a partner head on its own route, and every younger
queued flit of its VC, count as room, since the take of that partner head
drops them. A VC is not read while one of its queued heads stands behind
such a partner head, because the take of that head would drop the read as
well, and the read goes to another VC. The partner head counts when it is
the offered head and not a tail, or a queued head that is not a tail and
stands behind no head of its own partner on its route. In a cycle with a
move armed neither the refused flit nor the refused VC's queued flits count,
and the refused VC's own read is kept. A refusal that finds the queue full
drops the read at the macros, and a read issued in that cycle takes its
place, so that it is ready should the next offer be taken. When the landing
flit is one that the take of the refused head would drop, and the read at
the macros belongs to a third VC, or to the refused VC while a flit of
another VC stays queued ahead of the landing flit to be offered in a move,
the refusal drops the landing flit instead. A
dropped flit is read again later. That costs no flit, since a slot is freed,
and its credit returned, only when the crossbar takes the flit. A head
written to an empty VC is read in its write cycle, so with the port
otherwise idle it is offered 8 cycles after the ``rx_`` pins.

Two packets must not interleave on one output VC (R2-1). Input VCs
``{0, i}`` and ``{1, i}`` both map to output VC index ``i``, so only these
partners can meet on one ``xb_port`` and ``xb_vc``. The take of a head that
is not a tail sets its VC's lock with the head's route. The take of the tail
clears it, and so does the VC's oldest untaken flit being a stored head,
which is the oldest queued flit of the VC, or the flit at its read pointer
when none is queued (R2-7, M-1). That end is seen from a register, so one
cycle late, and not in the cycle after a take of the VC moved its head
pointer. A head is not read while its partner's lock stands on its route,
nor while the partner has a queued head that is not a tail on that route,
unless the VC has one of its own queued on that route as well. When a take
sets a lock, any head of the partner on that route in the queue, or being
read in that cycle, is dropped with the partner's younger flits, and the
partner reads it again once the lock ends. The output register therefore
only ever holds a flit that the locks allow.

``xb_ready`` is used in the cycle in which it arrives and is never registered
(DR-2). A register on it would leave the output stage unable to tell whether
its flit was taken. It would then lose or repeat flits, or run at one flit
every two cycles (70 Gb/s). The next state of the output register, the skid
entries, the reads in flight, the read pointers, the front registers and the
lock flags is formed from registers for a take and for a refusal, and
``xb_ready`` selects between the two in front of those registers. The lock
routes and the slot registers are written whatever ``xb_ready`` does. The
clock gates open from registers alone (xb_ready paths).

On a refusal the refused flit stays in the output register and is offered
again in the next cycle. The flits read behind it land in the skid entries
and follow it without a gap once it is taken (R2-4), so while only one VC
holds flits a refusal costs only the refused cycle. From the first refusal
on, while no flit of another VC is queued, reads of other VCs go ahead of the
refused VC, and a full queue drops the refused VC's youngest flit to make
room for them. While no other VC may be read, the refused VC reads its next
flit, except in a cycle in which its youngest flit is dropped. From the second refusal on, while it needs such a flit, the
refused VC's own queued heads hold back no head of its partner, so that a
partner head on the same route can be read and offered in its place. In
those cycles, after a cycle in which no other VC could be read, the round
robin starts at the refused VC, so that its next flit is read ahead of such
a partner head, which the take of the refused VC's queued head would drop.

When the eighth offer in a row is refused and a flit of another VC is
queued in a skid entry or landing, the first such flit in queue order moves
into the output register. The refused flit is parked at the back of the skid
entries in the slot register that the moving flit leaves, and its VC's
younger flits are dropped. When no other VC takes the read of that cycle, the
refused VC reads the flit after the refused one again, so that this flit
follows the parked one. The refused flit is dropped as well, and read again
later, when parking it would leave the queue full, so that every move lets a
read of another VC in, and when it is a head and a partner head on its route,
the moving flit included, is queued ahead of it. It is also dropped when it
is a head that is not a tail and the next flit of its partner, or a head
written to the partner in that cycle, is a head on its route that no lock
holds back. Two further cases drop it. The moving flit can be a partner head
that is not a tail whose route a queued head of the refused VC shares, and
the moving flit then keeps its slot register. The skid slots can all be in
use with a read landing, and the landing read then takes the moving flit's
slot register. When the refused flit is dropped, the read that its VC gets
in the move's cycle is of the refused flit itself, so that it lands in time
to be offered again, and a take in that cycle cancels that read. That read,
of the refused flit or of the flit after it, is of a flit that was queued,
so a partner head queued on the route of the head at the VC's read pointer
does not hold it back.

A refusal that is the seventh in a row, with a flit of another VC queued,
drops no read. The eighth offer is then either taken or moved, and either
frees the entry in which that read lands.

In the cycle of a move the refused VC's heads hold back no head of its
partner, and when the refused head is dropped for its partner the round
robin of that cycle starts at the partner. The partner's head is then read
and queued ahead of the refused one, so a head held back by a refused head
on its route is read at that head's next move, whether the crossbar refuses
everything or only that output. In a move that leaves the queue full after
three moves without a take, no queued head of another VC holds back a
partner head either, nor keeps a VC from being read. With no flit of another
VC queued the refused flit is held, and the offer moves at the first refusal
that finds one.

A take in the cycle of an armed move keeps queue order when the refused flit
is dropped and no landing read is bound for the moving flit's slot register,
since the moving flit then keeps its place and its slot. Otherwise that slot
register is written whatever ``xb_ready`` does, from the output register or
from the landing read, and its clock gate opens from registers. The take
then loads the moving flit as well, unless the take's lock drops it. When
the moving flit is a partner head that is not a tail and stands behind a
head of the refused VC on its route that is not a tail, the take drops the
moving flit with its VC's younger flits instead, keeps queue order, and the
partner reads the head again.

A move needs no read before its next offer, and the read issued in its cycle
lands in time for the third offer after the refusal, so the port offers a
flit in every cycle with ``xb_ready`` high from the third cycle after a
refusal that moves the offer, as Interface asks (M-3). Every move takes the
oldest queued flit of another VC and sends the refused one to the back, and
every move with a full queue admits a read, so the offers rotate over the
VCs that hold a flit that may be offered. The testbench checks in every run
that each of them is offered within the 256 cycles of Interface.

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
reaches the east edge of every partition. To ``u_port0`` this is about
650 um of wire with one repeater in each channel. In flat timing of port run
27 eco5 and top N17 eco1b it arrives at ``u_port0`` 772.7 ps after that
partition's own registers' clock at SS (Port budgets), and the top's sign-off
meets setup. Should routed timing miss at the far
partitions, a register stage in the channel between ``u_port3`` and
``u_port4`` would serve the west half, and Interface would then have to give
those four ports one cycle of extra age.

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
     - First top stage asserted, AHB front end in reset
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
     - From cycle 1 while ``rst_n`` is low, ``ahb_hreadyout`` high and OKAY,
       except the two-cycle ERROR response to a transfer presented in a
       cycle with ``rst_n`` low or still waiting in cycle 0 (Interface,
       Reset). From cycle L a transfer is accepted and held with wait
       states.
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
phase falls in the first cycle after reset and answer OKAY. A transfer
presented while ``rst_n`` is low gets the ERROR response of Interface,
Reset, and is not performed, so that no transfer ends OKAY while the logic
behind the slave is in reset.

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
``u_port3`` and ``u_port4``. It reaches each partition's ``clk`` pin, near
mid-height of the partition's east edge, and the top region.

The top's clock trunk gives every partition's clock pin the same path: the
same five BUFx12 buffers, a BUFx4 tap and the same length of wire, so that
the partitions stay together at every corner. The root sits under the
``clk`` pin in the channel east of ``u_port3``. Two first-level buffers sit
half a partition pitch below and above the height of the partitions' clock
pins, one in the root's channel and one in the next, each about 131 um of
wire from the root. Each drives two repeaters one pitch to either side, and
each repeater a leaf buffer a further pitch out, in the channels east of
``u_port1``, ``u_port2``, ``u_port5`` and ``u_port6``. A leaf buffer feeds
the taps of the partitions one pitch to either side of it, so that its two
branches are equal. Every trunk buffer stands 1 um east of a partition, as
the taps do, so that they lie whole pitches apart (``flow/ipg_top/cts_pre.tcl``).
On placement parasitics the partitions' registers lie within 2 ps at SS and
FF. Extracted, the first routing of the tree (top N11) left them 58 ps
apart, with each western branch slower than its eastern twin on the same
net. The lower row ran in the strip below the partitions, and the branches'
capacitance differed with the wires beside them (runs/top_route.rst, Top
N11 and N12). The partition's clock pin is therefore the middle pin of its
east edge (``flow/ipg_port/pins.tcl``), so that both rows of the trunk run
over the partitions. The views of port run 23 still have it at 58.3 um.
Clock nets are routed on M6 and M7 only (``flow/ipg_top/grt_pre.tcl``),
since the router otherwise took the root's drop to the lower row on M3
(top N14a, 46.7 ps apart at global route). With the pin in the middle and
the two layers, a trial on the old views read 14.2 ps at global route, 31.2
ps once extracted and 11.5 ps after the ECO round's clock balance (top N14b,
runs/top_route.rst).

The top's own registers take a chain of their own along the north edge to
the top region, where the stock tree builder balances a tree below a tap.
After the tree, that branch is delayed by buffers until the top's registers
see the clock with the partitions' registers at SS (``cts_post.tcl``), and
the ECO round narrows what the extraction leaves by threshold-voltage swaps
of the branch's cells (``eco_clock.tcl``). The trunk's two halves and the
partitions' taps take such a swap only where it narrows the partitions'
spread.

An earlier trunk was a chain of buffers from a hub in the channel east of
``u_port3`` to either end of the row, with delay buffers in front of the
nearer partitions. The path to the row's ends was mostly wire and the path
to the middle mostly cells, so the order of the partitions' arrival changed
from SS to FF (28 ps apart at SS and 33 ps at FF in top N10), which flat
timing missed by a few ps (runs/top_route.rst, Top N10).

Inside a partition the macros' clock pins hang on the leaf buffers of the
register tree, so the macros are clocked with the registers around them. In
port run 5 the registers' mean clock arrival was 289 ps at SS and 162 ps at
FF (Partition clock tree).

Clock gates are the wrapper ``ipg_clock_gate`` around ``ICGx1_ASAP7_75t_R``,
with the test enable on ``scan_en``. They sit on the wide registers: the
receive register and delay line, the output register and skid entries, the
tracker counters and the broadcast register. A partition has 13 and the top
145 (synthesis).

Every flop is a scan flop (``SDFH``) with a synchronous reset only, so the
design is fully scanned. A partition has eight chains, from ``scan_in[i]`` on
its west edge to ``scan_out[i]`` on its east edge. Because the partitions sit
in one row, top chain ``i`` runs from ``scan_in[i]`` on the die's west edge
through chain ``i`` of ``u_port0`` to ``u_port7``, then through the top's own
segment ``i``, to ``scan_out[i]`` on the east edge. The macros are not in
the chains and have no built-in self test.

``scan_en`` is a buffered static net, never registered (DR-10), because a
register on it would shift with the chains. The functional mode holds it
low by case analysis. In the shift mode it switches between shift and
capture cycles, so it is left free there and its paths to every SE and TE
pin are timed against the 10 ns clock with the budgets of Port budgets.

The flows time ``scan_en`` against the functional clock, as a multicycle
path of four 909 ps cycles with the hold check on the launching edge.
After the input delay this leaves 3,186 ps at the partition and 3,226 ps at
the top, less than the 5,250 ps and 6,000 ps that the shift mode leaves, so
a ``scan_en`` path that the flow closes also meets sign-off. The multicycle
holds only if ``scan_en`` has kept its value for four functional cycles
(3,636 ps) at every rising edge of ``clk``, so a capture pulse at speed must
not follow a change of ``scan_en`` sooner. The scan shift checks assert this
rule, and every run of them contains one capture cycle.

.. list-table:: Scan chains, as stitched for the top's shift check
   :header-rows: 1

   * - Item
     - Value
   * - Flops per partition
     - 5,743, so 717 or 718 per chain
   * - Flops in the top's own logic
     - 2,370, so 296 or 297 per segment
   * - Top chain
     - 6,032 to 6,041 flops, one load in about 60 us at 100 MHz
   * - Whole block
     - 48,314 scan flops

The shift checks (``make scan-shift`` and ``make scan-shift-top``) shift every
chain in simulation. They pass on the routed partition of port run 23 eco5
(1,958 cycles) and on the routed top N10 with the partition netlist in all
eight places (6,302 cycles).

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
the east, and bank 0 at the north next to the receive stage. The bank mux,
the output register and the skid entries sit in rows along the south edge,
above the ``xb_`` pins.

Route compute, the broadcast input register and the configuration logic sit
on the east side, next to the ``occ_`` and ``cfg_`` pins. The table macro is
placed there in R0 with its pins facing west toward the route logic. A strip
of about 12 um between it and the east edge holds the ``occ_level`` and
``cfg_`` input registers, which must sit at the pins.

The height of a partition is set by the flit macro column and its width by
the cell area at 56% utilization. The width is derived in every run from the
synthesized netlist by ``flow/ipg_port/outline.tcl``, which prints the
derivation in the floorplan log, so the outline follows the RTL until it is
frozen. Utilization counts standard cells, scan flops at the size of their
``SDFH`` cells, taps and macros over the core area. The die width is rounded
up to a multiple of 0.432 um, where the sites and the M3 and M5 tracks meet.

.. list-table:: Partition outline, current RTL
   :header-rows: 1

   * - Item
     - Value
     - Basis
   * - Flit macro
     - 8.36 x 28.0 um
     - LEF
   * - Bank pitch, gap between banks
     - 30.24 um, 2.24 um
     - floorplan (Macro column corridors)
   * - Macro column (3 x 30.24 + 28 um)
     - 118.72 um
     - derived
   * - Rows north and south of the column
     - 14.66 um in all, 6.56 um north and 8.10 um south
     - floorplan
   * - Core height, 494 rows
     - 133.38 um
     - derived
   * - Datapath channel
     - 18 um
     - global route of port run 23
   * - Cells, scan flops, taps
     - 4,752.8, 418.7 and 70.0 um2
     - synthesis of c069adb, port runs 20 and 23
   * - Macros (8 x 234.1 + 375.1 um2)
     - 2,247.7 um2
     - LEF
   * - Core area at 56% utilization (7,489.2 um2 / 0.56)
     - 13,373.6 um2
     - derived
   * - Core width (13,373.6 um2 / 133.38 um)
     - 100.27 um
     - derived
   * - Partition outline, core inset 0.54 um
     - 101.52 x 134.46 um
     - port run 23

The sign-off's limits hold the partition's die area to at most 13,651 um2,
that of this outline. Placement keeps utilization near 56% (56.7% in port run
20), and the clock tree, repair and routing raise it to 59.9% (port run 23).
Earlier outlines are given in Partition outline.

The banks stand 2.24 um apart. Only M5, which runs north to south, crosses a
macro, so with abutting banks the nets between the datapath channel and the
route logic east of the columns had no way across, and global routing
overflowed over the east column. The gaps give each column three east-west
corridors, and the row halo of 1.08 um above and below each macro leaves no
rows in them. The pitch of 30.24 um is a multiple
of 2.16 um, so the macros' M4 pins stay on tracks (Macro column corridors).

The channel width follows from its wire count. Over the macros only M5 is free
for signals, because the macros block M1 to M4. Across the boundary above the
southern bank the channel carries the write data (128 wires), the read data of
the three northern banks toward the bank mux (384), and the read and write
addresses and enables (about 20), about 530 wires in all. The channel's
vertical tracks on M3 and M5 (36 and 48 nm pitch) number about 875 in 18 um,
so the wires take about 60% of them, leaving room for the straps and for the
hold buffers of the macro inputs (50 ps hold in the macro model). The global
route of port run 23 has no overflow, with M3 at 53.9% and M5 at 17.5% usage
(Partition routing, DR-13).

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
west edge. Every pin is FIXED, so the flow's pin placement step leaves it
where the floorplan put it.

Top
~~~

The die is a long rectangle with the eight partitions in one row from west to
east, all in R0, with channels of 10 um between them at most. The top's own
logic sits in a region east of ``u_port7``, beside the ``cr_`` and ``ahb_``
pins, where a placement region holds it. The partitions reach the north and
south die edges with a margin of 2.16 um, and the top's ``rx_`` and ``xb_``
pins stand over the matching partition pins, so those interfaces cross the
top in a few micrometres. The ``clk`` pin is on the north edge in the channel
between ``u_port3`` and ``u_port4``, and ``scan_in`` is on the west edge.
Every top pin is FIRM.

The top's outline is derived from the partition's LEF. The partition pitch
is the partition width plus at most 10 um, rounded down to 0.432 um.

.. list-table:: Top outline, port run 23 and tops N9 and N10
   :header-rows: 1

   * - Item
     - Rule
     - Value
   * - Partition
     - from its LEF
     - 101.52 x 134.46 um
   * - Partition pitch
     - width plus at most 10 um
     - 111.456 um
   * - Channels
     - pitch less width
     - 9.936 um
   * - Top region
     - east of ``u_port7`` and one more channel
     - 43.2 um wide
   * - Die
     - 2.16 + 8 x pitch + 43.2 by 134.46 + 2 x 2.16 um
     - 937.01 x 138.78 um

The die follows the partition, and tops N5 to N10 were built on this one.
The sign-off's limits hold the top's die area to at most 130,039 um2, that
of this outline. The top region was 40.2% full after the global route of
top N3, the last run that measured it (Top global route).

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

The broadcast, the ``cfg_`` buses and the partitions' reset leave registers in
the top region and run west over the partitions on M6 and M7. Each net gets
one BUFx12f repeater in every channel it crosses, beside the partition pin
there, and drops to the partition's east-edge pins on M4. The 512 broadcast
wires and the configuration buses use less than half of the roughly 2,090 M6
tracks over a partition's height (819 nets over ``u_port7``). The global
router counts M6 over a partition at half its tracks, because the abstract
blocks M5 below it, so the top's flow gives M6 its tracks back there (Top
global route). Each partition's configuration returns run in a lane of
their own east of its channel. The lanes stack from ``u_port0``'s at the
top of the broadcast band to ``u_port6``'s at the bottom, so that the
returns with the longest way east drop least in their own channel, and a
drop longer than 50 um gets a repeater of its own at the lane
(Configuration returns, top N6). Top N7 has 5,984 channel repeaters on 862
nets.

The top's global route gives M2 and M4 no capacity in the rows and halo
strips below and above the partitions, without drawing an obstruction, so
that the north and south pins keep their access. A channel net routed along
M2 there takes about 90 ps from one channel to the next, against about
20 ps on M6 (Top global route). With the strips closed and BUFx12f
repeaters, top N10 meets setup at every corner (+14.1 ps at SS), so the
register stage between ``u_port3`` and ``u_port4``, with one cycle of extra
age for the west half, is not used.

Layers and power
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Signals
     - Power
   * - ``ipg_port``
     - M1 to M5
     - M1 and M2 rails and M5 straps 0.312 um wide, which are the supply
       pins. Their pitch is 5.4 um, with a pair over the middle of each
       flit column at 26.352 um and a pair 1 um clear of each column's
       pin-side halo.
   * - ``ipg_top``
     - M1 to M7
     - M8 and M9 straps 1.6 um wide at 10.8 um, with the M8 straps of VSS
       and VDD 1.3 um below and above the partitions' middle height. Via
       stacks of six rows and four columns of cuts join them to the
       partitions' M5 straps.

The chip feeds each rail from bumps on a 50 um grid. The IR analysis models
each bump as source points on the M9 straps under its pad, not as one point.
Static IR drop is limited to 3% per rail in total. The drops of the two levels
add, so the limit is shared as 0.5% inside a partition and 2.5% at the top
(DR-12). The top takes the larger share because its grid carries the current
of all eight partitions and its own logic from the bumps, while a partition's
grid carries only its own current over a few micrometres to the via stacks.

Macro power is planned at 1.2 mW per ``fakeregfile_64x64`` and 0.8 mW per
``fakeram7_256x34``, so a partition's macros draw 10.4 mW, about 0.76 W/mm2
over its 0.0137 mm2, and the block's 72 macros draw 83.2 mW. The macros'
Liberty adds about 5.9 mW of clock-pin power a flit macro at 1.1 GHz
(Partition routing). The sign-off's power analysis, with the activity of the
testbench's sustained workload on the routed design, gives 80.1 mW a
partition (port run 23 eco5) and 649.6 mW for the block (top N10).

.. list-table:: Static IR drop, sign-off
   :header-rows: 1

   * - Level
     - Limit
     - VDD
     - VSS
     - Run
   * - ``ipg_port``
     - 0.5%
     - 0.388%
     - 0.330%
     - port run 23 eco4
   * - ``ipg_top``
     - 2.5%
     - 2.132%
     - 1.893%
     - top N10
   * - Sum of both levels
     - 3%
     - 2.520%
     - 2.223%
     - ``make ir-split`` on the same figures

The top's check draws each partition's current at the middle of its M5
straps, from where it runs along the strap to the nearest stack up to M8.
The partition's straps are therefore 0.312 um wide, so that each stack takes
four columns of cuts, and the top's M8 straps stand next to that height.
With 0.12 um straps, top N7 read 5.01% and 6.31% (Top global route, IR drop
at the partitions).

Timing budgets
--------------

Setup is checked at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF. Clock
uncertainty is 27 ps for setup and 8 ps for hold, so 882 ps of the 909 ps
cycle are usable. The SRAM macros have a typical view only, and their delays
are derated by 10% instead of 5%, so every timing figure in this section is
an estimate. Each names the run that measured it. The latest recorded runs
are port run 29 and top N20, and neither level has passed sign-off (Timing
by stage).

Port budgets
~~~~~~~~~~~~

The top's budgets are those of the requirements. Every partition input is
registered at the partition edge and every partition output leaves a register
with no logic after it, except ``scan_en`` (static) and ``xb_ready`` (below).
Every delay counts from the mean clock arrival at the registers of its own
level. The ``occ_``, ``cfg_`` and ``rst_n`` connections run between a top
register and a partition register across up to about 650 um of repeated
wire.

A partition's budget comes from the top as it is built, not from an
allowance. Flat timing of both levels gives, at each partition's pins, the
latest and earliest arrival and the latest and earliest required time,
counted from the mean clock arrival at that partition's own registers
(``make flat-timing``, lines headed ``budget``). A figure holds the top's
budget or its register's clock-to-output, the top's port buffer and
repeaters, the offset of the partitions' clock from the block's mean (the
top's registers are clocked 31 to 39 ps ahead of the partitions' at SS, 10
to 19 ps at FF, top N17 eco1b), the spread of the partitions' clock pins (9
to 19 ps), and the OCV of the trunk that a partition does not share with
the register that the block's budgets count from. Each input budget is the
worst figure over the eight partitions, SS and FF, and the two tops whose
trunk has the spacing rule (t3 on N16's placement and port run 26's views,
N17 eco1b on port run 27 eco5's), rounded outward to 5 ps. The latest
arrival is taken less 9.5 ps. The partition's SDC adds an input delay to
the late clock arrival of its reference register, which already holds part
of the OCV that the flat figure counts, and the two levels' timing of the
same paths differs by 9.5 ps (``cfg_wdata`` into ``u_port0``: the partition
alone +13.4 ps at 750 ps, flat -9.9 ps at an arrival of 782.8 ps) and
12.3 ps (``xb_ready`` into ``u_port1``: +3.2 ps at 540 ps, flat -11.5 ps at
567.0 ps), port run 27 eco5 with top N17 eco1b; the smaller is used. The
output budgets stand where they are tighter than the flat figure. Top N16,
built before the spacing rule, reached ``xb_ready`` at up to 577.8 ps and
the ``rx_`` inputs at 540.6 ps.

.. list-table:: Partition port budgets, functional mode, ps
   :header-rows: 1

   * - Partition ports
     - Dir
     - Top budget
     - Flat figure, worst of t3 and N17 eco1b
     - Partition budget
     - Left in the partition
   * - ``rx_valid``, ``rx_vc``, ``rx_flit``
     - in
     - 360
     - latest 527.1 (N17 eco1b, SS), earliest 4.7 (t3, FF)
     - 520, earliest 0
     - 362
   * - ``rx_credit_valid``, ``rx_credit_vc``, ``rx_link_up``
     - out
     - 360
     - required at 519.7 (N17 eco1b, SS), an output delay of 362
     - 400
     - 482
   * - ``xb_valid``, ``xb_port``, ``xb_vc``, ``xb_flit``, ``xb_link_up``
     - out
     - 500
     - required at 379.9 (N17 eco1b, SS), an output delay of 502
     - 540
     - 342
   * - ``xb_ready``
     - in
     - 500
     - latest 569.4 (t3, SS), earliest -21.2 (N17 eco1b, SS)
     - 560, earliest -25
     - 322
   * - ``occ_level``, ``cfg_`` inputs, ``rst_n``
     - in
     - top register
     - latest 782.8 (N17 eco1b, SS), earliest 11.4 (t3, FF)
     - 775, earliest 60
     - 107
   * - ``cfg_rvalid``, ``cfg_rdata``, ``cfg_busy``
     - out
     - top register
     - required at 408.6 (N17 eco1b, SS), an output delay of 474
     - 700
     - 182
   * - ``scan_in``, ``scan_out``
     - both
     - 410
     - ``scan_in`` latest 548.0 (N17 eco1b, SS), earliest -22.6 (N17 eco1b, SS)
     - in 540, earliest -25; out 450
     - 342; 432

The earliest arrival of the ``occ_``, ``cfg_`` and ``rst_n`` inputs is the
one budget that is not the flat figure. It stays at 60 ps: with an earliest
arrival of 0 ps, hold repair in port run 8 left ``cfg_valid`` 35.4 ps short
at its edge register, because the window between the earliest and latest
arrival was narrower than the spread of the clock tree with OCV. The top
meets hold at these pins against the partition's views, and flat timing
checks it across both levels (hold +8.7 ps at FF on N17 eco1b with port
run 27 eco5). The ``cfg_`` outputs get 700 ps, which leaves the partition
182 ps for the clock-to-output, the inverter behind the scan flop's QN
output and the port buffer.

Before this derivation the partition's budgets were the top's plus a typed
allowance of 40 ps (540 ps for ``xb_ready``, 400 ps for the ``rx_`` inputs,
750 ps for the top's inputs, each with an earliest arrival of 0 ps or
60 ps). Port run 27 eco5 was built to them, and flat timing of N17 eco1b
on it missed setup by 11.5 ps on ``xb_ready`` and by 9.9 ps on
``cfg_wdata`` into ``u_port0``. Timed alone at SS with the derived budgets,
run 27 eco5 reads about -16.8 ps on ``xb_ready`` and -11.6 ps on the
``cfg_`` inputs, which the partition rebuilt to these budgets has to find.
A first set, taken without the 9.5 ps and over N16 too (``xb_ready``
580 ps, the top's inputs 785 ps), left the rebuilt partition -37.2 ps on
``xb_ready`` at global route, and its build was stopped there.

In shift mode the scan inputs have 4,130 ps, the top's 4,000 ps plus the
138.0 ps that the top's wiring adds in functional mode less the 9.5 ps,
the scan outputs 4,040 ps, and ``scan_en`` 4,910 ps, the latest flat
arrival of the scan pins in shift mode (4,918.4 ps, t3) less the 9.5 ps,
all with an earliest arrival of -25 ps. The top's other budgets are ``cr_`` inputs 450 ps, ``ahb_`` inputs
and outputs 410 ps and ``rst_n`` 410 ps, all registered in the top region
at the east pins. The 107 ps left for the ``occ_`` and ``cfg_`` inputs is
why their input registers sit in the strip at the east edge.

Timing by stage
~~~~~~~~~~~~~~~

The table gives the worst setup slack over all paths at SS, from the flow's
report of each stage and, in the last row, from the sign-off. Placement is
timed with ideal clocks and the later stages with the propagated clock.
Both columns come from one ``make signoff`` in a clean clone of commit
6313b5b (runs/make_signoff.rst): port run 28, and top N18 on its views.

.. list-table:: Setup slack by stage, SS, ps
   :header-rows: 1

   * - Stage
     - ``ipg_port``, port run 28
     - ``ipg_top``, top N18
   * - Placement
     - -0.4
     - +47.9
   * - Clock tree and repair
     - -11.5
     - +8.0
   * - Global route
     - -11.4
     - +2.2
   * - Routed and extracted, before the ECO rounds
     - -5.1, hold +0.3 at FF
     - -127.4, hold +12.7 at FF
   * - Sign-off after the ECO rounds
     - -0.6 on 2 endpoints, hold +9.6 at FF (eco5)
     - -18.9 on 1 endpoint, hold +14.2 at FF (eco1)

Neither level meets setup at sign-off: the partition misses by 0.6 ps on
two ``xb_ready`` paths and the top by 18.9 ps on the configuration read
returned from ``u_port0``. Hold passes at every corner at both levels. The
builds before, port run 27 eco5 and top N17 eco1b on the budgets of the
typed allowance, met both at sign-off (+1.2 ps and +4.0 ps).

The flow of commit 5158b1b, run by ``make signoff`` in a work clone that
kept the unchanged stages (not a clean clone; runs/make_signoff.rst,
Commit 5158b1b), took the partition, port run 29, to -0.13 ps at sign-off
on two endpoints, and its capture round at 6 ps, tried on that database,
to +1.0 ps. The top on run 28's views, trial N19, read +1.9 ps at global
route and -141.1 ps routed with the 12.3 ps that its flow asks at the
partitions' pins, and +9.8 ps setup and +5.0 ps hold at sign-off after the
ECO round (runs/top_route.rst, Top N19), and the make signoff's top on
run 29's views, N20, +20.4 ps and +5.3 ps (SIGNOFF OPEN). Between global
route and the
extraction the broadcast's channel segments gain 2.2 to 2.6 times the
estimated resistance, from vertical jogs on M3 and M5 in the channels.

Decision loop
~~~~~~~~~~~~~

The loop runs from the registered costs and corrections through the select
of the correction, the addition and compare in carry-save form, to the
decision register and the claim window. The plan estimated about 500 ps for
it. It must close in one cycle, so it gets no multicycle path. It meets in
the routed partition: in port run 28 eco5 the only paths below 0 ps at SS
are two from ``xb_ready`` (-0.6 ps), and the early placements, in which
the loop missed, are recorded in xb_ready and the configuration edge.

xb_ready paths
~~~~~~~~~~~~~~

``xb_ready`` arrives 500 ps into the cycle at the die pin, which leaves
322 ps within the partition's budget (909 - 27 - 560). The plan estimated
about 200 ps of margin for a buffer tree and the last select of the output
register. The output stage's clock gates are enabled from registered state
only, because a gate samples its enable against its own clock pin, which the
tree reaches well before the registers. The next state of the output stage
is computed for both values of ``xb_ready``, which selects between them in
front of the registers. With the enables computed from ``xb_ready``, port
run 8 missed by 188.4 ps after the clock tree (xb_ready and the
configuration edge).

The partition is built to its budget of 560 ps (Port budgets), and its
sign-off reads -0.6 ps on two of these paths (port run 28 eco5). Flat
timing across both levels, in which the port budgets count from the
register nearest the mean clock arrival of every register, the partitions'
included, now passes on ``xb_ready``:

.. list-table:: Flat timing of ``xb_ready``
   :header-rows: 1

   * - Build
     - Setup at SS
     - Hold, worst of SS and FF
   * - Top N18 on port run 28 eco5 (``make signoff`` at 6313b5b), budget 560 ps
     - +3.4 ps (``u_port4``) to +14.5 ps (``u_port5``)
     - +20.5 ps at FF (``u_port1``)
   * - Top N17 eco1b on port run 27 eco5, budget 540 ps
     - -11.5 ps, 411 endpoints
     - passes
   * - Top N10 on port run 23 eco5, budget 540 ps
     - -5.7 ps, 47 endpoints
     - -7.2 ps at FF, 4 endpoints

What flat timing of N18 still misses is the top's round trip to
``u_port0`` (signoff/pending, flat-timing).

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
the mux after the macro. The routed partition meets setup on every path
(port run 23 eco5, +1.2 ps worst at SS), so the mux shares the read cycle
and the rebank adds no stage.

Verification
------------

The self-checking testbench is written from Interface and this specification
against the project's reference model, independently of the RTL. It checks
the rules of Interface, Crossbar protocol exactly in every run: order, the
no-interleave lock, the re-offer after a first refusal, the move of the
offer after eight refusals, one flit a cycle with its one excuse of two
cycles after a move, and the head latency. A run may loop over many seeds,
each from a reset. The design descriptions of both levels list twelve runs
with 108 seeds in all (``give_way`` seeds 1 to 64, ``conflict`` 1 to 24,
``rewind`` 1 to 8, ``cut_lock`` and the rest), which take about 57 s at each
level. The runs that cover each design review finding are named in Design
review. The testbench measures the specification's limits as below, on the
RTL of commit c069adb at both levels.

.. list-table:: Limits measured by the testbench
   :header-rows: 1

   * - Limit
     - Run
     - Measured
     - Result
   * - Head latency at most 8 cycles
     - ``latency``
     - 8 cycles
     - met
   * - Capacity exactly 128 flits per phase per port
     - ``capacity``
     - 128 flits
     - met
   * - Port throughput at least 140.8 Gb/s
     - ``workload``
     - 140.81 Gb/s on the slowest port
     - met

On the RTL of commit c069adb, 9 of the 12 runs fail. The output stage keeps
the offer on a VC refused eight times in a row for one to six more cycles,
it idles in some states with a flit to offer, and it keeps the lock rule
from before R2-7, so partner VCs that cut packets stop for good
(``cut_lock``). The figures above are measured in the same runs and are met,
although those runs fail on these other checks. Each failing run stands in
signoff/pending, and the two changes of the output stage that were tried are
in runs/output_stage.rst and Design review, Findings of the implementation
review.

The four-state simulation (``make xreset``), in which no control output is
unknown after reset, passes on the RTL. The scan shift checks pass as given
under Clocks and test. The Murphi models of the link and the port pipeline
pass (Models).

RTL freeze
----------

The RTL is frozen at commit 01a2fe3, whose output stage places the partition
at +0.4 ps at SS (port run 14). From that commit on, a change to ``rtl/`` needs a reason
from a report, a review finding or a failing test, given in its commit. Two
such reasons stood open at the freeze, the ``give_way`` miss (F4) and the
partner-lock deadlock (R2-7) of Design review.

Three changes followed the freeze, all in ``ipg_out``, each with its reason.

.. list-table:: Changes after the freeze
   :header-rows: 1

   * - Commit
     - Change
     - Reason
   * - 3b57d2a
     - Trade, hold and shed of a flit refused eight times in a row
     - The ``give_way`` run failed (F4)
   * - 31737e0
     - Discard, lock and read-pointer corrections behind the registers, with
       the same behaviour (lockstep comparison with 3b57d2a)
     - Port run 16 placed 3b57d2a at -22.0 ps at SS
   * - c069adb
     - Move up of a tradeable flit behind the refused VC's own
     - The bench's eight-refusal check failed in ``give_way``, ``workload``
       and ``ready`` (a VC refused 36 times in a row while another held a
       flit to offer)

Round-robin arbitration, the read-ahead and the cover rule of three flits
are unchanged, and ``xb_ready`` still drives only the last selects. The
partner-lock deadlock (R2-7) stays open.

Coverage runs in continuous integration from the freeze on. The coverage
and mutant checks need every run to pass, so they stand open while the
exact bench fails on this RTL (signoff/pending).
