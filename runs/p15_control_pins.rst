===================================================
P15: control pins in the middle of each issue group
===================================================

P15 follows from P12 and P13. Each issue group on the north edge had its
control fields (valid, ready, the operand selects, scale, size, tag) at its
west end, ahead of the 64 interleaved operand bits, so the store 0 operand
select ``iss_st0_base_src[1]`` sat at x = 2.8 um and its first load at x =
136.8 um. In P15 the control fields sit between operand bits 31 and 32 of
their group. The flow is otherwise that of P13 without its padding change:
port buffers after stitching, early register groups padded from 25 ps as in
P8, 0.25 on every routing layer, and a second hold repair at the end of global
route. It ran on two threads beside the P14 detailed route and was stopped at
global route.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - P8
     - P15
   * - Placement
     - cells, setup, hold (ps)
     - 47,414, +4.2, -9.6
     - 49,989, +2.2, +0.3
   * - Clock tree
     - cells, setup, hold (ps)
     - 52,982, +25.0, +2.0
     - 55,425, +24.3, +3.2
   * - Global route, before repair
     - setup (ps)
     - -148.6
     - -70.1
   * - Global route, end
     - setup, TNS, hold (ps)
     - -13.3, -49.1, -6.0
     - -9.0, -20.1, +5.0
   * - Global route, end
     - cells, area, overflow
     - 53,376, 10,067 um2, 0
     - 55,799, 10,331 um2, 0

The worst path is still a store operand select, now ``iss_st0_index_src[2]``
into ``store0.adder.index[15]``, where the port drives 31 fF of wire to a
BUFx12f before the select's fan-out::

     1   31.3  135.5   94.8  990.8 ^ iss_st0_index_src[2] (in)
     4    6.1   22.0   29.1 1019.8 ^ _57291_/Y (BUFx12f_ASAP7_75t_SL)
                                 -9.0   slack (VIOLATED)

The pin moved from x = 2.8 um to x = 20.6 um, but the store 0 select logic is
placed near x = 142 um, so the wire is still about 120 um long. This port has
no buffer of its own beside the pin: it drives the BUFx12f and a clone of it
directly. ``buffer_ports`` inserted 1,927 input buffers in P15 against 1,932
in P12 and P13, and why it passed over these ports has not been looked into.

The changes of P15 are the committed flow after the P14 sign-off run. They
are judged at global route only, and at two threads, so a run at the
committed eight threads will not give exactly these figures. The next step
for the select paths is to keep the port buffers (so that a sized buffer at
the pin drives the wire) or to place the store 0 and store 1 groups nearer
their logic.
