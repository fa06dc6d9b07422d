Design review
=============

The plan was reviewed against the requirements before design work began. Each
finding below was shown with a failing case, and the plan was fixed. The
second table holds the cases that a later reading of the plan and of
Interface found, with the fix taken. The "Covered by" column names the
testbench run as ``+test=NAME`` once it exists, and otherwise describes the
planned check. No covering test or run has been run yet.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - One route result was kept per VC, but a VC can hold 32 single-flit
       packets. With ``xb_ready`` low, a later head's route overwrote an
       earlier one, and that head left on the wrong port.
     - high
     - Every flit passes a delay line and is written after its head is
       routed, with the route in the head. One route register per VC in the
       output stage.
     - Planned bench run: 32 single-flit packets on one VC with ``xb_ready``
       low for 40 cycles, every ``xb_port`` checked. Flop count of the first
       synthesis. Not yet run.
   * - DR-2
     - ``xb_ready`` registered at the partition edge. The output stage could
       not tell whether its flit was taken, so it lost or repeated flits or
       ran at 70 Gb/s.
     - high
     - ``xb_ready`` used unregistered in its own cycle. Reads run ahead of
       the grant, and a slot is freed only on a grant.
     - Planned bench run with random single-cycle drops of ``xb_ready``.
       ``+test=workload`` at one flit a cycle. Placed timing of the
       ``xb_ready`` paths. Not yet run.
   * - DR-3
     - The tracker added only this group's grants but subtracted returns
       from all 64 inputs, so an output holding 96 flits of other groups
       read as empty.
     - high
     - ``cr_send`` and ``cr_send_phase`` report every flit sent on an output.
       The tracker adds them and subtracts ``cr_return``.
     - Planned bench run with a model of the other 56 inputs, ``occ_level``
       compared every cycle. Not yet run.
   * - DR-4
     - Only new packets were ejected. A phase-1 packet at its destination
       found no port and was never delivered.
     - high
     - Three ordered route steps: flip at the intermediate, eject when not in
       phase 0, then route.
     - Planned bench run: heads in every state at their destination, with
       and without the intermediate equal to this switch. Not yet run.
   * - DR-5
     - An AHB table write took the single table port while heads arrived
       every cycle. The displaced head was lost and its VC blocked.
     - high
     - Heads have priority. The access waits with ``cfg_busy`` and AHB wait
       states for a cycle with no head.
     - Planned bench run: single-flit packets at full rate during table
       writes and reads, each route from the old or new word. Not yet run.
   * - DR-6
     - Synchronous reset behind clock gates. A gated counter with no event
       kept its power-up value, and four-state simulation left
       ``occ_level`` and ``xb_port`` unknown.
     - high
     - Reset forces every functional clock gate open. Valid and state bits
       on ungated flops.
     - Planned four-state Icarus run from all-X, with ``cr_`` and
       ``xb_ready`` low through reset. Not yet run.
   * - DR-7
     - The AHB slave behind two reset stages missed a write whose address
       phase fell in the first cycle after reset, and answered OKAY.
     - high
     - The AHB front end is reset by ``rst_n`` directly and inserts wait
       states until the logic behind it is out of reset.
     - Planned bench run: register and table word written and read back with
       the address phase in each of the first four cycles after reset. Not
       yet run.
   * - DR-8
     - A reset of the group alone in mid-traffic. The MAC kept 20 credits,
       received 32 more, and its 33rd flit overwrote slot 0. The body flits
       of a cut packet blocked an empty VC.
     - high
     - Links low while a port is in reset, so the MAC clears its credits and
       the crossbar ends open packets. Body flits before a VC's first head
       are dropped and counted.
     - Planned bench run: reset of 8 cycles in mid-packet with credits left
       at the MAC, and a flit in the first cycle after reset. Not yet run.
   * - DR-9
     - A blocked phase-0 flit in a shared output register stopped the
       phase-1 flits behind it, joining the two phases' dependencies, which
       can deadlock Valiant routing.
     - medium
     - Requests are not sticky. A refused flit stays in its VC, and the next
       cycle may offer another VC.
     - Planned Murphi model of the output stage. Planned bench run: one
       output refusing phase 0 while phase-1 traffic keeps flowing. Not yet
       run.
   * - DR-10
     - A register on ``scan_en`` at the partition edge would shift with the
       chains or stay unscanned.
     - medium
     - ``scan_en`` is a buffered static net, timed in shift mode only.
     - Planned shift simulation through all eight top chains, and the
       floorplan and scan check. Not yet run.
   * - DR-11
     - ``VCS_PER_PHASE`` of 3 gives 42-flit VCs, 126 flits a phase, and a VC
       that fits in no 64-slot bank.
     - medium
     - Only 2 or 4, checked at elaboration.
     - Planned bench capacity run (128 flits a phase) and an elaboration
       with 3 that must fail. Not yet run.
   * - DR-12
     - With one source point per bump, a 2% top share of the IR limit is
       used up by the macros alone, about 2.1% at their 1.2 W/mm2.
     - medium
     - Bumps modelled as source points over each pad on the M9 straps. The
       3% limit shared as 0.5% in a partition and 2.5% at the top.
     - ``signoff`` IR check at both levels, with the partitions' power at the
       top. Not yet run.
   * - DR-13
     - Four 28 um macros in a 120 um partition left 8 um for halos and both
       stages, and about 530 wires had to cross a channel with only M5 free
       over the macros.
     - medium
     - Outline derived from the macro column (about 134 um tall) and a
       channel of about 18 um checked by a global route.
     - Planned partition floorplan through global route, rows north and
       south of the column and channel overflow. Not yet run.

.. list-table:: Cases found by reading, fixes taken
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Input VCs ``{0, i}`` and ``{1, i}`` routed to one output in one phase
       share ``xb_port`` and ``xb_vc``, so two packets from one port could
       interleave on one output VC.
     - high
     - From a head taken until its tail is taken, no head of another input
       VC with the same ``xb_port`` and ``xb_vc`` is offered.
     - Planned bench run: two such packets with random ``xb_ready``, no
       interleaving. Not yet run.
   * - R2-2
     - Ports accepted traffic after reset, before the tables and registers
       were configured.
     - high
     - ``CTRL.enable`` resets to 0, and the links stay down until software
       sets it.
     - Planned bench run: links low and ``rx_valid`` ignored after reset
       until ``CTRL.enable`` is written. Not yet run.
   * - R2-3
     - A drawn intermediate equal to this switch had no Valiant first port.
     - high
     - The head is routed minimally in phase 1 without a comparison.
     - Planned bench run with draws equal to the own coordinates. Not yet
       run.
   * - R2-4
     - Each refused flit cost two idle cycles for its re-read, so one VC
       facing a crossbar that refused every other offer fell to 35 Gb/s.
     - medium
     - The refused flit is held and the reads behind it go to skid storage
       when no other VC may offer.
     - Planned bench run: one VC with ``xb_ready`` low every other cycle, one
       flit taken in every ready cycle. Not yet run.
   * - R2-5
     - Credits of dropped body flits were never returned, so each drop cost
       the MAC one credit for good.
     - high
     - A credit falls due for every dropped flit.
     - Planned bench run: drops of each kind, MAC credits counted back to
       ``FLITS_PER_VC``. Not yet run.
   * - R2-6
     - Initial link credits were counted as returns, which drove counters to
       0 and hid the occupancy.
     - medium
     - ``cr_link_up`` of each output holds its counters at 0, and
       ``cr_return`` excludes initial credits.
     - Planned bench run: outputs going down and up with traffic,
       ``occ_level`` compared with the model and ``UNDERFLOW`` clear. Not
       yet run.
