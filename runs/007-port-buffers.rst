Run 007: bare input ports buffered in the main flow
====================================================

The flow of commit 9c34c94, which buffers every input port that repair left
with a gate beside its port buffer at the end of the global-route stage.
The floorplan, placement and clock tree are those of run 005 (their inputs
did not change, so the stages were not redone); global routing, detailed
routing and the GDS were redone at 8 threads (``make route gds images``).
This is the layout that the committed flow builds and that CI rebuilds.

.. image:: layout.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - run 007
   * - input ports given a buffer after the repair
     - none (the ECO stage did it)
     - 1 (``src_header[18]``)
   * - global route after repair, func SS
     - setup +3.0 ps
     - setup -3.9 ps (``src_ready``, through the new buffer), hold +1.2 ps
   * - detailed routing entry
     - 
     - setup -8.1 ps, hold +5.0 ps
   * - router violations
     - 0
     - 0
   * - flow's extracted timing after the routed repair, func
     - 
     - setup +5.2 ps at SS, hold +2.4 ps at FF
   * - cells in the routed layout
     - 117,450
     - 117,452 (117,649 standard cells with taps, 12.2% SLVT)

The sign-off command on this layout (``build/snapA``). A first run of the
slack and electrical checks alone (``--only slack,electrical -j 2``) gave::

    PASS  slack        36 of 36 items passed
    figures: period_ns=0.645 setup_slack_ns=0.002672 hold_slack_ns=0.001266
    FAIL  electrical   13 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row ...: remove the row

so the bare port is mended and its row was removed. Then the whole
sign-off (``signoff run signoff/quailfinch_md.toml -D layout=build/snapA -j 4
--record``), whose lines up to the landing were::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  coverage     3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  rtl          7 of 7 items passed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  mutants      2 of 2 items passed
    PASS  power        4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  drc          3 of 3 items passed     (240 of the die's 1200 windows)
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed

The ir, routing, macros, clocks, sdc, constrained, exceptions, levels,
goals, faults and record checks had not given their verdicts when this
record was landed, after about 9,500 s; the run was still going. The IR drop
of run 005, on the same grid and placement, stands in ``signoff/pending``,
and so does the routing check, whose strips drew markers in run 005.
``runs/signoff.csv`` is not written until the run ends.

The project's checks on this layout (``make check-floorplan check-bus-hops
check-slvt check-scan check-reset-x``, each judged against
``signoff/pending``, and ``make check-faults``)::

    CHECK start_utilization PASS 62.53% of the core in cells and macros, against 62 +/- 1
    CHECK pin_edges PASS every port on its edge and layers
    CHECK macro_orientation PASS 0 of 38 macros not R0
    CHECK keepouts PASS no cell inside a keep-out, from halo_x and halo_y in the flow settings
    CHECK bus_hops FAIL 4878 hops over 160 um, the longest 300.0 um from
      u_depth_ring/u_row0_rowend/data_out[150] to u_depth_ring/u_drop0/data_out[150]
    LISTED bus_hops: a miss that signoff/pending lists
    CHECK slvt_share PASS 12.18% of 117649 standard cells are SLVT, against at most 32%
    CHECK scan_chains PASS 16 chains from scan_in to their scan_out gates, 15 on clk and 1 on reg_clk,
      none ending on a synchronizer
    CHECK scan_shift PASS a pattern emerges from every chain after its length, with its inversion
    CHECK reset_x_netlist PASS no control output is unknown in any cycle after both resets end

Every fault input was caught, the two new ones of the listed-miss judge
included. ``make equiv-final`` proved the routed netlist EQUIVALENT to the
RTL with ``scan_en`` at 0 (41 s).

