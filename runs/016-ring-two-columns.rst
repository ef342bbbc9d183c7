Run 014: bus stations every two columns, bench, synthesis and outline
=====================================================================

Cause
-----

The bus-hop check on the routed layout of run 013 found 4,600
register-to-register hops over 160 um, the longest 418.1 um from
``u_depth_ring/u_row1_station6`` to ``u_row1_station9``. Most of them run
between ring stations three macros (about 132 um) apart. The floorplan
trials of run 006 did not bring them under the limit in a layout that
routes.

Change
------

Commit c61e4cd puts a bus station in channels 2, 4, 6 and 8 of every ring
row, so a hop crosses two macros (about 91 um). Each station registers the
read data of the two columns west of it, the row end registers columns 8
and 9, and the west copy of the command registers drives columns 0 and 1.
The ring read data reaches the distortion engine one edge later, at edge
10. The source read command waits five edges instead of four to stay
beside it, and the read history in ``ingress``, which places the source
writes against that delay, grows from three stages to four. The units after
the ring run on the beat valid and did not change.

Only synthesis and the floorplan stage were run. ``flow/floorplan.tcl``
still has the channel widths and held boxes of the stations in channels 3,
6 and 9, so the floorplan was used for its outline alone.

Results
-------

The bench, its coverage and its mutants were run with the sign-off command
at 4 jobs, and ``scripts/sim16.sh`` at 16 pixels a cycle. The figures
before the change are those of runs 012 and 013 and of the plan.

.. list-table::
   :header-rows: 1

   * - check
     - before the change
     - after (commit c61e4cd)
   * - bench, 11 runs
     - pass
     - pass
   * - worst depth latency at 32 pixels (limit 24)
     - 22 cycles
     - 23 cycles
   * - worst depth latency at 16 pixels (limit 24)
     - 23 cycles
     - 24 cycles
   * - superblock time at 32 and 16 pixels
     - 512 and 1,024 cycles
     - 512 and 1,024 cycles
   * - line and branch coverage
     - 100% of 1,096 and 100% of 494
     - 100% of 1,096 and 100% of 494
   * - mutants, all and control
     - 28 of 30 and 18 of 20
     - 28 of 30 and 18 of 20, the same four survivors

A bench run with the read history left at three stages failed 10 of the 11
runs on wrong records, because source writes then met reads in the same
macro. The bench therefore sees that part of the change.

Commit 94a6c8f, before the change, was synthesized again with the same
script for the comparison, and gave the figures of the earlier synthesis
exactly.

.. list-table::
   :header-rows: 1

   * - synthesis
     - before (94a6c8f)
     - after (c61e4cd)
   * - cells
     - 90,274
     - 93,578
   * - registers
     - 21,859
     - 23,485
   * - area with macros (um2)
     - 67,618.9
     - 68,148.8
   * - timing by the layout estimate of synthesis
     - met with 10 ps
     - met with 9 ps
   * - worst slack with ideal clocks and fan-out wires
     - -224.5 ps
     - -521.6 ps

The 3,304 added cells are mostly the one more station in each row, with
its clock gates and the inverters on the flops' outputs. With the added
stage of the source read delay and of the read history they bring 1,626
flops. The synthesized netlist is equivalent to the RTL (``make
equiv-synth``, 43 s).

The worst slack before repair is on ``dec_ready`` to
``u_egress.out_ready`` in both netlists. ``egress`` did not change, but
the mapper now drives the ``dec_ready`` loads through an AND2 of 66 loads
and an inverter of 125, where it used one OR2 of 132 loads before. Layout
repair has to buffer that net, and no layout has judged it yet.

Outline
-------

The floorplan sizes the core from the cells after the scan swap::

    outline: cells 15861.0 um2 after the scan swap, macros 55385.3 um2, core 479.52 x 239.76 um, die 483.84 x 244.08 um

Before the change the cells took 15,212.5 um2 and the core was 475.20 x
237.60 um. The 649 um2 more moves the core height past the rounding point
of its 2.16 um grid, so the die grows to 118,096 um2, over the frozen
outline goal of 116,006 um2. Held at 475.20 x 237.60 um instead, the core
starts at 63.1% utilization, outside the 62% +/- 1 that
``scripts/check_floorplan.py`` allows. The plan fixes the core area at the
first synthesis, while ``flow/floorplan.tcl`` computes it again from every
netlist. One of the two figures has to change before the new ring can be
laid out, and this run does not choose.

With four station channels a ring row is 444.5 um long, which leaves about
31 um of the 475.20 um core east of column 9 for the row ends.

Not run
-------

Placement, clock tree, routing, the bus-hop check and the sign-off of
layout and netlists. The hops of the new ring are therefore not measured,
and the margin of 69 um over 91 um between stations is only the plan's.
