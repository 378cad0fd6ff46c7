================================================================
The functional ECO revision on P22, third route (ECO B on P22)
================================================================

The revision's first sign-off on P22 (runs/p22_eco_revision.rst) failed on
setup by 1.1 ps and on four LVS shorts, seen by the routing check as nine
Short markers on M2. Both had a cause in the flow, and 652e676 changes it:

* The routed ECO stages hold every wire but those of the nets they route,
  and their scratch router takes held wires and cells alike as fixed, so it
  reported nothing where a held wire crossed a new cell. Seven held nets
  (``net4757``, ``replay_queue.lane_entry[185]``, ``_25607_``,
  ``_25639_``, ``_27814_``, ``_31123_`` and the gated clock
  ``clknet_3_1_0_verify_buffer.fifo[9].register.gate.gated_clk``) ran on
  M2 across the new SDFHx1 flops, which have M2 inside.
  ``eco_route_nets`` now takes the new or resized cells: every held net
  with a wire shape within the layer's minimum spacing of a pin or
  obstruction shape of such a cell, on the same layer, is freed from the
  first round (it keeps its wire and the router may move it), and the
  check after the copy counts markers between a held net and one of these
  cells as well as those between a routed and a held net. The revision's
  nets stage names the cells that the base lacks (from the functional
  stage's list of base cells), and its repair stage the cells that it adds
  or resizes. The base's stages name none, so they run as before.
* The revision had no flavour-swap stage on its extracted wires, which the
  base has (``make eco``). ``flow/eco.tcl`` and ``flow/eco_apply.tcl`` now
  take their folder and stages from the environment, with the base's as
  defaults, and the revision runs them after its repair stage as
  ``5_5_eco_swap``.

Seen to fail on a bad input: on the revision's functional database of P22
the freeing rule names 18 held nets over the 188 new cells, 16 of them not
already among the nets to route, the seven above among them (11 s). Given
the new cells, the check finds on the nets stage's database of the second
route (the one signed off) exactly the nine markers of the sign-off and
nothing else (233 s).

Route, repair and swaps
=======================

``make eco-final eco-views`` at 652e676 in P22's build folder (22:54 to
00:01, 67 minutes), at nice 5 beside the clean rebuild of the base (runs/p23_clean_signoff.rst),
which was in placement and then detailed routing. The functional stage was
reused (its hash was unchanged).

Nets stage, 47 minutes (2,812 s of routing): 427 nets routed (355 listed,
73 taken up by the incremental global route, one left out with a single
pin), and 16 held nets freed before the first round. Rounds ended with 108,
65, 35 and 28 markers, then 0 in the last round; 513 wires copied, 86 of
them freed nets, 71 of those changed. Check 1 found 17 markers between a
routed and a held net (11 corner spacing, 5 end-of-line, 1 metal spacing;
none between a held net and a new cell), freed 15 nets, one more round
routed them with 0 markers, and check 2 was clean.

Repair stage, 10 minutes: on the extracted wires setup was -11.9 ps and
hold +3.6 ps at FF. Sizing of the failing endpoints (8 cells, one of them
moved 54 nm, ``_81694_``) brought the estimate to +0.8 ps; 32 nets routed,
check 1 found 5 end-of-line markers on M5 between ``delaynet_4_clk`` and
``replay_queue.store[7].register.enable``, freed 2 nets, and check 2 was
clean. Extracted after it: setup -1.3 ps, hold +4.0 ps.

Swap stage: 9 cells on the failing path to SLVT, none for hold or slew.
Setup +1.3 ps, hold +4.0 ps on the flow's timer, the worst setup endpoint
now the base's own ``load[0].port.adder.base[12]``.

Finish: 53,771 cells, SLVT 5.7%, 0 router markers.

Sign-off and own checks
=======================

``make signoff-eco SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` at 652e676 (00:01
to 00:42, 41 minutes):

* ``make eco-check``: REVISION PASS. 189 cells added, 24 removed, 16 base
  cells in another master in place, 1 moved (limit 300). The four new flops
  on ``clknet_leaf_2_clk_regs`` (30 flops in the base). Clock chains of 589
  to 593 flops (spread 0.67%), the ``axi_clk`` chain of 61. Scan shift:
  SCAN PASS, 16 chains, 1,251 shift cycles.
* ``make test-eco``: load rate 3.460 at ``RQ_DEPTH`` 16 and at 48.
* ``scripts/check_targets.py``: TARGETS PASS.
* Sign-off: ``SIGNOFF FAIL ventnor_agu_eco (not signed off): 26 passed;
  failed: routing, lvs, slack``. Each of the three failed only on its
  pending row: "nothing fails under the pending row ... remove the row".
  The rows were removed (846947b).

.. list-table:: Sign-off figures of the revision
   :header-rows: 1

   * - Item
     - Figure
   * - Setup, SS, func
     - +0.54 ps, ``iss_ld0_base_src[0]`` to ``load[0].port.adder.base[12]``
   * - Hold, FF / TT / SS
     - +4.0 / +9.8 / +17.6 ps, ``dc_ld3_addr[14]`` to the verify buffer
   * - Signal slew, SS
     - 319.9 ps at ``_49610_/A`` (limit 320)
   * - Clock slew, clock skew, port skew
     - 54.7 ps, 82.6 ps, 33.0 ps
   * - LVS
     - no short, no open
   * - Routing markers
     - 0
   * - IR drop
     - 1.42%
   * - Power (bench workload, TT)
     - 69.5 mW
   * - Cells moved, added, removed, resized
     - 1, 189, 24, 16
   * - Nets rerouted
     - 537

The ``rtl`` check passed with the note that 4 of 28,154 compare points
(``replay_queue.verify_count[1..4]``) rest on 20,000 random cycles rather
than a proof. The setup margin, +0.5 ps, is thinner than the base's +1.8
ps on the same path.

Known weakness: the nets stage picks the cell it shifts for the incremental
global route by the name pattern ``eco_*``, which also matches the base's
clock-pin buffers (``eco_clock_*``), so their 14 nets and the delay-chain
nets they split are routed again in every revision route, as in the earlier
routes on P20 C and P22.
