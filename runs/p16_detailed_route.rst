===============================================
P16: detailed route of the P15 flow, sign-off
===============================================

P16 took the flow of db2461f from its global route (-9.0 ps setup, TNS -20.1
ps, +5.0 ps hold, 55,799 cells, no overflow) through detailed routing, the
flavour-swap ECO, fill, GDS and views (``make final views``), and then
through the whole sign-off run.

Detailed routing took 3 hours 22 minutes at twelve threads (19:56 to 23:18),
with the P18 study and the hold-ECO study beside it for the first two hours.
Its markers went 31,482, 9,038, 7,600, 612, 77, 18, 16, 16 and 0. The antenna
check is clean, the 1,072 reserved M7 tracks are free, and the block has
567,328 um of wire and 744,401 vias.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS at FF (ps)
   * - Global route
     - -9.0
     - -20.1
     - +5.0
   * - Extracted after detailed route
     - -82.5
     - -4,997.1
     - -1.8
   * - After 704 SLVT swaps (4.2% SLVT)
     - -83.5
     - -1,701.7
     - -1.8
   * - Sign-off, SS and FF
     - -83.3 on 92 endpoints
     - -1,688
     - -1.8 on 2 endpoints

Routing cost the worst path 73 ps, against 23 ps in P14. It is still the
store 0 index select. Routed, the port drives 37.7 fF and the select's
fan-out buffer drives 65 fF to 45 operand muxes, of which the farthest takes
189 ps (132 ps at global route)::

     1   37.7  165.5  107.1  966.7 ^ iss_st0_index_src[2] (in)
     4    6.5   24.2   30.0  996.7 ^ _57291_/Y (BUFx12f_ASAP7_75t_SL)
    45   65.4   26.4   33.1 1100.9 v place6269/Y (BUFx10_ASAP7_75t_SL)
     1    0.6   34.3  189.3 1290.2 v _57898_/Y (OA222x2_ASAP7_75t_SL)
                                -83.5   slack (VIOLATED)

Hold at FF is down to two scan connections in the verify buffer, at -1.8 ps
(TNS -2.6 ps), and hold at TT and SS passes. Every switching port now has a
buffer, so the port-buffer check passes. A new miss came in: 97 pins at SS
(95 at TT, 126 at FF) see more than the 320 ps slew limit, the worst 421 ps.
They are loads of one placement buffer, ``place5929`` (BUFx24), which drives
104 NOR2 inputs over a wire that global routing had estimated well under the
limit. Repair at global route needs a slew margin, or a fan-out limit, for
such nets.

The sign-off run's first checks, eight minutes in::

    FAIL  electrical   7 of 14 items passed, 416 s
            fail slew/func/SS: 97 pins over; worst _70812_/A 0.4212 ns (at most 0.32)
            fail pending/port_buffers: nothing fails under the pending row
    FAIL  slack        33 of 38 items passed, 422 s
            fail setup/func/SS: -0.083325 ns (at least 0), iss_st0_index_src[2] to
                 store0.adder.index[15]$_DFF_P_/D; 92 of 19045 endpoints miss, by 1.688 ns in all
            fail hold/func/FF: -0.001838 ns (at least 0), verify_buffer.fifo[22].register.q[43]$_DFF_P_/QN
                 to verify_buffer.fifo[7].register.q[31]$_DFF_P_/SI; 2 of 19045 endpoints miss

Lock, size, design, placement, structure, bench, coverage, grid, crossings,
equiv, parasitics, corners, macros, lvs, power, gatesim, routing, mutants, ir
and drc passed as well. The rtl check failed::

    FAIL  rtl          5 of 6 items passed, 1406 s
            fail registers: 2649 of 8826 registers' next states differ from the RTL:
                 event_way_miss, dc_ld2_valid, arbiter.head_way[0], ... and 2644 more
            note: 76 registers of the RTL have no partner: verify_buffer.place_valid[3][2], ...
            note: 72 registers of the final netlist have no partner: event_way_miss[0], ...

The synthesised netlist is the one that passed this item in P14 (its stage
hash is unchanged), and equiv, which compares it with the final netlist,
passes on P16. This time the check read the RTL along a second, optimised
path and ran its SAT step with a limit of 100 conflicts (3,000 in P14). Run
alone (``--only rtl``, 412 s, beside the audits of the whole run) it failed in
the same way, with the same figures. Its list of points starts with registers that it
calls unmatched, such as ``arbiter.head_way[0]``, although the final netlist
holds an instance of that name, as in P14. The cause has not been found, and
the item stands in the pending list.

The whole run took 62 minutes (3,708 s at -j 12). Its two timing audits
started together and finished after 61 minutes, well within the two hours
that ``patience = 6`` allows. sdc, constrained and exceptions pass, and the
clocks check passes every item: the worst clock-pin slew at TT is 58.7 ps
(limit 60) and the worst port-register skew 34 ps at SS. Only the pending
rows from P14's clock slew failed, since nothing failed under them, and they
are gone. The static drop is 1.41% on VDD and 1.42% on VSS, and the workload
draws 69.3 mW at TT::

    PASS  exceptions   3 of 3 items passed, 3687 s
    FAIL  clocks       16 of 18 items passed, 3688 s
            fail pending/slew/func/TT: nothing fails under the pending row
    PASS  constrained  19 of 19 items passed, 3688 s
    PASS  sdc          21 of 21 items passed, 3692 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL ventnor_agu (not signed off): 24 passed; failed: rtl, slack, clocks, electrical

The figures are in runs/signoff.csv.

For setup P16 is worse than P14 (-14.1 ps after its ECO), so P14 stays the
best routed database for setup and P16 the best for hold and port buffers.
Both misses of P16 come from wires that global routing underestimated: the
operand select fan-outs that span the block, and one wide placement buffer.
