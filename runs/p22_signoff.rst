=====================================================
P22, the routed ECO stages checked against every wire
=====================================================

P21 B and P21 F left markers on M4 that the sign-off's routing check found and
the routed ECO stages did not: their scratch router holds every wire beside
the nets that it routes as special wiring, and it does not apply the
end-of-line rules of a held wire against a new one. P22 adds a check after
the wires are copied back, and reruns the ECO stages on P21 F's database.

The check
=========

``eco_route_nets`` (flow/eco_route.tcl) now ends with a check session in
the scratch script's check mode (flow/eco_route_scratch.tcl):

* The session is read from a DEF of the whole database after the copy, and
  cropped as the route rounds are: cells outside a band of 10 gcells around
  the guides of the routed nets are removed, unless a routed net reaches
  them. Wires that reach the band stay whole and plain; the rest are
  removed. No wire is held as special wiring.
* The router's own check (``drt::check_drc``) runs over tiles of 20 um that
  a routed wire reaches, each grown by 1 um. At 126565c, with which P22 ran,
  a marker counted if it touched a tile's core and named a routed net. Since
  7807c13 it counts only if it names a routed net and a held one, the rules
  that the router does not apply: the revision's route showed single-net
  markers on routed nets that the router did not report and the sign-off
  did not find (runs/p22_eco_revision.rst). Markers on held wires alone are
  not judged: the crop takes away the cells of held wires that
  leave the band, which gives thousands of minimum-area markers on pins that
  are gone (16,803 in the first test below), and the tile's cut gives
  false markers at its grown edge.
* Held nets named by a counted marker are freed, and the route rounds run
  again with every routed net kept as a free net. After three checks with
  markers the stage stops with an error.

The first version checked one box over every routed wire. On P22's hold
stage it held 30 GB and was killed once by the kernel beside the revision's
route; in tiles the same input needed 4.1 GB and 3 min 14 s.

The check was first run on P21 F's hold-stage database with that stage's 47
routed and freed nets. It counted exactly the four markers that the
sign-off's routing check had found, all between
``clknet_3_6_0_verify_buffer_fifo_19_register_gate_gated_clk_early_delay11141``
and ``net720`` at (111.6, 40.9) um on M4 (three ``Lef58EolKeepOut``, one
``Lef58SpacingEndOfLine``), and nothing else on the routed nets.

Run
===

P22 is P21 F's build (P21 B's stages to the flavour swaps, ECO stages of
b23ce6c) with the ECO stages, finish and views rebuilt by ``make final views``
at 126565c, whose stage hashes made only these stages run. Stage times, at
eight threads beside the revision's dry run:

.. list-table::
   :header-rows: 1

   * - Stage
     - What happened
     - Time
   * - ``5_2_eco_setup``
     - 1 repeater, 2 nets routed in one round; check of 2 nets in 1 tile, 0 markers
     - 7 min
   * - ``5_3_eco_hold``
     - 14 clock-pin buffers, 44 nets; rounds 1 to 3 as in P21 F (2, 1, 0 markers);
       check 1: the four markers, ``net720`` freed; one round with the 48 nets free,
       0 markers, one wire changed; check 2: 0 markers on the 48 nets in 25 tiles
     - 27 min
   * - ``6_final``, GDS, views
     - setup +1.3 ps, hold +3.6 ps at FF in the finish report
     - 11 min

Sign-off
========

The first whole sign-off run, ``signoff run signoff/ventnor_agu.toml -j 7
--record`` at 126565c beside the revision's route (18:21 to 19:01), passed 27
checks and failed routing only on its two pending rows, since nothing fails
under them any more: ``rules`` reports 0 violations. The rows were removed
(6db6e95), and the same command was run again on the same database (19:05 to
19:48, 43 min):

    SIGNOFF PASS ventnor_agu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - P21 B
     - P22
   * - Setup at SS, both modes
     - +2.0 ps
     - +1.8 ps (``iss_ld0_base_src[0]`` into ``load[0].port.adder.base[12]``)
   * - Hold at FF, TT and SS, both modes
     - +3.6, +8.7 and +17.6 ps
     - the same; worst a scan link in the verify buffer behind a clock-pin buffer
   * - Signal slew at SS
     - 328 ps on 8 pins (limit 320)
     - 319.8 ps at ``_49610_/A``, 0 pins over
   * - Clock-pin slew at TT
     - met
     - 54.4 ps (limit 60)
   * - Port skew of ``clk`` at SS
     - met
     - 33.4 ps (limit 55.6)
   * - Routing rules
     - 6 markers on M4
     - 0
   * - Timing audits (sdc, clocks, constrained, exceptions)
     - pass
     - pass, 43 min for the whole run
   * - Wire, cell area, power
     - 585,311 um, 8,153 um2, 69.2 mW
     - 585,414 um, 8,153 um2, 69.2 mW
   * - Static IR drop at TT
     - 1.42%
     - 1.41% (VDD), 1.42% (VSS)

The record check wrote the run's figures to runs/signoff.csv. The worst
setup and hold paths are in runs/excerpts/p22_worst_paths.txt. The slew at
SS has 0.2 ps to spare and setup 1.8 ps: both are met, and both are thin.

The project's own checks on P22's final database, run beside the second
sign-off run:

* ``tests/scan/run.sh``: SCAN PASS, 16 chains, 1,245 shift cycles (chains 0 to
  14 of 589 or 590 flops, chain 15 of 61).
* ``scripts/check_floorplan.tcl``: all checks passed.
* ``scripts/macro_pin_hold.tcl``: worst +12.0 ps of 1,136 macro input pins at
  FF, none under 10 ps (runs/excerpts/p22_macro_pin_hold.rpt).
* ``scripts/check_targets.py`` with the DEF, the abstract and the report of the
  first run (the second run emptied its folder when it started; the database
  is the same): SLVT 3,082 of 53,614 cells (5.7%), no wire above M7, 0 of 1,441
  M7 segments on the 1,072 reserved tracks, the abstract leaves them open,
  static drop 1.42%: TARGETS PASS.

What this run is not
====================

P22 is not one ``make signoff`` from a clean checkout. Its stages up to the
flavour swaps were built from an empty build folder in the previous session
with the committed flow (P21, P21 B), the swap stage at b23ce6c (P21 F), and
the later stages at 126565c, each by make with its stage hash, so every stage
was built by the committed scripts of its inputs. The check's rule changed
after P22 (7807c13); ``make final`` at ef46c5f on a copy of P22's build
reran the setup and hold ECO stages, which wrote byte-identical databases,
and left the final database as it was. The whole base takes about
four hours on this machine (detailed routing 2 h 7 min at 12 threads), and the
revision adds about three hours of routed stages and its own sign-off, which
does not fit in one working session beside anything else.
