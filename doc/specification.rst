==========================
Ventnor-AGU specification
==========================

Ventnor-AGU forms the virtual addresses of up to four loads and two stores every
cycle and predicts the way and bank of each load before it reaches the L1 data
cache. One instance sits in every core, between the scheduler and the 48 KB,
12-way data cache. It runs at 900 MHz in ASAP7 and is closed as one flat block,
``ventnor_agu``, of about 48,000 placed cells and eight SRAM macros.

The scheduler hands loads and stores over on six valid/ready issue links. Each
carries base and index operands, a scale and a displacement, and each operand
is taken either from the register read or from one of twelve result buses. We add
the three terms into a 64-bit virtual address (VA), check it, and send VA[47:0]
to the cache or the store queue. For loads we also read a micro-tag table at a
predicted set. A hit gives the way, and because the data array keeps each way in
its own bank, the way is also the bank. A bank arbiter lets at most one lane into
each bank per cycle. Losers, loads whose predicted set was wrong and loads that
the cache reports in another way go to a replay queue and leave again later.

We keep the block flat because the bypass network feeds every result bus to all
six ports. Partitioning by port would give each partition a 768-bit pin wall and
move the congestion into top-level channels.

The ports, the register map and every rule that the testbench checks are given
in Ventnor-AGU interface. This document explains how the block works and how it
is built.

Units
=====

=========================  ===================================================
Module                     Contents
=========================  ===================================================
``ventnor_agu``            Top level and event wiring
``agu_load_port``          Skid, ready, stages B, A and R of one load port
``agu_store_port``         Skid, ready, stage B and two delay stages
``agu_result_capture``     Twelve result-bus capture registers, operand selects
``agu_addr``               Three-input adder, canonical and alignment checks
``agu_utag``               Macro pair, hash, twelve compares, way encode
``agu_utag_valid``         64 x 12 valid bits with four read ports
``agu_fill``               Fill register, learning writes, macro write port
``agu_arbiter``            Stage-R bank arbitration and priority pointer
``agu_replay_queue``       Replay queue, head service, bubbles, freeze
``agu_verify_buffer``      Output registers, verify places, way-miss FIFO
``agu_regs``               AXI4-Lite slave, CTRL, FLUSH
``agu_counters``           Eight event counters on ``clk``
``agu_sram_64x64``         Wrapper of ``fakeregfile_64x64``
``agu_clock_gate``         Wrapper of ``ICGx1_ASAP7_75t_R``
=========================  ===================================================

Pipeline
========

A load passes four stages. Cycles are numbered as in Ventnor-AGU interface,
Conventions, so a load that transfers in cycle *t* is in stage B in cycle *t+1*.

=====  =======  ==========================================================
Stage  Cycle    Work
=====  =======  ==========================================================
I      *t*      Operand select from the register read or a capture register
B      *t+1*    Scale shift, three-input add, alignment check, predicted set
A      *t+2*    Macro read, hash, tag compares, way encode, canonical and
                carry checks
R      *t+3*    Bank arbitration, output register or replay queue
=====  =======  ==========================================================

The output register is loaded at edge *t+4*, so ``dc_ldN_valid`` is high in
cycle *t+4*. The requirement lets the address leave at most five cycles after
issue, and it can be read two ways. Counted from the transfer cycle *t*, the
strictest reading wants ``dc_ldN_valid`` high by cycle *t+5*, which leaves one
stage in reserve. Counted from the transfer edge *t+1*, the address leaves at
the third edge after it and two stages are left. We hold to the stricter
reading, so the reserve is one stage, and we spend it only if a timing report
needs it. Stores run stages I and B, then two plain delay stages, so
``sq_stS_valid`` is also high in cycle *t+4* and both queues see one latency.

The canonical check compares VA[63:47], the last bits of the sum to settle. We
register VA[63:48] at the end of stage B (16 flops per port) and make the
compare in the next stage, to keep it off the end of the adder. The fault flags
still reach stage R, or the store's last stage, in the same cycle.

Operand select
--------------

Each result bus has a 64-bit capture register. It loads at every edge that ends
a cycle in which the bus valid was high, and holds otherwise. Each port selects
base and index in the transfer cycle itself, after the 500 ps arrival of the
issue link, so the value that enters stage B (or the skid register) is already
the operand. Nothing reads the capture registers after the transfer cycle, which
is why the capture is never frozen. The encoding of ``base_src`` and
``index_src`` is given in Ventnor-AGU interface, Issue link protocol.

The predicted set
-----------------

The macros capture their read address at the end of stage B, when the full
64-bit sum has only just settled. We therefore read the table at a predicted set,
base[11:6] + disp[11:6] modulo 64, with no carry in from the low bits and with
the index ignored. That six-bit sum is ready early in stage B and reaches the
macros with margin. In stage A the predicted set is compared with the true set
VA[11:6]. A first-pass load whose two sets differ is a carry mispredict.

Worked example
--------------

Take a load on port 0 that transfers in cycle 10 with both sources 0, size 3
(8 bytes) and these operands:

=============  ========================
Field          Value
=============  ========================
base           0x0000_7F12_3456_7A00
index, scale   0x2, 3 (index x 8)
disp           0x0000_0140
VA             0x0000_7F12_3456_7B50
=============  ========================

The table uses hash 0 (the reset value of CTRL) and holds tag 0x2BB with its
valid bit set in set 45, way 7. The replay queue is empty, so no bubble holds
the port. Counting cycles from the first cycle after reset, the priority pointer
is (13 + 1) mod 4 = 2 in cycle 13.

=====  =====  ===============================================================
Cycle  Stage  What happens
=====  =====  ===============================================================
10     I      Both sources are 0, so the register-read operands are taken.
              Edge 11 loads stage B.
11     B      VA = 0x7F12_3456_7A00 + (0x2 << 3) + 0x140. Predicted set is
              base[11:6] + disp[11:6] = 40 + 5 = 45. VA[2:0] is zero, so
              the load is aligned. Set 45 is captured by both macros and the
              valid-bit read at edge 12.
12     A      The hash of VA[47:12] = 0x7_F123_4567 is 0x2BB. Way 7 (macro 1,
              bits [19:10]) matches and is valid, so hit is 1 and way is 7.
              VA[63:47] are all zero, so the load is canonical. VA[11:6] is
              45, equal to the predicted set, so no carry mispredict.
13     R      The load asks for bank 7. The lane order is 2, 3, 0, 1, so
              lane 0 wins unless lane 2 or 3 also asks for bank 7.
14            ``dc_ld0`` carries addr 0x7F12_3456_7B50, way 7, bank 0x080,
              hit 1, size 3, fault 0. The load sits in the first verify place.
16            The cache reports on ``dc_vfy0`` (present 1, way_miss 0).
17            The registered report frees the load.
=====  =====  ===============================================================

Had the report said present with way_miss and way 9, the load would be written
into the replay queue at edge 18 with way 9 known. A learning write in cycle 18
would write 0x2BB into set 45, way 9 (macro 1, bits [39:30]), set that valid bit
and clear the bit of way 7, all at edge 19.

Had disp been 0x170, the predicted set would still be 40 + 5 = 45, but
VA = 0x7F12_3456_7B80 lies in set 46 because the index and the low bits carry
into bit 6. The load would then be a carry mispredict and would be written into
the replay queue at edge 14 instead of leaving.

Micro-tag table
===============

Each load port owns two ``fakeregfile_64x64`` macros (1R1W, 64 words of
64 bits, masked write). One word holds the 10-bit tags of six ways of one set.

=========  =================  =========================
Macro      Ways               Bits of way *w*
=========  =================  =========================
0          0 to 5             [10w+9:10w]
1          6 to 11            [10(w-6)+9:10(w-6)]
=========  =================  =========================

Bits [63:60] are written as zero and never read. The four tables are copies. All
eight macros share one write port (set, mask and data), so a write lands in every
table at the same edge. The valid bits are 64 x 12 flip-flops shared by the four
ports, read in stage B at the same set as the macros and registered at the same
edge.

In stage A the hash of VA[47:12] is formed from the stage-B register while the
macro is read. The twelve stored tags are compared with it, each compare masked
by its valid bit, and the lowest matching way gives ``way`` and the one-hot
``bank``. There is no hit when the lookup is suppressed or prediction is
disabled. A replay copy reads the true set VA[11:6] and has no carry check.

Hashes
------

Let v = VA[47:12] and split it into c0 = v[9:0], c1 = v[19:10], c2 = v[29:20] and
c3 = {4'b0, v[35:30]}. The function is chosen by CTRL ``hash_select``. Here
rotl(x, k) rotates a 10-bit value left by k and rev(x) reverses its bits.

======  ==============================================
Select  Tag
======  ==============================================
0       c0 ^ c1 ^ c2 ^ c3
1       c0 ^ rotl(c1, 1) ^ rotl(c2, 2) ^ rotl(c3, 3)
2       c0 ^ rotl(c1, 3) ^ rotl(c2, 6) ^ rotl(c3, 9)
3       c0 ^ rev(c1) ^ rotl(c2, 5) ^ rev(c3)
======  ==============================================

A wrong prediction costs a replay but never a wrong result, because the cache
checks every load. The hash select lets us move the aliasing pattern when a
workload hits one badly.

Fills and learning writes
-------------------------

A fill takes the write port in the cycle after it is presented and writes
hash(vtag) into the set and way that the cache gives. Every write uses the hash
select of its write cycle, and the macro bits [63:60] are written as zero with
every write.

The table also learns from the cache. When a registered report shows a line
present in another way than predicted, or present although no way hit, we write
the true way's tag and set its valid bit. If the load had hit, the valid bit of
its predicted way is cleared at the same edge. A report is eligible when it is
present with way_miss, its load did not fault and its lookup was not
suppressed. At most one learning write is made per cycle, from the lowest lane
with an eligible report, so a suppressed report on a lower lane does not block a
higher lane. The request is registered at the end of the cycle in which the
report is acted on and written at the following edge. When a fill is registered
at the same edge as the request, the fill takes the port and the learning write
is dropped. Dropped learning writes are not retried, because the next report of
the same line asks again. Without learning, a flush or a reset on a warm cache
would leave every resident line unpredicted until it was refilled.

A head that leaves straight from the queue, directly or as a probe, had no
lookup. It carries fault 0 and counts as not suppressed, so its way-miss report
makes a learning write like any other. When it left with hit 1, the way that
the learning write clears is the head's queued way.

Suppression
-----------

The macro gives no defined data for a row that is written at the edge at which
it is read. A lookup whose read address is captured at the same edge as a write
to the same set is therefore suppressed. It gives no hit, and its report makes no
learning write. The second rule keeps one hot set from feeding itself, where each
learning write would suppress the next lookup, whose report would write again.
The reference model shows the effect (see Reference model results, Single-set
loop).

During a freeze the macros' read enables are held low. The macro outputs, the
stage-A valid bits and the suppression flag hold, so a load held in stage A
keeps the lookup it captured when it entered the stage. A repeated read could
meet a fill or learning write, which go on during a freeze. A load held in
stage B is read at the first running edge, and its suppression is judged at
that edge.

Clearing the valid bits
-----------------------

Reset, a write to FLUSH and a change of hash select clear all valid bits. Loads
already past stage B keep what they read and their reports correct them. With
prediction disabled every lookup gives no hit, but fills and learning writes go
on, so the table is warm when prediction is enabled again. What a clear, a
write and a lookup at one edge do to each other is given in Ventnor-AGU
interface, Requests that meet.

Bank arbitration and replay
===========================

Stage R outcomes
----------------

Every load in stage R, a first pass or a replay copy, takes one of these paths.

=====================  ======================================================
Load in stage R        Outcome
=====================  ======================================================
Any fault bit set      Leaves on its lane with its fault flags, hit 0, way 0,
                       bank 0. It never arbitrates and is never replayed.
Carry mispredict       Does not leave and enters the replay queue with its way
                       unknown.
No hit                 Leaves on its lane with hit 0 and bank 0. It needs no
                       bank.
Hit                    Asks for bank = way and leaves if no lane of higher
                       priority asks for the same bank. A loser enters the
                       queue with its way known.
=====================  ======================================================

The lane order rotates. In cycle *t* it is (r, r+1, r+2, r+3) mod 4, where the
pointer r is 1 in the first cycle after reset and steps by one every cycle,
frozen or not. Entries written in one cycle are written lane 0 first, whatever
the rotation.

Replay queue
------------

The queue holds ``RQ_DEPTH`` entries in age order. An entry holds va[47:0],
size, tag, way[3:0] and way_known. Only the head, the oldest entry, is ever
served, so entries leave in exactly the order in which they entered. The queue
has four write slots a cycle, filled in this order:

#. Stage-R losers and carry mispredicts, in lane number order.
#. Way-miss FIFO entries, oldest first.
#. This cycle's way-miss reports, in lane number order.

The room for writes is ``RQ_DEPTH`` - q, where q is the occupancy at the start
of the cycle. An entry that the head frees in the same cycle is not counted,
which keeps the dequeue off the arbitration loop, so it can be written again
only from the next cycle. In a running cycle the room is at least four, so
losers and carry mispredicts always fit.

Head service
------------

In a running cycle a way-known head with no copy in flight asks for its bank at
stage R with the lowest priority, below all four lanes. It also needs a lane,
and it takes the lowest-numbered lane whose stage-R load does not leave this
cycle (an empty lane, a carry mispredict or a bank loser). It leaves with hit 1,
its way and its bank when no winning lane holds its bank and such a lane
exists, and it is dequeued at the same edge. A head that loses asks again in
the next cycle.

The queue makes its own free lanes with replay bubbles. In every running cycle
*t* it compares q with the bubbles pending, which are the bubble scheduled for
cycle *t* and the bubble slots now in stages B and A (at most one of each). When
q is larger, a bubble is scheduled for cycle *t+1*. Each bubble goes to the next
load port in turn, and the pointer advances with every bubble scheduled, so
bubbles in consecutive cycles fall on ``ld0``, ``ld1``, ``ld2`` and ``ld3`` in
that order. The chosen port is not ready in cycle *t+1*. If cycle *t+1* is not
frozen the bubble is taken, and the port's stage B receives the bubble slot at
edge *t+2*. The slot carries a copy of the head when the head, as it stands at
the start of cycle *t+1*, is way-unknown and has no copy in flight. The head is
then in flight. Otherwise the slot is empty and reaches stage R as a free lane
that a way-known head can use.

A bubble whose cycle is frozen is void. It is not retried as such, and the
count schedules again when it is needed. A bubble never meets a full skid
register, since a skid is full only in the cycle after a frozen one and bubbles
are scheduled only in running cycles. The pending bubble counts whether or not
it will be taken, and a slot in stage B or A counts until it moves on to stage
R, also when its copy has been cancelled. Slots hold their stage in frozen
cycles like any load.

We first scheduled bubbles only for a way-unknown head. The reference model
then showed 21% frozen cycles and 3.1 loads a cycle on the load-rate workload,
because a way-known head could leave only on the lane of a bank loser or a
carry mispredict, and there were too few of those to drain the queue. With
bubbles scheduled from the count, the model gives 3.46 loads a cycle with no
frozen cycles. The price is one issue slot for every bubble taken.

Lanes always win over the head, so a way-known head can wait as long as new
loads keep winning its bank, for example in a polling loop. What the ports see
then is given in Ventnor-AGU interface, Load requests. We accept this limit in
the base revision. The second functional ECO bounds the wait with a three-bit
counter of the head's losses, and after eight losses in a row it masks new issue
to the head's bank for one cycle. A loss is a running cycle in which the head is
way-known, has no copy in flight, asks at stage R and does not leave. A cycle in
which the head asks but finds no free lane is therefore a loss too.

Replay copies
-------------

A copy enters stage B with base = VA sign-extended from bit 47, index 0,
displacement 0 and scale 0, so the adder gives its VA again and the checks pass
as before. The set adder then gives the true set VA[11:6], and the copy has no
carry check. Stage B takes one source a cycle, in this order: the skid register
if it is full, else the link if it is ready, else the copy.

At stage R the copy behaves as a load of the lane whose bubble it took. With a
hit it asks for its bank with that lane's priority. When the copy leaves, with
or without a hit, the head is dequeued. When the copy loses, the head takes the
copy's way, becomes way-known and is no longer in flight, so it asks directly
from the next cycle. A losing copy does not enter the queue again and is not
counted as a bank-conflict replay.

A way-unknown head holds the queue for at least four cycles, from the cycle in
which its bubble is taken to the edge at which its copy leaves, and no other
entry is served in that time. This sets the carry-mispredict rate that the block
can sustain (see Reference model results, Carry-mispredict fraction).

Freeze and skid registers
=========================

The queue and the verify buffer must never overflow. At the start of every cycle
we look at three registered counts: q, the queue occupancy, a, the loads held in
the verify places, and m, the way-miss FIFO occupancy. Cycle *t* is frozen when
q > ``RQ_DEPTH`` - 4 or a + m > ``VB_DEPTH`` - 5, which is q > 12 or a + m > 16 at
the sizes chosen (see Sizes). Both tests use registers only, so the freeze stays
off the arbitration loop.

In a frozen cycle stages B, A and R of all six ports hold. No load or store
leaves at the end of the cycle, and no stage-R load enters the queue. Result
capture, the verify places, report handling and queue writes from the way-miss
FIFO go on as usual.

A freeze must not stop the queue from draining, since replays normally travel
through the frozen pipelines. In a frozen cycle the head therefore leaves on
lane 0, provided the queue is not empty and a + m <= ``VB_DEPTH`` - 1 (a verify
place is free for it). A way-known head leaves with hit 1, its way and its bank.
A way-unknown head leaves with hit 0 as a probe, and its report brings the way.
Lanes 1 to 3 carry nothing. A copy of the head is cancelled at the same edge in
whichever of stages B, A and R holds it, so the head cannot leave twice.
First-pass loads are never cancelled.

``ready`` is a register, so it is still high in the first frozen cycle. Each
link therefore has a one-entry skid register that takes a transfer made in a
frozen cycle. ``ready`` is low in the next cycle whenever the skid will be full.
In the first running cycle the skid empties into stage B, and the link stays not
ready in that cycle. In short, ``ready`` in cycle *t+1* is high when ``rst_n``
was sampled high at edge *t+1*, the skid is empty in *t+1* and the port is not
the bubble port of *t+1*.

Verify buffer and way-miss FIFO
===============================

The verify report carries no address, so we keep every load that has left until
its report has been acted on. The cache reports two cycles after a departure and
we register the report before using it, so a load waits in four places: its
output register and three more places of a per-lane delay line. At full rate the
four lanes hold 16 loads awaiting reports, and a counts them. A fault load is
counted too, because every departure holds its place until its report time,
even though a fault load's report is ignored. The actions on a report are given
in Ventnor-AGU interface, Verify reports.

A way-missed load goes to the replay queue with the reported way. When the queue
has no room or no write slot in that cycle, the load waits in the way-miss FIFO
and moves on later, oldest first. Every way miss is written into the FIFO, and
the read pointer skips the entries that the queue takes in the same cycle. The
FIFO has 24 physical entries in four banks, of which at most 21 are live (see
Sizes, Verify places).

Registers
=========

The AXI4-Lite slave holds CTRL (prediction enable, count enable, hash select),
FLUSH and eight 32-bit event counters. It runs on ``axi_clk``. The enables and
the hash select are read by the ``clk`` domain directly, as timed paths, because
the clocks are related and their rising edges are aligned. FLUSH is a toggle on
``axi_clk``, and the ``clk`` domain clears the valid bits when it sees the toggle
change, by comparing it with a copy registered every cycle. A counter clear
crosses the same way. Both toggles reset on ``rst_n`` and not on
``axi_rst_n``, since a toggle reset by ``axi_rst_n`` alone would look like a
request. The counters
count on ``clk`` and are read across directly. Each cycle's event counts are
registered before they are added, to keep the adders off the arbitration paths
that produce them. The map and the timing of every access are in Ventnor-AGU
interface, Registers.

Resets
======

Both resets are synchronous, active low and already synchronized outside the
block. Each one clears its own domain.

``rst_n`` low clears the clk domain: the issue links go not ready, the ``dc_``
and ``sq_`` valids go low, and the pipelines, skid registers, replay queue,
verify places, way-miss FIFO, valid bits, counters, priority pointer and bubble
pointer clear. Loads and stores that were in flight are dropped and the core
discards them. The configuration in the ``axi_clk`` domain is kept. The AXI port
holds its ready signals low while ``rst_n`` is low, because a counter access
would reach logic in reset. The result capture registers and most other wide
data registers have no reset, since a valid bit beside each decides whether it
is read. The ``dc_ld`` output registers and
``sq_stS_fault`` are reset, so that no output to the cache is unknown after
reset.

``axi_rst_n`` low alone returns CTRL to 0x3 and drops any AXI transfer in
progress. If the hash select was not 0, the return to 0 is a change, and the clk
domain clears the valid bits, which is the only way in which ``axi_rst_n``
reaches them. Load and store traffic goes on.

No port accepts a transfer while the logic behind it is in reset. In the first
cycle after each reset ends the port accepts a transfer: the issue links in the
first ``clk`` cycle after ``rst_n`` is sampled high, and the AXI port in the first
``axi_clk`` cycle after both resets are sampled high. The exact edges, and what a
transfer made in the last cycle before reset sees, are in Ventnor-AGU interface,
Resets.

Clocking
========

``clk`` has a period of 1.111 ns. ``axi_clk`` has a period of 2.222 ns and is
divided by two from ``clk`` in the core's clock unit, with rising edges aligned,
so every ``axi_clk`` rising edge is also a ``clk`` rising edge. Paths between the
two domains are timed as ordinary synchronous paths. A path from one clock to the
other gets one ``clk`` period, since that is the shortest distance from a launch
edge to a capture edge.

Each clock gets its own tree. The AXI tree is small, so its root is delayed to
bring its mean arrival to that of the core tree. The eight macros' clock pins
hang on the register tree at its mean arrival, not on a separate tree. The macro
inputs need 50 ps of hold at every corner. The set adder and the fill logic's
fan-out cover part of it and hold cells the rest, and we allow about a thousand
of them in the cell count.

Scan and clock gating
---------------------

Every flip-flop is a scan flop with synchronous reset. There are 16 chains,
stitched by placement. Chains 0 to 14 hold the ``clk`` flops and are balanced
within 5%. Chain 15 holds the ``axi_clk`` flops. Shift runs at 100 MHz with both
clocks at 10 ns. With about 8,650 ``clk`` flops (see Sizes) a ``clk`` chain is
about 580 flops, so one load takes about 5.8 us.

Register groups are clock-gated through ``agu_clock_gate``, a wrapper of the
ASAP7 ICG cell, with its SE pin on ``scan_en``. We gate each port's stage
registers by stage valid, each result-bus capture register by its bus valid,
each replay entry by its write enable, each counter by its event, and the valid
bits by row.

Constraints
===========

There are two modes. In ``func`` both clocks run at their periods and
``scan_en`` is held at 0. In ``shift`` both clocks run at 10 ns and ``scan_en``
is held at 1. Setup is checked at SS, 0.63 V, 100 C, and hold at SS and FF. The
clock uncertainty is 33 ps for setup and 8 ps for hold, and sign-off adds 5% OCV.

Port budgets count from the mean clock arrival at the registers, with a minimum
delay of 0.

===========================  ======  =========  =============================
Ports                        Mode    Clock      Budget
===========================  ======  =========  =============================
``iss_*`` inputs             func    clk        input 500 ps
``iss_*_ready``              func    clk        output 500 ps
``rbus*``                    func    clk        input 610 ps
``dc_vfy*``, ``dc_fill_*``   func    clk        input 445 ps
``dc_ld*``, ``sq_*``         func    clk        output 500 ps
``axi_*``                    func    axi_clk    input and output 890 ps
``rst_n``                    func    clk        input 500 ps
``axi_rst_n``                func    axi_clk    input 890 ps
``scan_in``, ``scan_out``    func    clk        input and output 500 ps
``scan_in``, ``scan_out``    shift   clk        input and output 5.0 ns
===========================  ======  =========  =============================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees a 2 fF
load. These are our chosen environment, since the core has not given its own.
The scan budget in ``shift`` is half the shift period. Both modes time every
scan port on ``clk``.

Timing budget
=============

The table gives the room each stage has in ``func`` at SS. Each figure is the
period less the setup uncertainty and the stated fixed parts. The logic must fit
in it after the 5% OCV derate, together with clock-to-output and setup of the
registers at either end.

=====================  ================================================  ========
Path                   Derivation                                        Room
=====================  ================================================  ========
Stage I                1,111 - 500 arrival - 33                          578 ps
Result capture         1,111 - 610 arrival - 33                          468 ps
Verify, fill inputs    1,111 - 445 arrival - 33                          633 ps
Stage B to macros      1,111 - 33 - 50 macro setup                       1,028 ps
Stage A after access   1,111 - 33 - 307 access (218 x 1.41)              771 ps
Arbitration loop       1,111 - 33                                        1,078 ps
Outputs                1,111 - 500 budget - 33                           578 ps
=====================  ================================================  ========

Stage I is the tightest. After the 500 ps arrival the port decodes ``src`` and
selects base and index from thirteen 64-bit sources, so each port's select sits
under its issue link and the capture registers sit between the east pins and the
select band.

Stage B adds the six-bit predicted set and drives it to both macros and to the
valid-bit row select. The 64-bit three-input add and the checks go to the
stage-A register in parallel and have the whole cycle.

Stage A is the SRAM read cycle. The macro Liberty is typical only, so the
constraints derate its 218 ps access by 1.41 as an estimate for SS, and every
figure that rests on it is marked as an estimate. What remains covers the wire across the 10 um channel, twelve
10-bit compares, the valid masks and the way encode. The hash is formed in
parallel from the stage-B register and is ready before the macro data.

The arbitration loop cannot be pipelined, since the next grant depends on it. It
runs from the stage-R registers, the head and next-head registers and the
priority pointer, through the bank decode, the rotated priority chain, the head's
bank and lane check and the dequeue, back to the head register. We keep the head
and next-head in registers so that a dequeue only selects between them. The
second functional ECO adds a three-bit counter term to this loop, and the base
revision should leave it room.

Floorplan
=========

Outline
-------

The core is twice as wide as tall and is sized at 45% utilization from the first
synthesis. Before synthesis we estimated it as follows.

=======================  ===============================  ===========
Item                     Derivation                       Area (um2)
=======================  ===============================  ===========
Flip-flops               7,500 x 0.36                     2,700
Other cells              40,000 x 0.09                    3,600
Macros                   8 x 8.36 x 28.0                  1,873
Total                                                     8,173
Core at 45%              8,173 / 0.45                     18,160
=======================  ===============================  ===========

We rounded this to a core of 191 x 96 um (18,336 um2). The first synthesis at
``RQ_DEPTH`` 16 gave 8,414 um2 with the macros, 3% above the estimate (see
Sizes). Until RTL freeze the floorplan script sized the core from the netlist,
after the scan flops were swapped in, so that cells and macros filled 45% of it.
At RTL freeze that gave 373 rows of 0.27 um, and the outline is now fixed at a
core of 201.42 x 100.71 um (20,285 um2) inside a die of 205.74 x 105.03 um, with
a 2.16 um margin on every side. The scan flops are larger than the plain ones,
so the core came out above the first estimate.

Data flow and placement
-----------------------

Data flows from north to south, and the result buses come in from the east.

* Under the north edge lie six vertical slices, one per port, west to east
  ``iss_st0``, ``iss_ld0`` to ``iss_ld3``, ``iss_st1``. Each holds its operand
  select under its issue link, then the shifter, the adder and the checks.
* The result-bus capture registers lie between the east pins and the select band,
  and the captured buses run west across the upper middle. Every north and east
  signal converges in this band, so we judge the first placement by its
  congestion map there.
* The eight macros sit in four pairs along the south edge, one pair under each
  load port. The two macros of a pair are mirrored so that their pin edges
  (M4 pins on one long side) face a channel of about 10 um, which holds that
  port's compares and way encode. A pair is 8.36 + 10 + 8.36 = 26.7 um wide and
  28 um tall, so the four pairs take 107 um of the 191 um edge.
* The bank arbiter, the replay queue and the output registers lie in a band just
  north of the macro row and between the pairs.
* The AXI registers, the counter read select, clocks, resets and scan lie by the
  west edge.

Pins
----

The pin counts follow from the port widths. A load link has 181 pins (valid,
ready, 64 + 64 + 32 operand bits, 2 scale, 4 + 4 source, 2 size, 7 tag), a store
link 180.

=====  =================================================  =====  ==========
Edge   Ports                                              Pins   Layers
=====  =================================================  =====  ==========
North  4 x 181 + 2 x 180                                  1,084  M5, M3
East   12 x (1 + 64)                                      780    M4, M6
South  4 x 77 ``dc_ld``, 4 x 7 ``dc_vfy``, 47 fill,       501    M5, M3
       2 x 59 ``sq``
West   106 AXI4-Lite, 2 clocks, 2 resets, 33 scan         143    M4, M6
=====  =================================================  =====  ==========

The north edge is the tight one. One pin every four M5 tracks (48 nm) would need
1,084 x 0.192 um = 208 um, more than the 191 um edge. We therefore alternate the
north pins between M5 and M3. Each layer then takes 542 pins, and at four tracks
per pin that is 542 x 0.192 = 104 um on M5 and 542 x 0.144 = 78 um on M3. The
rest of the edge is left for the M5 power straps and spacing at the corners.

On the east edge, four tracks per pin give 2,000 / 4 = 500 places on M4 and
1,500 / 4 = 375 places on M6, 875 in all for 780 pins. The M6 straps take some of
those places, so the east edge has the least margin after the north edge and the
floorplan check watches it.

M7 reservation
--------------

The core runs load-result buses across the block on M7. Every third M7 track
over the block is reserved for them, about 995 of the 2,984 tracks (64 nm pitch)
across 191 um. The flow places routing obstructions on those tracks, so our
signals use M1 to M7 with two thirds of M7. The LEF abstract leaves the reserved
tracks free and puts OBS on the tracks that the block uses.

Power grid
----------

The grid has M1 and M2 rails and M5 and M6 straps, and the block's supply pins
are on the M6 straps. The block's static drop, measured from those pins, must
stay within its share of the 3% limit per rail, which Ventnor-AGU integration
notes, Power gives. The requirement takes each macro at 1.5 mW, or 2.4 mA at
0.63 V, so the eight macros would draw about 19 mA. The straps over the macro
row carry that current in addition to the logic.

Note that the sign-off's IR-drop analysis adds the configured 1.5 mW to the
power that the macro's Liberty model gives (about 5.0 mW an instance at TT), so
each macro counts as about 6.5 mW there. The drop that sign-off reports is
therefore measured at more than four times the macro power that the
requirement asks for, and the drop at 1.5 mW a macro can only be lower.

Spare cells
-----------

The next stepping of the block may change only metal, so the base carries spare
gates and flops beside the logic that such a change is most likely to touch. A
metal-only change then rewires spares that are already placed, and every base
layer below the first metal stays as it is. The ECO revision keeps the spares of
the base unchanged.

There are 17 clusters with 608 spares in all, about 1.1% of the routed base's
cells, and 93 tie cells. Each cluster is placed around the logic of one unit.
We find that logic from the data flow: the cluster's anchor registers, listed
below, and every gate in their combinational fan-in, up to eight levels back or
to the registers, macros and ports before them. The cluster's centre is the
median place of those cells.

===================  ==================================================  =======  ======
Cluster              Anchor registers                                    Mix      Flavour
===================  ==================================================  =======  ======
``arbiter``          ``arbiter.first_lane``, ``arbiter.head_way``,       logic    SLVT
                     ``replay_queue.head_pointer``, ``bubble_*``
``lane0`` to         ``r_valid``, ``r_replay``, ``r_suppressed`` and     logic    SLVT
``lane3``            ``r_carry_mispredict`` of load port N
``replay``           ``replay_queue.count``, ``tail_pointer``,           logic    LVT
                     ``in_flight``, ``verify_count``
``verify``           ``verify_buffer.place_valid``, ``report_*``,        logic    LVT
                     ``fifo_count``, ``fifo_read``, ``fifo_write``
``control``          ``regs.*``, the counters included                   logic    LVT
``fill``             ``fill.*``                                          logic    LVT
``set0`` to          ``a_set`` of load port N                            compare  SLVT
``set3``
``utag0`` to         ``r_hit`` of load port N                            compare  LVT
``utag3``
===================  ==================================================  =======  ======

The bank arbiter, the replay queue's head service and its bubble logic decide
which lane goes to which bank and when a replay wins. Stage R of each lane
holds its arbitration request and the carry-mispredict result, so ECO 2
(the starvation mask) touches the arbiter and every lane, and a carry or verify
fix touches one lane. The stage-B set logic of each port is where ECO 1 (the
real carry into the set index) was made. The queue's count, tail and verify
counters hold its occupancy rules, and the verify places and the way-miss FIFO
decide when a load is replayed. CTRL, the AXI4-Lite handshake registers and the
eight event counters sit together by the west edge and take new control bits
or events. The micro-tag compare of each port lies between its macro pair, and
the fill's write hash feeds all four tables, so a hash fix needs XOR gates in
five places.

The arbitration loop and the set paths close with little setup margin, so their
clusters are SLVT, the flavour that the repair steps use there. A used spare
still adds some wire, because it sits up to 7 um from the gates it joins, and a
change on those paths must be timed on extracted wires before it is taped out.

The mixes use the cells and sizes that synthesis maps to, with a few stronger
drives for long wires.

=====================  =====  =======
Cell                   logic  compare
=====================  =====  =======
``INVx1``              3      3
``INVx2``              2
``NAND2x1``            3      3
``NAND2x2``            1
``NOR2x1``             3      3
``NOR2x2``             1
``AND2x2``             3      8
``OR2x2``              2      2
``AOI21x1``            2      2
``OAI21x1``            2      2
``AOI22x1``            2
``XOR2x2``             2      8
``XNOR2x2``            1      6
``BUFx2``              1      2
``BUFx4f``             1
``SDFHx1``             3      1
Total                  32     40
=====================  =====  =======

As an example, take a change of hash 1 that rotates c3 by four bits instead of
three. Seven tag bits change, and each copy needs about 12 XOR-type gates, 7
AND gates, an inverter and a NOR2 for the select, which one ``compare`` cluster
holds. The fill's copy is built from the ``fill`` cluster with the ``utag``
cluster nearest to it.

Every input of a spare, the flops' ``CLK``, ``SE`` and ``SI`` included, is tied
low by a ``TIELOx1`` cell of its cluster, which drives at most 16 input pins,
and every output is left open. A spare that is used gets its inputs by cutting
its branch of the tie net and wiring the new net in its place. Spares and tie
cells are fixed in place. Spare gates and tie cells are also ``dont_touch``, so
no repair step of a later flow resizes or removes them. Spare flops are left
without ``dont_touch``, because the tree builder stops on a ``dont_touch`` flop
if a later flow builds the tree again.

Most flops of the block sit behind a clock gate, so the nearest leaf of a
spare flop is usually gated (a counter's or an output register's), and a new
flop there would load only when that gate opens. A used spare flop therefore
takes its clock from the nearest ungated leaf of its clock, or from a gated
leaf only where the gate's enable covers the new function. The spare list gives
that leaf for each spare flop, with its distance. One more sink changes the
leaf's skew by a picosecond or so. Its ``SE`` pin goes to the nearest
``scan_en`` buffer net. The flop joins the chain of the nearest flop on the same
leaf, between that flop and the next one, and the chain grows by one, well
within its 5% balance. ``SDFHx1`` passes its scan input inverted to ``QN``, so
the flop after it in the chain sees the inverted value, and the expected shift
pattern is traced again from the netlist.

The spares are placed into the routed base, after the hold ECO and before the
filler, by the stage ``5_4_spares``. Each cluster takes the free sites nearest
its centre and must lie within 15 um of it. Only the tie nets are new, and the
signal wires of the base keep their places, except those that pass within
minimum spacing of a spare's pins or obstructions, which are routed again. The
stage fails if setup at SS loses more than 1 ps, if hold is missed, or if any
slew, capacitance or fanout limit is broken. Spares placed after global
placement would be seen by the tree, the router and every repair step, but
every later stage would change, and a block that closes with 1.8 ps of setup
margin would need its whole implementation closed again. In the routed base
only the wires near the spares change.

The stage writes the spare list, one line per cell with its name, cell, place,
orientation, cluster, tie cell and, for a flop, the nearest ungated leaf of
each clock. A metal-only ECO reads that list, kept as ``eco/spares.tsv``.
``scripts/check_spares.tcl`` reads the list and a database and checks that
every spare is there, fixed in its place, with every input on the net of its
tie cell, every output open, and every listed leaf present.

The spares and tie cells take 0.4 points of the core: on run P24's base, the
cells fill 49.95% of it without them and 50.33% with them. The outline target
is the starting utilization of 45%, for which the floorplan sizes the core.
The floorplan check's bound of 50% on later stages is our own guard for the
routing of the logic, so it counts the cells without the spares (names
``spare_*``) and reports the share with them beside it.

Metal-only changes
------------------

A metal-only change is written as an edit list, one action a line, and applied
to the base before its filler by ``flow/eco_metal.tcl`` (``make metal-trial``,
with the list in ``METAL_EDIT``):

==========================  ====================================================
Action                      Meaning
==========================  ====================================================
``drive SPARE/PIN NET``     an open output of a listed spare drives a new net
``connect SPARE/PIN NET``   an input of a listed spare leaves its tie net for NET
``move CELL/PIN NET``       an input of another cell leaves its net for NET
==========================  ====================================================

The script reads the spare list, refuses a spare that is not on it, an input
that is not on its tie net, a supply or clock net and a new net without a load,
and lifts ``dont_touch`` from a used spare only while its pins are connected.
It routes the changed nets alone, with every other wire held and the base's
clock-path wires kept as in the revision, and fails if any cell was added,
moved, resized or removed. It then places the base's filler again and writes
the database, DEF, netlist and SPEF, with the slack before and after the edit
through every moved pin. ``scripts/check_metal_only.tcl`` compares the result
with the base's final database: every instance, fillers included, with the
same master, place, orientation and status, and new connections only on the
nets that the edit names and the tie nets of the spares that it connects. The
revision check then compares macros, supply wiring and clock-path wiring. The
script refuses clock nets, so it cannot yet use a spare flop, whose clock pin
must join a leaf of the tree; that needs the leaf to be routed again and the
revision check to allow it, as for the ECO revision's new flops.

Sizes
=====

Replay queue depth
------------------

``RQ_DEPTH`` is the main area lever. It may be set from 16 to 48 in steps of
four, because the queue array is split into four banks and write slot k always
lands in bank (tail + k) mod 4. An entry is 48 + 2 + 7 + 4 + 1 = 62 bits (va,
size, tag, way, way_known), so the queue holds 992, 1,984 or 2,976 flops at
depths 16, 32 and 48.

``RQ_DEPTH`` is set to 16. The first synthesis (``make synth``, which runs
``flow/synth.tcl``) gave these counts.

==========  ======  ======================================
RQ_DEPTH    Cells   Cell area with the macros (um2)
==========  ======  ======================================
32          49,737  8,839
16          47,623  8,414
==========  ======  ======================================

Placement adds repair buffers to either, so 16, the smallest depth allowed,
comes nearest the planned 48,000 placed cells. The depth costs no load rate on
the workload. The testbench gives 3.460 loads a cycle at 16 and at 48
(``tests/load_rate/run.sh``), and the reference model 3.462 at 16, 32 and 48,
because the queue never holds more than 12 entries there.

The freeze keeps four places free, one for each lane's possible loser or carry
mispredict in the next running cycle. At ``RQ_DEPTH`` 16 a cycle is frozen when
q > 16 - 4 = 12. A running cycle starts with at most 12 entries and writes at
most four, and a frozen cycle writes only into free places, so the queue never
holds more than 16.

Verify places
-------------

``VB_DEPTH`` is 21, the number of counted verify places.

* 16 places hold the loads awaiting their reports at full rate (four lanes, each
  with the output register and three more places, since reports are registered).
* 4 places take the departures of a running cycle that starts at the threshold.
* 1 place takes the head's departure in a frozen cycle.

A running cycle needs a + m <= 16 and adds at most four loads, and a frozen cycle
needs a + m <= 20 for the head and adds at most one, so a + m never exceeds 21.
Because a can reach 16 at full rate, a threshold any lower would freeze a
pipeline that is running clean. The way-miss FIFO therefore never holds more
than 21 live entries. It has 24 physical entries, the next multiple of four,
because every way miss is written into it and the four banks take up to four
writes a cycle.

Register count
--------------

We estimate the flops from the registers as specified, at ``RQ_DEPTH`` 16.

===========================================  ================================  ======
Group                                        Derivation                        Flops
===========================================  ================================  ======
Result capture                               12 x 64                           768
Stage B registers                            6 x 172                           1,032
Skid registers                               6 x 172                           1,032
Load stages A and R                          4 x (80 + 68)                     592
Store delay stages and ``sq`` outputs        2 x 3 x 59                        354
``dc_ld`` outputs and verify places          4 x (77 + 3 x 64)                 1,076
Way-miss FIFO                                24 x 61                           1,464
Replay queue at 16                           16 x 62                           992
Head and next head                           2 x 62                            124
Valid bits                                   64 x 12                           768
Fill, reports, pointers, control                                               about 100
Registers and counters                                                         about 350
Total                                                                          about 8,650
===========================================  ================================  ======

Load-rate workload
==================

A bank-uniform load stream must sustain 3.0 loads per cycle at ``RQ_DEPTH`` 16,
32 and 48. The load rate is the number of reports per cycle that say present
and not way_miss, which on this workload are the loads that left with hit 1 and
the right way. The reference model defines the workload, and we measure on it
as follows.

Cycle 0 is the first cycle after ``rst_n`` is released. CTRL keeps its reset
value, so prediction and counting are on and hash 0 is selected. The cache holds
768 lines, one in every way of every set. The line in set ``s`` and way ``w``
has VA[47:12] = ``(w << 20) | (s << 10) | 0x155``. Under hash 0 these tags fold
to ``0x155 ^ s ^ w``, so the twelve ways of a set never share a micro-tag. In
cycles 0 to 767, ``dc_fill`` presents fill ``n`` for set ``n / 12`` and way
``n % 12`` with that line's tag. The first operations are chosen in cycle 776.

A port chooses its next operation in the cycle in which its previous one
transfers, and presents it from the following cycle on. All six links therefore
hold ``valid`` high, and a port is idle only while ``ready`` is low. A load is
built as follows.

===============  ===============================================================
Field            Value
===============  ===============================================================
Line             Set ``s`` uniform over 0 to 63 and way ``w`` uniform over 0 to
                 11, so the bank is uniform over the twelve
VA               Line address plus word offset ``8o``, with ``o`` in 0 to 7
``disp``         ``64u + 8j``, with ``u`` uniform over 0 to 63 and ``j`` in 0
                 to 7
``base``         VA minus ``disp``, modulo 2^64
``index``        0, with ``index_src`` 0 and ``scale`` uniform over 0 to 3
``size``         3 (8 bytes, aligned and canonical)
``base_src``     0 for three operations in four, else the port's own bus
``tag``          The free tag that has been free longest, of the 128
===============  ===============================================================

The word offset and the low displacement are drawn as a pair. The pair carries
out of VA[5:0] when ``o < j``, which holds for 28 of the 64 pairs, and such a
load is a carry mispredict. A fraction ``c`` = 2% of the loads takes one of these
28 pairs and the rest take one of the other 36, each pair equally likely within
its group. A load's tag becomes free again when its report says present and not
way_miss.

An operation that takes its base from a bus uses ``base_src`` = port number + 1,
so ``ld0`` to ``ld3`` read ``rbus0`` to ``rbus3``, and ``st0`` and ``st1`` read
``rbus4`` and ``rbus5``. The bus carries the true base with ``valid`` high in
the cycle in which the operation is chosen, and ``iss_P_base`` carries a random
value, so a wrong select gives a wrong address. Buses 0 to 5 are otherwise idle.
Buses 6 to 11 carry random data with ``valid`` high in half of the cycles.

A store has VA[47:12] = 0x7_0000_0000 plus a random 20-bit value and a random
8-byte-aligned VA[11:0]. Its ``disp`` is a random multiple of 8 from -2048 to
2040 and its base is VA minus ``disp``. ``index``, ``scale`` and ``index_src``
are 0, and ``base_src`` follows the bus rule above. Stores are 8 bytes, with
tags 0 to 63 in turn.

The cache answers on lane N two cycles after each departure on ``dc_ldN``, with
``valid`` and ``present`` high and the line's own way. ``way_miss`` is asserted
when the load left with hit 0 or with another way. Lanes with no departure get
``valid`` low. There are no true misses and no fills after cycle 767.

The window is cycles 2,776 to 22,775, after 2,000 cycles of traffic. The frozen
fraction and the queue occupancy are sampled at the start of every cycle of the
window, and the replay rates are the counter increments over it. After the
window the links stop offering, and the block must drain within 5,000 cycles.
The scoreboard checks every departure against the load's own address, checks
that no load leaves twice on one pass, and checks every store address and tag
in order.

With four loads on uniform banks, 12 x (1 - (11/12)^4) = 3.53 distinct banks are
asked for per cycle, so bank losers make up about 0.47 replays per cycle before
any bubble is taken. At 2% a carry mispredict reaches the head about 0.07 times
a cycle, and each holds the head for at least four cycles (see Replay copies),
so carry mispredicts take about a quarter of the head's time.

Protocol models
===============

Two Murphi models check the replay rules of this specification. They are kept
in ``model/murphi`` and run by ``make model`` through ``model/murphi/run.sh``,
outside CI. The script translates each model with rumur, compiles the verifier
with ``gcc -O2 -mcx16`` and runs it on four threads. It fails on any error, on a
cover point that is never reached and on a run longer than five minutes.

The pipeline model (``replay_pipeline.m``) follows the block cycle by cycle. One
rule is one clock cycle, and its parameters are what arrives in that cycle: a
load or nothing on each issue link, and a fill, a flush or nothing from the
cache side. It holds all the state that the replay rules read and write: the
skid registers and ``ready``, stages B, A and R, the rotating lane priority, the
replay queue with its in-flight flag, the pending bubble with its port and
pointer, the bubble slots in stages B and A, the four verify places per lane
with their registered reports, the way-miss FIFO, the fill and learning-write
registers, and the micro-tags and valid bits of one set. Bubbles follow the
count rule of Head service.

The message model (``replay_messages.m``) treats departures, verify reports and
replay entries as messages. The cache may answer a departure at any later time,
in departure order, so the model does not depend on the verify latency. Stage R
outcomes, predictions and the timing of bubbles are left open, so a copy of a
way-unknown head may enter in any running cycle, which includes every cycle that
the count rule allows. A report is matched against the block's own record of
the oldest departure on its lane, and a report that finds no departure, or a
load that is not waiting for one, is an error.

Model sizes
-----------

The models run at two load lanes, the fewest at which two loads can meet on one
bank. With P lanes the freeze margins keep their form: the queue freezes above
``RQ_DEPTH`` - P entries and the verify count above ``VB_DEPTH`` - (P + 1), and
during a freeze the head leaves while the verify count is at most ``VB_DEPTH`` -
1.

===========================  ==================  ==================
Quantity                     Pipeline model      Message model
===========================  ==================  ==================
Lanes and load ports         2                   2
Ways and banks               2                   2
Sets                         1                   1
Lines                        2                   1
Load identities              2                   4 (symmetric)
RQ_DEPTH                     3                   4
VB_DEPTH                     4                   3
Verify latency               2, registered       any, in order
===========================  ==================  ==================

The verify threshold ``VB_DEPTH`` - (P + 1) is 1 in the pipeline model and 0 in
the message model, not the 4P that four places per lane would give. Safety rests
on the P + 1 places above the threshold, not on the threshold itself, and a low
threshold lets a few loads reach a freeze on the verify count.

A two-entry queue was too small. With two lanes it freezes whenever it holds an
entry, so a running cycle never sees a head. The count q + a + m of loads in the
queue, the verify places and the FIFO can grow only in a running cycle, so it
never exceeds ``RQ_DEPTH`` + ``VB_DEPTH`` - P - 1, and the head can be held for
a verify place only when ``RQ_DEPTH`` is at least P + 2. The pipeline model
uses three entries so that bubbles and in-flight heads occur, and the message
model uses four so that the head reserve is reached.

Properties
----------

Every load carries an identity, and the models keep a record of each identity
beside the design state. The following must hold in every reachable state.

* A live load is in exactly one place (skid, stage B, A or R, queue, FIFO or a
  verify place), and an idle identity is in none.
* A load has at most one departure awaiting its report, so it leaves once for
  each attempt. A copy of the head exists exactly while the head is in flight.
* A copy is only ever in a bubble slot, and the counted bubble slots in stages B
  and A agree with the slots in the pipeline.
* No bubble is pending while its port's skid register is full.
* A departure carries the line and fault flags that the load was issued with.
  A faulting load never enters the queue or the FIFO.
* Every report is for the oldest departure on its lane. Only the head leaves
  the queue, and a departing or losing copy belongs to the current head.
* The queue never overflows, and a stage-R loser always finds room. The verify
  count a + m never exceeds ``VB_DEPTH``.

Freezes must clear. In the message model this is a liveness property, checked
from every reachable state: some sequence of cache responses leads to a cycle
that is not frozen, and another one empties the block. In the pipeline model it
is a bound on every path. While the cache is quiet (no fill and no flush), no
freeze lasts more than 12 cycles, and without new issue every load has left
within 24 cycles. A cache that keeps moving a line can keep a head returning as
a way miss indefinitely, which is why fills reset the bound. The warm-cache case
is reached by filling lines and then flushing the valid bits, after which every
load leaves with hit 0 and returns as a way miss.

The pipeline model covers, among others, a bubble void in a freeze, an empty
bubble slot, a way-known head that leaves on the lane of an empty slot, a head
copy cancelled by a freeze, a copy that loses its bank, a learning write dropped
for a fill, a way miss after a suppressed lookup, a way miss with all valid bits
clear and a faulting load that also carries. The message model covers a head
held for a verify place, a way miss waiting in the FIFO and a cancelled head
copy.

Model results
-------------

=============  ==========  =======  ================================
Model          States      Time     Result
=============  ==========  =======  ================================
Pipeline       5,228,464   285 s    no error, every cover reached
Messages       4,067,622   147 s    no error, every cover reached
=============  ==========  =======  ================================

Times are for four verifier threads. Neither model found a fault in the replay
rules, so no counterexample became a test. The testbench run ``test=murphi``
takes the models' warm-cache case to the RTL instead, with flushes and hash
changes on a warm cache under 30% carry mispredicts. The pipeline model grew from 3.6
million states under the head-only bubble rule and now runs close to the
five-minute limit. Whether the drain bound of 24 cycles is tight under the count
rule has not been checked.

The models showed that a bubble void because its port's skid drains cannot
happen, and they check this as a property. The skid term in the load port's
bubble take condition therefore never changes the result.

The points that the rules had left open were settled in the models and are
stated where they belong: the room for queue writes and the write slots
(Replay queue), the held lookup in stage A (Suppression), the bubble count and
the copy decision (Head service), and the reports of a head that left straight
from the queue (Fills and learning writes). One point differs from the RTL. Both
models advance the bubble pointer when a bubble is taken, so bubbles in
consecutive cycles fall on ports p, p, p + 1. The RTL and the reference model
advance it with every bubble scheduled, as Head service states. The port order
does not enter any property, but the protocol models have not been run with the
RTL's order.

What the models leave out
-------------------------

Stores, operands, result capture, reset and the AXI registers are not modeled,
since none of them reads or writes replay state. The hash is not modeled, and a
line's tag is the line itself, so there is no aliasing. A carry-mispredicted
first pass reads another set, and the model takes that lookup as no hit. The
cache always reports with ``valid`` high. Neither functional ECO is modeled.

The pipeline model with three load identities ran past five minutes, so it was
cut to two. Cases that need three loads in the pipeline at once are therefore
not reached there, for example two bank losers and a way-miss report in one
cycle, or a way miss that waits in the FIFO. With two loads a way-known head
always finds a free lane, so the case that the count rule was made for, where an
empty bubble slot is the only free lane at stage R, is not reached either. The
cover for a head leaving on an empty slot does not tell a slot that was empty
when taken from one whose copy a freeze cancelled. The message model reaches the
FIFO and the head reserve, but without the pipeline timing.

Reference model results
=======================

The reference model in ``model/`` follows the rules of this specification cycle
by cycle at the ports, with a small scheduler, cache and scoreboard around it
that drive the load-rate workload. Every model figure in this section comes from
one run of ``python3 model/load_rate.py``, which takes about 40 seconds on four
processes. The run uses seed 1 and repeats exactly. It exits with status 1 when
a load rate at a depth or in the single-set loop is below 3.0, or when any check
fails.

The testbench's workload run (``test=workload``) uses the same lines, warm-up
and carry fraction but its own random sequence, a 10,000-cycle window, and
loads that take every operand from the register read with scale 0, so its
figure agrees with the model's only statistically.

Load rate
---------

These figures are for ``c`` = 2%. Rates are per cycle, and the queue column gives
the mean occupancy with the maximum in parentheses.

========  =========  ======  =========  =======  =======  ======  ======  =======  =========
RQ_DEPTH  Load rate  Frozen  Queue      Bank     Carry    Way     Head    Bubbles  Testbench
                                        replays  mispr.   misses  copies  taken    load rate
========  =========  ======  =========  =======  =======  ======  ======  =======  =========
16        3.462      0.000   2.3 (10)   0.338    0.070    0.000   0.070   0.538    3.460
32        3.462      0.000   2.3 (10)   0.338    0.070    0.000   0.070   0.538    not run
48        3.462      0.000   2.3 (10)   0.338    0.070    0.000   0.070   0.538    3.460
========  =========  ======  =========  =======  =======  ======  ======  =======  =========

The three depths give the same figures because the queue never holds more than
12 entries, and even at ``RQ_DEPTH`` 16 a cycle is frozen only above 12. The
testbench's queue reaches at most 11 entries in its window (mean 2.33), at both
depths, and its runs at 16 and 48 are alike cycle for cycle. No cycle
is frozen and no fill arrives in the window, so no head leaves as a probe and no
report comes back as a way miss. Each carry mispredict takes one copy of the
head through a bubble, and the copy reads the micro-tags at the true set.

Each bubble that is taken holds one load port not ready for one cycle, so the
load rate is four less the bubble rate (3.462 + 0.538). The count rule takes
more bubbles than entries arrive (0.538 against 0.408 a cycle). It schedules a
bubble four cycles before the slot reaches stage R, and in the meantime a
way-known head often leaves on a lane freed by a bank loser or a carry
mispredict.

Carry-mispredict fraction
-------------------------

This sweep keeps the workload and changes ``c`` only. Rates are loads per cycle.

=====  ======  ======  ======
c      RQ 16   RQ 32   RQ 48
=====  ======  ======  ======
0      3.66    3.66    3.66
1%     3.57    3.57    3.57
2%     3.46    3.46    3.46
3%     3.33    3.33    3.33
4%     3.19    3.20    3.20
5%     3.01    3.07    3.08
6%     2.81    2.86    2.87
7%     2.63    2.66    2.67
8%     2.48    2.50    2.50
9%     2.31    2.37    2.37
10%    2.19    2.25    2.26
15%    1.80    1.83    1.81
20%    1.55    1.56    1.55
25%    1.36    1.37    1.39
30%    1.23    1.23    1.22
=====  ======  ======  ======

Interpolating between 5% and 6%, the rate falls below 3.0 at ``c`` = 5.0% for
``RQ_DEPTH`` 16, 5.3% for 32 and 5.4% for 48. From 3% on the depths differ
slightly, because the queue then reaches the freeze threshold of the smaller
depths at times.

Single-set loop
---------------

In this case every load reads set 5, with ``w`` still uniform, so the stream
stays bank-uniform. The cache also refills one resident line of set 5 with its
own tag every 256 cycles, in cycle 776 + 256k for k >= 1, at way k mod 12. A
refill changes no prediction, but it takes the write port, so it suppresses the
lookups of set 5 that are captured at its write edge. The run is at
``RQ_DEPTH`` 32 with ``c`` = 2%. For comparison the model is also run with
suppressed lookups allowed to make learning writes, which the block never does.
Rates are per cycle.

===============  =========  ======  =========  ==========  ======  ========  ======
Learning writes  Load rate  Frozen  Queue      Suppressed  Way     Learning  Fills
from suppressed                                lookups     misses  writes
===============  =========  ======  =========  ==========  ======  ========  ======
Not made         3.436      0.000   2.5 (14)   0.0130      0.0130  0.0000    0.0039
Made             3.093      0.014   11.4 (32)  0.3018      0.3044  0.1013    0.0039
===============  =========  ======  =========  ==========  ======  ========  ======

With the rule, each refill costs about 3.5 way misses (the carrying loads read
set 4 and escape), and nothing else follows. Without it, each of those way
misses asks for a learning write to set 5, and that write suppresses the next
lookups of set 5, whose reports ask for another. In a loop on one set such a
chain keeps going until a write is dropped or merges with another, so the
chains from successive refills pile up. Suppressed lookups rise about
twentyfold, the queue reaches its full 32 entries, and the rate drops to 3.093.

Flush recovery
--------------

At ``RQ_DEPTH`` 32 with ``c`` = 2%, the model clears all valid bits at the edge
after cycle 7,776, which is 5,000 cycles into the window. The rate before the
flush is 3.459. Every resident line must then be learned again from way-miss
reports. Over the 3,000 cycles after the flush, taken in 100-cycle windows, the
lowest rate is 0.98. The first 500-cycle window, on a 100-cycle grid, that
reaches within 5% of 3.459 starts 1,900 cycles after the flush. The testbench
run ``test=flush_hash`` writes FLUSH instead, so its clear lands a few cycles
later. It checks that the rate comes back within 5% of its earlier value, after
a flush and again after a hash change.
