=====================================
P14 timing audits, run to their end
=====================================

In the P14 sign-off the four checks sdc, clocks, constrained and exceptions
stopped at the command's 60-minute limit, because each mode's timing audit
had not finished. We ran them again alone on the same routed database, with
``patience = 6`` (two hours a tool) and their own output folder::

    signoff run signoff/ventnor_agu.toml --only sdc,clocks,constrained,exceptions \
        --out <folder> -j 2

The audit traces the timed paths from every port twice, before and after the
SDC's exceptions, with one ``find_timing_paths`` call per port or per bus.
The functional audit started at 18:16 and the shift audit only once it had
finished, so the two ran one after the other. The machine was not idle: the
P16 placement and detailed route and two other studies ran beside them.

.. list-table::
   :header-rows: 1

   * - Audit
     - Ports traced per pass
     - Wall time
   * - func, SS
     - 2,473
     - 77 min
   * - shift, SS
     - 2,473
     - about 78 min
   * - whole command
     -
     - 2 h 38 min (9,476 s)

That is about 0.9 s a port and pass on a database of 56,000 cells. Nothing in
the constraints stood out as the cause: they hold two clocks, no path
exception in sign-off, one case analysis per mode and a budget on every port
that counts from the register nearest the mean clock arrival. In the whole
sign-off run the two audits start together, so with ``patience = 6`` each has
two hours, against the 77 to 78 minutes seen here.

Results::

    FAIL  exceptions   3 of 4 items passed, 9472 s
    FAIL  constrained  19 of 20 items passed, 9473 s
    OPEN  clocks       14 of 16 items passed, 9473 s
    FAIL  sdc          21 of 22 items passed, 9476 s

The only failing item of sdc, constrained and exceptions was the pending row
itself ("nothing fails under the pending row: remove the row"), so the three
checks pass on P14 and their rows are gone from signoff/pending. Clocks finds
one real miss, the clock-pin slew at TT in both modes::

    slew/func/TT  71.948 ps (at most 60), verify_buffer.line[0].second.q[38]$_DFF_P_/CLK;
                  13 of 8901 pins over

The 13 pins hang on one leaf net behind the clock gate of
``verify_buffer.line[0].second``, a BUFx12 that drives 12 registers spread
over 31 x 8 um beside the macro row. The rest of the clocks check passes:
propagated clocks, latency 337 ps, skew 85 ps at the registers and 45 ps at
the port registers. The clocks row stays pending with this figure. For the
next tree, leaves are held to 25 um across (``-sink_clustering_max_diameter``
in flow/cts.tcl).
