=========================================================
P18: operand select regions and scan chains by clock leaf
=========================================================

P18 tried two changes on the P17 flow, each aimed at one class of miss.

The first holds each port's operand select under its issue link, where the
architecture places it. The select of a port is taken as every cell in the
fan-in of its stage-B operand registers (``adder.base``, ``index``, ``disp``
and ``scale`` and the skid registers) back to registers and ports, about
1,650 cells and 186 um2 a port. 817 cells that more than one port reaches
were left free. Each port got an inclusive region as wide as its pins and as
deep as its cells need at a density of 0.5, which came to 11.4 um of rows
along the north edge::

    st0 select: 1644 cells, 185 um2, region x 2.3 to 35.5 um, y 91.5 to 102.9 um
    ld0 select: 1673 cells, 188 um2, region x 35.7 to 69.1 um, y 91.5 to 102.9 um
    ...
    operand select cells shared between ports, left free: 817

The second stitches the scan chains again once the tree is built, leaf by
leaf. On the P14 database four scan links in five joined flops of different
clock leaves, with up to 61 ps of skew between them at FF, and 2,396 of the
tree stage's 4,029 hold cells sat on scan links. Within one leaf the skew was
at most 4 ps. ``reorder_scan_chains`` (flow/scan_reorder.tcl) cuts the leaves,
taken north to south, into 15 chains of 589 or 590 flops, keeps the
``axi_clk`` chain, and orders leaves and flops by a short path from each
chain's scan input to its scan output. On a copy of the P14 tree it left 818
of 8,885 links across leaves, and the same hold repair then added 1,995 hold
cells instead of 4,056, with setup unchanged (+25.1 against +25.0 ps) and SCAN
PASS through all 16 chains. The tree's leaves were also held to 25 um across,
after the P14 audits found 72 ps of clock slew at TT on a leaf of 31 um.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - P16
     - P18
   * - Placement
     - cells, setup, hold (ps)
     - 49,989, +2.2, +0.3
     - 50,443, +2.2, +0.2
   * - Clock tree
     - cells, area
     - 55,425, 10,289 um2
     - 53,358, 10,051 um2
   * - Clock tree
     - hold cells, setup, hold (ps)
     - 3,891, +24.3, +3.2
     - 1,473, -2.2, +3.0
   * - Clock tree
     - scan links across leaves, scan wire
     - 7,183 and 15.5 mm on P14, not counted on P16
     - 1,027, 28.6 mm
   * - Global route
     - overflow iterations
     - 7
     - 24 of 50 and still running; stopped

The regions failed. Global routing needed 7 extra iterations to clear its
overflow in P16 and had not cleared it after 24 in P18, at which point the run
was stopped. Every port's select now sat in one thin band under the north
pins, with all twelve captured result buses running into it from the east,
which is the convergence that the architecture names as the block's overflow
risk. The regions are not kept. P19 tried the same regions at a density of 0.2,
a band 28 um deep, and stopped in placement::

    [ERROR DPL-0036] Detailed placement failed.

The placer and the legalizer keep every other cell out of a region, and the
north input buffers, which sit at their pins inside the band, could not be
legalized outside it. A region for the select must leave room for the port
buffers, or hold only the select cells that drive the long wires, and it is
still to be judged at global route.

The scan re-stitch is kept in the flow at the head of main, with the 25 um
leaves. It cut the tree stage's hold cells from 3,891 to 1,473 and the cell
area by 238 um2 here, at the cost of 13 mm more scan wire. It has been judged
at the tree stage only, and its effect on global and detailed routing is still
to be seen. The setup figure after the tree (-2.2 ps against +24.3) belongs to
the regions, since on the P14 copy the tree stage's setup repair recovered what the
re-stitch alone had cost.
