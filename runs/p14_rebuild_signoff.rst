=========================================================
P14: the committed flow rebuilt, and a whole sign-off run
=========================================================

The build machine was replaced after P11, so nothing of its build folder was
left. P14 rebuilt every stage with ``make`` on the new machine, from synthesis
to GDS, with the flow of commit 44ad736 (that of P11 with the finish stage's
wire-length line removed), and ran ``signoff run signoff/ventnor_agu.toml -j 12
--record`` on the final database.

Synthesis, placement, the clock tree, global route and the routed ECO gave the
figures of P8 and P9 to the tenth of a picosecond and to the cell::

    4_cts: cells 52982, SLVT 2.4%           worst slack max 25.0, min 2.0
    5_1_global_route: cells 53376           worst slack max -13.3, tns -49.1, min -6.0
    routed, extracted                       worst slack max -36.5, tns -807.5, min -7.8
    flavour swaps: 342 for setup, 0 for hold
    after the ECO                           worst slack max -13.7, tns -65.7, min -7.8

The detailed route took a different last pass than P9 (the markers went
30,633, 8,603, 7,447, 574, 61, 15, 6, 6, 0, where P9 ended after the first 6),
and ended clean with 555,298 um of wire and 721,147 vias (P9: 555,595 um).
It took 3 hours 30 minutes at twelve threads, since P12 to P15 ran beside it
for the first two hours. Antenna check clean, and the 1,072 reserved M7
tracks stayed free::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    M7 obstructions: 1072 on 3215 tracks

The finish stage stopped once on its own wire-length line, since
``dbWire getLength`` returns a pointer in Tcl. The line was removed; the
router's figure above is the one to quote.

Sign-off
========

Every check that does not time the ports or the constraints had finished 32
minutes into the run, and each gave the result of P11::

    PASS  lvs          7 of 7 items passed, 714 s
    PASS  power        4 of 4 items passed, 1186 s
    PASS  gatesim      22 of 22 items passed, 1343 s
    PASS  routing      5 of 5 items passed, 1641 s
    PASS  drc          3 of 3 items passed, 1668 s
    PASS  ir           2 of 2 items passed, 1695 s
    PASS  mutants      2 of 2 items passed, 1732 s
    PASS  rtl          7 of 7 items passed, 1937 s

Lock, size, design, structure, placement, coverage (626 of 626 lines, 217 of
217 branches), bench, grid, equiv, crossings, parasitics, corners and macros
passed too; rebuilt, frozen and antenna had nothing to judge. The static drop
at TT is 1.41% on VDD and 1.42% on VSS. Slack and electrical fail exactly as
in P11, each miss under its open row of ``signoff/pending``::

    fail setup/func/SS: -0.014064 ns (at least 0), iss_ld2_index_src[2] to load[2].port.adder.index[1]$_DFF_P_/D; 10 of 19045 endpoints miss, by 0.06883 ns in all
    fail hold/func/FF: -0.00785 ns (at least 0), verify_buffer.fifo[7].register.q[38]$_DFF_P_/QN to verify_buffer.fifo[15].register.q[38]$_DFF_P_/SI; 49 of 19045 endpoints miss, by 0.1062 ns in all
    fail hold/func/TT: -0.001458 ns (at least 0), same path; 4 of 19045 endpoints miss
    fail hold/shift/FF and hold/shift/TT: as in func mode
    fail port_buffers: 656 ports meet logic with no buffer or pad between

The timing audits (sdc, clocks, constrained, exceptions) run one OpenROAD
session a mode on a single thread, and the command stopped them after 60
minutes. By then each had written its first pass over all 2,473 ports and 57%
of its second, while other runs shared the machine. The run ended after 70
minutes::

    ERROR sdc          0 of 1 items passed, 4205 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF FAIL ventnor_agu (not signed off): 22 passed; failed: clocks, sdc, constrained, exceptions; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The four checks stand in ``signoff/pending`` as not judged, and the
configuration now sets ``patience = 6``, which gives each audit two hours.
The figures of the run are in ``runs/signoff.csv``, which ``--record`` wrote.

The project's own checks on the same database: ``tests/scan/run.sh`` gives
SCAN PASS (16 chains, 1,245 shift cycles), and ``scripts/check_floorplan.tcl``
passes every check.

Hold ECO, not finished
======================

A hold ECO with incremental routing was tried on the routed database in a
fresh session, which read the SPEF of the flavour-swap stage instead of
extracting, so that the router's patches stayed. It inserted 231 hold buffers
at a 4 ps margin (258 endpoints below it), locked every other cell, and
deleted the wires of the 514 nets that the buffers cut. The detailed router
then took the whole design through its first pass again, and at 30% of it,
47 minutes in on a loaded machine, showed 548 markers. It was stopped, and the
script is not part of the flow.
