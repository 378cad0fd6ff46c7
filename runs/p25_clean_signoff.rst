==============================================================
P25, make signoff of release 1.1 from a clean checkout, stopped
==============================================================

P25 was to be the one ``make signoff SIGNOFF_ARGS=--record`` of release 1.1
from a clean checkout. It did not finish: it was stopped in the spare stage
by a command of ours, and it was not resumed. Release 1.1 therefore still has
no clean build.

Start
=====

A fresh clone of main at 1673819, with ``build`` a link to an empty folder and
the locked files copied in, on 15 cores. It started at 20:30:59, beside the
revision runs on P24's folder (runs/p24_spares.rst), which ran at nice 5 and
later 19.

While it ran, the clone was moved forward five times, each time before any
stage had read a file that the move changed. Each move came from the revision
runs on P24's folder.

.. list-table::
   :header-rows: 1

   * - Time
     - To
     - What changed
     - Stage running
   * - 22:26:19
     - 86f8ce9
     - ``flow/eco_route.tcl`` (pins without access named by pin), the
       specification
     - 5_route (detailed route); ``flow/eco_route.tcl`` is first read by
       5_2_eco_setup
   * - 22:27:26
     - e19a842
     - ``flow/eco_route.tcl`` (nets that keep their wires)
     - 5_route
   * - 22:41:55
     - 8b1c031
     - revision nets stage, revision check, floorplan check, Makefile
       (hash lists of the revision's stages)
     - 5_2_eco_setup; none of the changed files is read by a base stage
   * - 22:45:55
     - 24a98da
     - revision repair stage, ``flow/clock_paths.tcl``
     - 5_3_eco_hold
   * - 23:53:12
     - 1b66695
     - ``flow/eco_keep.tcl``, the revision's two routed stages, the ECO plan
     - 5_4_spares

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Against P24's folder
   * - Synthesis, floorplan
     - 20:31, 20:32
     - ``1_synth.v``, ``2_floorplan.odb`` byte-identical
   * - Placement
     - 20:44
     - ``3_place.odb`` byte-identical
   * - Clock trees
     - 20:54
     - ``4_cts.odb`` byte-identical
   * - Global route
     - 21:04
     - ``5_1_global_route.odb`` byte-identical
   * - Detailed route (12 threads)
     - 22:32
     - ``5_route.odb`` byte-identical (1 h 28 min)
   * - Flavour swaps, setup ECO, hold ECO
     - 22:35, 22:41, 23:03
     - ``5_2_eco.odb``, ``5_2_eco_setup.odb`` and ``5_3_eco_hold.odb``
       byte-identical
   * - Spare stage
     - stopped at 23:53:43
     - same router rounds as P24's (round 1 to 3, then the last round 6 with
       0 markers, 271 wires copied, 138 freed wires changed, check 1 with 18
       markers and 16 nets freed); stopped in the round after check 1

P24's stages up to 5_2_eco came from a build of 1.0's flow, so P25 shows that
the 1.1 flow builds the same base databases from an empty folder up to the
hold ECO.

The stop
========

At 23:53:43 the revision run in P24's folder was restarted with
``pkill -f eco_route_scratch.tcl`` among its stop commands. The pattern also
matched P25's scratch router, which was then in the spare stage's round after
check 1, and the stage stopped::

    Error: spares.tcl, 378 5_4_spares: scratch session failed, see build/ventnor_agu/eco_route/5_4_spares/round_1.log
    make[1]: *** [Makefile:123: build/ventnor_agu/5_4_spares.odb] Error 1
    make: *** [Makefile:189: signoff] Error 2

The router's log ends mid-iteration, with no error of its own. The wrapper
script printed ``rc 0`` for make, but its ``$?`` was that of the ``date``
before it; make's own lines above give its status. 3 h 23 min had passed.

The run was not resumed: a second ``make signoff`` in the same folder would
not be one command from a clean checkout, and its base would repeat P24's,
whose databases P25 had already matched up to the hold ECO. The machine's
time went to the revision on P24's base instead.

What stays open
===============

One ``make signoff`` of release 1.1 from a clean checkout, then the
``--release`` runs and the tag ``v1.1``. On this machine P25's stages to the
hold ECO took 2 h 33 min and P24's spare stage 72 minutes; with the
revision's stages and its sign-off the whole run is about 6.5 to 7 hours.
Stop commands now name the process ids of the run they stop, never a pattern.
