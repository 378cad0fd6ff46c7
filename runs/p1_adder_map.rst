=====================================
P1: synthesis with the default adder
=====================================

The first full synthesis used Yosys's generic ``synth`` followed by ABC at
1,111 ps, with no adder architecture of our own. The 64-bit three-input adders
of stage B came out as ripple chains. The timing report at SS showed the
stage-B path from the operand registers to the stage-A registers about 940 ps
short of the period.

The fix was to map every carry chain to a Han-Carlson prefix tree
(``synth -extra-map +/choices/han-carlson.v`` in ``flow/synth.tcl``) and to
leave out the platform's full-adder map, whose FAx1 and HAxp5 cells are slow
at the SS corner. With that change the same path met the clock in P3 and P4.

Not checked in this run: placement, wires and hold.
