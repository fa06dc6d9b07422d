Models
======

The routing of a port and the occupancy tracker have a reference model in
Python, which also writes the routing vectors of the testbench. The link and
credit protocol and the port pipeline have Murphi models, checked with rumur.
All of them are written from Interface and the Specification, not from the
RTL.

Reference model
---------------

``model/ipg_model.py`` models one port's routing and the tracker with the
Python standard library only. It is cycle-accurate where Interface gives
cycles.

- ``Port.route`` routes one head in the three ordered steps of Interface,
  section Routing. A new head advances the 32-bit Galois LFSR by 16 steps
  and takes its draw from the new state, whether it is then decided or
  ejected. The decision uses the levels and claims of the cost formula, and
  a claim counts for the heads on the ``rx_`` pins 1 to 16 cycles later.
  Every head received while the link is up makes a claim, ejected heads on
  ``(term, 1)``.
- ``Tracker`` holds the 128 counters with ``cr_link_up``, cancel,
  saturation at 0 and 255, ``UNDERFLOW`` and ``level = min(15, count / 8)``.
  ``Occupancy`` steps it once a cycle and gives a head in cycle t the levels
  after the events of cycle t-1.
- ``disable`` clears the claims and keeps the LFSR, which is read and
  written as the ``SEED`` register.

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``python3 model/ipg_model.py check``
     - Self check of the LFSR, tracker and routing steps
   * - ``python3 model/ipg_model.py draws SEED N``
     - The first N intermediate draws after a ``SEED`` write
   * - ``python3 model/ipg_model.py replay tests/cases``
     - Recomputes ``route_expect.mem`` from the other vector files and
       fails on any difference
   * - ``python3 model/gen_route_cases.py``
     - Writes the routing vectors and prints the case counts

The model leaves out the table port sharing with configuration accesses,
drops, the buffers and every timing that Interface does not state.

Routing vectors
---------------

``model/gen_route_cases.py`` writes five files in ``tests/cases``. Each
begins with a ``//`` comment line, which ``$readmemh`` accepts in Verilator
and Icarus, and holds one hexadecimal word a line.

.. list-table::
   :header-rows: 1

   * - File
     - Words
     - Content
   * - ``route_config.mem``
     - 16 of 32 bits
     - ``OWN``, ``SIZE``, ``BASE``, ``WEIGHT``, ``BIAS``, ``SEED``, then 0
   * - ``route_table.mem``
     - 256 of 34 bits
     - Route table, the same for all ports
   * - ``route_occ.mem``
     - 128 of 8 bits
     - Tracker counts, index ``2*o+ph``
   * - ``route_heads.mem``
     - 195 of 136 bits
     - ``{5'b0, vc[2:0], flit[127:0]}``, single-flit heads
   * - ``route_expect.mem``
     - 195 of 144 bits
     - ``{2'b0, xb_port[5:0], 5'b0, xb_vc[2:0], flit[127:0]}`` as the flit
       leaves

The switch is (3,2,1) in an 8x4x4 HyperX. Ports 0 to 50 are terminals, and
the x, y and z links start at ports 51, 58 and 61. Table entries 0 to 127
hold the 128 switches (index ``x + 8*y + 32*z``) with their minimal ports.
Entries 128 to 255 are invalid, half of them with random contents below the
valid bit. ``min_weight`` is 3, ``val_weight`` 2 and ``val_bias`` 48. The
counts load x outputs in phase 1 most and z outputs least, and include 119,
127, 128, 200 and 255 to test the level limit. The seed 0x5EED002E is the
first from 0x5EED0001 whose draws hit the own switch three times.

The heads are sent in file order on one port after the ``SEED`` write, each
at least 17 cycles after the previous one, so that no claim is in force, with
the tracker holding the counts and no ``cr_`` event. The expected flits
assume ``VCS_PER_PHASE`` = 4. With 2, heads on indices 2 and 3 are dropped,
but they still advance the LFSR.

.. list-table:: Routing cases
   :header-rows: 1

   * - Case
     - Heads
   * - New, minimal
     - 36
   * - New, minimal on equal costs
     - 4
   * - New, Valiant
     - 37
   * - New, draw equals the own switch
     - 3
   * - New, at the own switch or an invalid entry (ejected)
     - 6 + 6
   * - Phase 0 at its intermediate, on to the destination
     - 16
   * - Phase 0 at its intermediate, at the own switch or an invalid entry
       (ejected)
     - 5 + 4
   * - Phase 0 away from its intermediate
     - 20
   * - Phase 0 away from its intermediate, through its destination or with
       an invalid entry
     - 8 + 4
   * - State 2, on to the destination
     - 18
   * - State 2, at the own switch or an invalid entry (ejected)
     - 8 + 5
   * - State 3, on to the destination
     - 8
   * - State 3, at the own switch or an invalid entry (ejected)
     - 4 + 3

Every VC carries 23 to 25 heads, and 49, 57 and 48 of the forwarded heads
leave on x, y and z ports. Incoming ``out_port``, ``out_phase``, ``inter``
of new and phase-1 heads, ``term`` and the payload are random, so a field
that is not rewritten must come out unchanged. The table's minimal ports
agree with ``BASE``, so the vectors cannot tell a port that uses the table
for the Valiant first hop, or ``BASE`` for the minimal one.

Protocol models
---------------

Both models are written in Murphi and run by ``model/murphi/run.sh``, which
``make model`` calls outside CI. The script installs rumur with apt-get when
it is missing, translates each model, compiles the verifier with ``-O2
-mcx16`` and runs it on four threads. Each model runs as written and with
``ABANDON`` true, in which the MAC may also cut a packet by sending a head on
the same VC before the tail. The pipeline model runs a third time with
``PARTNER`` true as well, in which both VCs cut packets on two output VCs
that they share (R2-7). The script expects all five runs to pass and exits
non-zero when rumur cannot be installed, a model does not build, a run
reports an error or a run takes more than five minutes.

Idle fields (empty queue entries, free slots, empty pipeline registers, the
route of a closed packet) are undefined, so that they do not multiply the
states. Each model runs at the smallest size at which requests collide: two
VCs of one index, two slots a VC, two output VCs that both VCs can reach,
and packets of up to three flits in the link model and two in the pipeline
model. The pipeline model shares only one output VC between its VCs unless
``PARTNER`` is true.

Deadlock is checked with a MAC that can stop in any state. A stopped MAC
sends no new head and only ends its open packets, and the port no longer goes
down. The port must then return every credit that it can, and the MAC
starts again once it has. Both models keep a record of the open packets as
the crossbar sees them, apart from the port's own locks. A head taken into an
output VC ends the packet that the other input VC has open there, so a later
body or tail of that packet is an interleave. A lock that ends too early is
found so, and one that ends too late by the deadlock check.

Link and credit model
~~~~~~~~~~~~~~~~~~~~~

``link_credit.m`` models one port's link as messages. The MAC sends head,
body, tail and single-flit packets on two VCs while it holds credits. Flits
travel on a link of two places, and credits on a return path of two places.
The port stores flits, drops body and tail flits on a VC with no open packet,
owes a credit for every flit taken and dropped, and returns one credit a
slot, round robin. Each head goes to one of two output VCs, which both input
VCs share. The port locks an output VC from the take of a head until the take
of its tail, or until the next head of its input VC is stored and first in
that VC, and the crossbar takes the front of any VC that the locks allow.
The port can go
down at any time (reset or ``CTRL.enable`` cleared), which empties the link,
the return path and the port, and ends the crossbar's open packets. It comes
up owing ``FLITS_PER_VC`` credits on every VC. The MAC clears its credits
when it sees the link down and then resumes or forgets the packet that it was
sending.

.. list-table::
   :header-rows: 1

   * - Check
     - Kind
   * - Flit on a full VC, credit while the link is down, credit beyond the
       slots of a VC
     - Error
   * - Body or tail without its head at the crossbar
     - Error
   * - Head into an output VC while it is open for the other input VC,
       without cut packets
     - Error
   * - Head on an open packet that the MAC did not cut
     - Error
   * - MAC credits, flits on the link, stored flits, owed credits and
       credits on the way add up to the slots of each VC while the link is up
     - Invariant
   * - No stored body or tail without its head before it or open at the
       crossbar
     - Invariant
   * - Port empty while the link is down
     - Invariant
   * - An owed credit is returned within ``VCS - 1`` later return slots
     - Error
   * - All credits can come back to the MAC from every state, also after
       the MAC stops
     - Liveness
   * - A stopped MAC with credits missing and no move left
     - Deadlock

The model leaves out the timing of the link, the routing and the output
stage, which the pipeline model covers, and assumes that the MAC sees every
down period, as Interface requires.

Port pipeline model
~~~~~~~~~~~~~~~~~~~

``port_pipeline.m`` models one port cycle by cycle, one rule a cycle with
the MAC's flit and ``xb_ready`` as inputs. VC 0 is ``{0, 0}`` and carries new
heads, which are decided between output A in phase 1 and output B in
phase 0. VC 1 is ``{1, 0}`` and carries phase-1 heads for output A. Both
have index 0, so their packets to A in phase 1 share one output VC. The run
starts as the link comes up, with the port owing two credits on each VC.

With ``PARTNER`` true, each head is routed to A or C in phase 1 as it is
written, freely and on both VCs, so the two VCs share two output VCs. Output
B, the blocked crossbar and the decision loop are left out of these runs, and
A and C are alike: a state and its copy with the two swapped are stored as
one state, which halves the run.

.. list-table::
   :header-rows: 1

   * - Part
     - As modelled
   * - Receive register and delay line
     - Cycles 1 to 5, one register a cycle
   * - Decision loop
     - Stage 3 sums the claims of the heads decided before, stage 4 adds the
       claim of the previous head's outcome and compares. Claims last 3
       cycles, with a Valiant bias of 1.
   * - VC slots
     - Two a VC, written in cycle 5, freed only when taken
   * - VC arbitration
     - Round robin in cycle 5 and later, seeing the flit written in the same
       cycle, with the no-interleave locks predicted for the cycle of the
       offer. A lock is predicted to end when the next flit of its VC that is
       not read is a stored head.
   * - Read pipeline
     - Read address register, macro output, skid storage of two flits, output
       register, so the head leaves in cycle 8
   * - Refusal
     - Held in the output register while no other VC may offer, with the
       reads behind it in the skid storage. Otherwise discarded with the
       reads of its VC behind it, and read again.
   * - No-interleave locks
     - One for each output VC, from the take of a head to the cycle after the
       take of its tail, or to the first cycle in which the oldest flit of its
       VC that is not taken is a stored head
   * - Credits
     - One return a cycle from a register, round robin
   * - Crossbar
     - Any ``xb_ready``. In half of the runs output B in phase 0 is never
       ready.

The checks are:

- ownership: a flit is offered and read only from a used slot, written only
  into a free slot, and taken only from the front of its VC;
- data and order: every VC's flits are taken in the order sent, with a
  sequence number;
- no interleave, on the crossbar's record: a tail goes to its head's output
  VC with no head of the other input VC between, and without ``ABANDON`` no
  head is taken into an output VC that is open for the other input VC or
  while its own VC's packet is open;
- the lock of Interface, kept apart from the port's: no head is offered while
  the other input VC holds a lock on its output VC;
- a head that waited for a lock is offered by the fifth cycle after the lock
  ends, unless a flit is refused from three cycles before the end on;
- the decision equals the one from the claims of the heads 1 to 3 cycles
  before;
- throughput: from the third cycle after the last refusal or discard, the
  port offers a flit whenever a VC holds one that the lock of Interface
  allows and that arbitration saw three cycles before. A head whose lock was
  ended by the write of the next head counts as held back until the third
  cycle after that write (finding 8);
- a refused flit that is alone is offered again in the next cycle, and the
  flits behind it follow without a gap;
- credits are conserved, the read pointers follow the reads in flight, and an
  owed credit is passed over at most once, which is the two-VC form of the
  eight-cycle bound;
- drain: in any state the MAC may stop, and then the crossbar takes every
  flit it may. The phase-1 credits must be back within 32 cycles, and the
  phase-0 credits as well unless output B is blocked (DR-9). 32 cycles was
  the longest drain with cut packets under the rule before R2-7. With the
  present rule, a bound of 30 cycles passes all three runs and 29 fails
  without cut packets, so the longest drain is 30 cycles in every run, and
  the check keeps 32. A stopped
  MAC whose port holds flits with nothing in flight and no credit due finds
  the port stalled, which is a deadlock found without waiting out the 32
  cycles.

The pipeline model has no liveness property, because rumur proves one only
after the search, in a pass that takes longer than the search itself at this
size. The MAC resumes as soon as the port has drained, so a stop leads back
to states that the model reaches without one.

The model leaves out reset, drops, the bank mux, the LFSR draw and the
levels, and has one phase-0 and one phase-1 VC instead of four each. A
refusal is handled as in the table above, without the refusal rules of
Specification, Crossbar requests (the hold with the cover reads of other
VCs, and the move at the eighth refusal with the refused flit parked or
dropped).

Results
~~~~~~~

Runs of ``bash model/murphi/run.sh`` on this machine with four threads, while
other jobs kept it loaded (load average 14 to 16 on 15 cores):

.. list-table::
   :header-rows: 1

   * - Model
     - State
     - States
     - Time
     - Result
   * - ``link_credit.m``
     - 130 bits
     - 520,712
     - 11 s
     - no error
   * - ``port_pipeline.m``
     - 268 bits
     - 2,186,960
     - 23 s
     - no error
   * - ``link_credit.m``, ``ABANDON`` true
     - 130 bits
     - 4,694,968
     - 113 s
     - no error
   * - ``port_pipeline.m``, ``ABANDON`` true
     - 268 bits
     - 11,837,052
     - 134 s
     - no error
   * - ``port_pipeline.m``, ``ABANDON`` and ``PARTNER`` true
     - 268 bits
     - 16,139,356
     - 226 s
     - no error

The whole script took 8 min 47 s. The table is from one run with the lock
rule of finding 7. Before it, with one output VC in the link model, the
lock ending as its input VC offered its next head and two threads, the four
runs gave 103,584, 2,122,524, 431,848 and 11,233,036 states in 2, 28, 9 and
166 s. With that rule, the partner run stops on "port stalled with flits
stored" (557,920 states, 5 s) and the link model with cut packets on a
deadlock (898,534 states, 3 s). The partner run is the one nearest the
five-minute limit.

Every check was seen to fail on a changed copy of a model. The copies with
cut packets were run with output B always ready, so that finding 1 does not
hide their own failure.

.. list-table::
   :header-rows: 1

   * - Model
     - Change
     - Check that failed
   * - Link
     - Fixed-priority credit return
     - owed credit passed over
   * - Link
     - MAC keeps its credits across a short down period
     - credits conserved
   * - Link
     - Open packets kept through a reset
     - no orphan body stored
   * - Link
     - A head does not open its VC's packet
     - head while the packet of its input VC is open
   * - Link, cut packets
     - A head on an open packet is dropped
     - no orphan body stored
   * - Link, cut packets
     - Lock ignores the next head of its VC
     - deadlock, and the liveness property with deadlock detection off
   * - Link, cut packets
     - Lock ends when the next head arrives at the port
     - head into an output VC open for another input VC
   * - Pipeline
     - Arbitration always from VC 0 first
     - phase-1 traffic drains
   * - Pipeline
     - Refused flit always held (sticky request)
     - phase-1 traffic drains
   * - Pipeline
     - Refused flit never held
     - refused flit not offered again
   * - Pipeline
     - No reads while a flit is held
     - gap behind a held flit
   * - Pipeline
     - Arbitration on the current locks
     - cycle lost while a flit could be offered
   * - Pipeline
     - Lock prediction with a tail's route from the route register only
     - read of an undefined value
   * - Pipeline
     - No stage-4 correction, or a claim window one cycle long
     - decision differs from the claims
   * - Pipeline
     - Read pointer not moved back on a discard
     - read of a free slot
   * - Pipeline
     - A slot freed before its flit is taken
     - offer of a free slot
   * - Pipeline
     - Throughput required from the cycle after a refusal
     - cycle lost while a flit could be offered
   * - Pipeline
     - Fixed-priority credit return
     - owed credit passed over
   * - Pipeline
     - Credit returned but still counted as owed
     - credits conserved
   * - Pipeline
     - Reads go on during a hold until three flits are behind the held one
     - skid storage overflow
   * - Pipeline, cut packets
     - Check of heads on an open packet left on
     - head taken while the packet of its input VC is open
   * - Pipeline, cut packets
     - Lock ignores the next head of its VC
     - cycle lost while a flit could be offered, and phase-1 traffic drains
       with the throughput and gap checks removed
   * - Pipeline, cut packets
     - Lock prediction ignores the next head
     - cycle lost while a flit could be offered
   * - Pipeline, cut packets
     - Lock ends when the next head is written
     - head taken into an output VC open for another input VC
   * - Pipeline, cut packets
     - Route register not loaded by a head that cuts a packet
     - tail taken without its head or on another output VC
   * - Link, cut packets, R2-7
     - Lock ends at the take of the next head of its VC
     - deadlock
   * - Link, cut packets, R2-7
     - Lock ends when any head of its VC is stored, first or not
     - no orphan body stored
   * - Pipeline, partner, R2-7
     - Lock ends when its VC offers its next head (the rule before R2-7)
     - port stalled with flits stored
   * - Pipeline, partner, R2-7
     - Lock prediction ignores a stored head that is next in its VC
     - cycle lost while a flit could be offered
   * - Pipeline, partner, R2-7
     - No allowance after a lock ended by the write of a head
     - cycle lost while a flit could be offered
   * - Pipeline, partner, R2-7
     - Port's lock ends when any head of its VC is stored
     - head offered while another input VC holds its output VC
   * - Pipeline, partner, R2-7
     - Port's lock and the lock of Interface both end when any head of
       the VC is stored
     - tail taken without its head or on another output VC
   * - Pipeline, partner, R2-7
     - A waiting head must be offered by the fourth cycle after its lock
       ends
     - waiting head not offered in the fifth cycle after its lock ended

The rows marked R2-7 were run on the current models. The other rows were run
on the models before the lock rule of R2-7 and have not been run again. The
order checks (sequence number and front of the VC), the checks of slot
writes and the bound of the read queue were not reached by any changed copy,
because the read-pointer and ownership checks fail first. No changed copy
was found that only the waiting check catches: with the lock prediction
removed, the throughput check fails first, and without that check the
waiting check still passes, because the head is then read as the port's
lock ends.

Findings
--------

1. Interface, Link protocol and Crossbar protocol, now end a cut packet
   without a tail and end its no-interleave lock when the next head of its
   input VC is taken. Both models follow this, and cut packets no longer
   leave an output VC locked while the next head can leave. The next head
   can be routed to an output that is blocked, though, and the lock then
   stays. In the pipeline model with output B in phase 0 blocked, a 2-flit
   head on VC 0 in cycle 0 (to A in phase 1), a single-flit head on VC 1 in
   cycle 1 (to A in phase 1) and a single-flit head on VC 0 in cycle 2, which
   cuts the first packet and is decided Valiant (to B in phase 0), give this
   trace. The first head is taken in cycle 8, the cut head is offered from
   cycle 9 and refused, and the VC 1 flit is never offered. A phase-1 output
   VC then waits for a phase-0 output, which is the dependency that DR-9
   excludes, although only after a MAC has cut a packet. The same model
   passed (11,233,036 states) when the lock ended as the next head of its VC
   was offered instead of taken. Finding 7 replaced that rule.
2. A refusal that moves to another VC costs two cycles. With single-flit
   heads on VC 0 in cycle 0 and VC 1 in cycle 1, both to A in phase 1, and
   ``xb_ready`` low only in cycle 8, the port offers VC 0 in cycle 8, VC 1 in
   cycle 9, nothing in cycle 10 and VC 0 again in cycle 11, because the
   discarded flit is read again through the two-cycle read path. Interface
   now requires one flit a cycle from the third cycle after such a refusal,
   and the pipeline model checks it so.
3. The flits that are written while a flit is held must still be read. With
   single-flit heads on VC 0 in cycles 0 and 3 and ``xb_ready`` low in cycles
   8 and 9, the second flit is offered in cycle 11 only if arbitration goes
   on during the hold. The model reads on while fewer than two flits are
   behind the held one, which bounds the skid storage at two flits.
4. VC arbitration must predict the no-interleave locks for the cycle of the
   offer from the flits in flight, including a head that ends its VC's open
   packet, and a tail in flight takes its route from its head when the head
   is in flight too. With the current locks, a single-flit head on VC 0 in
   cycle 0 and a head and tail on VC 1 in cycles 1 and 2 (all to A in
   phase 1) with a refusal in cycle 8 lose a cycle.
5. Interface now returns owed credits round robin, so that an owed credit
   is returned within eight cycles. A fixed priority would let a VC that
   streams at one flit a cycle keep another VC's owed credit forever. Both
   models check the bound at their size.
6. Routing: a new head is not in phase 0, so a new head at its destination
   or with an invalid entry is ejected, and its LFSR draw is still taken.
   Port numbers wrap modulo 64 (Interface, Routing), which the reference
   model follows, and the vectors keep every intermediate coordinate inside
   the dimension sizes.
7. Partner VCs that both cut a packet stopped for good under the rule of
   finding 1 (R2-7 in Design review). In the pipeline model with
   ``PARTNER``, VC 0 sends the head of a 2-flit packet in cycle 0 (routed to
   C in phase 1) and VC 1 one in cycle 1 (to A in phase 1). VC 0 then cuts
   its packet with a single-flit head in cycle 2 (to A), and VC 1 with one
   in cycle 3 (to C). With ``xb_ready`` high, the first heads are taken in
   cycles 8 and 9 and lock C for VC 0 and A for VC 1. Each single-flit head
   needs the other VC's lock, and neither lock ends, because each ends only
   when its own VC offers its next head. The port offers nothing from cycle
   10 on, and the stopped MAC finds it stalled. The link model with two
   output VCs ends in a deadlock on the same four flits. Interface now ends
   a lock in the cycle after its tail is taken, or in the first cycle in
   which the oldest flit of its VC that is not taken is a stored head. On the
   same flits, VC 0's lock then ends in cycle 9 and VC 1's in cycle 10, and
   the single-flit heads leave in cycles 11 and 12. Every run passes with
   this rule.
8. A lock that ends because the write of the next head makes that head the
   oldest flit of its VC cannot be foreseen by VC arbitration, which sees the
   write only in its own cycle. The head that waited is read on that write
   and offered in the third cycle after it, so the port can idle for two
   cycles while the head may already be offered (cycle 10 in finding 7).
   Interface counts such a head as held back until the third cycle after the
   write. A head that waited for a lock is offered in the fifth cycle after
   the lock ends at the latest. The partner run reaches that bound, since
   its check fails when the bound is set to the fourth cycle.
