Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the plan was fixed. The
second table holds the cases found later by reading the plan and Interface
and by simulation, and the third the findings of the protocol models
(Models) that changed Interface. The last column names the test or run that
covers each case, with its result as last run. Testbench runs are named
``+test=NAME``. They run on the RTL at both levels, with the seeds that the
design descriptions list, and give the same results at both.

The testbench results of the first three tables were taken at commit
3b57d2a by the design and bench checks of the sign-off at both levels, with
the bench before it was made exact (IR-2). With the exact bench the output
stage of commit a6872d7 failed three runs, which hold the cases of IR-14
and IR-16 (Findings of the implementation review), and that of commit
c96ccb5 passes them. On the
frozen RTL of commit 01a2fe3 the ``give_way`` run (seed 9) failed with 45
errors, the first of which was

.. code-block:: text

   BENCH ERROR cycle 700: port 0 idle with xb_ready high while only vc 1 holds flits

In cycle 697 VC 1 of port 0 was refused for the eighth time in a row, and
the offer moved to VC 4 although too few flits covered the re-read of VC 1.
VC 4's only flit was taken, and the port idled in cycles 699 and 700 while
VC 1 was read again. This was the third kind of idle-cycle miss below (F4),
which was left only where the offer moves after eight refusals. At commit
3b57d2a the refused flit trades places with the VC 4 flit in the first skid
entry and keeps the reads behind it, so VC 1 follows VC 4 without a re-read
(Specification, Crossbar requests).

.. list-table:: Port 0 in ``give_way``, seed 9
   :header-rows: 1
   :widths: 8 46 46

   * - Cycle
     - Frozen RTL (01a2fe3)
     - Commit 3b57d2a
   * - 697
     - Eighth refusal of VC 1, with a VC 4 flit in the first skid entry.
       VC 1's flit and its reads are discarded.
     - Eighth refusal of VC 1. Its flit and the VC 4 flit in the first skid
       entry trade places.
   * - 698
     - VC 4 taken
     - VC 4 taken
   * - 699
     - Idle with ``xb_ready`` high, VC 1 read again
     - VC 1 offered
   * - 700
     - Idle with ``xb_ready`` high, bench error
     -
   * - 701
     - VC 1 offered
     -

.. list-table:: Idle-cycle misses of the testbench
   :header-rows: 1
   :widths: 6 34 30 30

   * - Miss
     - Case
     - Fix
     - Runs, result
   * - F2
     - Round robin picks a VC whose head waits on another VC's packet to the
       same output VC, so the port idles although other VCs hold flits that
       may be offered.
     - Arbitration skips a VC whose front head waits on a lock, with the
       locks predicted for the cycle of the offer (7b0ab84). The reads
       behind a first refusal are kept (349b3f2).
     - ``workload``, ``route_directed`` and ``ready`` (random
       ``xb_ready``): pass. Closed.
   * - F3
     - A head that waited on another VC's packet is offered 5 cycles after
       that packet's tail is taken.
     - Interface bounds the offer of such a head at the fifth cycle after
       the lock ends, and the testbench checks that bound (b19655a).
     - ``capacity``, ``tracker`` and ``registers``: pass. Closed.
   * - F4
     - A VC refused earlier is read again with idle cycles when it becomes
       the only VC with flits.
     - The offer moves to another VC only while three flits of other VCs
       cover the re-read, or after eight refusals in a row (349b3f2). After
       eight refusals the refused flit trades places with a flit of another
       VC in the first skid entry, or stays with the reads behind it kept
       (3b57d2a).
     - ``give_way``, a VC refused many times in a row and then alone with
       flits: passes. ``blocking`` and ``reset``: pass. Closed.

Seeds 1 to 12 of ``give_way``, ``ready``, ``blocking`` and ``workload``
were run as well. Of these 48 runs, 27 fail on the frozen RTL and 2 at
commit 3b57d2a, ``give_way`` with seeds 1 and 3. In both, a head of the
partner VC that the no-interleave lock holds back sits in the output
register in front of flits that may be offered. The frozen RTL fails both
seeds too.

At commit c069adb, ``give_way`` fails with seeds 4, 11, 15, 16, 29, 40, 45,
48, 55, 56 and 63 of seeds 1 to 64, ``blocking`` with seed 6 and
``workload`` with seeds 7 and 12 of seeds 1 to 12. Each is an idle cycle
while ``xb_ready`` is high and another VC holds a flit that may be offered,
against the crossbar protocol (Interface, Crossbar protocol). Each port
goes on a cycle later, so no flit is lost or reordered. Traces of the
``give_way`` seeds 4, 11, 15 and 16 show two causes in the output stage:

- After a discard with rotation, the refused VC's read pointer is rewound,
  and the VC is not masked in the cycle after the rewind. Its head is read
  again although the partner's open packet on the same route holds it
  back, and reaches the output register with nothing to offer (seeds 4, 11
  and 15; port 3 of seed 4 at cycles 2750 to 2756).
- At the eighth refusal of a tail, a partner head that the tail's own
  packet holds back, first in the skid entries, counts as other work, so
  the refused VC's reads are discarded every cycle until the tail is taken
  and its next flit then comes late (seeds 15 and 16; port 4 of seed 16 at
  cycles 1902 to 1921). The specification's rule for this case (Output
  stage, refusals) prescribes the discard, so the rule is at fault as
  well.

A two-part change to the output stage, a one-cycle mask after such a
rotation and the held-back partner head left out of other work, passed the
twelve sign-off runs and ``give_way`` seeds 1 to 24 in a scratch copy, but
left ``give_way`` seeds 27, 40, 48, 55 and 63 and ``workload`` seeds 7 and
12 failing. Seeds 40 and 48 show a third cause: a shed at the eighth
refusal drops the refused VC's youngest skid flit, a tail on whose flight a
partner head had been read, and that head then stands in front of the tail.
The change is not applied, since it does not remove the idle cycles, and
the items stay open. None of these seeds is among the sign-off's runs, so
the cases are listed here and not in the pending list.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - DR-1
     - One route result was kept per VC, but a VC can hold 32 single-flit
       packets. With ``xb_ready`` low, a later head's route overwrote an
       earlier one, and that head left on the wrong port.
     - high
     - Every flit passes a delay line and is written after its head is
       routed, with the route in the head. One route register per VC in the
       output stage.
     - ``+test=blocking``: 32 single-flit packets on one VC with
       ``xb_ready`` low for 40 cycles, every ``xb_port`` checked: passes.
       Synthesis of port runs 6 to 8: 3,246 flops a partition, with
       no store of route results.
   * - DR-2
     - ``xb_ready`` registered at the partition edge. The output stage could
       not tell whether its flit was taken, so it lost or repeated flits or
       ran at 70 Gb/s.
     - high
     - ``xb_ready`` used unregistered in its own cycle. Reads run ahead of
       the grant, and a slot is freed only on a grant.
     - ``+test=ready``, random single-cycle drops of ``xb_ready``: passes.
       ``+test=workload`` at one flit a cycle: passes, 140.81 Gb/s on the
       slowest port. Timing of the ``xb_ready`` paths: the partition's
       sign-off of port run 23 eco5 passes setup and hold at every corner
       (+1.2 ps at SS and +3.5 ps at FF, worst over all paths). The top's
       sign-off of top N10, on the partition's views, passes at every
       corner, with its worst hold path at each corner on ``xb_ready``
       (+13.2 ps at FF). Flat timing across both levels reads
       -5.7 ps of setup at SS over 47 endpoints from ``xb_ready`` into
       ``u_port4`` to ``u_port7``, and -7.2 ps of hold at FF over 4
       endpoints into ``u_port0`` and ``u_port7``, because the partitions'
       registers lie 28 ps apart at SS and 33 ps at FF: fails in the
       project's own check (signoff/pending).
   * - DR-3
     - The tracker added only this group's grants but subtracted returns
       from all 64 inputs, so an output holding 96 flits of other groups
       read as empty.
     - high
     - ``cr_send`` and ``cr_send_phase`` report every flit sent on an output.
       The tracker adds them and subtracts ``cr_return``.
     - ``+test=tracker``, with a model of every input of the switch and
       ``occ_level`` compared every cycle: passes.
   * - DR-4
     - Only new packets were ejected. A phase-1 packet at its destination
       found no port and was never delivered.
     - high
     - Three ordered route steps: flip at the intermediate, eject when not in
       phase 0, then route.
     - ``+test=route_directed``, heads in every state at, before and after
       their destination, with and without the intermediate equal to this
       switch: passes. ``+test=route_vectors``, the 195 vectors of the
       reference model: passes.
   * - DR-5
     - An AHB table write took the single table port while heads arrived
       every cycle. The displaced head was lost and its VC blocked.
     - high
     - Heads have priority. The access waits with ``cfg_busy`` and AHB wait
       states for a cycle with no head.
     - ``+test=table_load``, single-flit packets at full rate during table
       writes and reads, each route from the old or new word: passes.
   * - DR-6
     - Synchronous reset behind clock gates. A gated counter with no event
       kept its power-up value, and four-state simulation left
       ``occ_level`` and ``xb_port`` unknown.
     - high
     - Reset forces every functional clock gate open. Valid and state bits
       on ungated flops.
     - Four-state Icarus run (``make xreset``) from all-X, with ``cr_`` and
       ``xb_ready`` low through reset: passes on the RTL.
   * - DR-7
     - The AHB slave behind two reset stages missed a write whose address
       phase fell in the first cycle after reset, and answered OKAY.
     - high
     - The AHB front end is reset by ``rst_n`` directly and inserts wait
       states until the logic behind it is out of reset.
     - ``+test=reset``, a register and a table word written and read back
       with the address phase in each of the first four cycles after reset:
       passes.
   * - DR-8
     - A reset of the group alone in mid-traffic. The MAC kept 20 credits,
       received 32 more, and its 33rd flit overwrote slot 0. The body flits
       of a cut packet blocked an empty VC.
     - high
     - Links low while a port is in reset, so the MAC clears its credits and
       the crossbar ends open packets. Body flits before a VC's first head
       are dropped and counted.
     - ``+test=reset``, a reset of 8 cycles in mid-packet with credits left
       at the MAC and a flit in the first cycle after reset: passes. The
       Murphi link and credit model: passes.
   * - DR-9
     - A blocked phase-0 flit in a shared output register stopped the
       phase-1 flits behind it, joining the two phases' dependencies, which
       can deadlock Valiant routing.
     - medium
     - Requests are not sticky. A refused flit stays in its VC, and the next
       cycle may offer another VC.
     - The Murphi pipeline model, with the phase-0 output never ready in
       half of the runs: passes. ``+test=blocking``, one output refusing
       phase 0 while phase-1 traffic flows: passes.
   * - DR-10
     - A register on ``scan_en`` at the partition edge would shift with the
       chains or stay unscanned.
     - medium
     - ``scan_en`` is a buffered static net, never registered. It is held
       low in the functional mode and timed free in the shift mode against
       the 10 ns clock, with 4,750 ps of input delay at the partition and
       4,000 ps at the top. The flows give it a multicycle path of four
       909 ps cycles.
     - The floorplan and scan check (``make check-floorplan``), in which
       ``scan_en`` reaches every SE and TE pin through buffers only: passes
       on the placed partition in CI. The scan shift check (``make
       scan-shift``), with one capture cycle and the assertion that
       ``scan_en`` has held its value for four 909 ps cycles at every rising
       edge: passes on the routed partition of port run 23 eco5 (8 chains,
       1,958 cycles), and fails as it should on a capture pulse 455 ps after
       ``scan_en`` falls (``tests/cases/bad_scan_en_capture.txt``). The shift
       of all eight top chains (``make scan-shift-top``): passes on top N10
       with the partition netlist in all eight places (6,302 cycles).
       Sign-off timing in the shift mode: ``scan_en`` setup +4,395.9 ps at
       SS and hold +36.7 ps at FF in the partition, setup +3,937.6 ps at SS
       and hold +22.6 ps at FF at the top.
   * - DR-11
     - ``VCS_PER_PHASE`` of 3 gives 42-flit VCs, 126 flits a phase, and a VC
       that fits in no 64-slot bank.
     - medium
     - Only 2 or 4, checked at elaboration.
     - Elaboration with 3 fails, as it must, in Verilator and yosys.
       ``+test=capacity`` measures 128 flits a phase and passes.
   * - DR-12
     - With one source point per bump, a 2% top share of the IR limit is
       used up by the macros alone, about 2.1% at their 1.2 W/mm2.
     - medium
     - Bumps modelled as source points over each pad on the M9 straps. The
       3% limit shared as 0.5% in a partition and 2.5% at the top.
     - ``signoff`` IR check at both levels. The partition passes in port
       run 23 eco4 (0.388% on VDD, 0.330% on VSS), with straps at the rail
       ends beside the flit macros' pins. The top passes in top N10 (2.132%
       on VDD, 1.893% on VSS). Its check draws each partition's current at
       the middle of the partition's M5 straps, so the straps are 0.312 um
       wide, which gives each stack to M8 four columns of cuts, and the
       top's M8 straps stand 1.3 um below and above that height. With
       0.12 um straps top N7 eco2 dropped 5.01% and 6.31%
       (runs/top_route.rst, IR drop at the partitions). The IR split reads
       2.520% on VDD and 2.223% on VSS for both levels together (``make
       ir-split``): passes. The macros' Liberty adds about 5.9 mW of
       clock-pin power a flit macro to the 1.2 mW planned.
   * - DR-13
     - Four 28 um macros in a 120 um partition left 8 um for halos and both
       stages, and about 530 wires had to cross a channel with only M5 free
       over the macros.
     - medium
     - Outline derived from the macro column (134.46 um tall) and a channel
       of 18 um checked by a global route. Banks spaced 2.24 um apart for
       east-west corridors after the first route overflowed.
     - Partition global route of port run 8, with rows north and south of
       the column: passes, no overflow (Macro column corridors). Port run 20
       routed with no overflow and no router violation, and the sign-off's
       routing and DRC checks pass on it after its ECO round.

.. list-table:: Cases found later
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - R2-1
     - Input VCs ``{0, i}`` and ``{1, i}`` routed to one output in one phase
       share ``xb_port`` and ``xb_vc``, so two packets from one port could
       interleave on one output VC.
     - high
     - While a packet is open on an output VC, no head of another input VC
       with the same ``xb_port`` and ``xb_vc`` is offered.
     - ``+test=blocking``, two such packets with random ``xb_ready``:
       passes. The no-interleave checks of both Murphi models: pass.
   * - R2-2
     - Ports accepted traffic after reset, before the tables and registers
       were configured.
     - high
     - ``CTRL.enable`` resets to 0, and the links stay down until software
       sets it.
     - ``+test=registers``, links low and ``rx_valid`` ignored until
       ``CTRL.enable`` is written: passes.
   * - R2-3
     - A drawn intermediate equal to this switch had no Valiant first port.
     - high
     - The head is routed minimally in phase 1 without a comparison.
     - ``+test=route_directed``, a draw equal to the own coordinates where
       Valiant would cost less: passes. ``+test=route_vectors``, three such
       draws: passes.
   * - R2-4
     - Each refused flit cost two idle cycles for its re-read, so one VC
       facing a crossbar that refused every other offer fell to 35 Gb/s.
     - medium
     - The refused flit is held and the reads behind it go to skid entries
       when no other VC may offer.
     - ``+test=ready``, one VC with ``xb_ready`` low every other cycle, one
       flit taken in every ready cycle: passes. The Murphi pipeline model:
       passes.
   * - R2-5
     - Credits of dropped body flits were never returned, so each drop cost
       the MAC one credit for good.
     - high
     - A credit falls due for every dropped flit.
     - ``+test=reset``, drops of each kind with the MAC's credits counted
       back to ``FLITS_PER_VC``: passes. The Murphi link and credit model:
       passes.
   * - R2-6
     - Initial link credits were counted as returns, which drove counters to
       0 and hid the occupancy.
     - medium
     - ``cr_link_up`` of each output holds its counters at 0, and
       ``cr_return`` excludes initial credits.
     - ``+test=tracker``, outputs going down and up with traffic,
       ``occ_level`` compared with the model, ``UNDERFLOW`` checked:
       passes.
   * - R2-7
     - Partner input VCs (one index, both input phases) each leave a cut
       packet open on the output VC that the other's next head needs. A lock
       ended only when its own VC offered its next head, and that head waited
       on the other lock, so neither lock ended and both VCs stopped for
       good. It needs a MAC that cuts a packet by sending a head on a VC
       whose packet is still open. Found in simulation with an earlier
       stimulus of the testbench, and by both Murphi models once two output
       VCs are shared (Models).
     - high
     - A lock ends in the cycle after its tail is taken, or in the first
       cycle in which the oldest flit of its input VC that has not been
       taken is a stored head, whichever comes first (Interface, Crossbar
       protocol), as the output stage does from RTL ece7bd9.
     - The Murphi pipeline model with partner VCs (16,139,356 states) and
       the link model with cut packets on two output VCs (4,694,968
       states): pass. With the old rule the pipeline model stops on "port
       stalled with flits stored" and the link model on a deadlock.
       ``+test=cut_lock``, the model's counterexample on every partner
       index, and ``+test=partner_cut``: pass on RTL ece7bd9.

.. list-table:: Findings of the protocol models that changed Interface
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - M-1
     - A MAC cuts a packet with a head on the same VC. Nothing ended the old
       packet, so its output VC stayed locked for good. With the lock ended
       at the take of the next head, a next head refused by a blocked
       phase-0 output kept a phase-1 output VC locked.
     - high
     - A head on an open packet ends it without a tail. The no-interleave
       lock ended when the input VC offered its next head, which R2-7 has
       since changed.
     - Both Murphi models with cut packets: pass. ``+test=blocking``, with
       packets cut toward every port: passes on RTL ece7bd9 (R2-7).
   * - M-2
     - With a fixed-priority credit return, a VC streaming one flit a cycle
       won every return slot, and a credit owed on another VC was never
       returned.
     - medium
     - Owed credits are returned round robin, each within eight cycles.
     - Both Murphi models check the bound: pass. Every testbench run checks
       it, with a margin for the pipeline. No run reports a credit
       error.
   * - M-3
     - Single-flit heads on two VCs to one output and ``xb_ready`` low in
       cycle 8 only. The refused VC is read again, so the port idles in
       cycle 10, against one flit a cycle.
     - low
     - One flit a cycle is required from the third cycle after a refusal
       that moves the offer to another VC.
     - The Murphi pipeline model: passes. The testbench's idle-cycle
       checks in every run: pass. ``+test=give_way``, a VC refused many
       times in a row and then alone with flits: passes (F4).

Coverage and mutants
--------------------

The coverage and mutant checks of the sign-off need every run to pass. At
commits 3b57d2a and c069adb all twelve runs of the bench before it was made
exact passed, and both checks ran on them. With the exact bench (IR-2), 9 of
its 12 runs fail on c069adb, so both checks stand open, and the figures
below are those of the earlier bench. No line or branch is excluded. The mutant draw follows the RTL, so
each commit's draw has its own numbers.

.. list-table:: Coverage and mutants caught, all twelve runs
   :header-rows: 1

   * - Level, commit
     - Lines
     - Branches
     - Mutants, all modules
     - Mutants, control logic
   * - ``ipg_top``, 3b57d2a
     - 1,119 of 1,125 (99.5%)
     - 471 of 475 (99.2%)
     - 29 of 30, bar 26: passes
     - 14 of 20, bar 14: passes
   * - ``ipg_port``, 3b57d2a
     - 936 of 942 (99.4%)
     - 400 of 404 (99.0%)
     - 24 of 30, bar 26: fails
     - 16 of 20, bar 14: passes
   * - ``ipg_top``, c069adb
     - 1,156 of 1,162 (99.5%)
     - 496 of 500 (99.2%)
     - 29 of 30, bar 26: passes
     - 16 of 20, bar 14: passes
   * - ``ipg_port``, c069adb
     - 973 of 979 (99.4%)
     - 425 of 429 (99.1%)
     - 25 of 30, bar 26: fails
     - 17 of 20, bar 14: passes

The lines and branches left uncovered at both levels are the lock update of
a shed (``rtl/ipg_out.sv``, lines 628 to 632 at c069adb), which no run
reaches: no refused VC's queue was full after eight refusals with no flit
to move up. At c069adb the port's survivors are 21 (a ``drop_at`` bit stuck
at 0 in ``drop_vc``), 24 (the datapath reset of ``skid_valid`` stuck at 0),
25 (``slot_used`` misses a skid entry), 30 (a bit of the reset value of
``route`` inverted) and 34 (a bit of the skid index inverted in
``kept_drop``). Mutant 24 cannot be seen at the ports: the reset clears the
output register, the first skid entry moves into it by the second reset
cycle whatever ``xb_ready`` does, and the shortest datapath reset is eight
cycles (``rst_n`` and ``CTRL.enable`` written 0 then 1 alike). A block in
``reset`` that held ``xb_ready`` low through both kinds of reset with every
skid entry full was run on the mutant, caught nothing and was not kept.
Mutant 34 matched the unmutated RTL over 24 seeds of ``give_way``.

The other four survivors were then run against a per-cycle record of every
port's outputs (``xb_*`` and ``rx_credit_*``), with a bench built on the
mutated netlists of the mutant check. None of them changed an output:

- Mutant 25 matters only when a read lands with all three skid entries
  full. A read is issued that way only with the output register empty and
  a skid entry waiting, which does not occur, because the first flit kept
  in a cycle always loads the output register. A probe counted no such
  cycle over 42 runs.
- Mutant 30 changes only the reset value of one VC's route register, which
  is read only after a head of that VC has been taken, and that take
  writes it.
- Mutants 21 and 34 showed no difference at the ports in about 1,320 runs
  each: seeds 1 to 24 of ``give_way``, ``blocking``, ``ready``,
  ``workload`` and ``reset``, 381 seeds of a random partner-conflict
  sequence and 301 of a directed sequence that puts a held-back head first
  in the skid entries (13 to 36 times a run, but never at seven or more
  refusals in a row). For 21 the registered lock mask holds back the head
  whatever VC records the route, and for 34 the head is dropped in its
  first cycle in the skid entries.

A differential harness then drove the buffer and two copies of the output
stage, the original and one with the mutation applied by hand from the
draw's description, with the same random conflict-heavy traffic and long
refusals, and compared their outputs cycle by cycle (scratch runs, not
part of the testbench). The draw itself was run again first and gave the
same five survivors (25 of 30, 157 s), and the bench passed.

- Mutant 34 needs a held-back head first in the skid entries, an empty
  second entry and a third VC's flit refused seven times or more in the
  output register. Over about 40 million cycles the first two occurred in
  about 118,000 cycles behind a flit refused seven times or more, but that
  flit was always the partner VC's, so the outputs never differed. Such a
  head is read without the registered lock mask only directly after
  another flit of its own VC, and that flit leaves through the output
  register, which clears the refusal count.
- Mutant 21 did change the outputs. A phase-1 head dropped from the third
  skid entry gives its event to the partner VC, so the registered lock
  mask takes over a cycle earlier, and a VC whose front is a body flit
  after a shed is not held back. Over about 40 million cycles no lock,
  order, re-offer, refusal or idle rule of Interface was broken, and no VC
  ever waited longer than in the original (shorter in about 2,760
  VC-cycles). The testbench's timing checks are upper bounds, so a mutant
  that is only faster cannot fail them.
- Mutant 25 needs a read to land with all three skid entries full. Over
  5 million cycles none did, against 477,000 cycles with all three
  entries and the output register full.
- A bounded model check of a miter of the original and mutated output
  stage reached only step 8 in two minutes and was stopped, so there is
  no proof for any of them.

A later scratch run of the same harness (seed 370, 48,600 cycles, with a
trace from cycle 48,438) reached the state in which mutant 21 differs, and
there it is the unmutated RTL that breaks Interface, Crossbar protocol. VC 5
held the tail of its open packet refused in the output register and three
of its flits in the skid entries. The head in the third entry was dropped,
since VC 1's packet on that route was open. When the offer moved off VC 5
and VC 5 was rewound to its tail, the unmutated RTL kept VC 5 waiting until
VC 1's tail was taken in cycle 48,520. The port was idle with ``xb_ready``
high in cycles 48,470 to 48,475 and 48,477 to 48,480 while VC 5 held a flit
that may be offered. Mutant 21 offers those flits. Over about 1,400 earlier
seeds of the harness, mutant 21 never broke more of its checks than the
unmutated RTL, and broke fewer in 8 seeds (seed 370: 3 against 30). A test
that reaches this state therefore fails the unmutated RTL, and would stop
the mutant check, so none was added to the sign-off's runs. This is a
further cause of the idle-cycle misses listed above, and under
Specification, RTL freeze, a failing case that would justify an RTL change.
No such change has been made.

These are arguments and runs, not proofs, so the port's mutant bar (26 of
30) stays open with 25 caught. The random partner-conflict sequence also
failed the bench's eight-refusal check on the unmutated RTL in about a
third of its seeds (seed 3: port 5, vc 4 refused 13 times in a row while
vc 0 holds a flit to offer, where vc 0's head is held off by a lock that
vc 4's refused head would take). This looks like the partner-lock case of
R2-7 but was not traced further, and the sequence was not added to the
bench.

The partner traffic of ``blocking`` and ``give_way`` now has the check that
a port takes one flit a cycle while any VC holds a flit that may be
offered, and ``blocking`` runs six rounds of it instead of three. A scratch
run of the mutant check without ``give_way`` gives the figures below, before
and after that change. The mutant numbers are those of each level's own
draw.

.. list-table:: Mutants caught without ``give_way``, scratch runs
   :header-rows: 1

   * - Level
     - All modules, before
     - All modules, after
     - Control logic, before
     - Control logic, after
   * - ``ipg_top``
     - 29 of 30
     - 29 of 30
     - 16 of 20
     - 16 of 20
   * - ``ipg_port``
     - 24 of 30
     - 26 of 30, bar 26
     - 16 of 20
     - 17 of 20, bar 14

The added check catches three of the port's mutants in ``blocking``, each
with the error "port N idle with xb_ready high while vc M holds a flit to
offer". Mutant 18 (a ``next_deferred`` clear inverted) fails in cycle 1978,
mutant 17 (``out_vc[2]`` inverted in ``covers``) in cycle 3221 and mutant 103
(``partner_ahead_taken[0]`` inverted) in cycle 2910. Mutants 17 and 103 had
been listed as changing only which VC is offered, which was wrong. The
reasons given below for the port's survivors come from reading the RTL, and
no test stands behind them.

.. list-table:: Surviving mutants, scratch run after the change
   :header-rows: 1
   :widths: 10 8 40 42

   * - Level
     - Mutant
     - Change
     - Reason it survives
   * - ``ipg_port``
     - 20
     - A ``drop_at`` bit stuck at 0 in ``drop_vc``
     - The wrong ``drop_vc`` bit only releases a waiting head one cycle
       early, and the registered blocked mask then holds it back.
   * - ``ipg_port``
     - 23
     - Reset term of ``skid_valid`` stuck at 0
     - During reset the skid entries drain within three cycles, and the
       shortest reset that a port sees is eight cycles, both with ``rst_n``
       and with ``CTRL.enable`` toggled.
   * - ``ipg_port``
     - 24
     - ``slot_used`` misses skid entry 2 in slot 1
     - A read is issued only while at most three entries are queued, so a
       landing read never finds all three skid entries full.
   * - ``ipg_port``
     - 29
     - A bit of the reset value of ``route`` inverted
     - ``route`` is written before it is read, so its reset value never
       reaches the ports.
   * - ``ipg_port``
     - 97
     - Reset term of ``discard_own`` inverted in ``lock_open_q``
     - This ``lock_open_q`` bit only gates partner checks of VC 1 that the
       conflict check at the offer covers as well, so only the timing of
       reads changes.
   * - ``ipg_port``
     - 100
     - ``blocked_route_q`` loaded inverted
     - As for mutant 20.
   * - ``ipg_port``
     - 102
     - ``read_address_q`` loads in every cycle
     - The extra loads fall in cycles in which the RAM is not read.
   * - ``ipg_top``
     - 22
     - A ``next_deferred`` bit stuck at 1 in the output stage
     - Deferral and cover logic, not analysed one by one.
   * - ``ipg_top``
     - 96
     - ``other_cover`` term stuck at 0 in the output stage
     - Deferral and cover logic, not analysed one by one.
   * - ``ipg_top``
     - 97
     - ``cfg_rdata`` of the route configuration loads in every cycle
     - ``cfg_rdata`` is sampled only with ``cfg_rvalid``.
   * - ``ipg_top``
     - 98
     - ``discard_now`` inverted in ``discard_own`` of the output stage
     - Deferral and cover logic, not analysed one by one.
   * - ``ipg_top``
     - 101
     - ``same_vc[1]`` inverted in the output stage
     - Deferral and cover logic, not analysed one by one.

Two tests that would catch more are missing. The first needs a bound in
Interface on the re-offer of a head whose partner VC holds a lock. The
second is the saturation of ``DROPS`` at ``0xFFFF``, which needs 65,535
drops, too many for the testbench's run time.

Probes outside the testbench's runs show the weaknesses below. They are not
runs of the testbench, and neither failing probe has been run at commit
3b57d2a.

- A stricter idle check, which allows no idle cycle after a refusal that
  leaves the offer on its VC, fails on the frozen RTL in ``ready`` in cycle
  3668. The port idled for three cycles after taking a flit that had been
  refused about 25 times.
- ``blocking`` with six rounds of partner traffic at a ready rate of 30%
  instead of 50% fails on the frozen RTL in cycle 3272, with "port 1 idle
  with xb_ready high while vc 2 holds a flit to offer".
- With the shed of a hold, when the refused VC is the only one with flits
  and the queue is full, a flit can be dropped and read again in every
  other refused cycle. This costs read power only.

Under the coverage build, Verilator split the testbench's drive block, so
``rx_flit`` was copied before the model had written it. The models now
return their results through output arguments, which removes the race.

Review of the prefetch-entry output stage
-----------------------------------------

A structure without the side store was proposed for the output stage: a
head bit per slot, and prefetch entries that hold whole flits read from the
bank mux, so that a refused flit stays in its entry and is never read again.
Before its RTL was written, a review that had only the requirements,
Interface and the new section worked cases through it and found the faults
below. The structure was then built and passed the bench, but it added about
10,400 cells to a partition, so it was set aside (runs/output_stage.rst). The
findings are kept for any later structure of the kind.

.. list-table:: Findings of the review of the prefetch-entry output stage
   :header-rows: 1
   :widths: 6 40 8 46

   * - No.
     - Failing case
     - Severity
     - Fix
   * - PE-1
     - A VC whose oldest flit is a head held by its partner's lock still
       takes read-ahead entries, and a read in flight could not be released.
       Another VC that starts a stream then waits for entries, and its second
       flit is offered in its cycle 9 instead of cycle 6 after its write, with
       ``xb_ready`` high and nothing else to offer.
     - medium
     - No read-ahead for a stalled VC, and a release may take an entry whose
       read is in flight, with a cancel bit on the landing read. In the RTL
       the stalled VC kept read-ahead at the lowest priority, because the
       bench needs the flits behind a held head to follow it at once.
   * - PE-2
     - The 8-cycle head latency failed with the head's VC empty and the port
       offering nothing, when another VC's front read won the read cycle of
       the head's write. The section's condition for the latency was
       narrower than Interface's.
     - medium
     - Serve a flit written in this cycle ahead of other front reads. In the
       RTL a front read that has already waited a cycle goes first, since
       the first form let a stream of new flits on other VCs hold a front
       read back for five cycles. The latency run measured 8 cycles.
   * - PE-3
     - A head that waited for a lock was offered only when its VC's retry
       came round, up to 16 cycles after the lock ended, against the fifth
       cycle of Interface.
     - medium
     - For three cycles after a lock ends, the held head goes ahead of the
       round robin. It was offered by the third cycle after the lock ended.
   * - PE-4
     - A refused flit was not offered again in the next cycle. Against a
       crossbar that grants round robin with a period of two cycles, a VC
       offered once in 16 cycles can be refused for good.
     - high
     - Keep Interface's rule: the refused flit is offered again after a first
       refusal, and the offer may move from the second refusal on.
   * - PE-5
     - A lock did not end when the receive stage ended its packet at a
       dropped head or tail, so a MAC's credit error stopped the partner VC
       of the other phase with no bound.
     - low
     - Not made. The same case stands for the present structure (IR-3).
   * - PE-6
     - Reads went past a stored head while the partner VC held a lock on its
       route, which spends entries on flits that cannot be offered and
       leaves another VC without one.
     - medium
     - No read past a read-ahead head whose route matches the partner's lock.
   * - PE-7
     - The entries' clock gates were enabled by reset as well, which loads
       undefined read data into every entry during reset.
     - low
     - Reset left out of the entry enables.
   * - PE-8
     - The section's flop count of the present stage differed by three from
       the synthesis of the same RTL.
     - low
     - One figure, that of synthesis (3,278).

Findings of the implementation review
-------------------------------------

A read of the repository at commit 45f4353 found the cases below in the
implementation, its bench and its records.

.. list-table:: Findings of the implementation review
   :header-rows: 1
   :widths: 6 30 8 26 30

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by, result
   * - IR-1
     - Failing seeds outside the run list: ``give_way`` with 11 of seeds 1
       to 64, ``blocking`` with seed 6, ``workload`` with seeds 7 and 12, the
       partner-conflict sequence in about a third of its seeds, and the state
       of harness seed 370, each an idle cycle against Interface.
     - high
     - Every one is a bench run. A run may loop over many seeds with a reset
       between them (``+seeds=A:B``), and the whole bench runs in about 57 s.
     - The bench runs ``give_way`` seeds 1 to 64, ``blocking`` seeds 4 and
       6, ``workload`` seeds 1, 7 and 12, ``conflict`` seeds 1 to 24,
       ``rewind`` seeds 1 to 8 and ``cut_lock``: pass on RTL ece7bd9 and
       failed on c069adb. Seeds that fail on ece7bd9 are IR-14.
   * - IR-2
     - The bench was looser than Interface. It allowed a VC to be refused 12
       times in a row where Interface moved the offer after eight, excused
       two idle cycles after any refusal where Interface excused them only
       after a refusal that moves the offer, and its partner traffic cut
       packets only toward the minimal port, which avoided R2-7.
     - high
     - The bench checks exactly the rules of Interface, Crossbar protocol:
       the re-offer after a first refusal, the move after eight refusals,
       the idle excuse of two cycles after a move only, the head latency in
       every run, and the lock. Partner traffic cuts packets toward every
       port. Interface drops the cover of three flits, which was a rule of
       the structure and not seen at the ports, and states from which cycle
       a flit counts as one that may be offered. Each new check was seen to
       fail once on a fault planted in the bench's view (``+fault=``).
     - Each new check failed on its planted fault and passes without it.
       On RTL c069adb 9 of the 12 runs fail and ``route_directed``,
       ``table_load`` with ``registers`` and ``tracker`` pass.
   * - IR-3
     - R2-7: partner VCs that both cut packets lock each other for good.
     - high
     - A lock ends when its tail is taken, or when the oldest untaken flit
       of its VC is a stored head (Interface, Crossbar protocol). A lock
       whose packet the receive stage ended at a dropped head or tail still
       stands until a later head is stored, which only follows a MAC error,
       and is left open.
     - The Murphi pipeline model with partner VCs that cut packets: passes
       with the rule and fails with the old one (Models). ``cut_lock`` and
       ``partner_cut``: pass on RTL ece7bd9 and fail on c069adb, which kept
       the old rule. The lock after a dropped head or tail stays open.
   * - IR-4
     - Idle cycles from the output stage: the rewound VC not masked after a
       rotation, the held-back partner head counted as other work at the
       eighth refusal, the shed that drops a tail ahead of a partner head,
       and the state of harness seed 370.
     - high
     - Fixed at each cause in two rounds on the present structure: the
       mask for the flit at the rewound pointer, the held-back partner head
       left out of other work, no shed ahead of a partner head, the
       waiting state tied to the head's position, and in the second round
       an earlier move of another VC's flit and room made for it. The
       second round leaves one case that three skid entries cannot serve
       and adds 12.0% of cell area, which the frozen outline does not hold.
       A third round added a fourth skid entry for that case. It passed
       every bench run but added 16.2% of cell area and missed 909 ps by
       about 380 ps at the floorplan, so none of the three rounds went into
       the RTL. A fourth structure, in the RTL from ece7bd9, takes the slot
       multiplexer out of the arbitration with per-VC front registers and
       moves the offer at the eighth refusal with the refused flit parked
       or dropped, for 1.1% more cells and +15.7 ps at the floorplan
       (runs/output_stage.rst, A fourth structure). Its faults outside
       the run list are IR-14 to IR-16.
     - The bench runs of IR-1: pass on RTL ece7bd9 at both levels, and
       fail on c069adb. Third round: all runs passed, 3 of 259 seeds
       outside the run list failed with one idle cycle each.
   * - IR-5
     - The side store of every slot in the output stage is 2,304 flops a
       port with 32:1 multiplexers, and the block stands at 368,686 cells
       against about 186,000.
     - medium
     - A structure without it was reviewed (Review of the prefetch-entry
       output stage), built and run. It passed the bench but added about
       10,400 cells to a partition, so the side store is kept, and the
       planned size is corrected to the measured one (Specification, Size).
     - runs/output_stage.rst: generic synthesis 18,062 cells for the
       present output stage against 28,494 for the trial.
   * - IR-6
     - ``scan_en`` was held at 1 by case analysis in the shift mode, so its
       budget timed nothing, and the flows set three different multicycles
       on it, none proved or asserted.
     - medium
     - Timed free in the shift mode, held at 0 in the functional mode, one
       flow multicycle of four cycles with its assertion in the scan shift
       checks, the unused file deleted (DR-10).
     - DR-10.
   * - IR-7
     - The partitions' port budgets were the top's plus a typed allowance of
       40 ps, while the partitions' registers lay 28 ps apart at SS and 33 ps
       at FF, and ``xb_ready`` kept an earliest arrival of 0 ps with
       ``u_port0`` and ``u_port7`` late at FF.
     - medium
     - Every input budget of the partition is now the worst flat arrival at
       its pins, counted from that partition's own registers, over the eight
       copies, SS and FF and the tops t3 and N17 eco1b, less the 9.5 ps by
       which the two levels' timing of the same path was measured to differ,
       rounded outward to 5 ps (Specification, Port budgets): ``xb_ready``
       560 ps and -25 ps, the ``rx_`` inputs 520 ps and 0 ps, the top's
       inputs 775 ps, the scan inputs 540 ps (4,130 ps in shift) and
       ``scan_en`` 4,910 ps. The output budgets are tighter than the flat
       figures and stay; the top's inputs keep their earliest arrival of
       60 ps, which the partition's tree spread needs (port run 8), and
       flat timing checks the top's side of it.
     - Port run 28 (``make signoff`` at 6313b5b, from synthesis on the
       derived budgets): setup -0.6 ps at SS on 2 endpoints from
       ``xb_ready`` (+0.6 ps in the flow after round eco3, -0.07 ps after
       the hold pads of eco4), hold +9.6 ps at FF, drc, lvs and clocks pass
       (runs/make_signoff.rst). A first set of budgets that counted the
       reference register's OCV twice (``xb_ready`` 580 ps) left the
       rebuild -37.2 ps at global route, and was replaced. Flat timing of
       top N18 on it: ``xb_ready`` passes into every partition (+3.4 to
       +14.5 ps at SS; N17 on port run 27: -11.5 ps over 411 endpoints),
       and the broadcast into ``u_port0`` misses by 8.0 ps, having arrived
       at 809.7 ps against 772.7 ps in N17. Port run 29 (``make signoff``
       at 5158b1b in a work clone that kept run 28's stages to eco2): the
       skew round scores on the shortfall against its margin and runs
       again after the hold round, and a capture round gives a short
       capturing register a clock buffer of its own; setup -0.13 ps at SS
       on 2 endpoints that the round's session read at +3.1 ps, since
       sign-off took a reference register whose late clock is 3.0 ps
       later. The round at 6 ps, tried on run 29's database, passes
       sign-off timing (+1.0 ps setup, +7.8 ps hold at FF;
       runs/make_signoff.rst, Commit 5158b1b). Open until a ``make
       signoff`` runs the flow with it.
   * - IR-8
     - Flat timing missed on ``xb_ready``, because the trunk's paths to the
       row's ends were mostly wire and to the middle mostly cells.
     - medium
     - A trunk that gives every partition the same buffers and wire
       (Specification, Clocks and test).
     - Top N11: the partitions' registers within 2.0 ps at SS and 1.8 ps
       at FF at the clock tree stage, 58.4 ps and 52.1 ps apart once
       routed, each western branch slower than its eastern twin
       (runs/top_route.rst, Top N11 and N12). Flat timing not run on it.
       The partition's clock pin is now the middle pin of its east edge,
       and clock nets are routed on M6 and M7, after the root's drop to
       the lower row was found on M3 (top N14a). Top N14b on the old
       views: 14.2 ps apart at global route, 31.2 ps once extracted and
       11.5 ps after the ECO round's clock balance (runs/top_route.rst,
       Top N14a to N14c). Top N16, on port run 26's views: 43.7 ps apart
       once routed, 25.7 ps after the ECO round's balance; flat timing
       misses by -24.9 ps setup at SS and -21.0 ps hold at FF
       (runs/top_route.rst, Top N16). Its four leaf nets had the same
       routed length and 30.7 to 49.3 fF of wire capacitance, from their
       neighbours on M6; the trunk now keeps a free track either side on
       M6 and M7 (``trunk_ndr``). Trial t3 on N16's placement: 19.4 ps
       apart once routed, 9.7 ps after the balance; the top's sign-off
       passes setup and hold (+3.1 ps, +1.2 ps) and flat hold passes
       (+7.2 ps at FF), while flat setup misses by 14.9 ps at SS on the
       top's own inputs and ``xb_ready``, with the top's registers 40 to 47
       ps ahead of the partitions' after the balance that met the
       broadcast (runs/top_route.rst, Top trial t3). Top N17 on port run
       27 eco5's views: 18.6 ps apart once routed, 8.8 ps after the
       balance; the round now gives back, after its setup swaps, clock it
       took from hold (``clock_hold_balance``); sign-off passes (setup +4.0
       ps, hold +3.9 ps), flat hold passes and flat setup misses by 11.5 ps
       at SS on ``xb_ready``, with the top's registers 31 to 39 ps ahead of
       the partitions' (runs/top_route.rst, Top N17). Top N18 (``make
       signoff`` at 6313b5b) on port run 28's views: 21.3 ps apart once
       routed, 14.1 ps after the balance; its round moved the top's
       registers 28 to 40 ps ahead of the partitions' for the broadcast to
       ``u_port0``, and the return of ``cfg_rdata`` from ``u_port0``
       missed by 18.9 ps at sign-off and 25.6 ps in flat timing
       (runs/make_signoff.rst). Top N19 (flow 5158b1b, on run 28's views)
       clocks the read-data register 60 ps later behind its gate and asks
       12.3 ps more setup at the partitions' pins in its flow: sign-off
       timing +9.8 ps setup, +5.0 ps hold; flat timing passes every setup
       path across a partition's boundary and misses by 36.2 ps on the
       top's own AHB inputs and by 1.0 ps of hold at FF into
       ``u_port7``, with the top's registers 44 ps ahead of the
       partitions' (runs/top_route.rst, Top N19). Top N20 (``make
       signoff`` at 5158b1b in a work clone, on run 29's views): SIGNOFF
       OPEN, setup +20.4 ps, hold +5.3 ps; flat timing with run 29: every boundary path passes setup (+8.1 ps into ``u_port0``), the top's own inputs miss by 22.9 ps at SS and hold by 0.7 ps at FF into ``u_port7`` (runs/make_signoff.rst, Commit 5158b1b). Open on flat timing:
       the broadcast to ``u_port0`` needs the top's registers about 38 ps
       ahead, which the top's own inputs and the hold into ``u_port7`` do
       not allow; the channel segments carry 2.2 to 2.6 times the
       estimated resistance from vertical jogs on M3 and M5.
   * - IR-9
     - Flow patches named generated objects or typed numbers: the clock net
       rerouted by name after routing, supply vias added after routing, hand
       offsets of named clock gates, the top's M8 offset and its M6
       adjustment.
     - medium
     - The clock nets that a flit column parts from a load get guides through
       the nearest bank channel after global routing
       (``flow/ipg_port/grt_post.tcl``, found by query); the macro-bar vias
       have three cuts in ``pdn.tcl``, whose M4 pad is legal; the gate
       offsets come from the slacks between registers
       (``flow/lib/clock.tcl``); the top's M8 offset comes from the
       partition's abstract; macro sizes are read from the LEF. The top's M6
       adjustment of -0.9 stays: the region adjustment that gave the
       channels their own count overflowed (2,947), and the reason is in
       the script.
     - Validation run of the partition (runs/flow_causes.rst): 0 router
       violations, 0 bad supply vias (1,218 before), port registers within
       30 ps of the mean at every corner, setup +5.3 ps; hold -9.4 ps at FF
       on scan hops and ``scan_in[3]`` without a buffer, both in
       signoff/pending. Port runs 26 and 27 (runs/flow_causes.rst): the
       guides route with 0 violations, and with leaf nets under the same
       rule run 27 passes the sign-off's clock slew, which run 26 missed by
       79 ps at TT on a leaf net round a flit column. The top's margin boxes
       now end on gcell boundaries, which ends the router's GRT-0113
       underflow and the trunk detours it caused; top N16 ran with them
       (runs/top_route.rst).
   * - IR-10
     - ECO rounds were redone on file dates, and a script dated files.
     - medium
     - Each stage and ECO round has a key of its inputs' sha256, its settings
       and the key of the stage before it (``flow/lib/stamp.py``), and is
       redone with the flow's ``do-`` targets when the key differs. No file
       is dated by hand.
     - ``make -n`` on a full work folder: an edited ``eco_skew.tcl`` reruns
       eco3 alone, an edited ``eco_split.tcl`` eco2 and eco3, and a tree
       copied with new dates keeps every stage. The README's figures are
       from ``make signoff`` in a clean clone of 6313b5b (port run 28,
       top N18, runs/make_signoff.rst), which ran through in one
       invocation and ended with 4 of 17 steps failed.
   * - IR-11
     - Stale records: the Size section and the scan table, "estimate
       abstract" and "no run made", DR-2 and DR-12, pending rows that gave
       fixable causes as limits, the own skew target without a row or a
       step, a committed Python cache.
     - low
     - Corrected from the run records. The own skew target has a ``make signoff`` step
       (``clock-skew``, failing on one register at +30.5 ps) and a pending
       row, and the Python cache is removed.
     - This table and signoff/pending.
   * - IR-12
     - The timing views that ``write_timing_model`` writes leave the SDC's
       OCV derates out of their setup and hold figures, so the top's
       Liberty read up to 78.5 ps of setup and 43.2 ps of hold too little at
       SS against the block's own timing, and the partition's views, on
       which the top is built and signed off, are optimistic in the same
       way.
     - high
     - The hand-off views rewrite every setup and hold figure from the
       session's derated timing (``flow/lib/view_checks.tcl``). The partition's views are not changed yet: written with the
       derates, they made the top's hold repair at the clock tree stage stop
       (RSZ-0060 after 6,446 buffers, ``u_port0/xb_ready`` 12 ps short) in a
       trial of top N12. Flat timing, which reads both levels' own cells,
       stands in for them. Open.
     - ``make handoff-checks``: the top's views agree with the routed
       block within 2 ps at every corner (1.18 ps at most), and the views
       written before the change fail with 5,784 misses.
   * - IR-13
     - The bench's check of the first flit after a link comes up wanted it
       one cycle after the port's first credit of any VC. Interface returns
       the owed credits round robin and does not say which VC comes first,
       so when the first credit fell on a VC with nothing queued, the first
       flit came a cycle later and the check failed (``reset`` seeds 3, 4,
       7, 8, 11, 18, 20, 22 and 23, outside the run list).
     - low
     - The first credit must come in the cycle after link up, and the
       first flit in the cycle after the first credit on its own VC.
     - ``+test=reset`` seeds 1 to 24 on RTL c069adb: no first-credit error
       (each seed still fails on the move after eight refusals, IR-1). The
       check fails on every port when the MAC model waits one cycle more.
   * - IR-14
     - Seeds outside the run list, each one idle cycle with ``xb_ready``
       high while a VC holds a flit that may be offered: on RTL ece7bd9
       ``blocking`` seeds 156, 173 and 191 (of 1 to 300) and
       ``idle_cycles`` seeds 9 and 22 (of 1 to 40); on RTL a6872d7
       ``blocking`` seeds 156 and 173 and ``conflict`` seeds 77 and 292 (of
       1 to 300), the latter at a move with the read in flight occupied,
       where the space rule allows no read. ``workload`` seed 5 (of 1 to 40)
       reads 140.72 Gb/s: its one idle cycle follows a head that waited for
       a lock and is allowed by the fifth-cycle rule of Interface, so the
       140.8 Gb/s goal is a figure of the run list and not a bound that
       Interface gives.
     - medium
     - ``idle_cycles`` seeds 9 and 22 and ``blocking`` seed 191 pass on
       a6872d7. RTL c96ccb5 mends the rest at three causes. At the seventh
       refusal with another VC's flit queued no read is dropped, since the
       eighth offer is taken or moved (blocking 156, with the take of
       IR-16). A refusal with the queue full may read in place of the read
       that it drops, and the younger flits of a shadowed head's VC count as
       room as well as the head (conflict 292 and the idle cycles after a
       take drops partner heads).
       A move no longer holds back its read for lack of room after a take,
       since a take at a move frees an entry as well (conflict 77).
     - ``+test=blocking`` with seeds 156, 173 and 191, ``+test=conflict``
       with seeds 77 and 292, and the directed run with ``idle_cycles`` on
       seeds 9 and 22: pass on RTL c96ccb5 at both levels. Outside the run
       list ``blocking`` and ``conflict`` seeds 1 to 300, ``give_way`` 1 to
       300, ``workload`` 1 to 30 (seed 5 now 140.81 Gb/s) and
       ``idle_cycles`` 1 to 40 pass.
       ``+test=crowded_moves`` (partner packets to port P among packets to
       ports Q and Z behind 119 cycles of refusals, then one take and six
       refusals) catches the port's mutant 19 (``!stuck`` stuck at 1 in
       ``crowded_eligible``) and the top's mutant 19 (``moves[1]`` inverted
       in ``stuck``), and passes on RTL f130928 at both levels and on seeds
       1 to 60.
   * - IR-15
     - A partner head on a refused route is never offered. VC 0 holds a
       4-flit packet to port P and VC 4 a single-flit head on the same
       ``xb_port`` and ``xb_vc``, which no lock holds back, and VC 1 a
       stream to port Q. With the crossbar refusing everything, or only port
       P, VC 4 got no offer in 700 cycles on RTL ece7bd9, against the 256
       cycles of Interface: the hold-back of a partner head behind a queued
       or offered refused head on its route was lifted only on a move that
       left the queue full, and then only in part.
     - high
     - In the cycle of a move the refused VC's heads hold back no partner
       head, the refused head is dropped when the partner's next flit is a
       head on its route that no lock bars, and the round robin of that
       cycle starts at the partner (RTL a6872d7).
     - ``+test=partner_bound``, the review's stimulus with the whole
       crossbar and with only port P refusing: passes on a6872d7 and fails
       on ece7bd9 on every port. A random test of the review that refuses
       whole ports in windows failed 2 of 220 seeds on ece7bd9 on the bound
       and none on a6872d7.
   * - IR-16
     - Idle cycles after partner heads are dropped. A refused head-tail
       taken at its eighth offer with a move armed loads the partner's head
       ahead of the VC's own queued heads on that route, whose take then
       drops them, and the port idles one cycle. During refusals, room
       counted from a partner head that a take will drop was spent on a
       read of that partner's next flit, which the take dropped as well,
       and the port idled while the VC read again (the case "A take while
       the partner's head is queued" of runs/output_stage.rst, in a new
       form).
     - medium
     - The second case is fixed in RTL a6872d7: while the queue is full but
       for that room, the offered VC's partner is not read. RTL c96ccb5
       fixes the first. A moving partner head that is not a tail, and whose
       route a queued head of the refused VC shares, makes the refused flit
       drop, so that the moving head keeps its slot and a take keeps queue
       order with the moving head in its place. Where the slot must be
       written (a parked flit, or all skid slots in use with a read
       landing), a take drops a moving head shadowed by a refused head on
       its route and keeps queue order. A partner head written in the move's
       cycle counts as the partner's next head. Synthesis of ``ipg_port``
       in the flow: 38,871 cells against 38,442 on a6872d7 (+1.1%).
     - ``+test=take_drop``, the review's rounds, and ``+test=partner_heads``
       (a head refused seven times and then taken, with one to four
       partner heads): pass on RTL c96ccb5 at both levels (52 errors over
       three seeds on a6872d7). Seeds 1 to 40 of ``take_drop``,
       ``partner_heads``, ``partner_moves`` and ``partner_bound`` pass
       (339 ``partner_heads`` errors on a6872d7). The directed run holds
       seed 32 as well. The mutant that holds the route compare of the
       refused head's lock-out (``move_blocks``) at 0 survives the run
       list with it, as do three mutants of the new move logic at the top
       (``move_yields``, ``park_drop``, ``shadowed``).
       ``+test=take_order`` (every VC refused seven times and taken at its
       eighth offer, with its own head and its partner's head to port P
       queued one or two steps apart) catches the top's mutants 92
       (``q_tail[e]`` inverted in ``move_yields``) and 28 (bit 2 of
       ``q_vc[e]`` stuck at 1 in ``shadowed``), and passes on RTL f130928 at
       both levels and on seeds 1 to 60. On RTL 9744b7a, whose output
       stage was restructured for timing, the run list passes at both levels
       and these mutants of the output stage survive it: at the partition
       28 (``out_offer`` stuck at 1 in ``armed``), 98 (the route compare of
       ``move_blocks`` stuck at 0), 102 and 105 (``rd_en`` stuck at 1 as
       the load of ``read_address_q`` and ``arb_last``), at the top 25
       (``doubt``), 95 (``q_valid[e]`` stuck at 0 in ``park_drop``) and 99
       (``q_head[j]`` stuck at 1 in ``shadowed``).
   * - IR-17
     - Idle cycles after a take that locks out a partner's cover flits. A
       packet of VC A to port Z is refused seven or eight times and then
       taken, A's head to port P is queued behind it, and the head of the
       partner VC B to port P follows one step later. B's head is read into
       the skid entries as cover for the refused flit, and B's next flit is
       read while A's head to P is queued ahead of B's. The take of A's head
       locks P and drops both, and the read cycles spent on them leave the
       port one cycle idle with ``xb_ready`` high while A's next flit may be
       offered (port 0 of ``take_near``, cycle 489, traced on RTL 9744b7a).
       On that RTL ``idle_cycles`` seeds 42, 84, 91, 112, 115 and 145 (of 1
       to 150) idle one cycle each after refusal windows.
     - medium
     - A VC is not read while one of its queued heads stands behind a
       partner head on its route that will lock it out when taken, the
       offered head or a queued head that is not a tail and is itself
       shadowed by none. The refused VC keeps its read in a cycle with a
       move armed, and in a full-queue move the rule holds until three
       moves without a take, as the lock-out of partner heads does. When a
       move drops the refused flit, its VC reads that flit again in the
       move's cycle instead of the flit after it, which the move drops as
       well, and a take cancels the read (Specification, Crossbar requests).
       Synthesis of ``ipg_port`` in the flow: 41,440 cells against 41,502
       on 9744b7a (cell area 5,148.4 against 5,136.4 um2). Generic
       synthesis of ``ipg_out`` (yosys ``ltp -noff``): 22,817 cells and a
       longest path of 54 levels against 22,975 and 56. The partition is
       not placed, so its timing is not measured.
     - ``+test=take_near``, with every VC as A in four shapes (a Z packet of
       two flits, A's head to P four steps after its tail, B's head one step
       after A's and seven refusals; the same with eight refusals; one flit,
       seven steps, one step and eight refusals; one flit, three steps, no
       step and six refusals), runs with ``idle_cycles`` on seeds 42, 84, 91,
       112, 115 and 145. On RTL 9744b7a the run fails at both levels: 1,261 of
       the 1,536 port rounds of ``take_near`` idle one cycle (every round of
       the first three shapes and 109 of 384 of the fourth), and each
       ``idle_cycles`` seed idles one cycle. The other eleven runs pass. Since
       the bench holds at most twelve runs, ``table_load`` with ``registers``
       (seed 5) and ``tracker`` (seed 7) now share one run on seeds 5 and 7.
       With the fix all twelve runs pass at both levels. Outside the run list
       ``idle_cycles`` seeds 1 to 300, ``take_near`` seeds 1 to 8, seeds 1 to
       30 of ``partner_bound``, ``partner_heads``, ``partner_moves``,
       ``take_drop``, ``take_order``, ``crowded_moves``, ``starvation``,
       ``move_after_eight`` and ``move_on_read``, ``give_way`` seeds 65 to 160
       and ``conflict`` and ``blocking`` seeds 25 to 70 pass. Coverage on RTL
       90330c7: 100% of lines and branches at both levels. Mutants on RTL
       90330c7: the partition catches 26 of 30 and 17 of 20 in control, the
       top 28 of 30 and 17 of 20. A first run at the top stopped when Yosys
       crashed while reading the RTL (a segmentation fault in ``opt_clean``),
       and the same reading passed on its own and in the next run. The
       partition's survivors are 11 (the reset term of the decision stage's
       clock gate enable), 19 (a VC bit in the room count of shadowed heads),
       21 (``stuck`` stuck at 1 in ``!stuck`` in ``crowded_eligible``; on
       9744b7a the same change to the lock-out term fails ``crowded_moves``,
       and on the fix neither of its two terms does), 28 (``out_offer`` stuck
       at 1 in ``armed``), 98 (the route compare of ``move_blocks``), and 102
       and 105 (``rd_en`` stuck at 1 on the read address and round-robin
       registers). The top's survivors are 21 (``moves[1]`` inverted in
       ``stuck``), 26 (the written-route term of ``doubt`` stuck at 1), 95
       (``q_valid[e]`` stuck at 0 in ``park_drop``), 96 (``table_done`` stuck
       at 1 on ``cfg_rdata``) and 99 (``q_head[j]`` stuck at 1 in
       ``shadowed``).
   * - IR-18
     - An idle cycle in a move. VC A is refused eight times in a row with
       its next flit queued, a head of its partner B that is not a tail is
       queued, and the flit at A's read pointer is a head on B's route. The
       move drops A's refused flit and its queued flit and reads the refused
       flit again, but ``doubt``, which judges the head at A's read pointer,
       kept A from being read in the move's cycle, so with only two flits of
       the VC moved in queued the port idled in the third cycle after the
       refusal that moved the offer (``idle_cycles`` seed 531, port 1, cycle
       3698, traced on RTL 90330c7). Seeds 851 and 1602 fail the same way;
       seeds 1 to 300 pass.
     - medium
     - In a move the refused VC's read is of a flit that was queued, the
       refused one or the one after it, so ``doubt`` no longer holds that
       read back (commit fe562d4, on the write route's compares in
       registers, cfc2ddf). The Specification, Crossbar requests, says so.
     - ``idle_cycles`` seeds 531, 851 and 1602 run with ``take_near``; they
       fail on RTL 90330c7 and on cfc2ddf (two errors each) and pass on
       fe562d4, where seeds 1 to 1,800 of ``idle_cycles`` pass as well. All
       twelve runs pass at both levels. Coverage on RTL fe562d4: 100% of
       lines and branches at both levels. Mutants on RTL fe562d4: the top
       catches 28 of 30 and 17 of 20 in control; the partition catches 25
       of 30, under its bar of 26 (85%), and 17 of 20 in control. The
       partition's survivors are 11 (the reset term of the decision stage's
       clock gate enable), 19 (a VC bit in the room count of shadowed
       heads), 21 (``stuck`` stuck at 1 in ``crowded_eligible``), 24 (a
       candidate's registered compare with the written route stuck at 1 as
       it moves into a skid entry), 29 (``out_offer`` stuck at 1 in
       ``armed``), 98 (the route compare of ``move_blocks``), and 102 and
       105 (``rd_en`` stuck at 1 on the read address and round-robin
       registers); the top's are 21, 26, 95, 96 and 99 of the IR-17 row. A
       random test of partner heads read as cover behind a refused head on
       their route (four VCs, two to nine refusals, 400 seeds) passed on the
       RTL and on each of the partition's eight survivors, and is not in the
       run list. The partition's mutant score is a listed miss
       (signoff/pending).
   * - IR-19
     - A cycle lost after refusals that keep the offer, with the refused
       VC's head queued on the output VC that its partner shares. In
       ``refused_cover`` a head-tail refused once found no flit of another
       VC queued, so reads were limited to other VCs, and the only other VC
       was held back by the refused VC's queued head on its route: no read
       went anywhere, and the refused VC's next flit, a body written in that
       cycle, was offered a cycle late. In ``eighth_take`` a partner head
       and tail read as cover behind the refused VC's queued head filled the
       queue, and the next refusal dropped the refused VC's read at the
       macros instead of the partner's landing tail, which the take of the
       queued head would drop; the refused VC's flit was read again and
       offered a cycle late. Both on RTL fe562d4 (port 0 traced).
     - medium
     - While the refused VC needs cover and no other VC may be read, it
       reads its next flit, unless its youngest flit is dropped in that
       cycle; a refusal that overflows drops a landing partner flit that the
       refused head's take would drop in place of the refused VC's read,
       while a flit of another VC stays queued ahead of it for a move. The
       cover read itself stays: the partner head may be offered, and after
       eight refusals it must be, so it is read from the second refusal on.
       The Specification, Crossbar requests, says so.
     - ``+test=refused_cover`` and ``+test=eighth_take`` (the two cases, on
       every port) run with ``cut_lock`` and the other directed tests on
       seeds 1, 9, 22 and 32; both fail on RTL fe562d4 (an idle cycle on each
       port) and pass with the mend. All twelve runs pass at both levels.
       Outside the run list ``idle_cycles`` seeds 1 to 600, seeds 100 to 160
       of ``take_near``, ``take_drop`` and ``take_order``, ``give_way`` seeds
       65 to 300, ``conflict`` seeds 25 to 120 and seeds 40 to 90 of
       ``partner_moves``, ``partner_heads``, ``partner_bound``,
       ``crowded_moves`` and ``move_after_eight`` pass. The refusal's drop
       first written without the condition on the flit ahead broke the move
       after eight refusals in ``give_way``, ``workload`` and two other
       runs. ``workload`` seed 40 reads 140.72 Gb/s against 140.8 on one port
       with and without the mend, and is not in the run list (a listed
       miss). Coverage: 100% of lines and branches at both levels. Mutants:
       the same draw and survivors as on RTL fe562d4 (partition 25 of 30,
       top 28 of 30, 17 of 20 in control at both).
   * - IR-20
     - A cycle lost after a take at the third offer. VC 0 sends a two-flit
       packet A to Q and later a two-flit packet Z to Q, VC 4 a head-tail X
       to P and a four-flit packet Y to Q, P and Q phase-1 outputs, so both
       VCs leave on output VC 4. The crossbar refuses X's first two offers.
       At X's third offer ``exempt`` is set (two refusals, no flit of
       another VC queued), so ``waived`` takes Y's queued head out of
       ``doubt`` and Z's head becomes eligible; ``covering`` is low and the
       plain round robin read Z ahead of Y's second body. X was taken, Y's
       head was taken next, its lock dropped the read of Z, and Y's second
       body, which may be offered in cycle 15, was offered in cycle 16. On
       RTL 5a30764 (port 0 traced).
     - low
     - While ``exempt`` is set and ``covering`` is low, the round robin
       starts at the refused VC, so its next flit is read ahead of the
       partner head that the waiver lets in. The Specification, Crossbar
       requests, says so.
     - ``+test=third_take`` (``test_kept_offer`` shape 2, on every port)
       runs with ``cut_lock`` and the other directed tests on seeds 1, 9, 22
       and 32. It fails on RTL 5a30764 at both levels, an idle cycle in
       cycle 15 of the case on each port, and passes with the mend.
