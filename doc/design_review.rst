==========================
Ventnor-AGU design review
==========================

The plan was reviewed before any design work by engineers who had no part in it.
They worked concrete cases through it and reported only faults that they could
show. The first table keeps those findings. A second review of the revised
replay pipeline found the cases in the second table, and the third table keeps
the design faults that verification found later. The fourth table keeps the
review of the architecture as changed after verification. Later tables keep the
reviews of the functional ECO plan, of the spare-cell plan and of release 1.0.

The Result column names the run that covers each finding. The testbench runs
are the eleven ``test=`` runs of ``tb/ventnor_agu_tb.sv``, and all of them pass
at ``RQ_DEPTH`` 16 on commit 6127fec. The protocol models are run by
``model/murphi/run.sh``, the reference model by ``python3 model/load_rate.py``
and the load-rate test by ``tests/load_rate/run.sh``. Timing and layout
findings name the runs in runs/.

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - ID
     - Severity
     - Failing case
     - Fix in this design
     - Test or run
     - Result
   * - R1
     - high
     - Stage B with the operand select in it came to about 1,076 ps of 1,111,
       and 1.35 ns with the valid read. Stage A with add, hash, compare and
       encode after the macro came to about 1,153 ps.
     - The operand select moved into the transfer cycle. Stage B adds and sends
       the predicted set to the macros. Stage A is access, compare and encode,
       with the hash formed in parallel.
     - Placed timing at SS with scan, clock gates, OCV and uncertainty, worst
       path of each stage, in runs/
     - P4 meets setup at +4.2 ps with ideal clocks, worst paths in the stage-B
       adders. After the tree (P5) +1.2 ps. Routed, the sign-off misses by
       14.1 ps on 10 endpoints, all from the issue operands into the stage-B
       adder registers (P10). P20 C misses by 34.9 ps on 32 endpoints of the
       same paths, with several drivers at their smallest size. P21 B, whose
       global route repairs setup a second time after its reroute, meets
       setup in its whole sign-off run at +2.0 ps, the worst path again from
       an issue operand into a stage-B adder register. Closed by run P21 B.
       P22, the signed-off base, meets it at +1.8 ps in its whole and its
       release sign-off runs, and the ECO revision (ECO B on P22) at
       +0.5 ps on the same path; one ``make signoff`` from a clean
       checkout (P23) rebuilt both byte for byte and passed.
   * - R2
     - high
     - An early macro clock tap shrank to about 28 ps at FF and no longer
       covered the 50 ps macro hold plus 8 ps uncertainty.
     - Macros hang on the register tree at its mean arrival. Hold is met with
       logic and hold cells.
     - Hold at FF and SS after clock tree synthesis, macro input pins listed,
       in runs/
     - P5 meets hold at FF (+2.0 ps) with the macros at the register tree's
       mean arrival (339.5 to 354.1 ps against 347.0). Routed, the sign-off
       (P10) passes hold at SS and misses it at FF by 7.9 ps on 49 endpoints,
       the worst on scan inputs in the way-miss FIFO, none reported at a
       macro pin. The 1,136 macro input pins of the P14 final database are
       listed by ``make macro-hold`` (runs/excerpts): the worst is +8.1 ps at
       FF (``wen_in`` of ``load[1]``'s high-ways macro), and every other macro
       is at +13.4 ps or more. Closed for the macro pins. On P20 C the
       worst macro input pin is at +12.1 ps (runs/excerpts), and its whole
       sign-off run meets hold at every corner in both modes. On P22, the
       signed-off base, the worst is +12.0 ps (``wmask_in[29]`` of
       ``load[0]``'s low-ways macro) and on the ECO revision +11.9 ps on the
       same pin (runs/excerpts); P23's ``make signoff`` gave +12.0 ps again
       on the base.
   * - R3
     - high
     - A load held in stage B by a freeze used a newer result-bus value than
       its ``src`` named and went to a wrong address.
     - Operands are selected in the transfer cycle and held stages carry
       selected operands. Result capture is never frozen, since nothing reads
       it later.
     - ``test=freeze_bypass``
     - ``test=freeze_bypass`` passes
   * - R4
     - high
     - ``ready`` was still high in the first frozen cycle, and a transfer at
       the next edge landed in a held register and was lost.
     - One-entry skid register on each link.
     - ``test=random``, ``test=freeze_bypass``,
       ``model/murphi/replay_pipeline.m``
     - ``test=random`` (seeds 1 and 2) and ``test=freeze_bypass`` pass. The
       pipeline model passes (5.2 million states).
   * - R5
     - high
     - At depth 16 the reserve for unverified loads left too little room, and
       the models gave 3.1 to 3.2 loads per cycle, below 3.0 with a few carry
       mispredicts. Loads awaiting reports had no counted store.
     - Verify places and a way-miss FIFO hold loads awaiting reports. The queue
       counts only its own entries.
     - ``model/load_rate.py``, ``tests/load_rate/run.sh``, ``test=workload``
     - Model 3.462 loads a cycle at 16, 32 and 48 with no frozen cycles.
       ``run.sh`` 3.460 at 16 and 48. ``test=workload`` 3.460.
   * - R6
     - high
     - After a flush, hash change or reset on a warm cache, with the pipelines
       frozen and every lane full, no bubble could reach the head and the
       freeze never cleared.
     - The table learns from reports. In a frozen cycle the head leaves on
       lane 0, a way-unknown head as a probe. One verify place is kept for
       the head.
     - ``model/murphi/replay_pipeline.m``, ``replay_messages.m``,
       ``test=flush_hash``, ``test=reset_core``
     - Both models pass (5.2 and 4.1 million states). ``test=flush_hash``
       and ``test=reset_core`` pass.
   * - R7
     - high
     - A carry mispredict took two trips through the single re-entry slot,
       which capped carry mispredicts at about 9% at 3.0 loads per cycle.
     - A way-unknown head takes a bubble and its copy reads the true set, so a
       carry mispredict costs one trip. The workload states its rate and the
       model gives the rate where 3.0 stops holding.
     - ``model/load_rate.py``, ``test=workload``
     - Model holds 3.0 up to a carry fraction of 5.0% at 16 and 5.4% at 48.
       ``test=workload`` passes at 2%.
   * - R8
     - high
     - A faulting load that was also a carry mispredict, or whose report said
       present, was replayed without its fault flags and left as a clean load.
     - A fault load skips the carry check and arbitration, leaves once with its
       flags and is never replayed. Its report is ignored.
     - ``test=fault_carry``
     - ``test=fault_carry`` passes
   * - R9
     - medium
     - With the valid bits cleared and no refills, resident lines were never
       predicted again.
     - Learning writes from way-miss reports, as for R6.
     - ``test=flush_hash``, load rate measured after the flush
     - ``test=flush_hash`` passes. Model back within 5% 1,900 cycles after
       a flush.
   * - R10
     - medium
     - 1,100 north pins at one pin every four M5 tracks needed 211 um on a
       191 um edge.
     - North pins alternate between M5 and M3, 542 on each.
     - ``scripts/check_floorplan.tcl``, pin placement in the floorplan run
     - Passes on P4 and in CI, north pins alternate M5 and M3

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 35 35 17 8

   * - ID
     - Failing case
     - Fix or outcome
     - Test or run
     - Result
   * - S1
     - A load with ``src`` naming a result bus was refused for a cycle. The bus
       carried a new value meanwhile, and the load took it, not the value the
       scheduler meant.
     - ``src`` is resolved for the transfer cycle, so the scheduler knows which
       value it gets and changes ``src`` while ``ready`` is low. The capture is
       never frozen.
     - ``test=freeze_bypass``, ``test=random``
     - Both bench runs pass
   * - S2
     - A replay copy already in stage B, A or R left again after the head had
       left on lane 0 during a freeze, so one load left twice.
     - The copy is cancelled at the edge at which the head leaves during a
       freeze.
     - ``model/murphi/replay_pipeline.m``, ``test=freeze_bypass``
     - Pipeline model and ``test=freeze_bypass`` pass
   * - S3
     - An abstract with OBS on the reserved M7 tracks would stop the core from
       routing its load-result buses over the block.
     - The LEF puts OBS on the block's own M7 tracks and leaves the reserved
       tracks free.
     - ``scripts/check_targets.py --lef`` on the abstract that ``make views``
       writes, held to a good and a bad case by ``tests/targets/run.sh``
     - On the P9 layout, 1,072 OBS stripes on M7, no reserved track under
       them, every M7 wire of the block under one
   * - S4
     - A learning write suppressed a lookup of its set, that lookup's report
       made another learning write, and one hot set kept colliding.
     - A suppressed lookup makes no learning write.
     - ``test=collide``, single-set figure of ``model/load_rate.py``
     - ``test=collide`` passes. Model set-5 loop 3.44 loads a cycle, 3.09
       without the rule.
   * - S5
     - With replays re-entering only at stage B, the oldest entry could not
       lose arbitration on consecutive cycles, so the starvation ECO's counter
       could never reach eight.
     - A way-known head asks at stage R every running cycle with the lowest
       priority, so it can lose on consecutive cycles and the ECO's mask can
       free a lane for it.
     - ``test=directed``, ``test=collide``
     - Both bench runs pass. The counter itself comes with the ECO.
   * - S6
     - Thirteen verify places froze the pipeline at full rate, because
       registered reports keep up to 16 loads waiting.
     - ``VB_DEPTH`` is 21 counted places: 16 awaiting, 4 for the next
       departures and 1 for the head.
     - ``model/load_rate.py``, ``tests/load_rate/run.sh``, ``test=workload``
     - Model shows no frozen cycle at 16, 32 or 48. ``run.sh`` and
       ``test=workload`` 3.460.

Found in verification
=====================

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix in this design
     - Test or run
     - Result
   * - V1
     - high
     - With bubbles taken only for a way-unknown head, the reference model gave
       21% frozen cycles and 3.1 loads a cycle on the load-rate workload. A
       way-known head could leave only on the lane of a bank loser or a carry
       mispredict, and there were too few of those to drain the queue.
     - A bubble is scheduled in every running cycle in which the queue holds
       more entries than there are bubbles pending. A slot with no copy reaches
       stage R as a free lane for the head.
     - ``model/load_rate.py``, ``tests/load_rate/run.sh``, ``test=workload``
     - Model 3.462 with no frozen cycles. Bench 3.460.
   * - V2
     - high
     - With bubbles in consecutive cycles, the head copy was offered to the
       port named by the bubble pointer, which had already moved on. No port
       took the copy, and 28 loads were left in the queue after traffic
       ended.
     - The copy is offered to every port and only the port whose bubble it is
       takes it. The pointer advances with each bubble scheduled.
     - Drain check at the end of every testbench run
     - All eleven bench runs pass

Review of the changed architecture
==================================

The changes after verification (bubbles from the count, the head asking at stage
R, replay copies and their cancel, 21 verify places with registered reports, the
suppression rule, the operand select in the transfer cycle, freeze and skid, and
register and reset timing) were reviewed in the same way. Reviewers with no part
in the change read only the requirements, Ventnor-AGU specification and
Ventnor-AGU interface, worked cases cycle by cycle, and reported only faults
they could show. They checked and found sound the queue and verify bounds, the
bound q + a + m <= 32 at ``RQ_DEPTH`` 16 that rules out a deadlock on a full
queue, the bubble count and the copy cancel, the suppression timing, the counter
timing example, and the pin counts and figures of the worked example.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Test or run
     - Result
   * - C1
     - medium
     - A way-known head waited without bound while single loads to its bank
       (a polling loop) kept winning. Lanes always win over the head, the
       queue held one entry and nothing froze.
     - A limit of the base revision, stated at the ports. The second
       functional ECO bounds the wait, and the specification defines the loss
       that its counter counts.
     - Bench case of the second ECO with a polling loop on the head's bank
     - ``test=starve`` passes on the RTL with both ECOs (``make function-eco``):
       the head leaves 13 cycles after its transfer and every ninth poll is
       held once. The base revision keeps the limit.
   * - C2
     - medium
     - The ports did not say what ``predict_enable`` = 0 does to replays. A
       way-known head still leaves with hit 1, so a load to a present line
       leaves twice and the rate falls to about one load a cycle.
     - Stated at the ports, with the rate measured by the testbench.
     - ``test=directed`` for both trips of one load, ``test=flush_hash`` for
       the rate with prediction off
     - Both pass, 0.930 loads a cycle with prediction off
   * - C3
     - medium
     - Reports and fills presented around ``rst_n`` had no stated outcome.
     - The rule is stated with its sampling edge. Reset drops every load that
       waits for a report and its report is ignored, and a fill is lost when
       either of its edges samples ``rst_n`` low.
     - ``test=reset_core``, with a fill in every cycle around a two-cycle
       reset and reports of dropped loads in the reset cycles
     - ``test=reset_core`` passes
   * - C4
     - low
     - A way-miss report or fill with way 12 to 15 had no stated outcome for
       the replayed load.
     - Ways 0 to 11 are a requirement on the cache. The block's response to an
       illegal way is stated as well.
     - ``test=directed``, a fill with way 13 and a report of way 14
     - ``test=directed`` passes
   * - C5
     - low
     - Counted from the transfer cycle *t*, the five-cycle limit allows cycle
       *t+5* at the strictest reading, so the stated reserve of two stages
       held only when counting from the transfer edge.
     - Both readings are stated and the stricter one is kept, a reserve of one
       stage.
     - ``test=directed``, which checks that a load alone leaves four cycles
       after its transfer
     - ``test=directed`` passes
   * - C6
     - low
     - Reserved ``src`` codes 13 to 15 were "taken as 0", which could mean
       source 0 or a zero operand.
     - Stated once, at the ports. They select the register-read operand, as 0
       does.
     - ``test=directed``, codes 13 to 15
     - ``test=directed`` passes
   * - C7
     - low
     - The block claimed the whole 3% IR-drop limit, although the core grid's
       drop adds to its own.
     - The block takes 2% (12.6 mV at 0.63 V) and the core grid 1%. The
       block's sign-off holds its own drop to 2%.
     - Static IR drop in sign-off, held to 2% by ``scripts/check_targets.py``
     - P11 and P14: 1.41% on VDD and 1.42% on VSS at TT, within the 2% share

Review of the functional ECO plan
=================================

The change plan of the two functional ECOs (Functional ECOs: change plan) was
reviewed before any patch was written, against Ventnor-AGU specification,
Ventnor-AGU interface and the RTL signals that it names. The revised set was
worked for the plan's loads A to F and for loads with a negative index or
displacement, across the wrap from set 63 to set 0 and with a borrow from the
line below. The mask was worked cycle by cycle through the polling loop, a head
that leaves in mid-count, a reset, a frozen mask cycle, back-to-back masks and
a held load's write into the queue. We also ran the reference model with the
revised set and the mask added to a working copy that is not in the repository,
so its figures are estimates that no commit reproduces. That copy gives the
plan's figures on the stated workload (3.658 loads a cycle with the revised
set, 3.664 with both changes, 3.645 and 0.0142 suppressed lookups a cycle in
the single-set loop) and its polling example to the cycle. H leaves on
``dc_ld0`` in cycle 23 and P9 in cycle 32, and over 300 cycles every ninth poll
leaves 13 cycles after its transfer and the other 249 after four.

The following were checked and found sound. The sets of loads A to F are
right, and a replay copy still reads VA[11:6]. Every signal that the plan
names exists, and neither change needs a new port. A mask cycle holds at most
four loads, and a running cycle always has room for four. The head cannot
change between its eighth loss and the mask cycle, so one flop and
``head_way`` give the function of a bank mask. The ``clk`` chains hold 589
or 590 flops, so a chain of 594 stays well within 5%. In the routed netlist
each macro read address ends in one to four buffers, which the new set logic
will drive through as well, and SLVT cells are 2.4% of the placed cells after
clock tree synthesis, which leaves room for in-place swaps. We did not check
timing, since the routed slack of the set paths and of the arbitration loop is
not recorded, nor the ECO scripts, equivalence or the protocol models with the
mask. No RTL was patched and no bench case was run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 17 10

   * - ID
     - Severity
     - Failing case
     - Fix in the plan or reason for none
     - Test or run
     - Result
   * - E1
     - medium
     - The plan's polling loop, except that in cycles 28, 36, 44 and so on
       the scheduler sends four loads that hit on banks 4 to 7 instead of a
       poll. P9 (transfer in cycle 19) is the head from cycle 23, loses eight
       times and gets the mask in cycle 31. Stage R then holds those four
       loads, which all leave, and no bubble slot, since slots reach stage R
       in cycles 30, 34, 38 and so on. The head finds no free lane and loses,
       the count starts again, and the next mask falls in cycle 39, on the
       same phase. P9 never leaves. The model copy with the planned mask still
       holds it after 400 cycles, with 48 mask cycles and one held load. The
       plan's own workload run shows the same kind of miss, with the head
       leaving in 18 of 20 mask cycles. The claim that such a run is short,
       and the bound of the plan's seventh question, do not hold.
     - A loss in a mask cycle leaves the count at 7, so the next cycle is
       masked as well. Every mask cycle that holds a load is one in which the
       head leaves, so the repeat holds no extra loads. Without a freeze the
       head then leaves at the latest in the fourth cycle after its eighth
       loss, because a bubble slot reaches stage R every fourth cycle while
       the queue holds an entry. In the model copy P9 then leaves in cycle 33,
       the polling loop is unchanged and the stated workload stays at 3.664.
       The rule that mask cycles are at least eight cycles apart is dropped.
     - ``test=starve`` with this sequence, P9 on ``dc_ld0`` in cycle 33.
       ``check_first_pass`` asserts in every run that a way-known head leaves
       by the fourth running cycle after its eighth loss in a row.
     - ``test=starve`` passes on the revised RTL (``make function-eco``), P9 leaving on ``dc_ld0``
   * - E2
     - medium
     - The plan proposes the pipeline model with the mask at a limit of two
       losses. That model has two load identities, so a head can lose at most
       once in a row. The load that beats it leaves and waits at least three
       cycles for its report, and no identity is left to ask for the bank in
       the next cycle. No mask cycle ever holds a load, and the run would pass
       without reaching the change. A held load needs three identities at a
       limit of one loss and four at a limit of two, and three identities
       already ran past five minutes.
     - The plan gives a model size that reaches a held load, three identities
       at a limit of one loss, and states what is left out to stay within
       five minutes. Cover points for a held load, for a head that leaves on
       a held lane and for a mask cycle without a free lane. The message
       model leaves stage R outcomes open already and needs no change.
     - ``make model``, pipeline model with the mask and the three cover
       points reached
     - Open: the pipeline model with the mask has not been run
   * - E3
     - low
     - The plan describes a carry mispredict after the first change as a
       scaled index with bits set in 11:6, or one that carries with base +
       disp. A negative index breaks that. With base[11:0] 0xA08, disp 0,
       index -1 and scale 3, the scaled index has bits 11:6 all set, yet
       VA[11:0] is 0xA00, which is set 40, the revised set, so the load hits.
       With base[11:0] 0xA00 the same index gives 0x9F8, set 39, a
       mispredict by borrow. The example table also gives base above bit 11
       as 0x0000_7F12_3456, where the worked example has base[47:12] =
       0x7_F123_4567.
     - The specification, the interface's counter 3 and the bench's
       ``carry_of`` state only the comparison of the revised set with
       VA[11:6], which the plan's first sentence on the check already gives.
       The table gives base[47:12] in full.
     - Directed loads of the first change, these two loads added to A to F
     - ``test=directed`` passes loads A to H on the revised RTL (``make function-eco``)
   * - E4
     - low
     - The plan says the figures at ``RQ_DEPTH`` 48 were the same as at 16.
       Its 5% and 6% rows show queue maxima of 15 and 16, above the freeze
       threshold of 12 at depth 16, so those runs froze, which they cannot do
       at 48. The model copy gives 3.004 loads a cycle with 4.0% frozen
       cycles at 16 and 3.067 with 0.2% at 48 for 5%, and 2.810 (9.9%)
       against 2.861 (5.9%) for 6%. The table has no frozen column.
     - Rows for 16, 32 and 48 with the frozen fraction, and the
       carry-mispredict fraction where 3.0 stops holding at each depth on the
       revised workload, as the specification's sweep gives it.
     - ``python3 model/load_rate.py`` on the revised workload
     - The plan's table now comes from the patched reference model (``make eco-rtl``, then the copy's ``load_rate.py``)
   * - E5
     - low
     - Ventnor-AGU specification, Stage R outcomes, says that a load with a
       hit leaves when no lane of higher priority asks for its bank. In the
       plan's example P9 hits in cycle 22, no lane takes bank 3 ahead of it,
       and it enters the queue. Counter 2 of Ventnor-AGU interface, Registers,
       counts stage-R losers, which does not name a held load, and Protocol
       models says that neither ECO is modelled. None of these is in the
       plan's list of sections to update.
     - Stage R outcomes gets a row for a load held by the mask, counter 2 of
       the interface names held loads, and Protocol models follows E2.
     - ``test=starve``, counter 2 equal to one plus the held polls
     - ``test=starve`` passes with counter 2 checked (``make function-eco``). The specification and interface sections are not yet revised
   * - E6
     - low
     - The base misses hold at FF on 49 endpoints, mostly direct scan
       connections between neighbouring flops, the worst by 7.85 ps from
       ``verify_buffer.fifo[7]`` to ``fifo[15]`` (run P14). The four new
       flops are placed beside ``first_lane`` and stitched after it, which
       makes four new connections of that kind, and the plan's implementation
       has no hold step for them.
     - After stitching, the script times hold at FF in ``func`` and
       ``shift`` and puts hold cells on the new scan inputs, counting any
       instance that they displace against the move limit.
     - Sign-off of the ECO revision, hold at FF in both modes, and
       ``tests/scan/run.sh`` on its netlist
     - Open: the ECO script on the routed database is not written yet

The plan's questions are answered as follows.

#. The specification reads the table at a set summed from base and
   displacement with the index ignored, and the requirements describe the set
   the same way, so the carry of base + disp, as planned, fits both. "The low
   six address bits" could also be read as the three-term sum, which can carry
   twice. That would predict load D but not F, and the select form would need
   a third sum. The architects' approval of the first change settles it.
#. The stated workload must keep a non-zero carry-mispredict rate, so its
   section changes with the first ECO. Index-driven mispredicts at 2% keep the
   rate near 3.46 (3.455 in the model copy). The bench's workload loads use
   scale 0, so they need index 64 at scale 0, or scale 3.
#. Head service counts a cycle without a free lane as a loss in so many
   words, and the fix of E1 relies on it.
#. The specification counts only running cycles as losses and says nothing of
   a freeze between them. Clearing the count is safe, because the head leaves
   in a frozen cycle whenever a verify place is free, and Head service should
   say so.
#. The specification asks only that new issue to the head's bank be masked.
   One flop with ``head_way`` gives that function, since the head cannot change
   between its eighth loss and the mask cycle.
#. A held load is a stage-R loser written into the queue, which counter 2
   counts, so no new event is needed. E5 covers the wording.
#. Not as planned (E1). With its fix the bound is eight losses in a row and
   then at most four cycles, without a freeze.
#. Not at two load identities (E2).
#. The requirements give one move limit for the revision that carries both
   ECOs, and the plan's budgets (4 x 50 + 100) add up to it. How the sign-off
   counts moved instances was not checked.

Review of the spare-cell plan
=============================

The spare-cell plan (Ventnor-AGU specification, Spare cells) was reviewed
before the flow change, against the changes that a metal-only stepping is most
likely to need and against the targets. The first plan had eight clusters of
64 LVT spares, one per unit, with the flops' nearest leaf as their clock. The
reviewer redid ECO 2, ECO 1, a new event counter bit and a hash fix from spares
only, with places read from a placed database of the base and delays from the
kit's Liberty. The table keeps the faults that were shown and the plan as
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - ID
     - Severity
     - Failing case
     - Fix in this design
     - Test or run
     - Result
   * - S1
     - high
     - ECO 2 from spares: the one arbiter cluster sat at (104.3, 29.8) um, 27
       to 40 um from the lanes' stage-R logic, so a mask gate on lane 3 adds
       about 80 um of wire (50 to 80 ps at SS with x1 LVT cells). The built
       ECO 2 needed SLVT cells beside the logic to close.
     - The arbiter cluster is anchored on the arbitration loop registers
       only, and each lane gets a cluster at its stage-R registers. Both are
       SLVT, with x2 drives and a ``BUFx4f`` in the mix. The plan says that a
       change on these paths must be timed on extracted wires, because a spare
       still sits a few microns from the gates that it joins.
     - Cluster reach in the spare stage report; ``make metal-trial``
     - P24: arbiter and lanes within 6.3 um, SLVT. Trial M1 on P24 (one
       lane, mask held off): the mask gate from two ``lane3`` spares cost
       20 ps at SS on lane 3's worst valid path, which kept 99.4 ps, with 0
       router markers and every cell in place (runs/p24_metal_trial.rst). No
       functional metal-only change and no spare flop has been tried
   * - S2
     - high
     - ECO 1 and the carry check: the set logic of ports 0 to 2 lay 38 to 55
       um from the nearest cluster, and port 3's ``r_carry_mispredict`` 70 um
       from the one ``verify`` cluster.
     - One ``set`` cluster per port at ``a_set`` (compare mix, SLVT), and the
       carry check in each lane's cluster.
     - Cluster reach in the spare stage report
     - P24: set clusters within 6.5 um of their centres
   * - S3
     - high
     - 8,491 of 8,901 flops sit behind a clock gate. The nearest leaf of the
       arbiter cluster was lane 0's output-register clock, so a loss count
       there would step only when that register loads.
     - A used spare flop takes the nearest ungated leaf of its clock, or a
       gated leaf whose enable covers its function. The spare list gives that
       leaf and its distance for every spare flop, and the check fails on a
       listed leaf that the database lacks.
     - ``eco/spares.tsv``, ``scripts/check_spares.tcl``
     - P24: nearest ungated clk leaf within 14.6 um for all clusters but fill (31.3 um)
   * - S4
     - high
     - A spare flop with its clock pin tied low makes ``check_setup`` report
       an unclocked pin, and the stage check fails on any such report, so the
       spare stage would stop before writing its database.
     - The stage check allows unclocked pins only on spare flops whose clock
       pin is driven by a tie cell, and fails on any other. It was seen to
       fail on a spare flop whose clock pin was moved to an undriven net.
       Clocking the spares from the start was not taken, because a used flop
       must choose its leaf by function (S3).
     - ``check_stage`` on the spare stage and the final stage, sign-off
       ``clocks`` and ``constrained``
     - P24: spare and final stages pass, sign-off clocks and constrained pass
   * - S5
     - medium
     - A hash fix (rotate c3 by four bits in hash 1) needs 12 XOR-type and 7
       AND gates in each of five copies, four compares and the fill's write
       hash, against 10 XOR2 and 4 AND2 in a compare cluster and no cluster
       at the fill.
     - The compare mix has 14 XOR-type and 8 AND2 gates, and a ``fill``
       cluster was added. The example is worked in the plan.
     - Gate count of the example against the mix
     - met
   * - S6
     - medium
     - Held wires that cross a spare's M2 pins or obstructions are routed
       again after the last repair stage, while the worst slew is 319.8 ps of
       320 ps and only setup was checked after the stage.
     - The stage also fails on any slew, capacitance or fanout violation.
       Placing spares only under sites with no wire was not taken, because
       it would move clusters away from their logic.
     - Spare stage limits, sign-off ``slack`` and ``electrical``
     - P24: no limit broken, setup +1.34 to +1.03 ps on the flow's timer
   * - S7
     - medium
     - The spares change the base layers, so the base is signed off again in
       any case, and placing them after the hold ECO puts them behind the
       tree builder and every repair step.
     - Not taken. Spares after placement would rerun the tree, routing and
       every repair of a block with 1.8 ps of setup margin and need its
       closure again. In the routed base only the wires near the spares
       change, and the stage checks setup, hold and the electrical limits.
     - Sign-off of the base with spares
     - P24: base SIGNOFF PASS
   * - S8
     - low
     - Spares were placed as movable cells, so a later legaliser or repair
       could move or resize one and change the base layers.
     - Every spare and tie cell is fixed, and gates and tie cells are
       ``dont_touch``. Flops stay without ``dont_touch`` for a tree built
       again later. The check fails on a movable spare.
     - ``tests/spares/run.sh`` (``movable``)
     - met

Review of release 1.0
=====================

Release 1.0 was reviewed after its sign-off, against the requirements and its
own records. The findings and their fixes in release 1.1 follow.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 20 8

   * - ID
     - Severity
     - Failing case
     - Fix in this design
     - Test or run
     - Result
   * - F1
     - high
     - The requirements freeze the macros and the power grid in the ECO
       revision, but no check compared them with the base. The revision check
       would have counted a moved macro as one of the 300 moved instances,
       and the sign-off's frozen table has no item for the grid.
     - ``scripts/check_revision.tcl`` compares every macro's place and
       orientation and every supply net's special wiring with the base.
     - ``tests/revision/run.sh`` (``macro_moved``, ``strap_cut``)
     - the nine cases pass on P24's final base, with spares. On P24's
       revision (656e9fe), on its nets stage and on its final database:
       macros and supply wiring unchanged, REVISION PASS; the same again in
       P26, the clean build of 1.1
   * - F2
     - medium
     - The revision's nets stage picked the cells to shift by the pattern
       ``eco_*``, which also matched the base's clock-pin buffers, so 14
       clock nets of the base were routed again in the revision.
     - The ECO's cells and nets take the prefix ``rev_``, which the edit
       script refuses if a base cell has it. The nets stage takes the new
       cells from the base's instance list and never shifts a cell on a
       clock net. The revision check compares the wiring of every clock-path
       net with the base and allows a change only on the leaf of a new flop.
       Both routed stages of the revision keep every other clock-path wire:
       the router frees none, new or resized cells under one are moved off
       it first, and a routed net that breaks a rule against one is routed
       again around the spot.
     - ``tests/revision/run.sh`` (``clock_wire``), ``make eco-check``
     - cases pass on P24's final base. P24's revision on the 1.1 flow first
       rerouted four gated clock nets that crossed new flops, which led to
       the kept wires. With them (656e9fe) its nets stage rerouted none of
       1,618 clock-path nets (runs/p24_spares.rst), and its final database
       none either, with 1 base cell moved by 0.054 um
   * - F3
     - low
     - ``tests/rtl_equiv`` was written while the sign-off's ``rtl`` check
       failed (P16) and never reached a verdict. No target ran it.
     - Removed. The sign-off's ``rtl`` check proves the netlist against the
       RTL on both revisions and passed from P22 on.
     - Sign-off ``rtl``
     - P24: rtl passes on the base
   * - F4
     - low
     - Every ``make`` streamed the GDS again, because make deleted the pattern
       rule's hash as an intermediate file.
     - The hash is marked precious.
     - A second ``make`` on a built tree
     - P24: second make ran no stage
   * - F5
     - medium
     - The revision's ``rtl`` check rested on random runs for
       ``replay_queue.verify_count[1]`` to ``[4]``.
     - None yet. The base of P24, which has no gate of the ECOs, leaves the
       same four points undecided, so the netlist edit is not the cause. The
       next state is a five-bit sum that the check's proof gives up on.
     - Sign-off ``rtl``, ``points.txt``
     - open: the base shows the same four points (P24)
   * - F6
     - low
     - The documents said that each macro was taken at 1.5 mW for power and
       IR drop. The sign-off adds the configured 1.5 mW to the macro's
       Liberty power, so each macro counts as about 6.5 mW.
     - The specification and the integration notes say so, and the README
       gives the power breakdown of the sign-off run.
     - Sign-off ``power``
     - P24: 69.2 mW, 51.8 mW of it macros
