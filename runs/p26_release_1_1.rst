====================================================
P26, release 1.1: make signoff from a clean checkout
====================================================

P26 is the release build of 1.1: one ``make signoff SIGNOFF_ARGS=--record``
from a fresh clone of main at 09936e5, with ``build`` a link to an empty folder
and the locked files copied in, on 15 cores. It started at 02:56:19. The clone
was not moved while it ran.

The machine was not idle throughout. Beside P26 ran the two ``--release`` runs
on P24's folder (02:58 to 04:03, 3 cores each), the metal-only trial M1 and its
partial sign-off (03:00 to 03:40, 4 and 3 cores, runs/p24_metal_trial.rst) and
one CI run (03:38 to 03:49). Its detailed route took 1 h 50 min, against
1 h 28 min in P25, which ran beside less.

Base stages
===========

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Against P24 and P25
   * - Synthesis, floorplan
     - 02:57, 02:57
     - ``2_floorplan.odb`` byte-identical to P25's
   * - Placement
     - 03:06
     - ``3_place.odb`` byte-identical to P24's
   * - Clock trees
     - 03:14
     - ``4_cts.odb`` byte-identical to P24's
   * - Global route
     - 03:27
     - ``5_1_global_route.odb`` byte-identical to P24's
   * - Detailed route (12 threads)
     - 05:17
     - ``5_route.odb`` byte-identical to P25's (P24 took its stages to the
       flavour swaps from a build of 1.0's flow)
   * - Flavour swaps, setup ECO, hold ECO
     - 05:19, 05:23, 05:43
     - ``5_2_eco.odb``, ``5_2_eco_setup.odb`` and ``5_3_eco_hold.odb``
       byte-identical to P24's
   * - Spare stage
     - 07:02 (79 min)
     - ``5_4_spares.odb`` byte-identical to P24's: the same 127, 65 and 78
       markers after the first three router rounds, 18 markers and 16 nets
       freed at the first check
   * - Filler, final database, GDS
     - 07:05, 07:08
     - ``6_final.odb`` and ``6_final.def`` byte-identical to P24's; the GDS
       equal record for record, dates aside (``scripts/compare_gds.py``:
       12,573,791 records)
   * - Views, one corner a session
     - 07:13
     - SS, TT, FF and shift, each in a session of its own

Sign-off of the base
====================

``make signoff-base``, from 07:13 beside the revision's stages:
``SIGNOFF PASS ventnor_agu: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` at 07:54, with the figures of P24's base
(setup +0.955 ps at SS, hold +3.571 ps at FF, 54,307 cells, 69.19 mW). Every
own check passed: scan shift through all 16 chains (1,245 cycles, the 35
unused spare flops left out), the four-state reset check, the load rate of
3.460 at ``RQ_DEPTH`` 16 and 48, the target check's cases, the three formal
proofs, every item of the floorplan check (49.95% of the core without the
spares, 50.33% with them), the macro input pins at FF (1,136 pins, worst
+12.0 ps), ``SPARES PASS`` with the nine bad copies failing as they should,
and ``TARGETS PASS`` (3,402 SLVT cells of 54,315, 6.3%; no signal wire above
M7; 0 M7 wires on the 1,072 reserved tracks; static drop 1.42%).

ECO revision
============

``make signoff-eco`` started at 07:13. Its synthesis of the patched RTL and
the netlist edit ended at 07:16, and its nets stage followed P24's fifth
attempt marker for marker: rounds 1 to 6 with 121, 64, 39, 41, 37 and 0
markers, then check 1 with 27 markers, three nets routed again around
obstructions at kept clock wires and 15 held nets freed. Its rounds took 20 to
30% longer than P24's, beside the base's sign-off.

The rest of the revision and its sign-off were still running when this part was
written.
