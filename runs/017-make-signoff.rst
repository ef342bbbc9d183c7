Run 017: ``make signoff`` as one command from a fresh clone
===========================================================

Cause
-----

The whole sign-off had run only in parts: the layout from ``make gds
images`` and the command on it from a separate checkout (runs 012 and 013).
``make signoff`` had never run as the one command that the README names.

Run
---

A fresh clone of commit 94a6c8f (the locked limits with the outline goal
of RTL freeze, die at most 116,006 um2) with an empty build folder ran
``make signoff SIGNOFF_JOBS=6``: a clean flow from synthesis to GDS and
pictures at 8 threads, the whole sign-off command, the project's checks and
the simulation at 16 pixels. Its flow rebuilt run 013's layout: the
synthesized netlist, the final DEF and the final netlist are byte for byte
those of run 013.

.. list-table::
   :header-rows: 1

   * - step
     - started
     - took
   * - synthesis to GDS and pictures
     - 13:20
     - 28 min
   * - whole sign-off, 6 jobs
     - 13:49
     - 4 h 21 min
   * - project's checks and the simulation at 16 pixels
     - 18:10
     - 4 min
   * - all
     - 
     - 4 h 53 min, exit status 0, at most 21.8 GB resident

Results
-------

The sign-off command's verdict and figures::

    PASS  slack        36 of 36 items passed, 6708 s
    PASS  clocks       16 of 16 items passed, 14372 s
    PASS  routing      6 of 6 items passed, 15388 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       3 of 3 items passed, 185 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... die_area_um2=1.1601e+05 core_area_um2=1.1291e+05 cell_area_um2=18553
      power_mw=386.47 period_ns=0.645 setup_slack_ns=0.008703 hold_slack_ns=0.001118 ...
    SIGNOFF PASS quailfinch_md: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every one of the 30 checks passed, the goals check with the new outline
goal among them, and the record check found the figures within their
tolerances of ``runs/signoff.csv`` (run 013). The project's checks that
followed::

    CHECK bus_hops FAIL 4600 hops over 160 um, the longest 418.1 um ...
    JUDGE PASS 1 verdicts, 1 of them listed misses
    CHECK slvt_share PASS 14.93% of 123192 standard cells are SLVT, against at most 32%
    CHECK scan_shift PASS a pattern emerges from every chain after its length, with its inversion
    CHECK reset_x_netlist PASS no control output is unknown in any cycle after both resets end
    FIGURE latency_cycles 23
    FIGURE superblock_cycles 1024

All pass but the bus hops, which that commit's ``signoff/pending`` lists,
and the simulation at 16 pixels passes its three runs with a latency of 23
cycles and 1,024 cycles a superblock. The command ends with exit status 0.
The design is not signed off, because of the listed bus hops.

The routing check is the long pole again, 4 h 16 min of the sign-off. The audits of the
constraints (exceptions, clocks, constrained, sdc) ended at 14,374 s.

Not run here: ``--record``, since the commit's layout is run 013's, whose
record ``runs/signoff.csv`` already holds. The bench was that commit's,
with eleven runs; the ``slow_clock`` run and its planted fault came in
commit 9f5aa9e. The flow of the commits after
94a6c8f builds run 015's layout, which this run does not judge.
