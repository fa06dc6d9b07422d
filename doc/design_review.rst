Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the plan was fixed. The
second table holds the cases that a later reading of the plan and of
Interface found, and the third the findings of the protocol models (Models)
that changed Interface. The last column names the test or run that covers
each case, with its result as last run. Testbench runs are named
``+test=NAME``. They run on the RTL at both levels, with the seeds that the
design descriptions list, and give the same results at both.

Eight of the eleven testbench runs fail, each only on the checks that a port
never idles with ``xb_ready`` high while it holds a flit that it may offer.
Every other check of those runs passes: routing, order, loss, duplication,
credits, interleaving, drops, reset behaviour and registers. The three kinds
of miss stand open in the sign-off's pending list.

.. list-table:: Idle-cycle misses of the testbench
   :header-rows: 1
   :widths: 6 60 34

   * - Miss
     - Case
     - Runs
   * - F2
     - Round robin picks a VC whose head waits on another VC's packet to the
       same output VC, so the port idles although other VCs hold flits that
       may be offered.
     - ``workload``, ``route_directed``, ``ready``
   * - F3
     - A head that waited on another VC's packet is offered 5 cycles after
       that packet's tail is taken.
     - ``capacity``, ``tracker``, ``registers``
   * - F4
     - A VC refused earlier is read again with up to three idle cycles when
       it becomes the only VC with flits.
     - ``blocking``, ``reset``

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
       ``xb_ready`` low for 40 cycles, every ``xb_port`` checked. Fails
       (F4). Synthesis of port runs 6 to 8: 3,246 flops a partition, with
       no store of route results.
   * - DR-2
     - ``xb_ready`` registered at the partition edge. The output stage could
       not tell whether its flit was taken, so it lost or repeated flits or
       ran at 70 Gb/s.
     - high
     - ``xb_ready`` used unregistered in its own cycle. Reads run ahead of
       the grant, and a slot is freed only on a grant.
     - ``+test=ready``, random single-cycle drops of ``xb_ready``: fails
       (F2). ``+test=workload`` at one flit a cycle: fails (F2), 136.78 Gb/s
       on the slowest port. Placed timing of the ``xb_ready`` paths in port
       run 8: fails, -82.0 ps after placement and -188.4 ps after the clock
       tree.
   * - DR-3
     - The tracker added only this group's grants but subtracted returns
       from all 64 inputs, so an output holding 96 flits of other groups
       read as empty.
     - high
     - ``cr_send`` and ``cr_send_phase`` report every flit sent on an output.
       The tracker adds them and subtracts ``cr_return``.
     - ``+test=tracker``, with a model of every input of the switch and
       ``occ_level`` compared every cycle: fails (F3).
   * - DR-4
     - Only new packets were ejected. A phase-1 packet at its destination
       found no port and was never delivered.
     - high
     - Three ordered route steps: flip at the intermediate, eject when not in
       phase 0, then route.
     - ``+test=route_directed``, heads in every state at, before and after
       their destination, with and without the intermediate equal to this
       switch: fails (F2). ``+test=route_vectors``, the 195 vectors of the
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
       fails (F4).
   * - DR-8
     - A reset of the group alone in mid-traffic. The MAC kept 20 credits,
       received 32 more, and its 33rd flit overwrote slot 0. The body flits
       of a cut packet blocked an empty VC.
     - high
     - Links low while a port is in reset, so the MAC clears its credits and
       the crossbar ends open packets. Body flits before a VC's first head
       are dropped and counted.
     - ``+test=reset``, a reset of 8 cycles in mid-packet with credits left
       at the MAC and a flit in the first cycle after reset: fails (F4). The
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
       phase 0 while phase-1 traffic flows: fails (F4).
   * - DR-10
     - A register on ``scan_en`` at the partition edge would shift with the
       chains or stay unscanned.
     - medium
     - ``scan_en`` is a buffered static net, timed in shift mode only.
     - The floorplan and scan check (``make check-floorplan``), in which
       ``scan_en`` reaches every SE and TE pin through buffers only: passes
       on the placed partition in CI. The scan shift check (``make
       scan-shift``): passes on the partition database. The shift of all
       eight top chains (``make scan-shift-top``): passes on the top's
       placement.
   * - DR-11
     - ``VCS_PER_PHASE`` of 3 gives 42-flit VCs, 126 flits a phase, and a VC
       that fits in no 64-slot bank.
     - medium
     - Only 2 or 4, checked at elaboration.
     - Elaboration with 3 fails, as it must, in Verilator and yosys.
       ``+test=capacity`` measures 128 flits a phase, and the run fails (F3).
   * - DR-12
     - With one source point per bump, a 2% top share of the IR limit is
       used up by the macros alone, about 2.1% at their 1.2 W/mm2.
     - medium
     - Bumps modelled as source points over each pad on the M9 straps. The
       3% limit shared as 0.5% in a partition and 2.5% at the top.
     - ``signoff`` IR check at both levels, with the partitions' power at the
       top: not yet run, as it needs the routed design.
   * - DR-13
     - Four 28 um macros in a 120 um partition left 8 um for halos and both
       stages, and about 530 wires had to cross a channel with only M5 free
       over the macros.
     - medium
     - Outline derived from the macro column (134.46 um tall) and a channel
       of 18 um checked by a global route. Banks spaced 2.24 um apart for
       east-west corridors after the first route overflowed.
     - Partition global route of port run 8, with rows north and south of
       the column: passes, no overflow (Macro column corridors).

.. list-table:: Cases found by reading, fixes taken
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
     - ``+test=blocking``, two such packets with random ``xb_ready``: fails
       (F4). The no-interleave checks of both Murphi models: pass.
   * - R2-2
     - Ports accepted traffic after reset, before the tables and registers
       were configured.
     - high
     - ``CTRL.enable`` resets to 0, and the links stay down until software
       sets it.
     - ``+test=registers``, links low and ``rx_valid`` ignored until
       ``CTRL.enable`` is written: fails (F3).
   * - R2-3
     - A drawn intermediate equal to this switch had no Valiant first port.
     - high
     - The head is routed minimally in phase 1 without a comparison.
     - ``+test=route_directed``, a draw equal to the own coordinates where
       Valiant would cost less: fails (F2). ``+test=route_vectors``, three
       such draws: passes.
   * - R2-4
     - Each refused flit cost two idle cycles for its re-read, so one VC
       facing a crossbar that refused every other offer fell to 35 Gb/s.
     - medium
     - The refused flit is held and the reads behind it go to skid entries
       when no other VC may offer.
     - ``+test=ready``, one VC with ``xb_ready`` low every other cycle, one
       flit taken in every ready cycle: fails (F2). The Murphi pipeline
       model: passes.
   * - R2-5
     - Credits of dropped body flits were never returned, so each drop cost
       the MAC one credit for good.
     - high
     - A credit falls due for every dropped flit.
     - ``+test=reset``, drops of each kind with the MAC's credits counted
       back to ``FLITS_PER_VC``: fails (F4). The Murphi link and credit
       model: passes.
   * - R2-6
     - Initial link credits were counted as returns, which drove counters to
       0 and hid the occupancy.
     - medium
     - ``cr_link_up`` of each output holds its counters at 0, and
       ``cr_return`` excludes initial credits.
     - ``+test=tracker``, outputs going down and up with traffic,
       ``occ_level`` compared with the model, ``UNDERFLOW`` checked: fails
       (F3).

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
       lock ends when the input VC offers its next head.
     - Both Murphi models with cut packets: pass. ``+test=blocking``, some
       packets cut by a head before their tail: fails (F4).
   * - M-2
     - With a fixed-priority credit return, a VC streaming one flit a cycle
       won every return slot, and a credit owed on another VC was never
       returned.
     - medium
     - Owed credits are returned round robin, each within eight cycles.
     - Both Murphi models check the bound: pass. Every testbench run checks
       it, with a margin for the pipeline, and none reports a credit error.
   * - M-3
     - Single-flit heads on two VCs to one output and ``xb_ready`` low in
       cycle 8 only. The refused VC is read again, so the port idles in
       cycle 10, against one flit a cycle.
     - low
     - One flit a cycle is required from the third cycle after a refusal
       that moves the offer to another VC.
     - The Murphi pipeline model: passes. The testbench's idle-cycle
       checks in every run: fail (F4) in ``blocking`` and ``reset``.
