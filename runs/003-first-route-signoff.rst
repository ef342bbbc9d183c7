Run 003: first routed layout and the first whole sign-off
=========================================================

The layout of the working tree of commit 3b13e47, from floorplan to
detailed routing (``make route``), with the column taps of commit e4f1ebf,
the scheduler in the south band and the ring's command copy beside columns
0 to 2. Its routed DEF was copied to ``build/snap001`` and judged by the
whole sign-off command (``signoff run signoff/quailfinch_md.toml -D
layout=build/snap001``), with no GDS, because the GDS merge was not written
yet.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 002)
     - after
   * - global route
     - 53% of the die over capacity, up to 475%
     - 16% over, up to 131%, no gcell edge short
   * - router violations after detailed routing
     - not run
     - 47 (first pass 1,273, of them 1,036 M8 supply spacing, mended in the grid)
   * - clk tree, slow corner
     - 
     - latency 390 to 435 ps, skew 45 ps
   * - SRAM clock lead over the mean register arrival
     - 
     - 57.8 to 71.0 ps at FF, 125 to 141 ps at SS
   * - sign-off setup, func SS
     - -242.3 ps (placed, before repair)
     - -27.2 ps, 2 of 52,883 endpoints
   * - sign-off hold, every mode and corner
     - 
     - met

Lines of the sign-off report::

    PASS  equiv        6 of 6 items passed
    FAIL  slack        35 of 36 items passed
            fail setup/func/SS: -0.027208 ns (at least 0),
            u_depth_ring.u_row1_tap0.selected to u_depth_ring.u_row1_station3.data_out[202]
    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 16 pins over; worst
            u_depth_ring.u_row0_station3.data_out[161]/SI 0.4194 ns (at most 0.32)
    FAIL  grid         5 of 7 items passed
            fail connected/VDD: 1000 pins and shapes are cut off: M5 (24.962um, 3.333um) ...
    ERROR ir           VDD is not in one piece; see the check grid
    FAIL  crossings    80 crossings with no [[crossing]] entry (register port)
    FAIL  rtl          980 of 21869 registers' next states differ (u_node_sums)
    PASS  bench, gatesim, coverage, power, macros, placement, parasitics, corners

Causes and fixes:

- The worst setup path is the read-data chain of a ring row: the select
  flop of column 0's tap drives 256 AND-OR gates, whose OR chain crosses
  columns 1 and 2 to station 3. The slew misses are the same nets. The
  select is to be duplicated per 64 bits, or the tap's AND gates sized up,
  in the next layout.
- The cut-off M5 shapes are via-stack pieces of the grid onto the source
  macros' M4 rails in the south-west corner, which the grid left short of
  M6. The IR drop could not be computed until the nets are whole. The grid
  was reworked for run 004; that layout has not been judged yet.
- The register-port crossings are now listed in the configuration: the
  three levels as synchronizers and the held fields as qualified data.
- The ``rtl`` check pairs registers by name. Synthesis dropped the node
  sums' constant bits (bit 0 of every SATD is 0), so the remaining bits pair
  under shifted names. The equivalence check proved the netlist equal, and
  the registers are listed under ``[[retimed]]``.
- The reserved header bits 31:21 were reported as unread inputs and are
  now listed under ``[[allow]]``.

Not judged in this run: DRC and LVS (no GDS), and the checks that came
after the session's cut-off of the run.
