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
B      *t+1*    Scale shift, three-input add, checks, predicted set to macros
A      *t+2*    Macro read, hash, twelve tag compares, way encode, carry check
R      *t+3*    Bank arbitration, output register or replay queue
=====  =======  ==========================================================

The output register is loaded at edge *t+4*, so ``dc_ldN_valid`` is high in
cycle *t+4*. The address leaves at the third edge after the transfer edge, two
cycles inside the five-cycle limit. We keep those two cycles in reserve and spend
them only if a timing report needs them. Stores run stages I and B, then two
plain delay stages, so ``sq_stS_valid`` is also high in cycle *t+4* and both
queues see one latency.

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
valid bit set in set 45, way 7. Counting cycles from the first cycle after reset,
the priority pointer is 13 mod 4 = 1 in cycle 13.

=====  =====  ===============================================================
Cycle  Stage  What happens
=====  =====  ===============================================================
10     I      Both sources are 0, so the register-read operands are taken.
              Edge 11 loads stage B.
11     B      VA = 0x7F12_3456_7A00 + (0x2 << 3) + 0x140. Predicted set is
              base[11:6] + disp[11:6] = 40 + 5 = 45. VA[63:47] are all zero
              and VA[2:0] is zero, so there is no fault. Set 45 is captured
              by both macros and the valid-bit read at edge 12.
12     A      The hash of VA[47:12] = 0x7_F123_4567 is 0x2BB. Way 7 (macro 1,
              bits [19:10]) matches and is valid, so hit is 1 and way is 7.
              VA[11:6] is 45, equal to the predicted set, so no carry
              mispredict.
13     R      The load asks for bank 7. The lane order is 1, 2, 3, 0, so
              lane 0 wins unless lane 1, 2 or 3 also asks for bank 7.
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
hash(vtag) into the set and way that the cache gives. Any write uses the hash
select of its write cycle.

The table also learns from the cache. When a registered report shows a line
present in another way than predicted, or present although no way hit, we write
the true way's tag and set its valid bit. If the load had hit, the valid bit of
its predicted way is cleared at the same edge. At most one learning write is made
per cycle (the lowest lane), and it is written in the cycle after the report is
acted on. A fill in that cycle takes the port and the learning write is dropped.
Dropped learning writes are not retried, because the next report of the same
line asks again. Without learning, a flush or a reset on a warm cache would leave
every resident line unpredicted until it was refilled.

Suppression
-----------

The macro gives no defined data for a row that is written at the edge at which
it is read. A lookup whose read address is captured at the same edge as a write
to the same set is therefore suppressed. It gives no hit, and its report makes no
learning write. The second rule keeps one hot set from feeding itself, where each
learning write would suppress the next lookup, whose report would write again.

During a freeze the macros' read enables are held low, so a held stage-A load
keeps its data and a held stage-B load is read at the first running edge. Its
suppression is judged at that edge.

Clearing the valid bits
-----------------------

Reset, a write to FLUSH and a change of hash select clear all valid bits. A clear
wins over a fill or learning write at the same edge. Loads already past stage B
keep what they read and their reports correct them. With prediction disabled
every lookup gives no hit, but fills and learning writes go on, so the table is
warm when prediction is enabled again.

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
pointer r is 0 in the first cycle after reset and steps by one every cycle,
frozen or not. Entries written in one cycle are written in lane order.

Replay queue
------------

The queue holds ``RQ_DEPTH`` entries in age order. An entry holds va[47:0],
size, tag, way[3:0] and way_known. Only the head, the oldest entry, is ever
served, so entries leave in exactly the order in which they entered. The queue
takes at most four writes a cycle, in this order and each only while there is
room:

#. Stage-R losers and carry mispredicts, in lane order.
#. Way-miss FIFO entries, oldest first.
#. This cycle's way-miss reports, in lane order.

Losers and carry mispredicts always fit, because the freeze rule keeps four
places free in every running cycle.

Head service
------------

In a running cycle the head is served in one of two ways.

A way-known head with no copy in flight asks for its bank at stage R with the
lowest priority, below all four lanes. It also needs a lane, and it takes the
lowest-numbered lane whose stage-R load does not leave this cycle (an empty lane,
a carry mispredict or a bank loser). It leaves with hit 1, its way and its bank
when no winning lane holds its bank and such a lane exists, and it is dequeued at
the same edge. A head that loses asks again in the next cycle. The head never
takes a slot that a new load could use, so new issue is never delayed by it.

A way-unknown head needs a lookup at its true set, so it takes a bubble. The
decision is made in cycle *t*. Load port *p*, chosen round-robin over the four
load ports, is held not ready in cycle *t+1*. If cycle *t+1* is not frozen and
port *p*'s skid register is empty, a copy of the head (va, size, tag, marked as a
replay) enters port *p*'s stage B at edge *t+2* and the head is in flight. The
round-robin pointer then moves to the next port. Otherwise the bubble is void
and is scheduled again on the same port.

At stage R the copy behaves as a load of lane *p*. With a hit it asks for its
bank with lane *p*'s priority. When the copy leaves, with or without a hit, the
head is dequeued. When the copy loses, the head takes the copy's way, becomes
way-known and is no longer in flight, so it asks directly from the next cycle.
A losing copy is not counted as a bank-conflict replay, because it makes no new
entry.

A way-unknown head costs five cycles from the bubble decision to the dequeue, and
no other entry is served in that time. This sets the carry-mispredict rate that
the block can sustain (see Load-rate workload).

Freeze and skid registers
=========================

The queue and the verify buffer must never overflow. At the start of every cycle
we look at three registered counts: q, the queue occupancy, a, the loads held in
the verify places, and m, the way-miss FIFO occupancy. Cycle *t* is frozen when
q > ``RQ_DEPTH`` - 4 or a + m > ``VB_DEPTH`` - 5. Both tests use registers only,
so the freeze stays off the arbitration loop.

In a frozen cycle stages B, A and R of all six ports hold. No load or store
leaves at the end of the cycle, and no stage-R load enters the queue. Result
capture, the verify places, report handling and queue writes from the way-miss
FIFO go on as usual.

A freeze must not stop the queue from draining, since replays normally travel
through the frozen pipelines. In a frozen cycle the head therefore leaves on
lane 0, provided the queue is not empty and a + m <= ``VB_DEPTH`` - 1 (a verify
place is free for it). A way-known head leaves with hit 1, its way and its bank.
A way-unknown head leaves with hit 0 as a probe, and its report brings the way.
Lanes 1 to 3 carry nothing. A copy of the head in stage B, A or R is cancelled at
the same edge, so the head cannot leave twice.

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
four lanes hold 16 loads awaiting reports, and a counts them. The actions on a
report are given in Ventnor-AGU interface, Verify reports.

A way-missed load goes to the replay queue with the reported way. When the queue
has no room or no write slot in that cycle, the load waits in the way-miss FIFO
and moves on later, oldest first. The FIFO is ``VB_DEPTH`` deep.

Registers
=========

The AXI4-Lite slave holds CTRL (prediction enable, count enable, hash select),
FLUSH and eight 32-bit event counters. It runs on ``axi_clk``. The enables and
the hash select are read by the ``clk`` domain directly, as timed paths, because
the clocks are related and their rising edges are aligned. FLUSH is a toggle on
``axi_clk``, and the ``clk`` domain clears the valid bits when it sees the toggle
change. A counter clear crosses the same way. The counters count on ``clk`` and
are read across directly. The map is in Ventnor-AGU interface, Registers.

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
would reach logic in reset.

``axi_rst_n`` low alone returns CTRL to 0x3 and drops any AXI transfer in
progress. If the hash select was not 0, the return to 0 is a change, and the clk
domain clears the valid bits. Load and store traffic goes on.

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
clocks at 10 ns. With about 9,300 ``clk`` flops (see Sizes) a ``clk`` chain is
about 620 flops, so one load takes about 6.2 us.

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
``scan_in``, ``scan_out``    shift   clk        input and output 5.0 ns
===========================  ======  =========  =============================

Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output sees a 2 fF
load. These are our chosen environment, since the core has not given its own.
The scan budget is half the shift period, and ``scan_out[15]`` is timed on
``axi_clk``. In ``func`` the scan ports carry no data while ``scan_en`` is low,
so they are not timed in that mode.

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
Stage A after access   1,111 - 33 - 240 access (218 + 10%)               838 ps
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

Stage A is the SRAM read cycle. The macro Liberty is typical only, so we add 10%
to its 218 ps access as an estimate for SS and mark every figure that rests on it
as an estimate. What remains covers the wire across the 10 um channel, twelve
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

We round this to a core of 191 x 96 um (18,336 um2). The register count from the
pipeline as now specified is higher (Sizes gives about 9,300). The extra 1,800
flops add about 650 um2 of cells and 1,400 um2 of core, which the first
synthesis takes into account. The outline is fixed at RTL freeze.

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
are on the M6 straps. Static drop must stay within 3% per rail, which is
18.9 mV at the 0.63 V of the slow corner. Each macro is taken at 1.5 mW, or
2.4 mA at 0.63 V, so the eight macros draw about 19 mA. The straps over the macro row carry that current
in addition to the logic.

Sizes
=====

Replay queue depth
------------------

``RQ_DEPTH`` is 32 by default and may be set from 16 to 48 after trial synthesis.
It is the main area lever. An entry is 48 + 2 + 7 + 4 + 1 = 62 bits (va, size,
tag, way, way_known), so the queue holds 992, 1,984 or 2,976 flops at depths 16,
32 and 48. The freeze keeps four places free, one for each lane's possible loser
or carry mispredict in the next running cycle. The load rate must hold across
the whole range (see Load-rate workload).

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
pipeline that is running clean. The way-miss FIFO is 21 entries deep, enough for
the case a = 0.

Register count
--------------

===========================================  ================================  ======
Group                                        Derivation                        Flops
===========================================  ================================  ======
Result capture                               12 x 64                           768
Stage B registers                            6 x 172                           1,032
Skid registers                               6 x 172                           1,032
Load stages A and R                          4 x (80 + 68)                     592
Store delay stages and ``sq`` outputs        2 x 3 x 59                        354
``dc_ld`` outputs and verify places          4 x (77 + 3 x 64)                 1,076
Way-miss FIFO                                21 x 61                           1,281
Replay queue at 32                           32 x 62                           1,984
Valid bits                                   64 x 12                           768
Fill, reports, pointers, control                                               about 100
Registers and counters                                                         about 350
Total                                                                          about 9,300
===========================================  ================================  ======

Load-rate workload
==================

A bank-uniform load stream must sustain 3.0 loads per cycle at ``RQ_DEPTH`` 16,
32 and 48. The figure counts the loads per cycle that leave with hit 1 and whose
report says present and not way_miss, over a steady window. We measure it on this
workload.

* All four load links offer a load every cycle, and both store links offer a
  store every cycle.
* The cache holds 768 lines, one in every way of every set, and the table is
  warmed by one fill of each line before the window. Hash select is 0, and the
  lines are chosen so that no two tags in a set hash alike. There are no true
  misses and no fills in the window.
* Each load picks its set and its way uniformly and independently, so its bank
  is uniform over the twelve.
* Every access is 8 bytes, aligned and canonical. Index is 0, scale is 0, and
  both sources are 0.
* One load in fifty is a carry mispredict. For those loads base[5:0] + disp[5:0]
  is 64 or more, and for the rest it is less than 64.
* The window is 10,000 cycles after 2,000 cycles of warm-up traffic.

With four loads on uniform banks, 12 x (1 - (11/12)^4) = 3.53 distinct banks are
asked for per cycle, so bank losers make up about 0.47 replays per cycle before
any freeze. Each carry mispredict holds the head for five cycles (see Head
service), so at 3.0 loads per cycle carry mispredicts alone would use 0.3 of the
head's time at this rate.

The figures below come from the reference model and the testbench. The cells are
empty until those runs have been made.

==========  ===================  ===============  =====================
RQ_DEPTH    Model, loads/cycle   Frozen cycles    Testbench, loads/cycle
==========  ===================  ===============  =====================
16
32
48
==========  ===================  ===============  =====================

The reference model also gives the carry-mispredict rate at which 3.0 loads per
cycle stops holding, at each depth.

==========  ======================================
RQ_DEPTH    Carry-mispredict rate at 3.0 loads/cycle
==========  ======================================
16
32
48
==========  ======================================

Protocol models
===============

This section holds what the Murphi models of the replay pipeline and its
messages found, what their writer had to decide, and what the models leave out.

Reference model results
=======================

This section holds the results of the transaction-level reference model on the
load-rate workload, including its single-set collision figure.
