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

The nets stage ended at 08:28 (route 68 min against P24's 56), with 405 nets
routed, 119 held nets freed, 0 router markers and 0 cells moved. The repair
stage (08:43) found 12, 4 and 0 markers at its three checks, as in P24. The
flavour swaps made none, and finish, GDS and the four views ended at 08:53.

.. list-table::
   :header-rows: 1

   * - Database
     - Against P24's revision
   * - ``5_4_eco_route_nets.odb``, ``5_4_eco_route.odb``
     - byte-identical
   * - ``6_final.odb``, ``6_final.def``
     - byte-identical; the GDS equal record for record, dates aside
       (12,625,604 records)

Both revisions of P26 are therefore the databases whose stages
runs/p24_spares.rst describes.

Sign-off of the ECO revision
============================

``make signoff-eco`` from 08:53: ``SIGNOFF PASS ventnor_agu_eco: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``, with the figures of
P24's revision: setup +0.95 ps at SS on ``iss_ld0_base_src[0]`` into
``load[0].port.adder.base[12]``, hold +17.6, +9.8 and +4.1 ps at SS, TT and FF,
signal slew 319.9 ps of 320 at SS, clock-pin slew 54.4 ps at TT, 54,472 cells,
69.5 mW at TT, IR drop 1.42%. ``make eco-check``: ``REVISION PASS`` (1 base
instance moved, 0 of 1,618 clock-path nets rerouted, macros and supply wiring
unchanged, the four new flops on ``clknet_leaf_2_clk_regs`` and chain 6),
``SPARES PASS`` and ``SCAN PASS 16 chains, 1251 shift cycles``; the load rate
of the patched RTL 3.460 at ``RQ_DEPTH`` 16 and 48; ``TARGETS PASS`` (3,414
SLVT cells of 54,480, 6.3%).

``make signoff`` ended at 09:21:48 with exit 0, after 6 h 25 min. The
runs/signoff.csv that its ``--record`` runs wrote equals P24's, line for line.

Beside it, after its last stage: ``scripts/macro_pin_hold.tcl`` on the
revision's final database (``HOLD_DB``, ``HOLD_SPEF``) gave 1,136 macro input
pins, worst +11.9 ps at FF (runs/excerpts/p26_eco_macro_pin_hold.rpt; the
base's: runs/excerpts/p26_macro_pin_hold.rpt, worst +12.0 ps), and
``flow/route_image.tcl`` drew the base for doc/images/routed.png.

Release runs
============

``signoff run --release`` on both configurations, on P26's folder, in a clone
of bfaf865 whose runs/signoff.csv held the figures that P26's ``--record`` runs
wrote (for the revision, P24's rows were copied in before P26 wrote them, and
P26 then wrote the same lines). The base's ran at ``-j 4`` and nice 19 from
07:56 to 08:33, beside the revision's stages; the revision's at ``-j 5`` from
08:55 to 09:27, beside ``make signoff-eco``.

- ``SIGNOFF PASS ventnor_agu: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, faults``
- ``SIGNOFF PASS ventnor_agu_eco: 30 passed; not applicable: antenna,
  rebuilt, levels, faults``

In both, the ``record`` check compared the run's figures with that file and
passed. Excerpt: runs/excerpts/p26_release_runs.txt. bfaf865 differs from
09936e5 only in records, documents, the metal-only trial's new files and a new
make target, none of them read by a stage or by the sign-off configurations.
The tag ``v1.1`` is set on the commit that records this run.
