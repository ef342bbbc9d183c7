Run 004: routed layout with no router violations
================================================

The same RTL, with the grid's M8 straps and M5 stacks reworked and the
router's last markers repaired, run from floorplan to GDS (``make gds
images``). This is the layout of the picture in the README.

.. image:: layout.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - run 003
     - run 004
   * - router violations
     - 47
     - 0 (``repaired route: 0 markers left``)
   * - global route
     - 16% of the die over capacity
     - 27% over, up to 136%, no gcell edge short
   * - placed setup after repair, slow corner
     - +10.6 ps
     - +10.5 ps
   * - clk tree, slow corner
     - skew 45 ps
     - latency 390 to 445 ps, skew 55 ps
   * - SRAM clock lead at FF
     - 57.8 to 71.0 ps
     - 52.9 to 68.4 ps
   * - SLVT share of the final cells
     - 
     - 14.8% (17,023 of 115,042)

Not yet judged: the whole sign-off of this layout (DRC, LVS, grid, drop,
slack) did not fit in the session and is the next run. The sign-off
command's slack and electrical checks were started on it; their figures
stand in ``signoff/pending`` only where they finished.
