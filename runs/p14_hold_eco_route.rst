=====================================================
Hold ECO with incremental routing on the P14 database
=====================================================

The routed P14 database misses hold at FF by 7.85 ps on 49 endpoints. A hold
ECO on the routed database must place new delay cells with every other cell
fixed and route only the nets that they cut. The functional ECOs need the
same stage. Two attempts were made on a copy of the P14 database after the
flavour swaps (``5_2_eco.odb`` with its SPEF), at four threads beside other
runs. Neither reached a clean database, so no ECO stage is in the flow yet.

The edit itself works. With a 4 ps margin ``repair_timing -hold`` placed 257
HB4xp67 cells (it reports 231 buffers), all legal after ``detailed_placement``
with the old cells locked, at most 1.8 um from where they were put. 517 nets
need new routing: 514 on the new cells and 3 whose wires the repair removed
without changing their pins. The incremental global route of those nets took
under a second, with no overflow, and deleted no other net's wire.

The first attempt routed them with a plain ``detailed_route``. The router
keeps the routed nets through its first passes, but it still sets up and
checks every tile of the die. Pin access took 16 minutes and the first pass
reached 10% in 11 minutes, about 110 minutes for the pass, with no marker by
then. It was stopped, since that is no faster than routing from scratch.

The second attempt held every untouched net's wire as special wiring of that
net during the detailed route and put the wires and guides back afterwards, so
that the router worked only where nets had to be routed:

.. list-table::
   :header-rows: 1

   * - Step
     - Figure
   * - Nets held
     - 55,584, in 35 to 40 s
   * - Pin access
     - 66,710 pins instead of 202,344, 2 min 29 s
   * - First pass
     - about 10 min, 267 markers
   * - Markers after each pass
     - 267, 57, 44, 17, 17 in one run, 8 after eight passes in the next
   * - End of the router
     - segmentation fault in ``TritonRoute::endFR`` after 70 min (second run)

The markers that stayed were M2 shorts and end-of-line spacing against held
wires, which the router cannot move. The second run, which was to free the
nets named in the markers and route again, crashed as the router wrote its
result back. The next step is the plain route with more threads once the
machine is free (about 35 minutes of first pass at twelve threads by the
estimate above), or holding only the wires away from the new cells, so that
the router may move the neighbours of every new cell.
