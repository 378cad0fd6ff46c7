============================================
P3 and P4: timing-driven placement
============================================

P3 placed the block at ``RQ_DEPTH`` 32 and P4 at 16, both with the committed
placement recipe: timing-driven and routability-driven global placement,
scan stitching by placement, ``repair_design``, ``repair_timing`` at SS and
detailed placement. P4 is ``make place`` on commit 44b47c1. Its report::

    cells 47414, SLVT 0.5%
    Design area 9268 um^2 46% utilization.
    worst slack max 4.2
    tns max 0.0
    worst slack min -9.6

The three worst setup paths are in the stage-B adders: ``store0.adder.scale[1]``
to ``store0.a_va[62]`` (+4.2 ps), ``iss_st0_base_src[1]`` to
``store0.adder.base[54]`` (+4.5 ps) and ``load[0].port.adder.scale[0]`` to
``load[0].port.a_upper[12]`` (+4.7 ps). So stage B, not the micro-tag read or
the arbitration loop, sets the clock at placement.

The placer's own routability estimate found 0.65% of its tiles overflowed and
inflated cells there, and the global route of the placed database then
overflowed nowhere::

    [INFO GRT-0096] Final congestion report:
    M2              684816        255609           37.33%             0 /  0 /  0
    M3              913903        322941           35.34%             0 /  0 /  0
    M4              702165        181428           25.84%             0 /  0 /  0
    M5              707322         49252            6.96%             0 /  0 /  0
    M6              518319         58706           11.33%             0 /  0 /  0
    M7              382653             6            0.00%             0 /  0 /  0
    Total          3909178        867942           22.20%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 605532 um

The congestion map (``doc/images/placed_rudy.png``) is hottest along the north
pin wall and in the north-east corner, where the twelve result buses enter and
their capture registers feed the operand selects. That is the band the
specification expects to be the hardest.

Two points stay open. Hold is not repaired before the clock tree (-9.6 ps at
FF). The global router counts the full M7 capacity, although every third M7
track carries an obstruction, because each obstruction is exactly one wire
wide. The detailed router respects them, but the global route figure for M7 is
optimistic until the M7 capacity is reduced by a third in the routing setup.
