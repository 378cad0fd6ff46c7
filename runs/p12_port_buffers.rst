=================================================
P12 and P13: port buffers, judged at global route
=================================================

P12 and P13 tried the changes that P11 called for on working copies of the
flow, from the same synthesis (47,623 cells), and were stopped at global
route. Neither was routed, and neither change is in the committed flow.

Both put a BUFx2 on every data port after the chains are stitched
(``buffer_ports -inputs -outputs`` in the placement stage), which closes the
``electrical:port_buffers`` miss of P11::

    [INFO RSZ-0027] Inserted 1932 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 487 BUFx2_ASAP7_75t_L output buffers.
    3_place: cells 49833, SLVT 0.5%

Placement slack stayed at +4.2 ps, and placement hold went from -9.6 ps to
+0.4 ps, since every input path now starts with a buffer. Hold repair after
the tree still needed 3,944 cells (4,029 without port buffers), because the
scan connections need most of them.

Both also repaired hold a second time at global route, after the incremental
reroute and the second reading of the SDC. That closed the hold miss that P8
left at this stage::

    worst slack min 1.2
    [INFO RSZ-0032] Inserted 179 hold buffers.
    worst slack min 5.0

P12 gave M2 and M3 less global-route capacity (adjustments 0.5 and 0.35, 0.2
above) to shorten detailed routing. P13 kept 0.25 on every layer and padded
early register groups from 12 ps before the mean, where P8 starts at 25 ps
(247 groups against 16).

.. list-table::
   :header-rows: 1

   * - Figure
     - P8 (committed flow)
     - P12
     - P13
   * - Cells after the tree
     - 52,982
     - 55,312
     - 55,859
   * - Setup after the tree (ps)
     - +25.0
     - +27.2
     - +10.7
   * - Setup repaired on the first route estimate (ps)
     - +16.3
     - -5.5
     - +9.8
   * - Setup at the end of global route (ps)
     - -13.3
     - -73.6
     - -83.7
   * - Setup TNS (ps)
     - -49.1
     - -1,157.4
     - -2,033.2
   * - Hold at FF (ps)
     - -6.0
     - +5.0
     - +4.3
   * - Overflow
     - 0
     - 0
     - 0
   * - Cells
     - 53,376
     - 55,901
     - 56,394

Both lost far more setup than P8 between the repair and the end of the stage.
The worst path is the same in all three runs, from the store operand select
into the store adder's base register::

    Startpoint: iss_st0_base_src[1] (input port clocked by clk)
    Endpoint: store0.adder.base[55]$_DFF_P_
         1   32.7   76.2  133.4 1026.2 v iss_st0_base_src[1] (in)
        10    7.9   35.4   64.9 1091.1 v _56515_/Y (BUFx4f_ASAP7_75t_SL)
                                 -83.7   slack (VIOLATED)

The pin of ``iss_st0_base_src[1]`` is at x = 2.8 um on the north edge, and the
first cell it drives is at x = 136.8 um, so the port itself drives 134 um of
wire (33 fF, 133 ps at SS). The floorplan places the control fields of each
issue group at its west end, ahead of the 64 operand bits. The cells after the
port took 370 ps in P8 and 464 ps in P13, where the repair had left them
smaller (a BUFx4f after the port against a BUFx12f) because the path had slack
when it ran. P13's padding clocked the capture register at 349 ps against 312
ps in P8, but after the tree the repair reached only +10.7 ps of its 30 ps
margin.

Decision: P14 routes the committed flow. The next placement moves each group's
select and control pins to the middle of its operand bits and keeps the port
buffers with the second hold round. The layer adjustments and the 12 ps
padding limit are dropped.
