===================================
Metal-only trial on P24's base (M1)
===================================

M1 is the first metal-only change made from the spares of release 1.1. It ran
``flow/eco_metal.tcl`` and the checks of ``make metal-trial`` on P24's base
(``build/ventnor_agu/5_4_spares.odb`` and ``6_final.odb``, runs/p24_spares.rst),
from a copy of main at 4af5291 with the new files added, on 4 threads, beside
the clean ``make signoff`` of 1.1 and two ``--release`` runs.

The change
==========

The edit list ``tests/cases/metal_trial.tsv`` builds a mask gate on lane 3's
valid bit from two spares of the ``lane3`` cluster, the kind of gate that ECO 2
needs on each lane (design review, S1). The inverter ``spare_lane3_1`` keeps
its input on its tie net, so its output is 1, and the AND2 ``spare_lane3_14``
passes the QN net of ``load[3].port.r_valid`` (``_00029_``) on to the inverter
``_60554_`` that it fed before. With the mask held off the function is the
same as the base's, so the sign-off's equivalence check can judge the netlist
against the same synthesis. A real mask would wire the inverter's input to a
control bit.

Stage
=====

The stage ran twice, the second time after its filler line was rewritten
without a change of masters or order: 384 and 371 s in all (route 96 s each,
extraction 102 and 84 s), with the same report and the same checks. The script
applied the five edits, kept the wires of the base's 1,619 clock-path nets and
routed four nets (``_00029_``, the tie net ``spare_lane3_tie_42_net`` that the
AND2's inputs left, and the two new nets) in one router round with 0 markers;
no held net was freed, and the check after the round found 0 markers between
the routed nets and held ones. No cell was added, moved, resized or removed,
and the filler of the base was placed again.

=========================  ==========  ==========
Flow's timer               Before      After
=========================  ==========  ==========
Setup, SS                  +1.03 ps    +1.02 ps
Hold, FF                   +3.57 ps    +3.57 ps
Through ``_60554_/A``,     +119.4 ps   +99.4 ps
setup at SS
Through ``_60554_/A``,     +76.7 ps    +84.0 ps
hold at FF
=========================  ==========  ==========

The mask gate costs 20 ps at SS on the worst path through lane 3's valid bit,
which ends at the clock gate of ``replay_queue.store[14]`` with 99.4 ps left;
on that path the AND2 itself takes 31.5 ps. The path before the change was not
reported in full, so the difference between the two figures is not broken down. The spare
sits 1.4 um from the flop. Report: runs/excerpts/p24_metal_trial.txt.

Checks
======

- ``scripts/check_metal_only.tcl`` against P24's final base: ``METAL-ONLY PASS``.
  All 392,620 instances, 334,655 fillers among them, with the same master,
  place, orientation and status; new connections on four nets, all named by
  the edit or the tie net of a connected spare.
- ``scripts/check_revision.tcl`` with the trial as the revision: ``REVISION
  PASS``. 0 moved, added, removed or swapped; the 8 macros and all 56,065
  supply shapes unchanged; 1,619 clock-path nets compared and 0 rerouted; the
  16 chains as in the base.
- ``tests/metal/run.sh``: ``METAL-ONLY CASES PASS``. The check fails on a
  filler moved by a site, on an inverter swapped to its SLVT twin in place, on
  the base itself (no connection changed) and on a missing file.

Sign-off, in part
=================

``signoff run signoff/ventnor_agu.toml -D stage=../ventnor_agu_metal/5_5_metal
--only structure,equiv,placement,parasitics,electrical,slack,routing -j 3``
(10 minutes) judged the first run's database, before the filler line was
rewritten: those 7 checks pass, and the verdict
is ``SIGNOFF PARTIAL``, as for every run with ``--only``. Setup at SS is
+0.944 ps on the base's worst path (the base: +0.955 ps), hold +3.57 ps at FF
and +17.6 ps at SS as in the base, worst slew 319.7 ps at SS as in the base,
routing 0 violations, 0 opens and 0 shorts, and the netlist is proved equal to
the base's synthesis (473 outputs, 8,901 registers). The wire grew by 12.6 um.
The checks that read the GDS (drc, lvs) were left out, because the
configuration names the base's GDS. The function, power and IR checks were
not run.

Not done: no GDS was streamed for the trial, so its layers were not compared
with the base's GDS; that every layer below the first metal is unchanged
follows from the instance comparison (the same cells in the same places, the
filler included). No spare flop was used, since the script refuses clock nets.
The trial is not a change that a stepping would tape out, and it is not part of
either revision of release 1.1.
