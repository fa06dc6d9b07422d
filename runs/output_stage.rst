Output stage structures
=======================

The output stage keeps a copy of the head bit, tail bit and route of every
buffer slot (``slot_head``, ``slot_tail`` and ``slot_route`` in
``rtl/ipg_out.sv``), 2,304 flops a port with a 32:1 multiplexer per VC in
front of the arbitration. The flit macros hold the same bits, and routes are
stored for body flits that never need one. A structure without that store was
designed, reviewed and built as RTL on a branch of commit 45f4353, and set
aside because it is larger.

The trial replaced the side store and the three skid entries by prefetch
entries, each holding a whole flit read from the bank mux, and one head bit
per slot. A refused flit stays in its entry, so nothing is read again, and
the refusal cases of Specification, Crossbar requests (discard, trade, hold,
move up, shed) disappear. Before its RTL was written, a review that had only
the requirements, Interface and the new section found nine faults (Design
review, Review of the prefetch-entry output stage). Six of them were fixed in
the RTL, two were changed to make the bench pass, and one (a lock after a
dropped flit) was left open.

With 16 entries the trial passed all runs of the bench at both levels, with
100% of lines and branches covered, and the 8-cycle head latency was met.
Seeds outside the run list still showed single idle cycles (``conflict``
seeds 26, 36, 43, 53, 54, 66, 80, 84 and 95 of 25 to 100, ``blocking`` seed 19
and ``tracker`` seed 11). With 12 entries, 7 of the 12 runs failed.

Sizes are from a generic Yosys synthesis (``read_slang``, ``synth``,
``stat``) of the design's files, without a cell library. The two 16:1
multiplexers of 128 bits in front of the output register, one for each value
of ``xb_ready``, cost about 4,400 cells each, and each entry compares its
slot with its VC's pointers and its partner's lock.

.. list-table:: Generic synthesis, commit 45f4353 and the trial
   :header-rows: 1

   * - Design
     - Cells, 45f4353
     - Flops, 45f4353
     - Cells, trial (16 entries)
     - Flops, trial (16 entries)
     - Cells, trial (12 entries)
     - Flops, trial (12 entries)
   * - ``ipg_out``
     - 18,062
     - 3,278
     - 28,494
     - 2,879
     - 23,072
     - 2,327
   * - ``ipg_port``
     - 31,909
     - 5,743
     - 41,446
     - 5,344
     -
     -

The trial saves 399 flops but adds 10,432 cells to a partition, so the side
store is kept.

Fixes on the present structure
------------------------------

The idle-cycle causes of Design review (the rewound VC not masked after a
rotation, the held-back partner head counted as other work, the shed of a
tail ahead of a partner head, the state of harness seed 370) and the lock
rule of R2-7 were then fixed on the present structure, on a branch of
commit 45f4353, in two rounds.

The first round fixed each named cause and the lock rule. Against the bench
before it was made exact, 12 of the 14 listed seeds passed, and a copy of the
differential harness with cut packets deadlocked in none of 100 seeds,
against all 100 before. Against the exact bench, every run failed, because
the offer moved one to six cycles after the eighth refusal rather than at
the ninth offer.

The second round moved a tradeable flit of another VC to the first skid
entry from the first refusal, read the partner's head from the fourth
refusal, and dropped queued flits to make room for a move. The bench then
passed 12 of its 15 runs at both levels. ``blocking`` seed 6, ``give_way``
seeds 17, 21, 31, 32 and 42 and ``conflict`` seeds 3, 14 and 16 failed with
single idle cycles, and 34 of 259 seeds outside the run list failed, all but
two with idle cycles. The idle cycles that were traced are one case that
three skid entries cannot serve. A refused head with three flits queued
behind it must let its partner's head be read by the sixth refusal, so that
the partner's head can be offered at the ninth. If the crossbar then takes
the refused head, the partner's head is locked out, and the port idles while
the refused VC's next flit is read.

.. list-table:: A take while the partner's head is queued
   :header-rows: 1

   * - Cycle
     - Output register
     - Queued behind it
     - Read issued
   * - t, the refused head ``a0`` taken
     - ``a0``
     - ``a1``, ``a2``, ``b0``
     - none, queue full
   * - t + 1
     - ``a1``
     - ``a2`` (``b0`` locked out and dropped)
     - ``a3``
   * - t + 2
     - ``a2``
     - ``a3`` in flight
     - ``a4``
   * - t + 3
     - empty, with ``a3`` landing
     -
     - ``a5``

A fourth skid entry would serve it. Synthesis of the partition in the flow
(ASAP7, Yosys and ABC as in port run 23) gave these sizes.

.. list-table:: Partition synthesis, commit 45f4353 and the second round
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - Cell area
   * - commit 45f4353 (port run 23)
     - 37,810
     - 5,743
     - 4,752.8 um2
   * - second round
     - 42,858
     - 5,793
     - 5,323.7 um2

The second round adds 12.0% of cell area. At the frozen outline of 101.52 x
134.46 um that raises the utilization at the floorplan from 56.1% to about
60.6%, and an outline widened back to 56% would break the die area goal of
13,651 um2. Neither change is therefore in the RTL, which stays at commit
c069adb.

A third round
-------------

The third round added the fourth skid entry that the case above needs, on
a branch of main with the RTL of the second round. A give-way or a shed may
then read another VC's flit with the queue full, the refused VC reads
nothing while the queue is full, partner flits that a discard would drop no
longer count as cover, and a partner head queued for the refused head's
route holds back the partner's further reads until the give-way. Every run
of the bench passed at both levels, with every line and branch covered, the
port at 140.81 Gb/s and the head latency at 8 cycles. Three of the 259 seeds
outside the run list still failed, each with a single idle cycle
(``blocking`` seeds 18 and 21, ``conflict`` seed 74), and 24 of 30 mutants
were caught in the partition, against the bar of 26.

The partition was then run in the flow of commit 7494062 at the frozen
outline (``PORT_DIE_WIDTH`` 101.52 um), as far as the floorplan's timing
repair, and stopped there.

.. list-table:: Partition synthesis in the flow, and the floorplan's setup repair on wire load models
   :header-rows: 1

   * - RTL
     - Cell area
     - Utilization at the frozen outline, from the floorplan's sums
     - Setup before repair
     - Setup after repair
   * - c069adb (port run 24)
     - 4,752.8 um2
     - 55.9%
     - +19.8 ps
     - +36.3 ps
   * - third round
     - 5,521.1 um2
     - 61.7%
     - -383.5 ps over 1,025 endpoints
     - -305.4 ps after 3,980 passes, stopped

The worst paths end on ``u_out.fix_own_hit_q`` and ``u_out.xb_flit``. In a
generic synthesis the longest path through ``ipg_out`` grows from 37 levels
on c069adb to 56 in the second round and 79 in the third, from ``free_vc``
through the head pointers to the read address of the banks. The give-way
read with the queue full adds the largest step.

Three changes of the output stage have now been built: the prefetch entries
(all runs passed, 57% more cells in ``ipg_out``), the second round (12 of 15
runs, 12% more cell area) and the third (all runs, 16% more cell area and
about 400 ps of setup). None met the bench, the outline and 909 ps at
once. The RTL of the three trials is not part of the repository.

A fourth structure, in the RTL
------------------------------

The fourth structure, in the RTL from commit ece7bd9, keeps the side store
and the queue of the output register, three skid entries and two reads in
flight, and changes what decides the offer (Specification, Crossbar
requests). A per-VC front register holds the stored bits of the flit at the
read pointer, so the 32:1 slot multiplexer leaves the arbitration path. Every
queued flit carries its route, and body and tail slots store their packet's
route. A take that sets a lock drops the partner's heads on that route from
the queue, so the output register only ever holds a flit that the locks
allow, and a lock ends from a register when the VC's oldest untaken flit is
a stored head (R2-7). At the eighth refusal the oldest queued flit of
another VC moves into the output register and the refused flit is parked at
the back, or dropped when parking would leave the queue full, so that every
move admits a read of another VC. Every next state is formed from registers
for a take and for a refusal, and ``xb_ready`` is the last select.

.. list-table:: The fourth structure against commit c069adb
   :header-rows: 1

   * - Figure
     - c069adb
     - ece7bd9
   * - Bench runs passing, both levels
     - 3 of 12
     - 12 of 12, with the directed tests ``partner_cut``, ``starvation``,
       ``move_after_eight``, ``idle_cycles`` and ``ahb_reset``
   * - Port rate, head latency, capacity
     - not measured (the workload run fails)
     - 140.81 Gb/s, 8 cycles, 128 flits a phase
   * - Coverage, lines and branches
     - not judged
     - 100% (908), 100% (319)
   * - Mutants caught, partition / top
     - not judged
     - 27 of 30 (pass) / 25 of 30 (bar 26)
   * - Generic synthesis, ``ipg_out`` / ``ipg_port`` cells
     - 18,062 / 31,909
     - 18,530 / 32,250 (+1.1%)
   * - Flow floorplan, cell area at the frozen outline
     - 4,752.8 um2, 55.90%
     - 4,790.1 um2, 56.16%
   * - Flow floorplan, setup before repair
     - -0.18 ps on 7 endpoints
     - +15.7 ps (``u_out.rp[1][6]``)
   * - Longest path through ``ipg_out``, generic (yosys ``ltp -noff``)
     - 36 levels
     - 37 levels, ``write_route`` to the front registers

The figures of c069adb in the last three rows are of today's flow at commit
0469f98, which reads -0.18 ps before repair where port run 24 read
+19.8 ps. The outline derived at 56% from the new netlist would be
101.952 um wide, one 0.432 um step over the frozen 101.52 um.

Seeds outside the run list were run on the same RTL: ``give_way`` and
``conflict`` seeds 1 to 300, ``capacity`` 1 to 100, ``rewind`` 1 to 40,
``ready`` and ``reset`` 1 to 30, ``tracker`` 1 to 20 and the four directed
output-stage tests 1 to 20 pass. ``blocking`` seeds 156, 173 and 191 (of 1
to 300) and ``idle_cycles`` seeds 9 and 22 (of 1 to 40) each show one idle
cycle with ``xb_ready`` high while a VC holds a flit that may be offered,
where the read slots went to partner flits that a take then drops, and
``workload`` seed 5 (of 1 to 30) reads 140.72 Gb/s, one flit short, with no
idle-cycle error. These stand as Design review, IR-14. 

Port run 31: the fourth structure in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition of RTL ece7bd9 was built from synthesis in a clean clone
(``make port-handoff FLOW_CORES=6``, the flow of commit da28970). The outline
step derived a die width of 101.952 um from the netlist, one 0.432 um step
over the 101.52 um of c069adb, so the die is 13,708 um2 against the goal of
13,651 um2. After the clock tree the worst setup was -47.1 ps at SS (TNS
-5,918.4 ps), all on paths from ``xb_ready`` into the output stage's
registers, and global routing ended with 51 overflows and GRT-0116, so the
run stopped there.

.. list-table:: Port run 30 (c069adb, make signoff at 6031808) and port run 31 (ece7bd9), the same flow, base variant
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31
   * - Cells after the tree
     - 42,054, 5,634.5 um2
     - 43,667, 5,808.3 um2
   * - Utilization after the tree
     - 59.4%
     - 60.5% (wider die)
   * - Setup after the tree, SS
     - -11.5 ps
     - -47.1 ps, TNS -5,918.4 ps
   * - Global route overflow
     - 0
     - 51 (M2 2, M4 20, M5 29)
   * - Global route wire length
     - 312,089 um
     - 343,683 um
   * - M4 and M5 usage at global route
     - 15.2% and 16.1%
     - 18.6% and 22.1%

The worst path after the tree, read on ``4_cts.odb`` with placement
parasitics:

.. code-block:: text

   560.0  884.7 ^ input external delay
    25.3  910.0 ^ xb_ready (in)
    20.6  930.6 ^ input1212/Y (BUFx12f_ASAP7_75t_SL)
    15.8  946.4 ^ rebuffer12108/Y (BUFx6f_ASAP7_75t_SL)
    13.2  959.6 v _40968_/Y (NOR2x2_ASAP7_75t_SL)
    27.1  986.7 v place10387/Y (BUFx6f_ASAP7_75t_SL)
    33.5 1020.2 v rebuffer12127/Y (BUFx2_ASAP7_75t_SL)
    21.9 1042.0 v place10386/Y (BUFx12f_ASAP7_75t_SL)
    36.6 1078.6 v place10385/Y (BUFx12f_ASAP7_75t_SL)
    39.0 1117.7 v place10383/Y (BUFx2_ASAP7_75t_SL)
    48.5 1166.1 v _58982_/Y (OA211x2_ASAP7_75t_SL)
    24.1 1190.2 v _58983_/Y (OA21x2_ASAP7_75t_SL)
         1190.2 v u_out.rp[1][0]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_L)
   280.0 1189.0   clock network delay (propagated)
         -47.1   slack (VIOLATED)

After the take's gate, the buffer tree to the registers that ``xb_ready``
selects takes about 158 ps (347 registers against 304 in c069adb, by a
generic synthesis), and the capturing register's clock arrives 44.7 ps
before the reference register of the port budgets. The ECO rounds of the
flow take back part of such clock offsets at the port registers, as they
did for port run 29 from -11.5 ps after the tree, but not 47 ps over thousands of
endpoints. The overflow lies in the datapath channel between the macro
columns (x of 26 to 35 um), at the rows between the macros and at the
receive stage's end, where the queue's route, head and tail fields and the
front registers add wires to the flit buses. What would serve, not built
here: fewer registers behind ``xb_ready`` (the slot and route fields of the
skid entries moved on registered selects, with only the valid bits and the
output register on ``xb_ready``), and the front registers placed with the
slot store away from the channel.

Fixes of the design review's cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A design review of the fourth structure found a partner head that gets no
offer within 256 cycles (Design review, IR-15) and idle cycles after a take
drops partner heads (IR-16); its cases became the bench runs
``partner_bound`` and ``take_drop``, and with the seeds of IR-14 they fail on
ece7bd9. Commit a6872d7 changes the move: in its cycle the refused VC's
heads hold back no partner head, the refused head is dropped when the
partner's next flit is a head on its route, and the round robin starts at
the partner. While the queue is full but for the room of a shadowed partner
head, the offered VC's partner is not read.

.. list-table:: The directed run and the seeds, ece7bd9 and a6872d7
   :header-rows: 1

   * - Test or figure
     - ece7bd9
     - a6872d7
   * - ``partner_bound`` (IR-15)
     - fails on every port
     - passes
   * - ``take_drop`` and ``partner_heads`` (IR-16)
     - fail
     - fail, 52 errors over seeds 1, 9 and 22 in the directed run (235)
   * - ``idle_cycles`` seeds 9 and 22, ``blocking`` seed 191
     - fail
     - pass
   * - ``blocking`` seeds 156 and 173
     - fail
     - fail
   * - ``conflict`` seeds 1 to 300
     - pass
     - 77 and 292 fail
   * - Generic synthesis, ``ipg_out`` / ``ipg_port`` cells
     - 18,530 / 32,250
     - 18,875 / 32,174
   * - Flow floorplan, cell area / setup before repair
     - 4,790.1 um2 / +15.7 ps
     - 4,841.9 um2 / -8.5 ps on 171 endpoints (``xb_ready`` into
       ``u_out.q_route[0][6]``), +20.2 ps after repair

A fix of the first case of IR-16 (the take at an armed move keeps queue
order and drops the moving partner head) cut the review's errors from 7 to
2 and passed ``blocking`` seed 173, but took ``ipg_port`` to 33,012 cells
(+2.4%), so it is not in the RTL.

The partition of a6872d7 was built from synthesis through the clock tree in
two clean clones, with the derived width (port run 32) and with the die held
at the 101.52 um that meets the die-area goal (port run 32f). The derived
width grew to 102.816 um, two steps over 101.52. Global routing was not
reached in the session.

.. list-table:: Port runs 31, 32 and 32f after the clock tree, SS
   :header-rows: 1

   * - Figure
     - Run 31 (ece7bd9)
     - Run 32 (a6872d7)
     - Run 32f (a6872d7, 101.52 um)
   * - Setup after placement
     - -31.6 ps
     - -21.3 ps
     - -21.8 ps
   * - Setup after the tree
     - -47.1 ps, TNS -5,918.4 ps
     - -49.2 ps, TNS -4,803.1 ps
     - -32.3 ps, TNS -3,821.8 ps
   * - Worst ``xb_ready`` path after the tree
     - -47.1 ps
     - -25.3 ps
     - -31.5 ps
   * - Cells, utilization after the tree
     - 43,667, 60.5%
     - 43,529, 59.9%
     - 43,525, 60.7%

The worst endpoints after the tree in runs 32 and 32f are the kept routes
of the refused VC (``u_out.kept_route[1][*]``), then ``xb_ready`` into the
read pointers, so the output stage still misses 909 ps by 30 to 50 ps
before routing, against -11.5 ps for c069adb in the same flow.


The write route and the kept outcomes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Of the 290 endpoints that miss after the tree in run 32f, 89 are internal
and every one starts at ``u_rx.wr_flit``. The write register drives the
flit macros' data pins, whose hold buffers (45 ps) sit on its route bits,
and from there the ``rt_valid`` mux of ``ipg_vcbuf`` forms the write route,
which the output stage compares with the routes it holds, on through the
eligibility, the grant and ``rd_vc`` into ``kept_route``, the queue and the
read address. The other 196 start at ``xb_ready``: about 157 ps of buffer
tree to loads spread from y 10 to 80 um, and four gates, since synthesis
merged the select of the two outcomes into the next-state logic and turned
the read pointers into enable flops. After the tree the capture registers
of ``xb_ready`` lose 30 to 50 ps to the OCV derate of their insertion delay
against an input delay that counts from the mean arrival.

Two changes were tried in clean clones of a6872d7 with the die at
101.52 um. Run 32a registers the write route in ``ipg_port`` from the
decision and the delay line's fourth stage (commit c74cfb1 on main). Run
32b adds ``keep`` attributes to the two outcomes of the next state
(``next_out_*``, ``next_q_*``, ``rp_out``, ``kept_*_out``, ``held_out``,
``take_flit`` and ``keep_flit``), so that ``xb_ready`` selects last. The
bench gave the same results for run 32a's RTL as for a6872d7. The session
ended during run 32b's repair after the tree, and run 33 built the same RTL
again from synthesis in a clean clone of f7e7c73 with the attributes, on 8
threads, through global routing.

.. list-table:: Port runs 32f, 32a and 32b, SS
   :header-rows: 1

   * - Figure
     - Run 32f
     - Run 32a
     - Run 32b
     - Run 33
   * - Cells after synthesis
     - 38,433
     - 38,304
     - 39,053
     - 38,944
   * - Setup at the floorplan, before repair
     - -8.5 ps
     - +2.4 ps
     - no endpoint below the 20 ps margin
     - not read
   * - Setup after placement
     - -21.8 ps, TNS -233.8 ps
     - -6.3 ps, TNS -41.8 ps
     - -2.9 ps, TNS -3.7 ps (``xb_ready`` +3.3 ps)
     - -4.4 ps, TNS -61.0 ps (``u_out.out_vc`` into ``xb_flit``)
   * - Setup after the tree, before repair
     - not read
     - -47.9 ps
     - -46.7 ps (``xb_ready`` into ``rp``)
     - -50.3 ps, 884 endpoints below the margin
   * - Setup after the tree
     - -32.3 ps
     - repair diverged (-62 ps at iteration 1,057), stopped
     - -25.4 ps, TNS -2,520 ps at iteration 350 of the repair, when the
       session ended
     - -26.6 ps, TNS -2,330.6 ps after 1,000 iterations
   * - Global route
     - not reached
     - not reached
     - not reached
     - overflow 0; repair at -38.7 ps (TNS -4,826 ps) after 2,010
       iterations, stopped

Read on run 33's tree (``4_cts.odb``, placement parasitics), the misses
split into two groups of about equal depth. ``xb_ready`` into the read
pointers (``u_out.rp``, -26.6 ps) and the queue, where the port budget
counts from the late mean arrival (308.2 ps) and the read pointers are
clocked at 255.4 ps, early derate, 19 ps before the mean at SS. Their
select is ``xb_ready`` or a take chosen in the cycle before, which
synthesis joins in one NOR2 and still folds into the enable logic of the
read pointers (NAND2, AND4, AO32 after the buffer tree). And internal
paths from the output register's route and VC (``u_out.out_route``,
``out_vc``) through the route compares and the move's conditions into the
queue, the kept bits and the read pointers, about 20 gates (-24.7 ps into
``u_out.q_head[0][4]``).

::

   GROUP    14    -26.6  xb_ready -> u_out.rp
   GROUP     1    -24.7  u_out.out_route -> u_out.q_head
   GROUP     4    -23.1  u_out.out_route -> u_out.q_route
   GROUP     5    -21.7  xb_ready -> u_out.q_vc
   GROUP    17    -20.8  u_out.out_route -> u_out.kept_route
   GROUP    81    -17.7  xb_ready -> u_out.xb_flit

Run 33 was stopped once the RTL of c96ccb5 mended the output stage's
remaining idle cycles (Design review, IR-14 and IR-16), since its layout
held the output stage that fails three bench runs. The flow was not
changed for either group.

The mended output stage in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit c96ccb5 mends the idle cycles of IR-14 and IR-16, and every bench
run passes at both levels. ``make signoff TOP_CORES=8`` was started in a
clean clone of 929481d (that output stage, the registered write route and
the kept outcomes) as port run 34, and stopped at the clock tree once
placement read -132.7 ps. Port run 35 built the same RTL without the
``keep`` attributes (commit cffabbe) to placement, and port run 36 added
copies of the write register's head, tail and VC bits for the write
control, apart from the register that drives the macros' pins.

.. list-table:: Placement of the mended output stage, SS, ideal clocks
   :header-rows: 1

   * - Figure
     - Run 33 (a6872d7)
     - Run 34 (929481d)
     - Run 35 (cffabbe)
     - Run 36 (trial)
   * - Cells after synthesis
     - 38,944
     - 40,621
     - 38,800
     - 38,793
   * - Utilization at the floorplan, from the derived width (FLW-0905)
     - 57.0% (derived width 103.680 um)
     - 58.0% (105.408 um)
     - 56.8% (103.248 um)
     - 56.7% (103.248 um)
   * - Setup after placement
     - -4.4 ps, TNS -61.0 ps
     - -132.7 ps, TNS -64,229.7 ps
     - -89.2 ps, TNS -26,989.5 ps
     - -113.7 ps, TNS -26,970.2 ps
   * - Worst group
     - ``u_out.out_vc`` into ``xb_flit``
     - ``u_out.free_vc`` into ``q_tail``
     - ``u_rx.wr_flit`` into ``q_route``
     - ``u_rx.wr_head`` (the copy) into ``q_head``

With the kept outcomes, synthesis keeps two copies of the new move logic,
which costs 1,821 cells and 43 ps, so they were removed (cffabbe). The
worst paths of runs 35 and 36 start at the written flit's head bit and run
through about 25 gates: the written flit's eligibility and the doubt, lock
and room terms of the mended move, the arbitration and the read VC, and the
next state of the queue. In run 35 the head bit reaches its first gate
after 174 ps of wire and buffers from the write register, which also drives
the macros' data pins. In run 36 the copy of the bit still spends 204 ps
in four fanout buffers, and placement is no better, so the copy was not
kept and the cause is the depth and fanout of the write-side terms
themselves.

::

   GROUP    28    -89.2  u_rx.wr_flit -> u_out.q_route       (run 35)
   GROUP    40    -88.2  u_rx.wr_flit -> u_out.rp
   GROUP     8    -86.6  u_vcbuf.wp -> u_out.rp
   GROUP    46    -86.0  u_rx.wr_flit -> u_out.kept_route
   GROUP     4   -113.7  u_rx.wr_head -> u_out.q_head        (run 36)
   GROUP     4   -112.0  u_out.rp -> u_out.kept_route
   GROUP     7   -107.4  u_out.q_route -> u_out.kept_route

The mended output stage is therefore not laid out: placement misses
909 ps by about 90 ps, where a6872d7 missed by 4 ps and lost about 25 ps
more after the tree. The layouts of record stay those of c069adb.

Held at 101.52 um, the mended partition starts placement at 57.0% (the
floorplan check of CI at f70c2c6: "utilization 57.0% at the floorplan
(target 56% +- 1.0)", FAIL), so from commit cc87a6e the flow derives the
width again, 103.248 um for cffabbe, and the die-area goal of 13,651 um2
is missed by that width (13,883 um2) until the output stage shrinks.

Shorter paths in the mended output stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A series of changes to cffabbe, each passing the bench at both levels, was
placed at the derived width in a work clone and landed as commits 257b222
to 46fdd8d. The store decision
is registered a cycle early from the delay line's fourth stage, with only
the full flag left for the write cycle. The arbitration reads registered
copies of the write head and tail. Whether each read pointer differs from
its write pointer, the incremented pointers and each entry's compare with
its VC's write pointer are kept in registers. The last step forms the
pointer increments ahead of the read-grant and step selects. Coverage and
mutants of 46fdd8d pass at both levels (partition 28 of 30 and 17 of 20,
top 29 of 30 and 17 of 20). The last row is placement in ``make signoff``
at 46fdd8d (port run 37, below), the rows above it are placement runs of
the work clone.

.. list-table:: Placement of the trial, SS, ideal clocks
   :header-rows: 1

   * - Step
     - Cells after synthesis
     - Setup after placement
   * - cffabbe (port run 35)
     - 38,800
     - -89.2 ps, TNS -26,989.5 ps
   * - store decision a cycle early, head and tail copies
     - 39,415
     - -80.2 ps, TNS -21,701 ps
   * - pointer compares and increments in registers
     - 40,944
     - -36.9 ps, TNS -9,058 ps
   * - each entry's pointer compare carried with it
     - 40,878
     - -20.8 ps, TNS -1,255 ps (``u_out.q_vc`` into ``follows``;
       ``xb_ready`` -18.0 ps)
   * - increments ahead of the late selects (46fdd8d, port run 37)
     - 41,502
     - -28.5 ps, TNS -4,602 ps (``write_route`` into ``after_ptr``;
       ``xb_ready`` -20.6 ps), at the derived width of 106.704 um

The restructured output stage in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff FLOW_CORES=8 TOP_CORES=8`` was started in a work clone at
46fdd8d (port run 37) and stopped in the repair after global route, since
timing moved away from closure at each stage. Global route itself ended
without overflow.

.. list-table:: Port run 37, SS
   :header-rows: 1

   * - Stage
     - Setup
     - Worst group
   * - Placement, ideal clocks
     - -28.5 ps, TNS -4,602 ps
     - ``write_route`` into ``u_out.after_ptr``
   * - Clock tree, after its repair
     - -54.8 ps, TNS -8,633 ps
     - ``xb_ready`` into ``u_out.rp``
   * - Repair after global route, iteration 230
     - -67.6 ps, TNS -12,828 ps
     - ``u_out.rp``, ``u_out.after_ptr``

The clock tree stage's setup repair started at -213.6 ps (the enable of a
slot's clock gate), reached -33.4 ps by iteration 850 and ended at
-54.8 ps after iteration 1,580. After the tree every one of the worst
groups starts at ``xb_ready``::

   GROUP    23    -54.8  xb_ready -> u_out.rp
   GROUP     6    -51.0  xb_ready -> u_out.kept_tail
   GROUP     7    -47.3  xb_ready -> u_out.kept_head
   GROUP    21    -43.9  xb_ready -> u_out.kept_route
   GROUP     5    -39.7  write_route -> u_vcbuf.read_address_q
   GROUP    27    -39.3  xb_ready -> u_out.after_ptr

The RTL forms both outcomes of a cycle from registers and lets
``xb_ready`` select between them last, but synthesis merges that select
into the next-state logic and the flops' enables. The worst path runs
290 ps from the pin to ``u_out.rp[0][9]``: an input buffer, a NOR2, three
fanout buffers with 26 ps of wire, then NAND2, NOR2, AND2, AO32 and AO221.
The register is clocked at about 282 ps, 15 ps before the tree's mean of
297 ps (spread 46.2 ps, every port register within 30 ps of the mean), so
the 5% OCV on either side of the input budget costs about 30 ps more. A
two-input select behind the fanout buffers would take about 100 to 120 ps,
which is what the next change to the output stage's register stage aims
at.

The xb_ready select behind a kept boundary (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

To keep synthesis from merging the ``xb_ready`` select into the logic,
every register that ``xb_ready`` chooses was loaded from a small select
module marked ``keep_hierarchy`` (16 instances), with the reset folded
into both outcomes and the ``moves`` and ``free_valid`` updates written as
two outcomes. The bench gave the same results at both levels. This was
placed in a work clone on the RTL of 5e5058a and not landed.

.. list-table:: Placement with the kept select, SS, ideal clocks
   :header-rows: 1

   * - Figure
     - 46fdd8d (port run 37)
     - Kept select (trial)
   * - Cells after synthesis
     - 41,502
     - 42,977
   * - Derived width
     - 106.704 um
     - 108.864 um
   * - Setup after placement
     - -28.5 ps, TNS -4,602 ps
     - -66.1 ps, TNS -17,050 ps
   * - Worst ``xb_ready`` group
     - -20.6 ps into ``xb_flit``
     - +15.7 ps

Each selected bit maps to an AND2 and an AO21 (about 49 ps), with a NOR2
for the reset in front, and the register-to-register paths that reach
the select late now miss by more: ``u_out.out_vc`` into the queue's next
pointer -64.4 ps and into ``xb_flit`` -53.8 ps on 128 endpoints. With
positive slack the resizer left ``xb_ready``'s own fanout weak (a BUFx2
driving 21 loads), so the pin still takes about 280 ps to the registers'
D pins. The clock tree was not run. The select belongs only on registers
whose two outcomes differ, without the reset in its legs.

The mend of IR-17 in the flow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit 90330c7 keeps a VC from being read while one of its queued heads
stands behind a partner head that locks it out when taken, and lets the
refused VC read the refused flit again when a move drops it (Design
review, IR-17). It was placed and given its clock tree in a work clone
with 8 threads (port run 38), at the same derived width as port run 37.

.. list-table:: Port runs 37 and 38, SS
   :header-rows: 1

   * - Stage
     - Run 37 (46fdd8d)
     - Run 38 (90330c7)
   * - Cells after synthesis
     - 41,502
     - 41,440
   * - Placement
     - -28.5 ps, TNS -4,602 ps
     - -48.3 ps, TNS -11,716 ps
   * - Clock tree, after its repair
     - -54.8 ps, TNS -8,633 ps
     - -107.3 ps, TNS -29,390 ps
   * - Worst group after the tree
     - ``xb_ready`` into ``u_out.rp``
     - ``write_route`` into ``u_out.kept_route``

The refused VC's read pointer now depends on ``park_drop``, which compares
the queue entries' routes with the route written in the same cycle, so the
three worst paths after the tree start at ``write_route[1]`` and end in
``kept_route``, ``arb_last`` and ``after_ptr`` (-107.3, -106.3 and
-105.5 ps). The tree's repair read -64.4 ps at iteration 770 and -104.2 ps at
iteration 1,182, and ended at -106.2 ps, -107.3 ps in the stage's
report. Insertion delay was 306.0 ps on
average with a spread of 49.9 ps, and every port register lay within
30 ps of the mean.

The write route's compares in registers (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change to 90330c7 in a work clone keeps the compares of the output route, the queued routes
and the held routes with ``write_route`` in registers (``out_write``,
``q_write``, ``held_write``). Each is formed a cycle early against both
routes that the decision can load into ``write_route``, the fixed and the
Valiant one, and ``next_valiant`` selects between them last, so the
decision loop gains one 2:1 select and no compare. The bench passes at
both levels and ``make xreset`` passes. It was placed in the work clone
with 4 threads (port run 39).

.. list-table:: Port runs 38 and 39, SS
   :header-rows: 1

   * - Figure
     - Run 38 (90330c7)
     - Run 39 (trial)
   * - Cells after synthesis
     - 41,440
     - 42,284
   * - Derived die width
     - 106.704 um
     - 108.000 um (14,522 um2)
   * - Placement
     - -48.3 ps, TNS -11,716 ps
     - -36.4 ps, TNS -4,958 ps

No group starts at ``write_route`` after placement. The worst run from
``u_out.out_vc`` and ``out_route`` into ``arb_last`` (-36.4 ps),
``pending`` (-33.3 ps) and ``u_vcbuf.read_address_q`` (-33.2 ps). New
groups end in ``write_route`` (-23.6 ps) and in ``q_write`` and
``held_write`` (-13.8 ps), all from ``u_route.s4_level_row`` through the
decision.

Coverage passes at both levels, but the partition's mutants fall to 25 of
30 against the bar of 26 (CI run on a clean clone of the change, stopped
after the check): the draw on the new RTL adds a survivor, a candidate's
load into a skid slot stuck at 1 in ``next_q_load``, to those of 90330c7.
The clock tree stage started its repair at -147.7 ps and was stopped at
iteration 920 at -58.7 ps (best -57.7 ps at iteration 910), where port run
38 ended at -107.3 ps. The new survivor holds the compare of a landing
read's minimal route with the written route at 1, which holds a written
head back one cycle or lets it be read beside a partner head on its route.
A directed test of Valiant heads near a take (the shapes of ``take_near``
with every head sent through one intermediate port) passed on the mutant
as on the RTL, so no rule at the ports is yet shown to break, and the
change stays out of main until a test catches one more mutant.

The move's read and the registered compares, landed (port runs 40 and 41)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seeds 301 to 1,820 of ``idle_cycles``, run against the partition's mutant
24 of the trial above, failed on seeds 531, 851 and 1602 on the mutant, on
the trial's RTL and on 90330c7 alike: a new defect (Design review, IR-18),
not the mutant. Its mend makes the refused VC eligible in its move whatever
``doubt`` says of the head at its read pointer. The registered compares
(cfc2ddf) and the mend (fe562d4) land together, with the partition's
mutant score under its bar as a listed miss.

The mend was first written as a mask of ``doubt`` inside ``eligible``. In
``make signoff`` at 10 threads (port run 40, work clone) that RTL placed at
-120.0 ps (TNS -38,226 ps, ``u_out.out_vc`` into ``u_out.q_ptr[4]``), the
route decision at -110.1 ps, and its bounded repair after the tree ended
at -135.8 ps (TNS -22,184 ps); the run was stopped in global routing.
Three placements in work clones with 4 or 6 threads, from the same flow,
then read:

.. list-table:: Placement, SS
   :header-rows: 1

   * - RTL
     - Setup, TNS
   * - the trial alone (cfc2ddf), 6 threads
     - -36.4 ps, -4,958 ps, the same figures as port run 39 at 4 threads
   * - the mend as one OR after the other terms of ``eligible`` (fe562d4)
     - -40.9 ps, -8,311 ps
   * - the mend as a mask inside ``doubt``
     - -46.5 ps, -13,617 ps

The three forms of the mend are the same function (the refused VC's move
read already makes it ``crowded_eligible``, its ``trailing`` is 0 and its
doomed term is waived while a move is armed), so the spread is synthesis's.
Placement repeats exactly at 4 and 6 threads. Port run 41 is ``make
signoff FLOW_CORES=12 TOP_CORES=12 PORT_ECO_CORES=8`` in a work clone of
fe562d4's flow, from the clock tree on, on the placement of the second row.

Port run 41 in the flow's timing, SS:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, TNS
     - Notes
   * - placement
     - -40.9 ps, -8,311 ps
     - 41,931 cells after synthesis, width 107.568 um
   * - clock tree
     - -65.8 ps, -15,814 ps
     - the repair, bounded at 300 iterations, took 21 minutes from -120.7 ps
       (clock gate enables of the slot registers, whose gates are clocked
       about 110 ps before their registers); hold at FF +9.3 ps
   * - global route
     - -119.0 ps, -31,560 ps
     - overflow 0; the repair, bounded at 200 iterations, took 22 minutes
       and ended at -119.1 ps on ``xb_ready`` into ``u_out.xb_flit``
   * - detailed route
     - -102.6 ps, -24,867 ps
     - 24 minutes at 12 threads, 0 router violations; hold at FF +4.5 ps
   * - round eco1
     - -105.9 ps, -20,053 ps
     - Vt swaps
   * - round eco7
     - -96.8 ps, -17,390 ps
     - one clock buffer of another Vt brings every port register within
       30 ps of the mean (27.9 ps); hold +14.1 ps at SS, +4.6 ps at FF

The worst path runs from ``xb_ready`` (560 ps after the mean clock) through
four cells to a BUFx16f that drives 18 of ``u_out.xb_flit``'s selects over
56.6 fF; its far load is reached 220.8 ps later, almost all of it wire.
Round eco2 split that net (a second BUFx16f for 9 of its 18 loads), but its
detailed route left 108 violations on 35 nets and did not converge in four
attempts over an hour, so it was stopped, and the run was taken on from
eco1 with the rounds eco1 and eco7 alone (``PORT_ECO_ROUNDS`` on the command
line). Rounds eco3 to eco6 were not run: they mend a few ps of setup or
hold, and the run misses setup by about 100 ps.

The steps of the ``make signoff`` that ended: ``kit``, ``xreset``,
``port-handoff``, ``signoff-floorplan``, ``clock-skew`` (-17.0 to +27.9 ps
at SS, 0 port registers outside 30 ps) and ``signoff-scan-shift`` (8
chains, 1,974 shift cycles) pass. ``signoff-run-ipg_port`` ends SIGNOFF
FAIL with 19 checks passing: drc (36 of 154 windows, 0 violations), lvs,
routing, equiv, rtl, structure, crossings, placement, macros, grid,
corners, parasitics, sdc, constrained, exceptions, size, design, bench,
coverage, and gatesim (all twelve runs on the synthesized and the final
netlist), power (81.26 mW at TT, 61.95 mW of it in the macros) and ir
(0.450% VDD, 0.361% VSS), whose pending rows for the partition then go.
It fails slack (-103.7 ps at SS, 435 of 12,293 endpoints, TNS -19.79 ns;
-42.0 ps at TT, -17.4 ps at FF), clocks (slew 70.6 ps at TT against 60 ps
on 14 clock pins of ``u_rx.wr_flit``), electrical (slew of 327 to 363 ps
against 320 ps on 6 to 8 inputs of cloned cells) and goals (die area
14,464 um2 against 13,651 um2); with the pending rows of those items the
same checks read OPEN. The top N21, built on the run's views, placed at
+21.9 ps, read -59.6 ps after the trunk and -66.4 ps at global route with
overflow 0 (``xb_ready[4]`` into ``u_port4`` on the partition's view),
and was stopped in the first optimization iteration of its detailed
route, with 10,296 router violations after the first pass and 1,848 at
90% of that iteration, since it could not reach sign-off in the session.

The read with no cover to read (port run 42, top N22)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two cases of a cycle lost after refusals that keep the offer (Design
review, IR-19) became the directed tests ``refused_cover`` and
``eighth_take``. On RTL fe562d4 each idles one cycle on every port (port
0 traced). The first mend tried, a refusal that drops the landing partner
flit in place of any read of the refused VC, broke the move after eight
refusals in ``give_way``, ``workload`` and two other runs, since that
landing flit was the only cover for a move; with the condition that a flit
of another VC stays queued ahead of it, and with the refused VC's read
when no other VC may be read, all twelve runs pass (commit 5a30764). CI on
a clean clone of 92d5eba passed in 34.7 minutes: bench 15 of 15 items at
both levels, coverage 100%, mutants the same draw and survivors as on
fe562d4 (partition 25 of 30, top 28 of 30).

Port run 42 is ``make signoff FLOW_CORES=10 TOP_CORES=10 PORT_ECO_CORES=8
SIGNOFF_JOBS=3`` with ``PORT_ECO_ROUNDS`` = eco1 and eco7, in a work clone
of 5a30764 on a new machine (no stage kept from earlier runs). The flow of
4e79c62 on RTL fe562d4, run in another work clone on the same machine,
repeated port run 41 exactly to global route (-40.9, -65.8 and -119.0 ps).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, TNS
     - Notes
   * - synthesis
     - no timing report
     - 42,611 cells (41,931 in port run 41), derived width 108.432 um
   * - placement
     - -55.3 ps, -11,131 ps
     - worst ``u_out.pending[1][2]``, register to register through the read
       grant; ``xb_ready`` groups at -27.7 ps
   * - clock tree
     - -81.0 ps, -19,160 ps
     - repair bounded at 300 iterations, 33 minutes at 10 threads
   * - global route
     - stopped
     - GRT-0116 after 49 minutes: 151 gcells over capacity (93 on M2, 47 on
       M4, 11 on M5)

The overflow lies at the east flit column (x 26.8 to 35.3 um): in the rows
south of it, where the read data meets the ``xb_flit`` registers, in the
rows north of it, where the write data comes down from the receive stage,
and over its banks, where four single nets cross M2 or M4 gcells that the
macros leave without capacity, since the corridors between the banks are
full. A probe of the same database with 20 congestion iterations left 106
gcells. A trial that gives M2 and M4 an adjustment of 0.10 in place of 0.25
over the column's ends and corridors was still removing overflow after 55
minutes and was stopped; it is not in the flow. The partition of 5a30764 is
therefore not routed or signed off, and synthesis of this RTL placed 14 ps
worse than that of fe562d4 for the two changed selects.

Top N22 was built in a second work clone on provisional views written
from port run 42's clock tree database (``make port-views
VIEW_STAGE=4_cts``), with ``make top-route TOP_CORES=4``: placed +38.8 ps,
-33.1 ps after the trunk, -40.5 ps at global route with overflow 0 (TNS
-311.7 ps, hold +20.0 ps at FF), and routed with 0 router violations.
Without the partition's final views it is neither finished nor signed off.

The area script of ABC (trial)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``ABC_AREA = 1`` the flow maps with ABC's ``map`` under the clock
period in place of the speed script. On RTL 90330c7 in a work clone with
4 threads, synthesis gave 41,599 cells and 5,055.0 um2 of cell area
(41,440 and 5,148.4 um2 with the speed script) and a derived width of
105.840 um, but placement read -185.3 ps (TNS -74,170 ps), with the route
decision loop at -104.4 ps, against -48.3 ps with the speed script (port
run 38). The speed script stays.

A second try on RTL 90330c7 (work clone, 4 threads) put only ``rp``,
``pending``, ``after_ptr``, ``follows``, ``held`` and ``kept_*`` behind
the kept select, with the reset applied after it as the flops' synchronous
reset. A SAT proof from any register state found every one of the 192 bits
able to differ between the two outcomes, so all stayed on the select.
Synthesis gave 42,026 cells and a width of 107.568 um. The ``xb_ready``
groups met at placement (+8.5 to +15.5 ps), but setup fell from -48.3 ps
(port run 38) to -85.7 ps, TNS -26,312 ps: the late paths from
``u_out.out_route`` and ``out_vc`` now end in an AO21 (24.0 ps) and the
reset's AND2 (18.5 ps) that synthesis can no longer fold into the logic
before them. The clock tree was not run, and neither try was kept.

The read after a take at the third offer (port runs 43 and 44)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The floorplan of 881eb65 thins the rows at both ends of the east flit
column and at its corridors' east mouths to 40%, against the 151 gcells
over capacity of port run 42. Port run 43, ``make port-handoff
FLOW_CORES=11 PORT_ECO_CORES=8`` in a work clone of 5a30764 with that
floorplan on a new machine, placed at -59.2 ps (TNS -12,896 ps, 46,082
cells, 58.4% at the derived width of 108.432 um). A probe global route of
that placement (no clock nets, 40 congestion iterations) reached overflow 0
in about 2 minutes, where the same probe on port run 42's floorplan left 2
gcells on M4 after about 7 minutes. Port run 43 was stopped as its clock
tree began, to lay out the mend of Design review IR-20 in its place.

The mend (fc3593d) starts the round robin at the refused VC while it is
exempt and no other VC could be read. The new case ``third_take`` fails on
RTL 5a30764 at both levels (an idle cycle in cycle 15 of the case on every
port) and passes with the mend; all twelve runs pass at both levels, and
CI on a clean clone of eeadf76 passed in 49.8 minutes (bench 15 of 15
items and coverage 100% at both levels; mutants: partition 25 of 30 and
17 of 20 in control, the same draw and survivors as on 5a30764; top 28 of
30 and 16 of 20, mutant 92, ``q_tail[e]`` inverted in ``move_yields``,
now a survivor at the top).

Port run 44 is the same flow on RTL fc3593d in the same work clone (the
content of eeadf76), 11 threads, rounds eco1 and eco7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, TNS
     - Notes
   * - synthesis
     - no timing report
     - 42,270 cells, derived width 108.000 um
   * - placement
     - -73.1 ps, -17,446 ps
     - 45,315 cells, 58.1%; worst ``u_out.q_write[0][4]``; before the
       repair ``u_out.out_route`` through the partner route compare, the
       eligibility and the read grant into ``u_out.follows[0][0]`` read
       -131.1 ps over 24 cells; ``xb_ready`` groups -31.9 ps
   * - clock tree
     - -91.0 ps, -25,568 ps
     - 53 minutes; hold +9.8 ps at FF
   * - global route
     - -129.3 ps, -39,768 ps
     - overflow 0 after 7 congestion iterations, 31 minutes; 371,417 um;
       hold -1.0 ps at FF before the final repair; ``xb_ready`` groups
       -64.4 ps
   * - detailed route
     - -123.5 ps
     - 0 router violations after 50 minutes; hold +1.3 ps at FF; 49,298
       cells, 61.3%, SLVT 19.5%
   * - rounds eco1 and eco7
     - -84.9 ps (flow's timing)
     - eco1: 1,110 cells of another Vt in six setup passes, 2 slew
       drivers swapped; eco7: no clock buffer swapped
   * - sign-off
     - -84.9 ps at SS, TNS -20.22 ns
     - 433 of 12,293 endpoints, worst ``u_out.q_route[4][2]`` into
       ``u_out.q_ptr[4][2]``; +28.2 ps at TT, +45.5 ps at FF; hold +3.6 ps
       at FF. SIGNOFF FAIL only on the pending rows of clocks and
       electrical, under which nothing failed (clock slew 59.7 ps against
       60 ps; they are removed); open on slack, goals (die 14,522 um2
       against 13,651 um2), mutants (25 of 30) and record. 22 checks pass,
       DRC, LVS, routing, equivalence, gate-level simulation (twelve runs
       on both netlists), power (81.59 mW at TT) and IR drop (0.350%)
       among them. Port skew 27.6 ps; own skew step -20.0 to +26.3 ps at
       SS over 1,153 port registers; scan shift 8 chains, 1,974 cycles.

Top N23 on port run 44's final views followed in the same ``make
signoff`` (10 threads): placed at +43.3 ps, -2.5 ps after the clock trunk,
-3.7 ps at global route with overflow 0 (hold +6.9 ps at FF), and routed
with 0 router violations after 2 hours 8 minutes (12,611 after the first
pass, 626 after the second iteration). Routed, the flow's timing read
-124.8 ps at SS and hold -0.8 ps at FF before the top's ECO round (top N18
read -127.4 ps there, and -18.9 ps at sign-off after its round). The run
was stopped in round eco1 when the session ended, so the top is neither
finished nor signed off, and no top view, flat timing or top netlist
simulation of RTL fc3593d exists.
