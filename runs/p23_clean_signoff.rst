==========================================================
P23, one ``make signoff`` from a clean checkout
==========================================================

P23 is ``make signoff SIGNOFF_ARGS=--record`` run once, as one command, in a
fresh clone of main at 652e676 whose ``build`` is a link to an empty folder,
with the locked files copied in. It started at 22:53:26 on 15 cores, beside
the ECO revision's route in P22's folder (ECO B, at nice 5) and, later, the
two release runs (runs/release_1_0.rst).

At 00:49:47, while the base's routed ECO stages ran, the clone was moved
forward to 846947b. That commit differs from 652e676 only in
``signoff/pending`` (the three rows of the ECO revision, which ECO B's run
had shown to be stale, removed) and ``runs/signoff.csv``: no script,
configuration, constraint or RTL differs, and no stage had read either file.
Both sign-off runs of P23 started after the move.

Base revision
=============

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended
     - Output against P22's
   * - Synthesis, floorplan
     - 22:54
     - ``1_synth.v`` and ``2_floorplan.odb`` byte-identical
   * - Placement
     - 23:02
     - ``3_place.odb`` byte-identical
   * - Clock trees
     - 23:09
     - ``4_cts.odb`` differs from the copy in P22's folder, which an
       earlier run wrote there; the next stage's database is identical
   * - Global route
     - 23:20
     - ``5_1_global_route.odb`` byte-identical
   * - Detailed route (12 threads)
     - 00:45
     - ``5_route.odb`` byte-identical (1 h 25 min)
   * - Flavour swaps, setup ECO, hold ECO
     - 00:47, 00:52, 01:12
     - ``5_2_eco.odb``, ``5_2_eco_setup.odb`` and ``5_3_eco_hold.odb``
       byte-identical; the SPEFs differ only in their date line
   * - Finish, GDS, views
     - 01:14, 01:20
     - ``6_final.odb`` (``d06993d5a4449891``), ``6_final.v`` and every
       Liberty, LEF and SDC view byte-identical; SPEFs differ only in their
       date line; the GDS equals P22's in every record but the dates
       (``scripts/compare_gds.py``: SAME, 12,530,201 records)

``make signoff-base`` (01:20 to 01:48): ``SIGNOFF PASS ventnor_agu: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
Own checks, all passing: SCAN PASS (16 chains, 1,245 shift cycles), XCHECK
PASS (no unknown control output in 27 cycles), load rate 3.460 at
``RQ_DEPTH`` 16 and 48, TARGET CASES PASS, the three formal proofs as
expected (the inverted enable differs, the two survivors are equivalent),
every floorplan check, macro input pins worst +12.0 ps at FF, and
``scripts/check_targets.py``: TARGETS PASS.

The base's database, views and GDS are those of P22, on which
``signoff run --release`` passed at 846947b.

ECO revision
============

``make signoff-eco``, started by ``make signoff`` beside the base's sign-off
once the base's views were written, rebuilt the revision from the base's
final database: patched RTL and synthesis (01:20), netlist edit (01:22),
nets stage (02:07), repair stage (02:16), flavour swaps (02:17), finish and
GDS (02:20), views (02:23). Every database, from ``5_3_eco_functional.odb``
to ``6_final.odb`` (``f74009ad407efbd3``), and the netlist are
byte-identical to ECO B's (runs/p22_eco_revision_b.rst), and the GDS equals
ECO B's in every record but the dates (``scripts/compare_gds.py``: SAME,
12,582,395 records).

Its sign-off (02:23 to 02:49): ``SIGNOFF PASS ventnor_agu_eco: 29 passed;
not applicable: antenna, rebuilt, levels, faults, record``, with setup
+0.54 ps at SS, hold +4.0 ps at FF and IR drop 1.42%, as in ECO B. Own
checks, all passing: ``make eco-check`` REVISION PASS (1 base instance
moved, the four new flops on an existing leaf, clock chains of 589 to 593
flops), SCAN PASS (16 chains, 1,251 shift cycles), ``make test-eco`` 3.460
at ``RQ_DEPTH`` 16 and 48, and ``scripts/check_targets.py`` TARGETS PASS.

Verdict
=======

``make signoff`` ended with exit status 0 at 02:49:20, after 3 h 55 min 53 s
of wall time (``real 235m53.288s``), with SIGNOFF PASS for both
configurations and every own check passing. Its ``--record`` wrote the same
figures as runs/signoff.csv already held, so the file did not change.

Excerpt: runs/excerpts/p23_make_signoff.txt.

``scripts/compare_gds.py`` compares two GDS streams record by record and
blanks only the date fields of BGNLIB and BGNSTR. It was seen to fail on
bad inputs: the base's GDS against the revision's gives DIFFERENT at record
34,952, and a stream cut at 100,000 bytes gives FAIL (truncated record
header at byte 99,998).
