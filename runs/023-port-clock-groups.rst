Run 023: port-register delay cells in groups of eight
====================================================

Cause
-----

Run 022's whole sign-off failed its clock check on 25 port registers of the
ingress (``u_ingress.src_beat*``, ``u_ingress.word_waiting`` and their
neighbors), 46.1 ps from the mean arrival at SS against 32.25 ps, with a
92 ps clock slew at TT against 60 ps. The route stage gives a delay cell to
every port register that comes more than 22 ps early on extracted wires.
It had put one BUFx2 in front of all 25 early registers of leaf 70, spread
over 45 um of the west edge. Its own report read them -22.0 to +47.4 ps from
the mean after the insertion.

Change
------

The early registers of a leaf are taken in order of position, and each
delay cell drives at most eight of them (37b8043). The route stage and the
stages after it ran again at 8 threads on run 022's global route, which the
change does not touch.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 022
     - run 023
   * - delay cells in front of port registers
     - 7
     - 18
   * - port registers from the mean arrival after the route stage, SS
       (flow's extraction)
     - -22.0 to +47.4 ps
     - -21.9 to +15.7 ps
   * - the same at FF
     - -9.4 to +23.4 ps
     - -9.3 to +8.5 ps
   * - routed, flow's extraction: setup at SS / hold at FF (ps)
     - +5.6 / +5.1
     - +5.6 / +5.1
   * - router violations
     - 0
     - 0
   * - standard cells, SLVT share
     - 107,621, 28.76%
     - 107,597, 28.79%
   * - hold buffers
     - 3,742
     - 3,705
   * - routed hops over 160 um
     - 600
     - 600

The grid is run 022's, so the drop at the clock leaf buffer in the ring
channel is not changed by this run, and no drop check has run on it.

The sign-off command's placement, slack and electrical checks passed on
this layout (``signoff run signoff/quailfinch_md.toml --only
clocks,slack,electrical,placement -j 4``)::

    PASS  placement    4 of 4 items passed, 172 s
    PASS  electrical   13 of 13 items passed, 1870 s
    PASS  slack        36 of 36 items passed, 1871 s

Its clock check, which judges the port registers' arrival and the clock
slew, had not ended after 1 h 27 min and was stopped at the end of the
session, so the mend is judged so far by the flow's own report alone.
