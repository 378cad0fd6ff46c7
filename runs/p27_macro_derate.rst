=======================================================
P27, both revisions timed with the derived macro derate
=======================================================

The micro-tag macro (``fakeregfile_64x64``) has a typical view only,
characterised at 0.7 V and 25 C, and both corners read it. Until 2bc1a27 the
mode SDCs derated it by 1.10 late and 0.90 early, so sign-off timed its 218 ps
access at 240 ps at SS. The kit's own cells slow far more from TT to SS. We
read the first table row of ``BUFx4`` and ``DFFHQNx1`` in every flavour of the
kit's Liberty (TT, SS and FF):

============  =============  =============  ================  ================
Cell          SS / TT, LVT   FF / TT, LVT   SS / TT, SLVT     SS / TT, SRAM
============  =============  =============  ================  ================
``BUFx4``     1.342 - 1.511  0.714 - 0.793  1.296 - 1.456     1.504 - 1.650
``DFFHQNx1``  1.398 - 1.512  0.711 - 0.760  1.351 - 1.459     1.559 - 1.648
============  =============  =============  ================  ================

The SDCs now derate the macro by 1.41 late (1.34 x 1.05 of OCV) and 0.59 early.
The kit's figure for the early side is 0.714 x 0.95 = 0.68. The sign-off
``sdc`` check holds a typical-only view to 41% on both sides, and failed 0.68
on a floorplan database (``derated 32%, with a typical view only (at least 41%
each way)``), so the early derate is 0.59, which covers the kit's figure.
The derivation stands beside the derate in both SDCs (f6c4a05).

P27 is one ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone of main at
1fe820d, with ``build`` linked to an empty folder and the locked files copied
in, on 15 cores, from 19:28:58. The clone was not moved while it ran. Beside it
ran one CI run (8 min 40 s), a build of the former constraints (89210df) to
global route in a second clone, started at 19:33, and the macro path reports
below.

Layout
======

Every stage ran, from an empty build. P26's databases were no longer on the
machine, so P27 is compared with them by the run's logs and the sign-off
figures only. The derate changed no decision of the flow that we could see:

- ``3_place.odb`` and ``5_1_global_route.odb`` are byte-identical to those of
  the same flow with the former SDCs (89210df), built beside P27. The two
  ``4_cts.odb`` differ only in the orientation of one cell (``_70119_``, MX
  against R180), and the global-route databases are equal again.
- Global route ends at -21.9 ps, as in every build since P21 B. The spare
  stage met the same marker counts as P24 and P26 (127, 65 and 78 after its
  first three rounds, 18 at its first check, 16 nets freed).

========================  =========  ====================================
Stage                     Ended      Note
========================  =========  ====================================
Floorplan                 19:29:46
Placement                 19:38:10
Clock trees               19:45:41
Global route              19:58:55   -21.9 ps on the flow's timer
Detailed route            21:18:48   80 min at 12 threads
Flavour swaps             21:20:47   32 swaps
Setup and hold ECO        21:41:57
Spare stage               22:41:08   59 min
Final database, GDS       22:45:14
Views                     22:48:38   SS, TT, FF and shift, one a session
========================  =========  ====================================

The hand-off views of both revisions were written again from their final
databases. Both mode SDCs of each carry the derate as resolved on the routed
block:

.. code-block:: text

   set_timing_derate -cell_delay -early 0.5900 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]
   set_timing_derate -cell_delay -late 1.4100 [get_lib_cells {fakeregfile_64x64/fakeregfile_64x64}]

Macro paths
===========

``scripts/macro_paths.tcl`` (``make macro-paths``) times the final database
with its SPEF, one corner and mode a session. The macros launch 512 output pins
into 20 registers, the four bits of ``arbiter.lane_way`` for each lane and
``load[*].port.r_hit``, which are the stage-R registers of the way encode and
the hit. In ``shift`` no macro output is timed, since ``scan_en`` holds every
register on its scan input.

Worst slack in ps, with extracted parasitics (``6_final.spef``). SS rows are
setup, FF rows hold. The last two rows time the same databases with the
former SDC (macro derate 1.10 and 0.90).

=========================  ========  ==========  ========  ==========
Session                    Base                  ECO revision
-------------------------  --------------------  --------------------
\                          Launched  Input pins  Launched  Input pins
=========================  ========  ==========  ========  ==========
``func``, SS setup         +297.5    +212.9      +297.5    +168.9
``func``, FF hold          +127.8    +12.0       +128.7    +11.9
``shift``, SS setup        none      +9,101.9    none      +9,103.4
``shift``, FF hold         none      +27.1       none      +26.2
``func``, SS, former SDC   +365.1    +212.9      +365.1    +168.9
``func``, FF, former SDC   +195.4    +12.0       +196.2    +11.9
=========================  ========  ==========  ========  ==========

The worst input pin at SS is an address bit from ``fill.hash_select[1]`` on
the base and from ``load[3].port.adder.base[0]`` on the revision, whose first
ECO changes how the set is formed.

On the base, the worst macro-launched path at SS starts at
``load[3].port.utag.low_ways.macro`` (``rdata_out[41]``, 307.4 ps after
``rclk``) and passes twelve cells into ``arbiter.lane_way[13]``:

.. code-block:: text

   2.3    7.8  307.4  658.7 ^ load[3].port.utag.low_ways.macro/rdata_out[41] (fakeregfile_64x64)
   ...
         17.2    0.4 1070.1 v arbiter.lane_way[13]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                     1070.1   data arrival time
                      297.5   slack (MET)

The same database timed with the former SDC gives +365.1 ps, so the derate
costs 67.6 ps, which is 218 x (1.41 - 1.10). The path would stand an access of
605 ps, a derate of 2.77. The slowest flavour of the kit, the SRAM-threshold
cells at 1.65 with OCV (1.73), would still leave about 228 ps. The worst macro
input pin at SS is an address bit from ``fill.hash_select[1]`` with +212.9 ps.
At FF the macro's early derate leaves the launched paths +127.8 ps of hold,
and the input pins keep +12.0 ps, as in 1.1, because the derate is on the
macro's delays and not on its checks.

Full reports: ``runs/excerpts/p27_macro_paths.txt``.

Sign-off
========

Base revision
-------------

``make signoff-base`` ran from 22:48 beside the revision's stages:
``SIGNOFF PASS ventnor_agu: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` at 23:23. The 14 figures that its
``--record`` wrote to runs/signoff.csv equal P26's, so the file is unchanged
(setup +0.955 ps at SS on ``iss_ld0_base_src[0]`` into
``load[0].port.adder.base[12]``, hold +3.571 ps at FF, 54,307 cells, wire
586,473 um, 69.19 mW). The slack check notes ``paths that touch
fakeregfile_64x64 are estimates: the timing views are typical only``. Every
own check passed: ``SCAN PASS 16 chains, 1245 shift cycles``, the four-state
reset check, the load rate of 3.460 at ``RQ_DEPTH`` 16 and 48, the target
check's cases, the three formal proofs, every item of the floorplan check,
the macro input pins at FF (1,136 pins, worst +12.0 ps, a report equal to
P26's), ``SPARES PASS`` with its nine bad copies failing, and
``TARGETS PASS`` (3,402 SLVT cells of 54,315, 6.3%; 0 M7 wires on the 1,072
reserved tracks; static drop 1.42%).

``signoff run --release -j 4`` on the same folder (nice 19, ``--out
build/signoff/release_base``, 23:24 to 00:04): ``SIGNOFF PASS ventnor_agu: 29
passed; not applicable: frozen, antenna, rebuilt, levels, faults``.

The metal-only trial M1 (``tests/cases/metal_trial.tsv``) was made again on
this base by the commands of ``make metal-trial``, run by hand beside the
revision's stages so as not to touch the stage hashes: 5 edits, 2 spares
used, 4 nets routed in one round with 0 markers, 0 cells added, moved,
resized or removed, ``METAL-ONLY PASS``, ``REVISION PASS`` and
``METAL-ONLY CASES PASS``.

ECO revision
------------

``make signoff-eco`` started at 22:48. The netlist edit ended at 22:51 and
the nets stage at 23:51, with the markers of P24's fifth attempt and of P26
(rounds 1 to 6 with 121, 64, 39, 41, 37 and 0, then 27 markers at check 1
and 15 held nets freed; 0 router markers, 0 cells moved). The repair stage
(00:03) found 12, 4 and 0 markers at its three checks, the flavour swaps made
none, and finish, GDS and the four views ended at 00:12.

Its sign-off (``-j 6 --record``, from 00:12): ``SIGNOFF PASS ventnor_agu_eco:
29 passed; not applicable: antenna, rebuilt, levels, faults, record``. Its
figures equal P26's as well, so runs/signoff.csv is unchanged (setup +0.95 ps
at SS on the base's path, hold +17.6, +9.8 and +4.1 ps at SS, TT and FF,
signal slew 319.9 ps of 320 at SS, 54,472 cells, 69.5 mW, IR drop 1.42%).
``make eco-check``: ``REVISION PASS`` (1 base instance moved, ``_81694_`` by
0.054 um; the four new flops on ``clknet_leaf_2_clk_regs`` and chain 6),
``SPARES PASS`` and ``SCAN PASS 16 chains, 1251 shift cycles``; the load rate
of the patched RTL 3.460 at ``RQ_DEPTH`` 16 and 48; ``TARGETS PASS`` (3,414
SLVT cells of 54,480, 6.3%).

``make signoff`` ended at 00:42:03 with exit 0, after 5 h 13 min, against
P26's 6 h 25 min beside more load (its detailed route took 80 min here
against 110).

``signoff run --release -j 4`` on the revision (nice 19, ``--out
build/signoff/release_eco``, 00:15 to 00:46, beside its own sign-off):
``SIGNOFF PASS ventnor_agu_eco: 30 passed; not applicable: antenna, rebuilt,
levels, faults``. Both ``--release`` runs read the runs/signoff.csv of the
clone, which P27's ``--record`` runs left unchanged.

What stays open
===============

- Every figure that rests on the macro stays an estimate, because the kit has
  no SS or FF view of it. The derate is taken from the kit's standard cells,
  whose slowdown ranges from 1.30 (SLVT buffers) to 1.65 (SRAM-threshold
  cells). The worst macro path would still meet timing at a derate of 2.77.
- The early derate of 0.59 is the sign-off bound, below the kit's 0.68, and
  costs nothing: the macro-launched paths keep +127.8 ps of hold at FF.
- Setup margins stay at about 1 ps on both revisions (the port budget path
  of 1.1, which no macro touches).
