======================
Ventnor-AGU interface
======================

This is what the core and the cache see at the ports of ``ventnor_agu`` and at
its registers. The testbench is written from it. How the block arrives at these
results is explained in Ventnor-AGU specification.

Conventions
===========

Cycle *t* is the interval after rising ``clk`` edge *t*. A register "in cycle
*t*" holds what it loaded at edge *t*. A link transfers in cycle *t* when valid
and ready are both high in cycle *t*. Every output is driven straight from a
register, except ``scan_out``, which is connected by scan stitching. Budgets are
input and output delays counted from the mean clock arrival at the registers,
with a minimum of 0.

Ports
=====

Clocks, resets and scan
-----------------------

These ports are on the west edge.

=================  ===  =====  =======  ========  ===================================
Port               Dir  Width  Clock    Budget    Meaning
=================  ===  =====  =======  ========  ===================================
``clk``            in   1               1.111 ns  Core clock
``axi_clk``        in   1               2.222 ns  ``clk`` divided by two, rising edges
                                                  aligned
``rst_n``          in   1      clk      500 ps    Synchronous reset of the clk domain,
                                                  active low
``axi_rst_n``      in   1      axi_clk  890 ps    Synchronous reset of the axi_clk
                                                  domain, active low
``scan_en``        in   1                         Scan shift enable, 0 in ``func``
``scan_in``        in   16     clk      5.0 ns    Chain inputs (500 ps in ``func``)
``scan_out``       out  16     clk      5.0 ns    Chain outputs (500 ps in ``func``)
=================  ===  =====  =======  ========  ===================================

Chain 15 is clocked by ``axi_clk`` and the others by ``clk``.

Issue links
-----------

There are six links on the north edge, P = ``ld0``, ``ld1``, ``ld2``, ``ld3``,
``st0``, ``st1``. All are on ``clk`` with a 500 ps budget.

======================  ===  =====  ===========================================
Port                    Dir  Width  Meaning
======================  ===  =====  ===========================================
``iss_P_valid``         in   1      A load or store is offered
``iss_P_ready``         out  1      The link can transfer this cycle
``iss_P_base``          in   64     Register-read base operand
``iss_P_index``         in   64     Register-read index operand
``iss_P_disp``          in   32     Displacement, sign-extended to 64 bits
``iss_P_scale``         in   2      Index is shifted left by 0 to 3
``iss_P_base_src``      in   4      Source of base, see below
``iss_P_index_src``     in   4      Source of index, see below
``iss_P_size``          in   2      log2 of the access size (1, 2, 4, 8 bytes)
``iss_P_tag``           in   7, 6   Queue tag, 7 bits for loads, 6 for stores
======================  ===  =====  ===========================================

Result buses
------------

There are twelve buses on the east edge, K = 0 to 11, on ``clk`` with a 610 ps
budget.

==================  ===  =====  ============================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================
``rbusK_valid``     in   1      Bus K carries a result this cycle
``rbusK_data``      in   64     The result
==================  ===  =====  ============================================

Load requests to the cache
--------------------------

There are four lanes on the south edge, N = 0 to 3, on ``clk`` with a 500 ps
budget. Lane N carries load port N, and a replay may leave on any lane.

==================  ===  =====  ============================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================
``dc_ldN_valid``    out  1      A load leaves on lane N
``dc_ldN_addr``     out  48     VA[47:0]
``dc_ldN_way``      out  4      Predicted way 0 to 11, 0 when hit is low
``dc_ldN_bank``     out  12     One-hot of way when hit is high, else zero
``dc_ldN_hit``      out  1      A predicted way is given
``dc_ldN_tag``      out  7      Queue tag of the load
``dc_ldN_size``     out  2      As issued
``dc_ldN_fault``    out  2      Bit 0 non-canonical, bit 1 misaligned
==================  ===  =====  ============================================

Verify reports and fills
------------------------

These inputs are on the south edge, on ``clk`` with a 445 ps budget.

=======================  ===  =====  ==========================================
Port                     Dir  Width  Meaning
=======================  ===  =====  ==========================================
``dc_vfyN_valid``        in   1      A report for lane N
``dc_vfyN_present``      in   1      The line is in the cache
``dc_vfyN_way_miss``     in   1      The line is in another way than predicted,
                                     or the load had hit 0
``dc_vfyN_way``          in   4      The way that holds the line
``dc_fill_valid``        in   1      A line is filled this cycle
``dc_fill_set``          in   6      Its set, VA[11:6]
``dc_fill_way``          in   4      Its way
``dc_fill_vtag``         in   36     VA[47:12] of the line
=======================  ===  =====  ==========================================

Store queue outputs
-------------------

There are two outputs on the south edge, S = 0 and 1, on ``clk`` with a 500 ps
budget.

==================  ===  =====  ============================================
Port                Dir  Width  Meaning
==================  ===  =====  ============================================
``sq_stS_valid``    out  1      A store address leaves
``sq_stS_addr``     out  48     VA[47:0]
``sq_stS_tag``      out  6      Queue tag of the store
``sq_stS_size``     out  2      As issued
``sq_stS_fault``    out  2      Bit 0 non-canonical, bit 1 misaligned
==================  ===  =====  ============================================

AXI4-Lite
---------

The slave is on the west edge, on ``axi_clk`` with an 890 ps budget in and out.
It has no ``prot`` signals.

==================  ===  =====  ==================  ===  =====
Port                Dir  Width  Port                Dir  Width
==================  ===  =====  ==================  ===  =====
``axi_awvalid``     in   1      ``axi_arvalid``     in   1
``axi_awready``     out  1      ``axi_arready``     out  1
``axi_awaddr``      in   12     ``axi_araddr``      in   12
``axi_wvalid``      in   1      ``axi_rvalid``      out  1
``axi_wready``      out  1      ``axi_rready``      in   1
``axi_wdata``       in   32     ``axi_rdata``       out  32
``axi_wstrb``       in   4      ``axi_rresp``       out  2
``axi_bvalid``      out  1
``axi_bready``      in   1
``axi_bresp``       out  2
==================  ===  =====  ==================  ===  =====

Issue link protocol
===================

Handshake
---------

A link transfers in a cycle in which ``valid`` and ``ready`` are both high.
``ready`` is a register, so the scheduler sees it at the start of the cycle. While
``ready`` is low the scheduler may change the payload, including the sources, or
drop ``valid``. The block takes nothing from a cycle without a transfer.

``ready`` is low in a cycle when any of these holds:

* ``rst_n`` was sampled low at the edge that starts the cycle.
* The link's skid register is full. It fills on a transfer in a frozen cycle and
  empties at the end of the first running cycle after the freeze.
* The link is a load link and a replay bubble is scheduled on it for this
  cycle. When and where bubbles fall is given in Ventnor-AGU specification,
  Head service.

Operand sources
---------------

``base_src`` and ``index_src`` are resolved for the transfer cycle.

===========  ==============================================================
src          Operand
===========  ==============================================================
0            ``iss_P_base`` or ``iss_P_index`` in the transfer cycle
1 to 12      Bus src-1, the last value it carried with valid high in or
             before the cycle before the transfer
13 to 15     Reserved. They select the register-read operand, as 0 does.
===========  ==============================================================

For example, if ``rbus3_valid`` is high in cycles 20 and 22 and low in 21, a load
with src 4 that transfers in cycle 21 or 22 gets the cycle-20 value, and one that
transfers in cycle 23 gets the cycle-22 value. A transfer that the scheduler
meant for cycle 22 but that is refused until cycle 23 therefore sees a newer
value, and the scheduler must change src (for example to 0 with the value on
``iss_P_base``) while ``ready`` is low.

Address and faults
------------------

VA = base + (index << scale) + sign_extend(disp), 64 bits, modulo 2^64. A load or
store leaves with ``addr`` = VA[47:0] and two fault flags.

=====  =============  ==================================================
Bit    Name           Set when
=====  =============  ==================================================
0      Non-canonical  VA[63:47] are not all equal
1      Misaligned     VA[size-1:0] is not zero (never for size 0)
=====  =============  ==================================================

Load requests
=============

A load that transfers in cycle *t* on port N and meets no contention leaves on
lane N in cycle *t+4*. Every frozen cycle while it is in the pipeline adds one
cycle. ``dc_ldN_way`` and ``dc_ldN_bank`` name the predicted way, and at most one
lane in a cycle names a given bank.

=====================  =====================================================
Load                   Leaves with
=====================  =====================================================
Fault                  Its fault flags, hit 0, way 0, bank 0. Only once.
No predicted way       hit 0, way 0, bank 0
Predicted way          hit 1, way, one-hot bank, after arbitration
=====================  =====================================================

A load that loses arbitration or whose predicted set was wrong leaves later as a
replay with the same addr, tag and size. How replays leave is described in
Ventnor-AGU specification, Bank arbitration and replay. A load leaves again only
after a report of a way miss. A replay may leave on any lane and is reported on
that lane. At the edge that ends a frozen cycle only the replay head can leave,
on lane 0, so ``dc_ld1_valid`` to ``dc_ld3_valid`` are low in the cycle after
every frozen cycle.

Every load that transferred leaves at least once unless a reset drops it, but
in the base revision the block sets no bound on how long a way-known replay head
waits. The head leaves in a running cycle in which no lane wins its bank and
some lane's own load does not leave, or in a frozen cycle in which a verify
place is free. Lanes always win over the head. A stream of loads that wins the head's bank in every cycle,
such as a polling loop, therefore delays the head until the stream pauses, at
the latest when the core runs out of load queue tags. The queue then holds one
entry and nothing freezes. A stream that asks for one bank in every cycle takes
all of that bank, so entries for it that are already queued, for example after a
burst on several links, stay queued for as long as the stream lasts. The block
then freezes by the usual rule while they are more than ``RQ_DEPTH`` - 4 (two
cycles in three for one poll a cycle on the lowest ready link), stores included.
They drain once the stream leaves the bank idle in some cycles. The second
functional ECO bounds the wait of the head.

With ``predict_enable`` at 0 every lookup gives no hit, for first passes and
replay copies alike. A way-known head makes no lookup, so it still leaves with
hit 1 and its way. A load whose line is present therefore leaves twice, first
with hit 0 and then from the queue with the way that its report gave. The queue
serves one entry a cycle at most, so the load rate falls to about one load a
cycle. The testbench run ``test=flush_hash`` measures 0.930 loads a cycle on
its warm cache with prediction off.

While ``dc_ldN_valid`` is low, the other ``dc_ldN`` outputs hold the values of
the lane's last departure. They are zero after reset.

Verify reports
==============

The cache reports on lane N in cycle *t+2* for the load it saw on ``dc_ldN`` in
cycle *t*. The block registers the report at edge *t+3* and acts on it in cycle
*t+3*. A report in a cycle for which no load left on that lane two cycles before
is ignored, and so is the report of a fault load.

=====  =======  ========  ===================================================
valid  present  way_miss  Action for a load without fault
=====  =======  ========  ===================================================
0      any      any       The load is done.
1      0        any       The load is done. The miss is the cache's to handle.
1      1        0         The load is done, a verified hit if it had hit 1.
1      1        1         The load is replayed with way = ``dc_vfyN_way`` and
                          the table learns that way, unless its lookup was
                          suppressed.
=====  =======  ========  ===================================================

The cache must raise ``way_miss`` with ``present`` when the load had hit 0 or
named another way, so that the last row covers both cases. ``dc_vfyN_way`` must
be 0 to 11 whenever ``dc_vfyN_present`` is high. Reports are acted on in frozen
cycles too.

Fills
=====

A fill presented in cycle *t* is registered at edge *t+1* and written at edge
*t+2*, with the tag hashed by the hash select of cycle *t+1*. A lookup sees it
when the lookup's read address is captured at edge *t+3* or later. Without a
freeze, that is a first-pass load that transfers in cycle *t+1* or later, or a
replay copy that enters stage B at edge *t+2* or later. A lookup of the same set
captured at edge *t+2* is suppressed and gives hit 0. A fill is presented for one
cycle, and the block takes one fill per cycle. ``dc_fill_way`` must be 0 to 11
whenever ``dc_fill_valid`` is high.

A way of 12 to 15 on ``dc_fill_way``, or on ``dc_vfyN_way`` with present high,
is illegal, but the block still responds in a defined way. The fill or learning
write writes no tag and sets no valid bit. It still takes the write port at its
edge, so it suppresses the lookups of its set, and a learning write for a load
that had hit 1 still clears the valid bit of its predicted way. A way-missed load
with such a way enters the replay queue with it and leaves later with hit 1,
that way and bank 0.

Store queue
===========

A store that transfers in cycle *t* leaves on ``sq_stS`` in cycle *t+4*, plus one
cycle for every frozen cycle while it is in the pipeline. It leaves exactly once,
with its fault flags, in transfer order. The output registers load nothing at the
edge that ends a frozen cycle, so ``sq_stS_valid`` is low in the cycle after
every frozen cycle, and a store that is due then waits in its last stage.

While ``sq_stS_valid`` is low, ``sq_stS_fault`` holds its last value and the
other ``sq_stS`` outputs are undefined. ``sq_stS_fault`` is zero after reset.

Registers
=========

The registers are 32 bits wide at byte addresses.

=============  ========  ==========  =====  ====================================
Address        Name      Access      Reset  Contents
=============  ========  ==========  =====  ====================================
0x000          CTRL      RW          0x3    [0] predict_enable, [1]
                                            count_enable, [3:2] hash_select.
                                            Bits [31:4] read as 0.
0x004          FLUSH     WO          -      A write clears all valid bits.
                                            Reads 0.
0x100 + 4i     COUNT i   RO, write   0      Event counter i, 32 bits, wraps
                         clears
=============  ========  ==========  =====  ====================================

A CTRL write changes the register only when wstrb[0] is set, and otherwise
returns OKAY and changes nothing. A write to FLUSH or to a counter acts whatever
its data and wstrb. Every address other than 0x000, 0x004 and 0x100 to 0x11C, and
every address with addr[1:0] not zero, gives SLVERR (2'b10), read data 0 and no
effect. Every other access gives OKAY.

===  ========================================================  ======================================
i    Counts                                                    Cycle in which an event is taken
===  ========================================================  ======================================
0    Loads issued (load link transfers)                        The transfer cycle
1    Stores issued (store link transfers)                      The transfer cycle
2    Bank-conflict replays (stage-R losers written into the    The cycle after the loser's stage-R
     replay queue)                                             cycle
3    Carry mispredicts (written into the replay queue)         The cycle after the load's stage-R
                                                               cycle
4    Way misses (reports acted on as present and way_miss)     Two cycles after the report is on
                                                               ``dc_vfyN``
5    Frozen cycles                                             The cycle after the frozen cycle
6    Fills (cycles with ``dc_fill_valid`` high)                The fill cycle
7    Predicted hits (departures with hit 1, replays            The cycle in which the load is on
     included)                                                 ``dc_ldN``
===  ========================================================  ======================================

A losing replay copy is not a bank-conflict replay, since it makes no new entry.

Access timing
-------------

AW and W may arrive in either order or together. The write commits at the
``axi_clk`` edge after both have been taken, and ``bvalid`` is high in the cycle
that starts at that edge, so the slave takes at most one write every three
``axi_clk`` cycles. A read samples its data at the edge that completes the AR
handshake, and ``rvalid`` is high in the cycle that starts there. One write and
one read may be outstanding together. A read whose AR handshake completes at the
commit edge of a write returns the old value.

A new CTRL value is used in the ``clk`` domain from the cycle that starts at the
commit edge. A lookup uses the ``predict_enable`` and ``hash_select`` of its last
cycle in stage A (Ventnor-AGU specification, Pipeline), which is cycle *t+2* for
a load that transfers in cycle *t* and meets no frozen cycle.

Counter timing
--------------

An event taken in ``clk`` cycle *c* (see the table above) is counted when
count_enable is set in cycle *c*, and it is in the counter from cycle *c+2*.

* A read whose AR handshake completes at edge *R* returns the events taken up to
  cycle *R-3*.
* A clear whose write commits at edge *C* zeroes the counter at edge *C+1*. From
  then on the counter holds exactly the events taken from cycle *C* on. The
  events taken in cycle *C-1* are lost.

For example, a clear that commits at edge 100 zeroes the counter at edge 101.
Events taken in cycles up to 98 were counted before the clear, the events of
cycle 99 are in neither count, and a read that completes at edge 104 returns the
events of cycles 100 and 101.

Resets
======

``rst_n`` takes effect at the first ``clk`` edge at which it is sampled low and
holds until the first edge at which it is sampled high. In every cycle between,
the issue links are not ready and the ``dc_`` and ``sq_`` valids are low. A
transfer made in the last cycle before that first low edge is dropped with the
other loads and stores in flight. ``ready`` is high again in the first cycle
after ``rst_n`` is sampled high, and a transfer in that cycle is taken.

A report or fill presented in cycle *c* is taken only if ``rst_n`` is sampled
high at the edge that ends *c*. Reset drops every load that waits for a report,
and a report for such a load is ignored, also when it arrives after reset ends.
A fill is also lost when ``rst_n`` is sampled low at its write edge, because the
valid bits clear at every such edge. The result-bus capture registers have no
reset and go on capturing through it, so the first loads after reset can select
a bus value carried while ``rst_n`` was low.

``rst_n`` must be held low for at least two ``clk`` cycles, and the first edge
that samples it low and the first edge that samples it high must both be
``axi_clk`` edges. The AXI port then accepts a transfer in the same cycle as the
issue links, and never while the counters are in reset.

The AXI ready signals are low in every ``axi_clk`` cycle that starts at an edge
that sampled ``rst_n`` or ``axi_rst_n`` low, and high again in the first
``axi_clk`` cycle that starts at an edge that sampled both high. ``axi_rst_n``
low also drops a transfer in progress, so ``bvalid`` and ``rvalid`` go low, and
CTRL returns to 0x3. A write whose commit edge samples ``axi_rst_n`` low has no
effect. ``rst_n`` alone does not drop a response that is already owed.

Requests that meet
==================

=========================================  ===================================================
Case                                       Outcome
=========================================  ===================================================
Two lanes ask for one bank                 The lane earlier in the rotating order leaves. The
                                           other is written into the replay queue, losers
                                           lane 0 first, and leaves later with the same way.
Replay head against new issue              Every bubble holds one load link not ready for a
                                           cycle. A way-known head uses only a lane whose own
                                           load does not leave, and has the lowest priority
                                           for its bank. In a frozen cycle the head leaves on
                                           lane 0 and no new load leaves.
Fill or learning write against a lookup    A lookup whose read address is captured at the write
of the same set                            edge reads the old valid bits, gives hit 0 and makes
                                           no learning write. A lookup of another set is not
                                           affected.
Fill against a learning write              The fill is written. The learning write is dropped
                                           and not retried.
Clear of all valid bits against a lookup   The lookup reads the old valid bits and is not
at the same edge                           suppressed.
Clear of all valid bits against a fill or  The clear wins, and the bit stays clear. The macro
learning write at the same edge            row is still written.
Set and clear of one valid bit at the      The set wins.
same edge
Report during a freeze                     Acted on as in any cycle. A way-missed load goes to
                                           the replay queue if there is room, else it waits
                                           in the way-miss FIFO.
AXI access during either reset             Not accepted, since the ready signals are low. See
                                           Resets for a response already owed.
AXI read at the commit edge of a write     The read returns the old value.
Hash change or flush with loads in flight  Let E be the commit edge of the write, at which
                                           ``bvalid`` rises. The valid bits clear at the next
                                           ``clk`` edge, E+1. A load whose
                                           valid bits were read before the clear keeps its
                                           prediction, which may be wrong, and its report
                                           corrects it. No load is lost or repeated.
Counter clear or read against a count      Exactly as in Registers, Counter timing. No order is
                                           left free.
Head copy in flight when a freeze starts   The copy holds in its stage. If the head leaves on
                                           lane 0 during the freeze, the copy is cancelled at
                                           the same edge in whichever stage holds it.
                                           Otherwise the copy goes on when the freeze ends.
Two ports on one address                   Free. Loads and stores are independent, and the
                                           block keeps no order between ports.
=========================================  ===================================================

Revised behaviour (ECO revision)
================================

The revision with both functional ECOs keeps every port, the register map and
all timing above. It differs from the base revision in the set at which a load
is predicted and in a bound on the wait of the replay head. Where this section
and the sections above differ, this section holds for that revision.

Predicted set
-------------

A first pass reads the micro-tags at bits 11:6 of base[11:0] + disp[11:0],
where disp is sign-extended and the index is left out. A load without a fault
is a carry mispredict, and counts in counter 3, when that set differs from
VA[11:6]. So a load with index 0 is never a carry mispredict. For example, base
0x0000_7F12_3456_7A38 with disp 0x148 and index 0 (VA[11:0] = 0xB80, set 46)
was a carry mispredict in the base revision, and now leaves four cycles after
its transfer with the way that the table holds in set 46. The worked example
with disp 0x170 (VA[11:0] = 0xB80 through an index of 2 at scale 3) is still a
carry mispredict.

Wait of the replay head
-----------------------

A loss is a running cycle in which the replay head is way-known, asks at stage
R and does not leave. After eight losses in a row, the next cycle is a mask
cycle. In a mask cycle every first pass at stage R that asks for the head's
bank is held. It does not leave, enters the replay queue behind the head with
its way known and counts in counter 2, as a bank loser does. The head then
leaves with hit 1, its way and its bank. If the head still does not leave,
because every lane leaves with another bank, the cycle is a loss and the next
cycle is a mask cycle as well. A frozen cycle, a cycle with an empty queue or
a way-unknown head, a cycle in which the head leaves and ``rst_n`` low each end
a run of losses.

Without a frozen cycle the head therefore leaves at the latest in the fourth
cycle after its eighth loss in a row. That replaces the statements of Load
requests that lanes always win over the head and that the block sets no bound.
The bound is for the head alone, and the entries behind it wait their turn.
For example, with the line of set 5, way 3 in the table, load H on ``ld1`` and
a load P0 on ``ld0`` to that line transfer in cycle 10, and from cycle 11 one
load to the line transfers every cycle on the lowest ready load link. P0
leaves in cycle 14, and H, which lost to it, leaves in cycle 23. From then on
every ninth load of the stream is held, and it leaves 13 cycles after its
transfer as the next head. The others leave four cycles after theirs.

Counter 2 counts the held loads with the other stage-R losers. In Requests
that meet, "Replay head against new issue" reads for this revision: a way-known
head has the lowest priority for its bank except in a mask cycle, in which it
takes its bank from every first pass.
