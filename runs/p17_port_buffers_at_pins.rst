========================================================================
P16 and P17: the P15 flow at eight threads, and port buffers at the pins
========================================================================

P16 is the flow of db2461f (the P15 flow) rebuilt from synthesis at the
committed eight threads. Every stage gave the figures of P15, which ran at two
threads: 49,989 cells and +2.2/+0.3 ps after placement, 55,425 cells and
+24.3/+3.2 ps after the tree, and -9.0 ps setup, TNS -20.1 ps and +5.0 ps hold
at the end of global route with 55,799 cells and no overflow. Up to global
route the thread count does not change the result.

P17 (774c670) adds a buffer at the pin for each input that ``buffer_ports``
passed over. On the P15 placement 59 inputs were left without a buffer of
their own: 41 operand selects whose only load was a fan-out buffer from
synthesis, and 18 store operand bits whose only load was a wire buffer that the
timing-driven placer had inserted. ``buffer_ports`` skips a port whose only
load is already a buffer, wherever that buffer is placed, and these sat 20 to
137 um from their pins. ``buffer_remaining_inputs`` (flow/setup.tcl) inserts a
BUFx2 at the pin of each such port after ``buffer_ports``. P17 was started as
one ``make signoff`` from an empty build folder and stopped one minute into
detailed routing, once its global route had been read.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - P16
     - P17
   * - Placement
     - cells, setup, hold (ps)
     - 49,989, +2.2, +0.3
     - 50,049, +2.2, +0.3
   * - Clock tree
     - cells, setup, hold (ps)
     - 55,425, +24.3, +3.2
     - 55,487, +15.1, +3.2
   * - Global route, before repair
     - setup (ps)
     - -70.1
     - -97.8
   * - Global route, end
     - setup, TNS, hold (ps)
     - -9.0, -20.1, +5.0
     - -23.3, -104.8, +5.0
   * - Global route, end
     - cells, area, SLVT, overflow
     - 55,799, 10,331 um2, 2.9%, 0
     - 55,849, 10,336 um2, 3.5%, 0

The buffer at the pin does what it should on its own segment. In P16 the store
0 select drives 31 fF of wire from the port, and in P17 the BUFx4f beside the
pin drives it::

    P16   1   31.3  135.5   94.8  990.8 ^ iss_st0_index_src[2] (in)
          4    6.1   22.0   29.1 1019.8 ^ _57291_/Y (BUFx12f_ASAP7_75t_SL)
    P17   1    1.5   16.9    3.2  899.0 v iss_st0_base_src[2] (in)
          1   29.0   65.4   30.8  929.8 v port_input11018/Y (BUFx4f_ASAP7_75t_SL)
          7    5.9   20.0   76.0 1005.8 v _56518_/Y (BUFx6f_ASAP7_75t_SL)

The rest of the path decides, and it is the same in both runs. In P16 the
select pin of ``iss_st0_index_src[2]`` is at x = 21.6 um, its buffer and the
select decode at x = 154 to 157 um, the OA222 operand mux that it drives at x =
143.7 um, and the store 0 adder register at x = 77 um. The operand muxes of
store 0 are pulled east towards the result-bus pins, so the select crosses
134 um to reach them and the data comes back 66 um to the register. The
architecture puts each port's operand select under its issue link, and the
placer has not kept it there. The capture register also sits on a gated
branch (``store0.b_gate``) that arrives about 30 ps before the mean at SS, and
the port budget counts from the mean arrival with the late derate while the
capture edge takes the early one, which costs a further 36 ps on this path.

P17's worse end figure comes from a different placement around the same
geography, not from the buffers themselves: the tree stage already read +15.1
ps against +24.3. P16, with the better global route, was taken to detailed
routing (its record follows). The fix for the next route is to hold each
port's operand select under its issue link with a placement region, so that
the select wire becomes short and the captured result buses carry the
distance, as the architecture plans. The buffers at the pins stay in the flow,
since they give every data port its own sized driver.
