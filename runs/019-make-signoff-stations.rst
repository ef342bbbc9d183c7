Run 019: make signoff of the station layout (run 018), SIGNOFF FAIL
====================================================================

Command
-------

A fresh clone of commit 042a8ba, whose flow builds run 018's layout::

    git clone main clean && cd clean && ln -s BUILD build
    make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record

It ran from 20:58 to 00:40, 3 h 42 min, with a peak of 16.7 GB. The flow
took 18 minutes from synthesis to GDS at 8 threads and rebuilt run 018's
final DEF and netlist byte for byte. The sign-off command then ended with
``SIGNOFF FAIL``, so ``make`` stopped before the project's checks and the
16-pixel simulation, and the runs/signoff.csv that ``--record`` wrote in
the clone was not kept.

Report
------

::

    ERROR placement    3 of 4 items passed, 1865 s
            error legal: check_placement gave no verdict; see .../placement/legal.log
    FAIL  slack        34 of 36 items passed, 3588 s
            fail hold/func/FF: -0.00074 ns (at least 0), u_source_buffer.u_src_station1.data_out[61]$_DFF_P_/QN
                 to u_compound.cand_src[61]$_DFF_P_/D; 2 of 56123 endpoints miss, by 0.001419 ns in all
            fail hold/shift/FF: -0.00074 ns (at least 0), the same path
    FAIL  ir           1 of 2 items passed, 11532 s
            fail drop/VDD: 3.5081 % (at most 3), 24.6 mV at rebuffer19957 (447.741, 141.75)
    SIGNOFF FAIL quailfinch_md (not signed off): 26 passed; failed: placement, ir, slack;
            not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_latency_cycles=23 bench_superblock_cycles=512 bench_satd_pixels=32 synth_cells=92104
             cell_area_um2=17423 power_mw=375.2 period_ns=0.645 setup_slack_ns=0.012185
             hold_slack_ns=-0.00074 superblocks_per_us=3.0281

Every other check passed: lock, coverage, size, design, structure, bench,
equivalence, gate-level simulation, LVS, RTL, mutants, crossings, DRC,
electrical, parasitics, corners, power, exceptions, constraints, clocks,
SDC, grid, routing, macros, goals and faults.

Causes
------

- Placement: the legality check's log holds only ``vector::_M_range_check:
  __n (which is 878) >= this->size() (which is 867)``. The flow had taken
  the 16 cell rows of the two gaps between ring rows out of the middle of
  the core (run 014). The same check, run by hand on this layout's DEF,
  stopped the same way, and passed once the 16 rows were written back into
  a copy of the DEF.
- Slack: the flow's extraction had read +2.1 ps of hold at FF on this
  layout, the sign-off -0.7 ps on a 50 ps path between the clock-gate
  subtrees of the second source station and the compound unit, whose clocks
  lie 49 ps apart there. The route stage's repair had aimed 2 ps above met.
- IR drop: the worst VDD pins lie on the cell row just below the gap between
  the altref and golden rows, in the east strip at x = 447.5 to 450 um
  beside the row ends, and on the row just below the altref row at x = 322
  um, both under rows of repair buffers (``rebuffer*``). Run 013's layout,
  without the stations, read 2.42%. The cause is not settled: both places
  border a ring macro row, and the first also the removed gap rows.

What followed
-------------

Run 021 keeps the gap rows and their taps under hard blockages and aims
the route repair 5 ps above met in hold. On its layout the sign-off's
placement check passes (4 of 4 items) and its slack check passes (36 of 36,
setup +10.0 ps, hold +3.5 ps, estimates on the typical-only SRAM views).
The checks of run 018's layout that ``make`` left out ran beside it on the
same layout (run 018): the project's checks pass but for the listed bus
hops. The drop check of run 021's layout is in run 021's record.
