==========================================
P5 and P6: clock trees and global route
==========================================

P5 ran ``flow/cts.tcl`` on the P4 database and P6 ran ``flow/global_route.tcl``
on the result, both with the scripts committed beside this record. The trees
for ``clk`` and ``axi_clk`` were built with the macro clock pins taken off, and
the macros were then hung on the register tree at its mean arrival::

    axi_clk_root: 15 buffers, arrival 339.9 ps for 347.0
    load_0_port_utag_high_ways_macro_clock: 4 buffers, arrival 345.1 ps for 347.0
    load_1_port_utag_low_ways_macro_clock: 2 buffers, arrival 354.1 ps for 347.0
    load_3_port_utag_low_ways_macro_clock: 0 buffers, arrival 339.5 ps for 347.0

Hold repair at FF then inserted 4,028 hold buffers, four times the thousand
that the plan counted. Where they sit has not been broken down yet. The scan
paths, which the flow leaves free so that shift gets hold repair, and the macro
inputs, which need 50 ps of hold, are the likely places. The block grew from 47,414 to 52,922 cells and from 46% to 49%.
After the tree, setup and hold were both met with propagated clocks and
placement parasitics (+1.2 ps and +2.0 ps).

Global routing overflowed nowhere::

    M2              491720        222700           45.29%             0 /  0 /  0
    M3              678794        301542           44.42%             0 /  0 /  0
    M4              521646        195599           37.50%             0 /  0 /  0
    M5              521709        100769           19.32%             0 /  0 /  0
    M6              350680        108225           30.86%             0 /  0 /  0
    M7              252540         12100            4.79%             0 /  0 /  0
    Total          2817089        940935           33.40%             0 /  0 /  0

On global-route parasitics setup fell to -156.1 ps, and repair brought it back
to -57.2 ps (TNS -749 ps), with hold at +2.7 ps. The worst path shows the cause::

    Startpoint: iss_ld0_index_src[2] (input port clocked by clk)
    Endpoint: load[0].port.adder.index[1]$_DFF_P_
                          399.7  399.7   clock network delay (propagated)
                          500.0  899.7 ^ input external delay
                                1415.9   data arrival time
                          321.1 1432.1   clock network delay (propagated)
                                 -57.2   slack (VIOLATED)

The input budget counts from the tree's mean arrival (399.7 ps), but the
stage-B register behind the load port's clock gate is clocked at 321.1 ps, 79 ps
early. The logic itself fits with about 20 ps to spare. The tree builder
balances the gated branches only coarsely, so the port registers behind gates
come out early. The same spread would also fail sign-off's rule for registers
on port paths (within 5% of the period of the mean). The fix is to bring the
port registers' clock branches to the mean arrival after the tree, by delay
buffers on their leaf nets, ahead of timing repair.

Detailed routing was started on this database with the timing at -57 ps, since
the cause is known and lies in the clock tree, not in the routing.
