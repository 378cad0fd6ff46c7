====
Runs
====

Every implementation run that decided something is listed here, failed ones
too. Slack is at the SS corner (setup) and the FF corner (hold) with 5% OCV and
the specification's uncertainty, from the flow's own timer. Until the clock
tree is built all clocks are ideal, so these are not sign-off figures. Cells
count every placed instance except taps, endcaps and fill. The records after
the table give the tool's lines and what followed.

Runs P1 to P3 were made on working copies of the flow scripts before they were
first committed in 44b47c1, on the RTL of that time, so no single commit
reproduces them. P4 is the committed flow on the committed RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL, flow
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - P1
     - d9f8371, working copy
     - Synthesis with the default adder map
     - about -940
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - P2
     - a5673af, working copy
     - Placement with repair only, ``RQ_DEPTH`` 32
     - -57.3
     - -966
     - -9.6
     - n/a
     - n/a
     - 50,906
     - 9,976
   * - P3
     - f23893e, working copy
     - Timing-driven placement, ``RQ_DEPTH`` 32
     - +0.9
     - 0
     - -9.6
     - 0
     - n/a
     - 49,696
     - n/a
   * - P4
     - 6127fec, 44b47c1
     - Timing-driven placement, ``RQ_DEPTH`` 16
     - +4.2
     - 0
     - -9.6
     - 0
     - n/a
     - 47,414
     - 9,268

   * - P5
     - 6127fec, flow/cts.tcl
     - Clock trees, hold repair at FF
     - +1.2
     - 0
     - +2.0
     - n/a
     - n/a
     - 52,922
     - 10,012
   * - P6
     - 6127fec, flow/global_route.tcl
     - Global route and repair on its parasitics
     - -57.2
     - -749
     - +2.7
     - 0
     - n/a
     - 53,329
     - 10,057

   * - P7
     - 6127fec, flow/route.tcl
     - Detailed route, first pass 80% done when stopped
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,275 in pass 0
     - 53,329
     - 10,057
   * - P8
     - 6127fec, flow/cts.tcl
     - Clock trees with early register groups padded
     - +25.0
     - 0
     - +2.0
     - n/a
     - n/a
     - 52,982
     - 10,022
   * - P8
     - 6127fec, flow/global_route.tcl
     - Global route, SDC read again on its parasitics
     - -13.3
     - -49.1
     - -6.0
     - 0
     - n/a
     - 53,376
     - 10,067
   * - P9
     - 6127fec, flow/route.tcl
     - Detailed route, extracted parasitics
     - -36.5
     - -807.5
     - -7.8
     - n/a
     - 0
     - 53,376
     - 10,067
   * - P9
     - 6127fec, flow/eco.tcl
     - Routed ECO, 342 cells to SLVT
     - -13.7
     - -65.7
     - -7.8
     - n/a
     - 0
     - 53,376
     - 10,067
   * - P10
     - 6127fec, working copy
     - Sign-off run, stopped in the timing audits
     - -14.1
     - -68.8
     - -7.9
     - n/a
     - 12,806 in DRC (patches lost)
     - 53,376
     - 10,067
   * - P11
     - 6127fec, this commit
     - Sign-off run on the database with its patches
     - -14.1
     - -68.8
     - -7.9
     - n/a
     - 0
     - 53,376
     - 10,067
   * - P12
     - 6127fec, working copy
     - Port buffers, M2 and M3 adjustments 0.5 and 0.35, second hold round; global route
     - -73.6
     - -1,157.4
     - +5.0
     - 0
     - n/a
     - 55,901
     - 10,256
   * - P13
     - 6127fec, working copy
     - Port buffers, early groups padded from 12 ps, second hold round; global route
     - -83.7
     - -2,033.2
     - +4.3
     - 0
     - n/a
     - 56,394
     - 10,295
   * - P14
     - 6127fec, 44ad736
     - Rebuilt on a new machine, routed, ECO, whole sign-off run
     - -14.1
     - -68.8
     - -7.9
     - n/a
     - 0
     - 53,376
     - 10,067
   * - P15
     - 6127fec, working copy at two threads
     - Control pins mid-group, port buffers, second hold round; global route
     - -9.0
     - -20.1
     - +5.0
     - 0
     - n/a
     - 55,799
     - 10,331
   * - P16
     - 6127fec, db2461f
     - The P15 flow at eight threads; global route
     - -9.0
     - -20.1
     - +5.0
     - 0
     - n/a
     - 55,799
     - 10,331
   * - P16
     - 6127fec, db2461f
     - Detailed route, 704 SLVT swaps, fill and GDS; sign-off figures
     - -83.3
     - -1,688
     - -1.8
     - 0
     - 0
     - 55,799
     - 10,331
   * - P17
     - 6127fec, 774c670
     - Port buffers at the pins of the 59 inputs that ``buffer_ports`` passed over; global route
     - -23.3
     - -104.8
     - +5.0
     - 0
     - n/a
     - 55,849
     - 10,336
   * - P18
     - 6127fec, P17 flow with select regions and scan re-stitch
     - Clock tree; global route stopped with overflow after 24 of 50 iterations
     - -2.2 (tree)
     - -2.2 (tree)
     - +3.0 (tree)
     - not cleared
     - n/a
     - 53,358
     - 10,051
   * - P19
     - 6127fec, P18 flow with the regions at a density of 0.2
     - Placement failed (DPL-0036): port buffers could not be legalized outside the regions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - P20 A
     - 6127fec, P16 placement, tree stage of 79fa567, more reserve on M2 and M3 at global route
     - Global route stopped during repair
     - -223.7 (before repair)
     - n/a
     - -10.7 (before repair)
     - 0
     - n/a
     - n/a
     - n/a
   * - P20 B
     - as P20 A, layer resistance x 1.5 at global route
     - Global route stopped during repair
     - -175.2 (before repair)
     - n/a
     - -14.1 (before repair)
     - 0
     - n/a
     - n/a
     - n/a
   * - P20 C
     - 6127fec, P16 placement, tree stage of 79fa567, layer resistance x 1.5 at global route
     - Global route
     - -58.2
     - -2,493
     - +5.0
     - 0
     - n/a
     - 53,465
     - 10,112
   * - P20 C
     - as above, 80049b5
     - Detailed route and SLVT swaps, flow extraction
     - -34.6
     - -316
     - +1.1
     - n/a
     - 0
     - 53,465
     - 10,112

   * - P20 C
     - as above, 8c8866c (flow of 0b36aa6)
     - Whole sign-off run, SIGNOFF FAIL (setup, slew at SS, clock-pin slew at TT)
     - -34.9
     - -326
     - +4.5
     - n/a
     - 0
     - 53,474
     - 8,134
   * - P20 D
     - P20 C's swap stage, 5_2_eco_setup with three router rounds
     - Setup ECO stopped: the last round stuck at 54 markers
     - +10.0 (estimate)
     - n/a
     - n/a
     - n/a
     - 54
     - n/a
     - n/a
   * - P20 E
     - as P20 D with six rounds and the cropped scratch router, bc7290a
     - Setup ECO stopped: rounds 1 to 5 ended at 122 to 169 markers, round 6 lost with the machine
     - +10.0 (estimate)
     - n/a
     - n/a
     - n/a
     - 169 (round 5)
     - n/a
     - n/a
   * - P21
     - 6127fec, d4844b2 rebuilt from a clean build, working copy of the global route stage with a second setup round of sizing and pin swaps
     - Global route
     - -37.9
     - -487
     - +5.0
     - 0
     - n/a
     - 53,465
     - 10,125
   * - P21 B
     - as P21 with a full second setup round, c2f185e
     - Global route
     - -21.9
     - -186
     - +5.0
     - 0
     - n/a
     - 53,580
     - 10,130
   * - P21 D
     - as P21 B with a third full setup round
     - Global route
     - -73.3
     - -1,174
     - +5.0
     - 0
     - n/a
     - 53,648
     - 10,142
   * - P21 E
     - as P21 B with a third round of sizing and pin swaps
     - Global route
     - -20.0
     - -83
     - +5.0
     - 0
     - n/a
     - 53,580
     - 10,134
   * - P21 C
     - as P21 with the signal wire resistance x 1.5 for unrouted nets
     - Global route stopped after its first round, which equalled P21's
     - -58.2 (first round)
     - -2,493
     - -0.2
     - 0
     - n/a
     - n/a
     - n/a
   * - P21 B
     - P21 B's global route, c2f185e
     - Detailed route and SLVT swaps, flow extraction
     - +1.6
     - 0
     - +0.2
     - n/a
     - 0
     - 53,580
     - 10,130
   * - P21 B
     - as above, ECO stages of d4f1055
     - Whole sign-off run, SIGNOFF FAIL (slew of one net at SS, 6 routing markers from the ECO stages)
     - +2.0
     - 0
     - +3.6
     - n/a
     - 6
     - 53,610
     - 8,153
   * - P21 F
     - P21 B's swap stage, ECO stages of b23ce6c
     - Sign-off limited to electrical, slack, routing and clocks: slew met, 4 routing markers
     - +1.4
     - 0
     - +3.6
     - n/a
     - 4
     - 53,606
     - n/a
   * - P22
     - P21 F's swap stage, ECO stages of 126565c (router's check after the copy)
     - Whole sign-off run: 27 checks pass, routing fails only on its two stale pending rows
     - +1.8
     - 0
     - +3.6
     - n/a
     - 0
     - 53,606
     - 8,153
   * - P22
     - as above, pending rows removed (6db6e95)
     - Whole sign-off run: SIGNOFF PASS, 28 checks
     - +1.8
     - 0
     - +3.6
     - n/a
     - 0
     - 53,606
     - 8,153
   * - ECO on P22
     - P22's final database, revision stages of 9e56939, check of 7807c13
     - Revision routed, finished; sign-off SIGNOFF FAIL, 26 checks (setup, 4 LVS shorts, 9 short markers)
     - -1.1
     - -1.1
     - +4.0
     - n/a
     - 9
     - 53,771
     - 8,171
   * - ECO B on P22
     - P22's final database, revision stages of 652e676 (held wires over new cells freed, flavour swaps)
     - Revision routed, swapped, finished; make signoff-eco: all checks pass but 3 stale pending rows; --release at 846947b: SIGNOFF PASS, 30 passed
     - +1.3
     - 0
     - +4.0
     - n/a
     - 0
     - 53,771
     - 8,171
   * - P23
     - 652e676, then 846947b (pending rows only), one make signoff from a clean checkout
     - Both revisions rebuilt byte-identical to P22 and ECO B; SIGNOFF PASS for both, own checks pass, 3 h 56 min
     - +1.8 / +1.3
     - 0
     - +3.6 / +4.0
     - n/a
     - 0
     - 53,606 / 53,771
     - 8,153 / 8,171
   * - P24
     - 462c340 to 64c6b2c, 1.0's stages to the flavour swaps, then the 1.1 flow
     - Base with 608 spares: SIGNOFF PASS, own checks fail on utilization (50.3%; the check now counts the cells without the spares, 49.95%, and passes); revision: five attempts at its nets stage; the fifth (656e9fe) routed it with 0 markers and ran to its end: REVISION PASS (1 moved, 0 clock-path nets rerouted), SIGNOFF PASS ventnor_agu_eco (29 passed, setup +0.95 ps, hold +4.1 ps at sign-off), TARGETS PASS
     - +0.96 / +1.4
     - 0
     - +3.6 / +4.1
     - n/a
     - 0
     - 54,307 / 54,472
     - 8,231 / 8,250
   * - P25
     - 1673819, moved to 1b66695 while running; make signoff from a clean checkout
     - Stopped in the spare stage at 3 h 23 min by a stop command of another run; every database to the hold ECO byte-identical to P24's
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - M1
     - 4af5291 with ``flow/eco_metal.tcl`` and its checks added; P24's base
     - Metal-only trial: a lane-3 mask gate from two spares, held off; 4 nets routed, 0 cells moved, METAL-ONLY PASS, REVISION PASS, 7 sign-off checks pass with ``--only`` (setup +0.944 ps, hold +3.57 ps)
     - +1.02
     - 0
     - +3.57
     - n/a
     - 0
     - 54,307
     - 8,231
   * - P26
     - 09936e5, one make signoff from a clean checkout (release 1.1)
     - Exit 0 after 6 h 25 min; every database of both revisions byte-identical to P24's; SIGNOFF PASS ventnor_agu (28 passed) and ventnor_agu_eco (29 passed), REVISION PASS, every own check passes; --release on both: SIGNOFF PASS, 29 and 30 passed
     - +1.0 / +1.4
     - 0
     - +3.6 / +4.1
     - n/a
     - 0
     - 54,307 / 54,472
     - 8,231 / 8,250
   * - P27
     - 1fe820d, one make signoff from a clean checkout, macro derate 1.41 late and 0.59 early
     - Exit 0 after 5 h 13 min; placement and global route byte-identical to a build with the former SDCs, every sign-off figure as in P26; SIGNOFF PASS ventnor_agu (28 passed) and ventnor_agu_eco (29 passed), REVISION PASS, every own check passes; macro-launched paths +297.5 ps at SS on both; --release: SIGNOFF PASS, 29 and 30 passed
     - +1.0 / +1.4
     - 0
     - +3.6 / +4.1
     - n/a
     - 0
     - 54,307 / 54,472
     - 8,231 / 8,250

Hold is not repaired before the clock tree, so the hold column only records
where it starts. Overflow is from a global route of the placed database. Area
is the cell area that the placer reports, macros included.

Records:

- `P1, the adder map <p1_adder_map.rst>`_
- `P2, placement with repair only <p2_repair_only.rst>`_
- `P3 and P4, timing-driven placement <p4_placement_rq16.rst>`_
- `P5 and P6, clock trees and global route <p6_global_route.rst>`_
- `P7, detailed route, not finished <p7_detailed_route.rst>`_
- `P8, port budgets on routed parasitics <p8_port_budgets.rst>`_
- `P9, detailed route and routed ECO <p9_detailed_route.rst>`_
- `P10, the first whole sign-off run <p10_signoff.rst>`_
- `P11, sign-off on the routed database with its patches <p11_signoff.rst>`_
- `P12 and P13, port buffers, judged at global route <p12_port_buffers.rst>`_
- `P14, the committed flow rebuilt, and a whole sign-off run <p14_rebuild_signoff.rst>`_
- `P14 timing audits, run to their end <p14_timing_audits.rst>`_
- `Hold ECO with incremental routing on the P14 database <p14_hold_eco_route.rst>`_
- `P15, control pins in the middle of each issue group <p15_control_pins.rst>`_
- `P16 and P17, the P15 flow at eight threads, and port buffers at the pins <p17_port_buffers_at_pins.rst>`_
- `P16, detailed route of the P15 flow, sign-off <p16_detailed_route.rst>`_
- `P18 and P19, operand select regions and scan chains by clock leaf <p18_select_regions.rst>`_
- `Hold ECO with incremental routing on the P16 database <p16_hold_eco.rst>`_
- `P20, the global-route estimate calibrated against extraction <p20_global_route_estimate.rst>`_
- `Functional ECOs: netlist edit of the P16 database <eco_functional_netlist.rst>`_
- `P20 C, finish, views and sign-off <p20c_signoff.rst>`_
- `P20 D and P20 E, the routed setup ECO <p20e_setup_eco.rst>`_
- `Cropped scratch sessions for the routed ECO stages <eco_route_crop.rst>`_
- `Routing of the functional ECO revision <eco_revision_route.rst>`_
- `P21, where global route loses setup <p21_global_route.rst>`_
- `P21 B, detailed route and flavour swaps <p21b_detailed_route.rst>`_
- `P21 B, finish and sign-off <p21b_signoff.rst>`_
- `P22, the routed ECO stages checked against every wire <p22_signoff.rst>`_
- `The functional ECO revision on P22, first two routes <p22_eco_revision.rst>`_
- `The functional ECO revision on P22, third route (ECO B) <p22_eco_revision_b.rst>`_
- `P23, one make signoff from a clean checkout <p23_clean_signoff.rst>`_
- `Release runs for 1.0 <release_1_0.rst>`_
- `P24, spare cells in the routed base (release 1.1) <p24_spares.rst>`_
- `P25, make signoff of release 1.1 from a clean checkout, stopped <p25_clean_signoff.rst>`_
- `M1, metal-only trial on P24's base <p24_metal_trial.rst>`_
- `P26, release 1.1: make signoff from a clean checkout <p26_release_1_1.rst>`_
- `P27, both revisions timed with the derived macro derate <p27_macro_derate.rst>`_
