====================================================
The functional ECO revision on P22, first two routes
====================================================

The functional ECO revision is built from the signed-off base database of
P22 (runs/p22_signoff.rst) by ``make eco-final eco-views``, in P22's build
folder.

Netlist edit
============

``make eco-functional`` at 8ed3d30 on P22's ``6_final.odb`` (151 s):

* 188 cells added, 4 of them flops (``arbiter.loss_count[2:0]`` and
  ``arbiter.starve_mask``), 24 cells and 24 nets removed, no base cell moved.
* The four flops hang on the existing leaf ``clknet_leaf_2_clk_regs`` and
  join the chain of ``arbiter.first_lane[1]``, with the existing scan enable
  net.
* Set change: low carry and set select with 7 XOR gates on the set bits of
  loads 0 to 2 and 5 on load 3. Mask change: 13 gates, 3 of them found
  redundant.
* 355 nets to route.

These are the figures of the edit on P20 C (runs/eco_revision_route.rst).

First route, stopped
====================

The nets stage (``flow/eco_functional_route.tcl``) ran at 8ed3d30, at eight
threads, beside the base's two sign-off runs. It routed 427 nets: the 355
listed, one left out with a single pin, and 73 whose wires the incremental
global route took up. Those include the base hold stage's clock-pin buffer
nets and the delay-chain clock nets that they split, as well as the clock
leaf of the new flops.

.. list-table::
   :header-rows: 1

   * - Round
     - Markers at its end
     - Held nets freed
     - Session
   * - 1 to 5 (four passes each)
     - 121, 63, 21, 32, 26
     - 67, 9, 2, 2, 0
     - 10 to 15 min each
   * - 6 (last)
     - 0
     -
     - 15 min

507 wires were copied back (80 held nets freed, 64 of them changed) after
83 minutes. The check of 126565c then counted every marker that names a
routed net:

* Check 1, 507 nets in 41 tiles, 6 min: 49 markers, 29 of them between two
  nets and 20 on one net alone. 22 held nets were freed, and one round with
  the 529 nets free ended with 0 router markers, 11 wires changed.
* Check 2, 7 min: 23 markers, 3 between a routed net and a held one
  (``eco_mask_net_313`` and ``net8219`` on M2, ``net6158`` with ``net6574``
  and with ``net4559`` on M3) and the same 20 markers on one net alone as in
  check 1.

The 20 single-net markers are spacing and end-of-line markers on routed
nets (``net5005`` and ``net729`` on M5, ``net6575`` and ``eco_set_net_169``
on M3, and a minimum-width marker on ``eco_mask_net_313`` on M2). The router
saw those wires as plain wires, twice, and reported none of them, and a
third check could not have cleared them, so the stage would have stopped.
The marker on ``net5005`` at (87.8, 44.5) um on M5 stands in P21 F's
database as well, in the first test of the check, and the sign-off's routing
check of that database found only the four markers between a routed and a
held net. The check now counts only markers between a routed net and a held
one (7807c13): that is the router's blind spot, and on P21 F's hold stage the
check still counts exactly the four sign-off markers. The base stages of
P22 ran with the earlier rule. They found the same four markers and
afterwards none on a routed net, so the new rule takes the same decisions.
``make final`` at ef46c5f on a copy of P22's build confirmed it: the
rerun setup and hold ECO stages wrote databases byte for byte equal to
P22's (their SPEFs differ only in the date line), so the final stage's hash
did not change and make left P22's final database as it was.

The run was stopped after check 2.

Second route
============

The revision's route stages now run at twelve threads (9e56939), since they
run after the base, with nothing beside them. ``make eco-final eco-views``
was started again at 20:25 with 7807c13's check, beside CI and the
reproduction of P22 for part of the time.

Nets stage, 65 min: the same 427 nets, rounds ending with 121, 63, 21, 32,
25 and 0 router markers (7 to 10 min each), 507 wires copied.

* Check 1 (3 min 39 s): 29 markers between a routed and a held net, 21 held
  nets freed; one round with the 526 nets free, 0 router markers, 11 wires
  changed.
* Check 2 (3 min 45 s): 0 markers.

Repair stage (``flow/eco_functional_hold.tcl``, 9 min): on the extracted
wires of the nets stage, setup at SS read -11.8 ps (TNS -72.1) and hold at
FF +3.6 ps. Repair added or resized 8 cells (estimate +1.0 ps after it), of
which the legaliser moved one resized cell; 32 nets were routed in one round
to 0 router markers. Check 1 found 6 markers between them and three held
clock-tree nets (``delaynet_4_clk``, a leaf of ``load[0].port.a_clk`` and
``net8443``) against the enables of two replay-queue clock gates; the three
nets were freed, one round moved one wire, and check 2 found none.

.. list-table::
   :header-rows: 1

   * - Extracted, flow timer
     - Before repair
     - After repair
   * - Setup at SS
     - -11.84 ps, TNS -72.11
     - -1.14 ps on one endpoint
   * - Hold at FF
     - +3.57 ps
     - +4.04 ps
   * - Hold at SS
     - +17.57 ps
     - +17.57 ps

The endpoint that fails is the enable of ``replay_queue.store[12].register.gate``,
reached through the starvation mask, as on P20 C. The base has a flavour-swap
stage on its extracted wires for such last picoseconds; the revision has
none yet.

Finish and views took 5 minutes (21:38 to 21:43): 53,771 cells, SLVT 5.7%,
50% utilization, setup -1.1 ps and hold +4.0 ps at FF in the finish report.
Then, side by side:

* ``make eco-check`` (``scripts/check_revision.tcl`` and scan shift on the
  revision's final database): REVISION PASS. One base instance moved (the
  resized ``_81694_``, 54 nm; limit 300), 24 removed; the four new flops sit
  on ``clknet_leaf_2_clk_regs``, which held 30 flops in the base, and on
  chain 6; the clk chains hold 589 to 593 flops (0.67% apart). SCAN PASS
  through all 16 chains in 1,251 shift cycles.
* ``make test-eco``: load rate 3.460 at ``RQ_DEPTH`` 16 and 48 with the
  patched RTL, the replay queue at most 11 entries.
* The revision's sign-off run, ``signoff run signoff/ventnor_agu_eco.toml
  -j 8 --record``, started at 21:43.

Revision sign-off
=================

The run ended at 22:10 (27 min):

    SIGNOFF FAIL ventnor_agu_eco (not signed off): 26 passed; failed: routing, lvs, slack; not applicable: antenna, rebuilt, levels, faults, record

Its figures are in runs/signoff.csv under ``ventnor_agu_eco``, and its
equivalence, frozen and goals checks in runs/excerpts/eco_p22_equiv.txt
(goals: 1 base instance moved of at most 300, latency four cycles, load
rate 3.46). The timing audits (sdc, clocks, constrained, exceptions) pass.
Lock, size, structure, grid,
coverage, design, placement, equiv (the revised netlist against the patched
synthesis), bench, crossings, macros, frozen (ports, pins, pin order,
outline and clock tree as in P22's database), parasitics, electrical,
corners, power, ir, gatesim, drc, rtl, mutants, the four audits and goals pass. Three fail:

* ``slack``: setup at SS -1.1 ps on 1 of 19,054 endpoints, from
  ``replay_queue.verify_count[4]`` to the enable of
  ``replay_queue.store[12].register.gate``, as the flow's extraction read.
  The base closes such last picoseconds with SLVT swaps on its extracted
  wires (``make eco``); the revision has no such stage yet.
* ``lvs`` and ``routing``: 4 shorts, each between a held net and the inside of one of the
  four new flops (``net4757`` with ``arbiter.loss_count[0]``,
  ``replay_queue.lane_entry[185]`` with ``arbiter.loss_count[2]``, ``_25607_``
  with ``arbiter.starve_mask``, ``_31123_`` with ``arbiter.loss_count[1]``).
  In the revision's database each of those nets has an M2 wire, with its
  M2-M3 via, across the flop's box: the base's router ran them over sites
  that were empty or filled, and SDFHx1 has M2 shapes inside. The routed ECO
  stages route only the nets of new cells and hold every other wire, and the
  check counts markers between two nets, so a held wire over a new cell's
  own shapes is seen by neither. The base's ECO stages add only buffers and
  hold cells, whose shapes stay on M1, and the base's LVS passes. The fix is
  to take up every held net whose wire crosses the box of a new or moved
  cell on a layer that the cell uses, and to count check markers that name
  a new cell; neither has been written.

``routing`` fails on the same cause: 9 ``Short`` markers on M2 between those
held nets (and ``_25639_``, ``_27814_`` and a gated clock net of the verify
buffer) and the insides of the new flops. The three misses stand in
signoff/pending with their figures.
