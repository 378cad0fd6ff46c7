====================================
P2: placement with repair only
====================================

The first full-size placement ran global placement for wirelength only, then
``repair_design`` and ``repair_timing`` at SS, at ``RQ_DEPTH`` 32. The report
of ``flow/place.tcl``::

    cells 50906, SLVT 3.5%
    Design area 9976 um^2 47% utilization.
    worst slack max -57.3
    tns max -966.2
    worst slack min -9.6

The worst path ran through the replay queue's count logic into the verify
count (``verify_count``), and repair had already moved that chain entirely to
SLVT.

We made global placement timing-driven and routability-driven in
``flow/place.tcl``, so that the critical nets are weighted during placement and
repair runs between placement passes. P3 then met setup at ``RQ_DEPTH`` 32 and
P4 at 16.

==========  ======  =======
Figure      P2      P4
==========  ======  =======
WNS (ps)    -57.3   +4.2
TNS (ps)    -966    0
SLVT share  3.5%    0.5%
==========  ======  =======
