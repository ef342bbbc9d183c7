Run 010: M9 pairs at every row end, wider macro stacks
======================================================

Cause
-----

The IR check of run 007 put its worst VDD cells (6.92%) at the west end of
the east strip, at x = 439.5 um, where the rows start beside ring column 9.
The pair that the old script placed there stood half over the macro's halo,
so only its VSS strap reached the rows, and the VDD rails of the strip hung
from the next strap 15 um east. The voltage along row 706 rises steadily
over those 15 um (41 mV), and the stack at the far strap adds 6 mV more. The
other hot spots were the gaps of 28.6 um between pairs over the south band
(the first drop station, 27 mV on VSS) and the 64x256 macros themselves
(23 to 24 mV), which draw about 10 mA each through two-column stacks on
every fourth rail.

Fix
---

``flow/pdn.tcl`` now places the M9 pairs from the rows: every row piece
gets a pair with both straps over it near each end (one in the middle of a
narrow channel), pairs stand at most 16 um apart over the rows, and one
pair crosses the middle of each macro. The macro stacks take six columns of
cuts in place of two. The ring's rail stacks stay on every fourth pair, so
the M6 budget over the ring rows is unchanged. 48 pairs in place of 26.

The grids were compared before routing with ``tools/ir_estimate.tcl``, the
layout tool's own static analysis with each cell's power from run 007's
power report. It reads 1.2 to 1.3 times sign-off's figure, at the same
cells. Each trial rebuilt the grid on run 007's routed database.

.. list-table::
   :header-rows: 1

   * - grid
     - M9 pairs
     - VDD estimate
     - VSS estimate
   * - run 007
     - 26
     - 9.10%
     - 5.50%
   * - row ends, 12 um reach, three pairs over each wide macro
     - 61
     - 2.55%
     - 1.94%
   * - row ends, 16 um reach, one pair over each macro (kept)
     - 48
     - 2.55%
     - 1.94%
   * - row ends, 24 um reach, one pair over each macro
     - 31
     - 3.64%
     - 3.63%
   * - kept grid on the routed layout of this run
     - 48
     - 2.95%
     - 1.91%

The six-column macro stacks took the macros from about 4.0% to 1.7% in the
estimate; the row-end pairs took the east strip from 9.1% to below 2%.
The worst cell of the kept grid is a clock buffer of the second drop
station at (313.1, 94.8) um, in the 7 um channel between ring columns 6 and
7.

Flow
----

The flow of commit bbdf7df, from the floorplan at 8 threads
(``make route gds images``, about 20 minutes).

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - run 010
   * - global route, die above 100%, tightest gcell
     - 26.9%, 123%
     - 27.0%, 130%
   * - global route after the repair rounds, func SS
     - setup -3.9 ps, hold +1.2 ps at FF
     - setup +2.1 ps, hold +3.5 ps at FF
   * - router violations
     - 0
     - 0
   * - flow's extracted timing after the routed repair
     - setup +5.2 ps at SS, hold +2.4 ps at FF
     - setup +1.7 ps at SS, hold +1.2 ps at FF
   * - ``clk`` tree at SS
     - insertion 390.0 to 444.9 ps, skew 55.0 ps
     - insertion 379.6 to 424.0 ps, skew 44.4 ps
   * - SRAM clock lead at FF
     - 52.9 to 68.4 ps
     - 51.2 to 65.7 ps
   * - hold buffers after the tree, at macro inputs
     - 5,051, 77
     - 5,057, 56
   * - hold buffers routed, driving a macro-input net
     - 12,623, 378
     - 14,855, 324
   * - standard cells (taps and fill left out), SLVT
     - 117,452, 12.2%
     - 123,114, 14.9%
   * - routed bus hops over 160 um (project check)
     - 4,711, the longest 299.2 um
     - 4,600, the longest 418.1 um

The routed hop counts are those of the bus-hop script of commit cd6aa2a,
which joins a net's wires through its pins; run 010's layout has a net that
the router joined through a pin, which the earlier script took for an open
net. The routed hold buffers are counted by ``scripts/count_hold_buffers.py``.
The new grid's stacks cost about 5,500 cells more, mostly hold buffers,
and the longest hop grew: the write-bus hops from station 6 to station 9
detour further. Both are measured, not explained; the hop target was missed
before and stays a listed miss.

Project checks (``make check-floorplan check-bus-hops check-slvt check-scan
check-reset-x``) on this layout: floorplan, SLVT, scan chains, scan shift
and the four-state reset check pass, and the bus hops fail as listed.
``make equiv-final`` proved the routed netlist equal to the RTL with
``scan_en`` at 0 in 54 s.

Sign-off
--------

The whole sign-off ran on this layout (``signoff run
signoff/quailfinch_md.toml -D layout=build/snapB -j 4 --record``), a copy
of the flow's build. Its lines up to the landing of run 011::

    PASS  lock, size, design, coverage, structure, bench, placement
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  mutants      2 of 2 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.009769 ns (at least 0), pred_data[592]
            to u_ingress.ring_wr_data[592]$_DFF_P_/D; 30 of 52883 endpoints
            miss, by 0.1078 ns in all
    PASS  corners      11 of 11 items passed
    PASS  drc          3 of 3 items passed     (240 of the die's 1200 windows)
    N/A   antenna, frozen, rebuilt

Hold was met (+1.35 ps at FF). The 30 setup misses are all west inputs
(``pred_data``), and run 011 records their cause and fix. The power, IR,
routing, macro, clock and later checks had not given their verdicts at the
landing, so sign-off has not yet judged the drop of the new grid; the
estimate above is the only figure for it.
