=============================
Functional ECOs: change plan
=============================

The block takes two functional changes after netlist freeze. The first reads
the micro-tags at the set that base and displacement really give, carry
included. The second bounds the wait of a replay head that keeps losing its
bank. Neither changes a port, a register or the hand-off abstract.

The frozen base keeps its RTL, testbench, model and scripts, so ``make`` still
rebuilds its database. The changes are held as three patches under ``eco/``:
``rtl.patch`` (``agu_load_port`` for the first change, ``agu_arbiter`` for the
second), ``tb.patch`` and ``model.patch``. ``make eco-rtl`` copies ``rtl/``,
``tb/`` and the reference model into ``build/eco``, applies the patches there
and writes ``build/eco/design.json``, which names the patched files and adds
the testbench run ``test=starve``. The revision has its own sign-off
configuration, which reads that file. A script per change then edits the base's
routed database. The macros, pins, clock tree and power grid stay as they are.
New cells may be added, at most 300 existing instances may move for both
changes together, and new flops hang on existing clock leaves and join existing
scan chains.

Real carry into the set index
=============================

Revised set
-----------

The micro-tags are read at bits 11:6 of base + disp.

   set = base[11:6] + disp[11:6] + c (modulo 64)

Here c is the carry out of base[5:0] + disp[5:0]. Only bits 11:0 of base and
of the sign-extended displacement enter, and the index is still ignored. A
replay copy enters stage B with disp 0, so c is 0 and the copy reads VA[11:6]
as before.

The carry check keeps its form. A first-pass load without a fault is a carry
mispredict when the set it was read at differs from VA[11:6]. Since the set now
includes everything but the index, only the scaled index can make the two
differ, by moving bits 11:6 or by a carry or borrow of its low bits with those
of base + disp. A load with index 0 is never a carry mispredict. A negative
index can leave the set unchanged although its scaled value has bits 11:6 set
(load G below), so the comparison itself is the rule, and the testbench and
counter 3 use nothing else. Faulting loads still skip the check, and replay
copies have none.

The base rule also mispredicts every negative displacement above -64 that
stays inside the line. Its disp[11:6] is all ones, which is right only when
the low bits borrow, that is, when the load reaches into the line below. Loads
relative to a frame or stack pointer are often of that kind, and the revised
set predicts them.

Examples
--------

Only bits 11:0 of the operands matter to the set, so the table gives those.
Above them base is 0x0000_7F12_3456_7000, so base[47:12] is 0x7_F123_4567 as
in the worked example of Ventnor-AGU specification. Sets are decimal.

====  ===========  ===========  ==========  ========  =========  =======  ====
Load  base[11:0]   disp         index <<    VA[11:0]  Base rule  Revised  True
                                scale                 set        set      set
====  ===========  ===========  ==========  ========  =========  =======  ====
A     0xA38        0x148        0           0xB80     45         46       46
B     0xA30        -8           0           0xA28     39         40       40
C     0xFF8        0x10         0           0x008     63         0        0
D     0xA00        0x170        2 << 3      0xB80     45         45       46
E     0xA00        0x140        2 << 3      0xB50     45         45       45
F     0xA00        0            0x10 << 2   0xA40     40         40       41
G     0xA08        0            -1 << 3     0xA00     40         40       40
H     0xA00        0            -1 << 3     0x9F8     40         40       39
====  ===========  ===========  ==========  ========  =========  =======  ====

Loads A, B and C are carry mispredicts today and hit after the change. C
wraps from set 63 to set 0, and its line tag changes too (VA[47:12] is
0x7_F123_4568), which the hash already takes from VA[47:12]. D is the
specification's own carry example. Its carry comes from the index (0x30 + 0x10
out of bit 5), so it stays a carry mispredict. E is the worked example and is
unchanged. F is a mispredict because the scaled index alone reaches bit 6. G
and H have index -1 at scale 3. G stays in its line and hits, and H borrows
from the line below and is a mispredict.

RTL changes
-----------

Only ``agu_load_port`` changes. The line ``assign read_set = b_base[11:6] +
b_disp[11:6]`` becomes a twelve-bit sum ``set_sum`` of bits 11:0 of ``b_base``
and ``b_disp``, of which bits 11:6 drive ``read_set``. Everything downstream
takes the new set unchanged: both macros' read address in ``agu_utag``, the
valid-bit row select in ``agu_utag_valid``, the suppression compare against
``write_set`` and the stage-A register ``a_set``. The carry check
``r_carry_mispredict`` compares ``a_set`` with ``a_offset[11:6]`` and needs no
edit.

There are no new registers and nothing changes at the ports. What the ports
show is that fewer loads leave late and that counter 3 (carry mispredicts)
counts only the loads described above.

Load rate and replay traffic
----------------------------

The stated workload makes every carry mispredict with the displacement, so
with the revised set it has none. To keep a non-zero rate, its carrying loads
now take the carry from the index: a fraction ``c`` of the loads has index 8
at scale 3 (one line), with base + disp in the line below the load's line. The
other loads keep index 0, and the specification's workload section changes to
say so. The model patch adds this source of carries (the default) and the
option ``--displacement-carries`` for the old one. Both runs below are
``python3 model/load_rate.py`` on the patched model, which holds both changes.
Rates are per cycle, and the queue column gives the mean with the maximum in
parentheses.

=================================  ========  =========  ======  ==========  =======  =======  =======
Run                                RQ_DEPTH  Load rate  Frozen  Queue       Bank     Carry    Bubbles
                                                                            replays  mispr.   taken
=================================  ========  =========  ======  ==========  =======  =======  =======
Base rule, stated workload         16 to 48  3.462      0.000   2.3 (10)    0.338    0.070    0.538
Revised, disp carries at 2%        16 to 48  3.664      0.000   1.2 (8)     0.392    0.000    0.336
Revised, index carries at 2%       16 to 48  3.447      0.000   2.4 (12)    0.346    0.070    0.553
Revised, index carries at 5%       16        3.036      0.033   6.4 (16)    0.252    0.152    0.834
Revised, index carries at 5%       32        3.059      0.006   10.2 (31)   0.257    0.154    0.916
Revised, index carries at 5%       48        3.074      0.000   9.9 (39)    0.250    0.155    0.926
Revised, index carries at 6%       16        2.803      0.101   8.7 (16)    0.230    0.171    0.792
Revised, index carries at 6%       32        2.839      0.071   20.4 (31)   0.226    0.176    0.878
Revised, index carries at 6%       48        2.889      0.048   30.8 (47)   0.219    0.179    0.920
=================================  ========  =========  ======  ==========  =======  =======  =======

The first row is the base revision, from Ventnor-AGU specification, Reference
model results. With carries from the displacement the change removes every
mispredict, and the rate rises to the carry-free figure of the sweep (3.66).
Bubbles fall from about one in two cycles to one in three, and bank replays
rise a little because more first passes reach arbitration with a hit. On the
index-carry workload the figures stay near the base revision, since a carry
mispredict costs the same single trip as before. At 5% and 6% the queue
reaches the freeze threshold of the smaller depths, so the depths differ. The
rate falls below 3.0 at a carry fraction of 5.2% at ``RQ_DEPTH`` 16, 5.3% at 32
and 5.4% at 48, against 5.0%, 5.3% and 5.4% for the base revision.

In the single-set case of the specification (set 5, a refill every 256 cycles,
``RQ_DEPTH`` 32) the patched model gives 3.454 loads a cycle with index
carries and 3.648 with displacement carries, against 3.436 in the base
revision. With displacement carries the loads that used to carry now read set
5 as well, so suppressed lookups rise from 0.0130 to 0.0143 a cycle.

Testbench changes
-----------------

* ``carry_of`` and the ``read_set`` that ``issue_links`` records use the
  revised set, from one function ``set_of``.
* Every generator that made carry mispredicts with the displacement
  (``workload_op``, the carry traffic of ``random_op``, the directed carry
  cases and the faulting loads of ``test=fault_carry``) now takes the carry
  from an index of 8 at scale 3. The carry rates of ``test=murphi`` and of the
  ``utag`` part of ``test=directed`` follow through ``workload_op``.
* ``test=directed`` sends loads A to H alone, each to a line filled at its
  true set. A, B, C, E and G must leave four cycles after their transfer with
  the way of that line. D, F and H must leave nine cycles after it, through a
  bubble, with the same way. A misaligned load with D's operands leaves once
  with its fault flags after four cycles, which keeps the case of finding R8.
* ``test=workload`` prints ``FIGURE load_rate`` on the index-carry workload
  and then ``FIGURE load_rate_displacement_carries`` on the old one.

Timing and fallback
-------------------

The set feeds the macro address pins, the 64-way valid-bit row select, the
suppression compare and ``a_set``. Stage B has 1,028 ps to the macros
(Ventnor-AGU specification, Timing budget), and the worst routed paths of the
base are the operand paths into the stage-B adder registers, not these. The run
records do not give the slack of the set paths themselves, so the ECO script
reports it on the base database before it edits anything.

A trial mapping of the set logic of one port alone, with the synthesis
settings of the flow, LVT cells at SS, no wires and no derate, gave these
arrivals after the stage-B register. They are estimates.

=========================================  =======  ===========
Set logic                                  Arrival  Logic cells
=========================================  =======  ===========
Base rule, six-bit sum                     274 ps   27
Twelve-bit sum, carry chain                391 ps   36
Two six-bit sums, selected by the carry    292 ps   49
=========================================  =======  ===========

The chain is used when the reported slack on every set path exceeds the
chain's extra 117 ps with the 5% derate and 20 ps of margin, which is 143 ps.
Otherwise we build the carry select. The existing sum becomes the sum with
carry-in 0, a second six-bit sum with carry-in 1 is built beside it, and a
two-input mux on each set bit chooses between them by the carry out of bits
5:0, which is formed in parallel. That costs about 18 ps and 22 cells a port,
against 9 for the chain. Both structures give the same function, so the RTL
patch is the same for either and equivalence checks the one that is built.

The macro address inputs need 50 ps of hold. Each new structure drives the
existing ``read_set`` nets from the front, so the hold cells already on them
stay, and the shortest path from ``b_base[6]`` gains a cell rather than losing
one. The ECO cells go beside each port's set logic, which lies in the congested
upper band, so the script checks global route overflow there before detailed
routing.

Replay starvation mask
======================

Revised behaviour
-----------------

A loss of the replay head is defined in Ventnor-AGU specification, Head
service. It is a running cycle in which the head is way-known, has no copy in
flight, asks at stage R and does not leave, whether a lane took its bank or no
free lane was found. A three-bit count of consecutive losses is kept in
``agu_arbiter``.

* At the edge that ends a loss, the count steps by one and stays at 7 once it
  gets there. The mask is set at the edge that ends a loss in which the count
  was already 7, which is the eighth loss in a row or any later one.
* At the edge that ends any other cycle, the count returns to 0 and the mask
  clears. That includes the cycle in which the head leaves, a cycle with the
  queue empty or a way-unknown head, every frozen cycle and every cycle with
  ``rst_n`` low.

In a mask cycle every stage-R load that asks for the head's bank is held. It
loses as a bank loser would, enters the replay queue with its way known behind
the head, and counts as a bank-conflict replay (counter 2). The head then sees
its bank free and has at least the held lane for itself, so it leaves with hit
1, its way and its bank. Lanes on other banks are not affected. "New issue" is
read here as the first passes at stage R, since the bank of a load is not
known before stage A.

When no lane asks for the head's bank in a mask cycle and every lane leaves
on another bank, the head still finds no free lane and loses again. The count
is then still 7, so the next cycle is a mask cycle too. A mask cycle that holds
a load is always one in which the head leaves, so the repeat holds no extra
loads. While the queue holds an entry, a bubble slot reaches stage R at least
every fourth running cycle and gives the head a free lane. Without a freeze
the head therefore leaves at the latest in the fourth cycle after its eighth
loss in a row.

The head changes only when it leaves, and a cycle in which it leaves is not a
loss, so every new head starts counting from 0 and no head identity is stored.
For the same reason the head in a mask cycle is the head that lost the eight
times before, so the registered mask of the head's bank is one flop,
``starve_mask``, together with ``head_way`` from the head register.

Polling loop example
--------------------

This is finding C1 of Ventnor-AGU design review. The line in set 5, way 3 is
in the table. In cycle 10 load H on ``ld1`` and poll P0 on ``ld0`` transfer,
both to that line. From cycle 11 the scheduler sends one poll a cycle to the
same line on the lowest ready load link, and nothing else. Cycles are numbered
as in the specification's worked example. The count and mask are the values
held in the cycle.

=====  =====  ====  ======================  ===================================
Cycle  Count  Mask  Stage R                 Result
=====  =====  ====  ======================  ===================================
13     0      0     H lane 1, P0 lane 0     Lane order 2, 3, 0, 1, so P0 leaves.
                                            H enters the queue at edge 14.
14     0      0     P1                      P1 leaves, H loses (1).
15-20  1-6    0     P2 to P7                Each poll leaves, H loses (2 to 7).
                                            In cycle 18 P5 is on lane 1,
                                            because ``ld0`` held a bubble.
21     7      0     P8                      P8 leaves, H loses (8). The mask
                                            is set at edge 22.
22     7      1     P9                      P9 is held and enters the queue.
                                            H leaves on lane 0 with bank 3,
                                            on ``dc_ld0`` in cycle 23.
23     0      0     P10                     P10 leaves. P9 is now the head and
                                            loses (1).
31     7      1     P18                     P18 is held, P9 leaves.
=====  =====  ====  ======================  ===================================

H leaves 13 cycles after its transfer, and from then on one poll in nine is
held and leaves 13 cycles after its own transfer as the next head. The polls
still leave at one a cycle. In the base revision the same sequence keeps H in
the queue for as long as the polling lasts.

The same loop shows the repeated mask (finding E1). In cycle 28 the scheduler
sends four loads that hit on banks 4 to 7 instead of a poll. Bubble slots
reach stage R in cycles 30, 34 and so on. In cycle 31, P9's first mask cycle,
stage R holds those four loads, which all leave, and no slot. P9 loses for
want of a lane, the count stays at 7, and in cycle 32 the poll sent in cycle
29 is held. P9 leaves on ``dc_ld0`` in cycle 33, 14 cycles after its
transfer. With a mask that ends after one cycle whatever happens in it, the
next mask would fall on the same phase as the four-load groups in cycles 36,
44 and so on, and P9 would never leave.

Special cases
-------------

* A head that leaves in mid-count, for example in a cycle without a poll,
  clears the count. The next entry starts from 0, so its mask comes after
  eight of its own losses.
* A way-unknown head does not count. When its copy loses, it becomes way-known
  at that edge and counts from the next cycle.
* A frozen mask cycle holds no lane, since no lane arbitrates while frozen.
  The head leaves on lane 0 if a verify place is free, as in every frozen
  cycle, and the count and the mask clear.
* With ``predict_enable`` at 0 no first pass has a hit, no lane asks for a
  bank, and a head can lose only for want of a lane.
* A replay copy cannot be at stage R in a mask cycle, since the head is
  way-known and has none in flight.

RTL changes
-----------

Only ``agu_arbiter`` changes, and it gets no new port. It already sees
``freeze``, ``head_request``, ``head_way`` and its own ``head_leave``.

==================  =====================================================
Signal              Change
==================  =====================================================
``loss_count``      New register, 3 bits, count of consecutive losses,
                    held at 7
``starve_mask``     New register, 1 bit, high in a mask cycle
``head_loss``       New, ``~freeze & head_request & ~head_leave``
``head_bank``       New name for the existing compare, per lane: the lane
                    asks for ``head_way``
``lane_masked``     New, per lane: ``starve_mask & head_bank``
``lane_lose``       Also set by ``lane_masked``
``lane_free``       Also set by a masked lane
``head_blocked``    Gated by ``~starve_mask``
==================  =====================================================

``lane_leave``, ``lane_enqueue`` and ``head_lane`` follow from ``lane_lose``
unchanged, and the replay queue writes a held lane like any loser, with its way
known and counted in counter 2.

New registers
-------------

================  =====  ===========================================  ============
Register          Flops  Clock                                        Reset
================  =====  ===========================================  ============
``loss_count``    3      ``clk`` leaf of ``first_lane``, not gated    ``rst_n``, 0
``starve_mask``   1      ``clk`` leaf of ``first_lane``, not gated    ``rst_n``, 0
================  =====  ===========================================  ============

The four flops are scan flops with synchronous reset like every other. They
sit beside the arbiter's priority pointer ``first_lane`` and join its chain
after it. That chain grows from about 590 flops to about 594, within the 5%
balance of the ``clk`` chains. Nothing changes at the ports or in the
register map. What the ports show is that a first pass can now be held at stage
R although no lane of higher priority took its bank, in a cycle in which the
head leaves with that bank.

Load rate and replay traffic
----------------------------

On the index-carry workload at 2% the window of 20,000 cycles held 16 mask
cycles, and 2 loads were held by them. With displacement carries it held 22
mask cycles and 5 held loads. The mask costs a replay only when a head really
waits, so on these workloads it changes neither the rate nor the replay
traffic measurably. In the polling loop it adds one bank-conflict replay every
nine cycles.

Testbench changes
-----------------

The run ``test=starve`` holds the directed cases, and every run checks the
mask and its bound.

* The polling loop of C1 runs for 297 polls. H must leave exactly 13 cycles
  after its transfer, every ninth poll 13 cycles after its own transfer and
  all others after four. No bank may be granted twice, and counter 2 must equal
  one plus the number of held polls.
* For a head that leaves in mid-count, three loads on bank 3 in one cycle make
  two queued entries, polling follows, and no poll is sent in the cycle that
  would reach stage R after the first head's fifth loss. The first head must
  leave in that cycle (10 cycles after its transfer), and the second must be
  held only after eight losses of its own (19 cycles).
* To show that a mask lasts one cycle when it holds a load, two polls in the
  mask cycle are both held, and the poll in the next cycle leaves after four
  cycles.
* The repeated mask runs the four-load example above. P9 must leave on
  ``dc_ld0`` 14 cycles after its transfer.
* ``rst_n`` is held low for two cycles after five losses, in traffic. Loads
  offered on all four load links in the first cycle after it must be taken.
  Reset clears the valid bits, so they go to a line that the cache does not
  hold, and the polled line is filled again in that cycle. The next head must
  be held only after eight losses of its own. A reset at the edge that would
  set the mask cannot be seen at the ports. The queue is empty from that edge,
  so the count and the mask clear at the next edge even without their own
  reset. The four-state reset check passes on the patched RTL, and it passes
  with that reset removed as well, so it does not show the reset either.
* ``check_first_pass`` accepts a first pass held without a higher lane on its
  bank only when a replay leaves with that bank at the same edge, the twelve
  cycles before were running, and no replay left in the eight cycles before.
* In every run, ``check_head_bound`` requires a replay to leave within 12
  cycles of the previous one, or of a known bank loser's entry, for as long as
  such a loser waits. That is eight losses and four mask cycles. It is not
  judged while a carry mispredict may be in the queue or a cycle may freeze.

Timing and fallback
-------------------

The count and the mask are registers, so the loop gains one gate on
``head_blocked`` and one OR input on ``lane_lose`` and ``lane_free``.
``lane_masked`` is formed from a register and the existing bank compare, and
``head_loss`` adds the next-state logic of four flops to the load on
``head_leave``, beside the dequeue. The loop has 1,078 ps (Ventnor-AGU
specification, Timing budget) and did not set the clock at placement, but its
routed slack is not in the run records. The ECO script reports it first. If the
gate does not fit, we swap the loop's cells to faster flavours in place, which
moves no instance, and stop short of moving more cells.

Implementation
==============

The script for each change runs on the base's routed database, finds the
existing cells by query (the fan-in of the macro address pins for each port,
the arbiter's ``first_lane`` flops and the cells of ``head_blocked``),
inserts the new cells, places them legally beside those cells and routes the
changed nets incrementally. We plan at most 50 moved instances per load port
for the first change and 100 for the second, and a script stops when it needs
more.

The base misses hold at FF on direct scan connections between neighbouring
flops (run P14), and stitching the four new flops after ``first_lane`` makes
four more of them. After stitching, the second script therefore times hold at
FF in ``func`` and ``shift`` and puts hold cells on the new scan inputs,
counting any instance that they displace against the move limit. The sign-off
of the revision then judges hold at FF in both modes, and the scan shift test
runs on its netlist.

As built, the script finds the existing nets by simulating the routed netlist
against a synthesis of the patched RTL, rather than by query, and the set and
mask slacks were read on placement parasitics. There the first version of the
script, which copied the synthesised set logic with the carry added after the
base's sum, left the set path into the valid-bit registers of port 3 at
-40 ps, so the carry select is built instead, as
an increment of the base's sum: set bit k is inverted when the carry out of
bits 5:0 is 1 and set bits k-1 to 0 are all 1, which takes one AND and one XOR2
a bit after a ten-cell carry from the operand registers. The mask adds one gate
to each changed request term (``lane_lose`` of lanes 0, 2 and 3, the stay terms
of lanes 1 and 3, the four head-bank compares and ``lane_free``), since the
base has no ``head_blocked`` net of its own. On P16 both changes add 188 cells
and move none (run record "Functional ECOs: netlist edit of the P16 database").

The revision's sign-off configuration includes the base's limits and reads
``build/eco/design.json``. Its ``[frozen]`` table starts from the base's final
database and keeps the ports, the pin shapes and their order, the outline and
the clock tree, with the four new flops as the only new clock sinks. The
command's frozen check has no item for the macros alone, and the grid's layers
carry signal wires that the ECO routes. The macro, grid and IR checks judge
the grid but not its sameness, so ``scripts/check_revision.tcl`` (``make
eco-check``) compares every macro's place and orientation, every supply net's
special wiring and the wire of every clock-path net with the base, and the
move limit is also a goal on the moved instances. Equivalence is proved
between the patched RTL and the edited netlist.

Both routed stages of the revision keep the wire of every clock-path net of
the base (``flow/clock_paths.tcl``): the router frees none of them, and a new
or resized cell that lies under one of their wires on a layer that it uses is
first moved to the nearest free place that no such wire crosses. Only the leaf
that gains the new flops is routed again.

When the changes land, these sections are brought up to date: in Ventnor-AGU
specification, the predicted set, the worked example, Stage R outcomes (a row
for a load held by the mask), Head service, the timing budget, the load-rate
workload, the reference model results and Protocol models, in Ventnor-AGU
interface, Load requests, counter 2 and Requests that meet, the integration
notes on bubbles, and review findings C1 and S5.

Protocol models
---------------

The pipeline model must reach a held load to test the mask. At two load
identities it cannot, since a head loses at most once in a row there, so it
would pass without reaching the change. A held load needs three identities at
a limit of one loss, so the model takes the mask at that limit, with cover
points for a held load, for a head that leaves on a held lane and for a mask
cycle without a free lane. Three identities already ran past five minutes
without the mask, so that run must leave out more of the pipeline, and what it
leaves out is stated when it is run. The message model leaves stage R outcomes
open already and needs no change. Neither model has been run with the mask.

Status
======

Both changes are in the ECO revision, which is routed and signed off at release
1.1 with the base revision. The function checks of the revision's sign-off
configuration (lock, design, bench, coverage and mutants) pass on the copy that
``make eco-rtl`` writes.

==========================  =================================================
Check                       Result on the patched RTL
==========================  =================================================
Testbench                   All twelve runs pass
Load rate, index carries    3.460 (``FIGURE load_rate``)
Load rate, disp carries     3.666
Issue latency               4 cycles
Coverage                    100% of 634 lines and of 221 branches
Mutants                     28 of 30 and 20 of 20 in control logic
==========================  =================================================

The two surviving mutants are write enables of the replay queue and of the
way-miss FIFO. Neither is in the changed modules.

The patched testbench fails on the base RTL in ``test=directed`` (loads A, B
and C leave after nine cycles), both ``test=random`` runs,
``test=freeze_bypass``, ``test=workload`` (counter 3) and ``test=starve``
(no poll is held, and the bound check fails while H waits). Each of these deliberate faults
in the patched RTL fails at least one run: a mask held for two cycles, a limit
of seven losses, a mask without the repeat, a count kept across a change of
head (all in ``test=starve``) and a set that includes the scaled index (in
``test=directed``, ``test=random`` and ``test=workload``).

Settled questions
=================

#. "The real carry out of the low six address bits" is taken as the carry of
   base + disp, with the index ignored, as the specification and the
   requirements describe the set. The alternative three-term sum would predict
   load D but not F, and the select form would need a third sum. The
   architects' approval of the first change settles it.
#. The stated workload keeps a non-zero carry-mispredict rate by taking its
   carries from the index (index 8, scale 3), and the specification's workload
   section says so when the changes land.
#. A cycle in which the head finds no free lane counts as a loss, as Head
   service states, and the repeated mask relies on it.
#. A frozen cycle clears the count. The head leaves in a frozen cycle whenever
   a verify place is free, and Head service says so.
#. No twelve-bit bank mask is stored. One flop with ``head_way`` gives the
   same function, because the head cannot change between its eighth loss and
   the mask cycle.
#. A held load is a stage-R loser written into the queue, so counter 2 counts
   it and no new event is needed. The interface's counter 2 names held loads.
#. The published bound is eight losses in a row and then at most four cycles,
   without a freeze.
#. The pipeline model takes the mask at three load identities and a limit of
   one loss, as above.
#. The move limit of 300 instances holds for the revision with both changes.
