====================
Release runs for 1.0
====================

``signoff run --release`` was run on both configurations at 846947b, in
P22's build folder, which holds the base's final database and views of P22
(runs/p22_signoff.rst) and the ECO revision's of ECO B on P22
(runs/p22_eco_revision_b.rst). The two ran side by side at ``-j 5`` and nice
5, from 00:48 to 01:16 (28 minutes), beside the clean ``make signoff`` of
run P23, which was then in its base's routed ECO stages and finish.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Final database (sha256, first 16)
     - GDS (sha256, first 16)
   * - ``signoff/ventnor_agu.toml``
     - ``SIGNOFF PASS ventnor_agu: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - ``d06993d5a4449891``
     - ``8e02d4fd46babb06``
   * - ``signoff/ventnor_agu_eco.toml``
     - ``SIGNOFF PASS ventnor_agu_eco: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
     - ``f74009ad407efbd3``
     - ``266b96b8de28c12c``

In both, the record check compared every figure of runs/signoff.csv and found
each within its bound, so the release runs measured what the whole runs of
P22 (6db6e95) and ECO B (``make signoff-eco`` at 652e676) recorded. Faults:
the configurations list none, so the check is not applicable. The ``lock``
check passed in both.

The clean ``make signoff`` of run P23 (runs/p23_clean_signoff.rst) then
rebuilt both final databases byte for byte (the same sha256 as above) and
both GDS files equal in every record but the dates, and its own sign-off
runs passed for both configurations.

Excerpt: runs/excerpts/release_1_0.txt.
