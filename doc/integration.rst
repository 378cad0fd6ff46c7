================================
Ventnor-AGU integration notes
================================

Ventnor-AGU is a flat hard block, ``ventnor_agu``, placed once in every core
between the scheduler and the L1 data cache. Its ports and their timing are in
Ventnor-AGU interface. These notes cover what the core has to provide around it.

Clocks
======

The block takes two clocks on its west edge. ``clk`` runs at 1.111 ns.
``axi_clk`` runs at 2.222 ns and must come from the core's clock unit as ``clk``
divided by two, with its rising edges aligned to rising edges of ``clk``. Paths
between the two are timed as synchronous paths inside the block, so the divider
must keep the phase fixed, and the block has no synchronizers between them.

Inside the block each clock has its own tree. The ``axi_clk`` root is delayed so
that its mean arrival matches that of the ``clk`` tree, and the port budgets
count from that mean arrival. The core should balance its own trees to the two
clock pins with the same insertion delay.

Paths between ``clk`` and ``axi_clk`` are timed with the same uncertainty as the
paths inside each clock, 33 ps for setup and 8 ps for hold. The phase between
the two rising edges at the block's clock pins must therefore stay within
those figures, since the block has no other margin for it.

Every input budget has a minimum delay of 0 ps, counted from the mean clock
arrival at the block's registers (about 330 ps after the clock pin at SS, 190
ps at FF, run P14). The core must hold each input stable until that time after
the clock edge. A core register clocked at the same insertion delay meets this
with its clock-to-output alone.

Resets
======

Both resets are synchronous and active low, and both must arrive already
synchronized, ``rst_n`` to ``clk`` with a 500 ps budget and ``axi_rst_n`` to
``axi_clk`` with an 890 ps budget. Either may be asserted alone. ``rst_n`` alone
drops every load and store in flight, so the core must discard them. ``axi_rst_n``
alone leaves traffic running and returns CTRL to its reset value.

The reset controller must place both edges of ``rst_n`` on ``clk`` edges that
are also ``axi_clk`` edges and hold it for at least two ``clk`` cycles, as
Ventnor-AGU interface, Resets gives exactly. The AXI ready signals are registers
on ``axi_clk``, so they follow ``rst_n`` only at those edges. A change in the
other phase would leave the AXI port ready for one ``clk`` cycle while the
counters are in reset.

For a full reset we assert both, and we release ``axi_rst_n`` no later than
``rst_n`` so that the configuration is in place when traffic starts.

Issue links
===========

The scheduler has two duties on each link.

* ``src`` is resolved for the cycle in which the transfer happens. While
  ``ready`` is low the scheduler must keep ``src`` correct for the cycle in which
  the transfer will finally be made. If the named bus carries a newer value in
  the meantime, the scheduler moves the operand to ``iss_P_base`` or
  ``iss_P_index`` with ``src`` 0.
* A refused transfer is not lost. The scheduler keeps ``valid`` and the payload
  until the link transfers, or withdraws the operation itself. ``ready`` can fall
  for a single cycle at any time on a load link, when the block schedules a
  replay bubble there, and for a cycle after each freeze on any link. Bubbles
  are frequent while replays are queued. On the load-rate workload the four
  load links lose about one issue slot in two cycles between them.

The queue tag comes back unchanged on ``dc_ldN_tag`` or ``sq_stS_tag``. A load
can leave more than once, once per way miss, so the load queue must accept a
repeated tag.

Cache
=====

The cache must report on lane N exactly two cycles after a load leaves on lane
N, and it must raise ``way_miss`` with ``present`` whenever the load named no way
or another way. Fills are given with the line's set, way and VA[47:12].

M7 reservation and the abstract
===============================

The core routes its load-result buses over the block on M7. Every third M7 track
over the block is reserved for them. The block routes only on the other two
thirds, and the flow places routing obstructions on the reserved tracks.

The LEF abstract shows this the other way round. It leaves the reserved M7
tracks free of OBS and puts OBS on the M7 tracks that the block uses, so the
core's router sees exactly the reserved tracks as open and can route the buses
over them. Layers M1 to M6 are covered by OBS over the whole block apart from
the pins.

Power
=====

The block's supply pins are on its M6 straps. The static drop limit of 3% per
rail covers the whole path from the bumps to the cells, and the block sits one
level inside the core, so the core's grid drop and the block's own drop add. We
share the limit out between the two levels.

==========  =====  =====================================
Level       Share  Drop at 0.63 V (SS)
==========  =====  =====================================
Block       2%     12.6 mV, from the M6 supply pins
Core grid   1%     6.3 mV, from the bumps to those pins
Total       3%     18.9 mV
==========  =====  =====================================

The sign-off command holds the block to the specification's 3% per rail. It
adds the configured 1.5 mW of each micro-tag macro to the power of the macro's
Liberty model, so each macro counts as about 6.5 mW in the drop analysis, and
the project's own check holds the drop that sign-off measures to the block's
2% share. The core must keep its grid
within 1% at the block's supply pins.

Scan
====

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, with
``scan_en`` as the shift enable. Chains 0 to 14 are on ``clk`` and balanced
within 5%. Chain 15 is on ``axi_clk``. Shift runs at 100 MHz with both clocks at
10 ns, and the scan ports have a 5.0 ns budget in that mode. Every clock gate's
test enable is tied to ``scan_en``, so all gates are open during shift. In
functional mode ``scan_en`` must be held low.

Hand-off views
==============

The block is handed over twice: the base revision and the revision with both
functional ECOs. Each comes with these views.

=========  ==================================================================
View       Use
=========  ==================================================================
GDS        Final layout for assembly
LEF        Abstract with pins, M7 OBS as described above, and the outline
Liberty    Timing model of the ports at SS, TT and FF, each written in a
           session of its own
Netlist    Verilog of the routed design
SPEF       Parasitics of the routed design at SS, TT and FF
SDC        The block's constraints for the functional and shift modes, as
           resolved on the routed block, with no reference to the sign-off
           installation
Spares     ``eco/spares.tsv``, every spare cell and tie cell with its place,
           cluster and tie net, for a metal-only change
=========  ==================================================================

``make final views`` writes the base revision's GDS, netlist and DEF to
``build/ventnor_agu`` and its views to ``build/ventnor_agu/views``.
``make eco-final eco-views`` writes the same set for the ECO revision, from
its own routed database, to ``build/ventnor_agu_eco`` and
``build/ventnor_agu_eco/views``, under the same file names. The two sets must
not be mixed. The micro-tag macro has a typical timing view only, so both SDCs
carry its derate, and every timing and power figure of the block that rests on
it is an estimate. Neither ECO changes a port, a pin or a budget. The first changes which
set a load reads and so the carry-mispredict rate, the second can hold a load
for one cycle to let the replay head leave, and both are visible only in the
cache traffic and the event counters (Ventnor-AGU interface, Revised behaviour).

The ECO revision keeps the macros, pins, outline, clock tree and power grid of
the base revision, so the pins and the size of its LEF are those of the base.
Its M7 obstructions follow its own M7 wires, and the reserved tracks stay
open in both, which ``scripts/check_targets.py`` checks on each abstract.
