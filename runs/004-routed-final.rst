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

The project's own checks on this layout (``make check-floorplan
check-bus-hops check-slvt``)::

    CHECK start_utilization PASS 62.53% of the core in cells and macros
    CHECK ring_arrangement PASS three rows of ten, last at the top
    CHECK bus_hops FAIL 4929 hops over 160 um, the longest 298.1 um from
    u_depth_ring/u_row0_rowend/data_out[47] to u_depth_ring/u_drop0/data_out[47]
    CHECK slvt_share PASS 14.77% of 115239 standard cells are SLVT

The drop stations stand too far from the row ends; they are to be held
between the row end and the distortion engine, at most 160 um from each.

Not yet judged: the whole sign-off of this layout (DRC, LVS, grid, drop,
slack) did not fit in the session and is the next run. The sign-off
command's slack and electrical checks were started on it; their figures
stand in ``signoff/pending`` only where they finished.
