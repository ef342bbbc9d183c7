Run 022: register port record kept through rst_n, shift views, grid pairs over their own rails
==============================================================================================

Cause
-----

A register write acknowledged just after ``rst_n`` fell was carried out a
second time after the reset when the requester lowered ``reg_req`` two
``reg_clk`` cycles after seeing ``reg_ack``: the ``clk`` side took the
still-high request level again once its restart wait ended, because the
reset had cleared the busy and acknowledge levels that were its only record
of the access. The hand-off views covered mode ``func`` alone, so the scan
chains' hops had no arcs. And run 019 read the die's worst static drop,
3.51% on VDD, at the west ends of the east strip's rows, whose VDD rails had
no stack in their first 7.3 um.

Changes
-------

- RTL (6383ddb): the ``clk`` side's busy level and a new done level are not
  cleared by ``rst_n``. The plan's RTL freeze names the failing case as the
  reason. The change was not asked for as an ECO, so it was laid out by a
  new run of the flow from synthesis, which ``make signoff`` rebuilds.
- Bench (bf63e47): ``reset_transfer`` ends with a sweep of ``rst_n`` across
  the acknowledge of ``LAMBDA`` and ``CONTROL`` writes at two ``clk``
  periods. On 802c396's register port it fails with 717 errors, on the
  mended one it passes. The old port is planted as the fault
  ``served_level_reset``.
- Hand-off (75d3910): timing views of mode ``shift`` at both corners, read
  back with their scan arcs.
- Grid (2cdfeb5): segment starts are taken east to west and ends west to
  east, so that the east strip's pair lies over its own rails.

The layout is that of commit 2cdfeb5, built by ``make signoff`` from a
fresh clone at 8 threads, and byte for byte the same as the same flow run in
the work tree.

Whole sign-off
--------------

``make signoff SIGNOFF_JOBS=6 SIGNOFF_ARGS=--record`` from a fresh clone of
2cdfeb5, 2 h 51 min, peak 17.5 GB::

    PASS  bench        16 of 16 items passed, 96 s
    PASS  gatesim      24 of 24 items passed, 1154 s
    PASS  mutants      2 of 2 items passed, 520 s
    PASS  drc          3 of 3 items passed, 2446 s
    PASS  placement    4 of 4 items passed, 2472 s
    PASS  slack        36 of 36 items passed, 3866 s
    FAIL  ir           1 of 2 items passed, 6568 s
            fail drop/VDD: 3.0579 % (at most 3), 21.4 mV at clkbuf_leaf_4_u_depth_ring_u_drop1__0782_ (321.516, 94.77)
    FAIL  clocks       13 of 16 items passed, 8704 s
            fail port_skew/func/SS/clk: 0.046095 ns (at most 0.03225), u_ingress.src_beat_valid$_DFF_P_/CLK at 0.5077, mean 0.4616; 25 of 947 port registers over
            fail slew/func/TT: 91.954 ps (at most 60), u_ingress.src_beat_valid$_DFF_P_/CLK; 69 of 23487 pins over
            fail slew/shift/TT: 91.954 ps (at most 60), u_ingress.src_beat_valid$_DFF_P_/CLK; 69 of 23487 pins over
    PASS  faults       6 of 6 items passed, 237 s
    SIGNOFF FAIL quailfinch_md (not signed off): 27 passed; failed: ir, clocks; not applicable: frozen, antenna, rebuilt, levels, record
    figures: bench_latency_cycles=23 bench_superblock_cycles=512 synth_cells=91775 cell_area_um2=17592
             power_mw=375.78 setup_slack_ns=0.010182 hold_slack_ns=0.001272 superblocks_per_us=3.0281

Every other check passed: lock, coverage (1,118 lines and 505 branches,
100%), size, design, structure, equivalence, LVS, RTL, crossings, grid,
macros, power, electrical, parasitics, corners, exceptions, constrained,
SDC, routing and goals. The record check wrote ``runs/signoff.csv``.
Because the sign-off failed, ``make`` stopped before the project's checks
and ``scripts/sim16.sh``. Both ran afterwards in the work tree on the same
layout.

.. list-table::
   :header-rows: 1

   * - figure
     - run 019 (run 018's layout)
     - run 022
   * - sign-off setup at SS / hold at FF, ``func`` (ps)
     - +12.2 / -0.7
     - +10.2 / +1.3
   * - static drop, VDD / VSS
     - 3.51% / 1.76%
     - 3.06% / 1.76%
   * - worst VDD point
     - east strip, row west ends
     - one clock leaf buffer in a ring channel (every other point 2.11% or
       less)
   * - port registers' clock arrival at SS
     - met
     - 46.1 ps from the mean (limit 32.25)
   * - standard cells, area (um2)
     - 104,804, 17,423
     - 107,621, 17,592
   * - SLVT share
     - 30.0%
     - 28.8%
   * - hold buffers
     - 2,204
     - 3,742
   * - routed hops over 160 um
     - 560
     - 600 (one placed miss)

.. image:: 022-register-port-grid-layout.png
   :width: 600

Causes of the two failures
--------------------------

- Drop: the east strip is mended (its worst point is now 1.9% in the
  flow's own estimate, and the sign-off lists nothing there). The worst
  point is now a single clock leaf buffer at the east end of a 6.9 um
  channel between ring macros, on the row just below the altref row. Such a
  channel has room for one M9 pair, so its VDD rails hang 4.7 um east of
  their strap. The drop rises from 1.1% at the strap's stack to 3.06% at the
  buffer. A trial with VDD, VSS and VDD straps 1 um apart in each narrow
  channel stopped at global placement: the station regions in those
  channels then had no free row area (``GPL-0303``). It was not laid out.
- Clocks: the route stage put one BUFx2 delay cell in front of every port
  register that came more than 22 ps early on a leaf. Leaf 70 had 25 such
  registers over 45 um of the west edge, and the cell made them 47 ps late,
  with a 92 ps slew at TT. The flow's own report showed the registers
  -22.0 to +47.4 ps from the mean after the insertion, and nothing judged
  the upper end.

The project's checks on this layout pass but for the listed bus hops:
floorplan (utilization 62.75%), scan chains and shift, SLVT (28.76% of
107,621 cells), and the four-state reset checks of the RTL and the
synthesized netlist. The clock-tree stage's repair sized all cells
together, because its setup slack stood at -5.57% of the period before it,
and took SLVT from 12.7% of the placed cells to 32.6%. The later
stages brought it back to 28.8%. ``make handoff`` and ``make readback`` in
the clone wrote and read back every view, the shift views with setup and
hold at all 16 ``scan_in`` bits and clock to output at all 16 ``scan_out``
bits (views slow: setup +5.6 ps, hold +6.7 ps; fast: hold +2.5 ps, without
drivers).

What followed
-------------

Run 023 gives each delay cell at most eight registers. The drop in the
narrow channels stays open and listed in ``signoff/pending``.
