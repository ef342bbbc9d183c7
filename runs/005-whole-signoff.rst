Run 005: whole sign-off of the routed layout of commit d01dca4
==============================================================

The flow of commit d01dca4 (scan-enable tree sizing, the timing gate before
detailed routing), from floorplan to GDS at 8 threads. Its final DEF and
GDS were copied to ``build/snap004`` and judged by the whole sign-off
command at 4 jobs::

    signoff run signoff/quailfinch_md.toml -D layout=build/snap004 -j 4 --out build/signoff_run004

The clock tree and the placement are those of run 007 too, which differs
only from the global-route stage on.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cells in the routed layout
     - 117,450 (SLVT 12.2%)
   * - ``clk`` tree, slow corner
     - insertion 390.0 to 444.9 ps, skew 55.0 ps, largest slew at a
       register 55.2 ps
   * - ``reg_clk`` tree, slow corner
     - insertion 87.6 to 89.3 ps, skew 1.8 ps
   * - SRAM clock lead over the mean register arrival
     - 52.9 to 68.4 ps at FF, 115.0 to 126.9 ps at SS
   * - hold buffers
     - 5,051 inserted after the clock tree, 77 of them in front of macro
       inputs; 12,623 in the routed layout, 378 of them driving a net that
       reaches a macro input
   * - global route before repair, func SS
     - setup -126.2 ps, then -6.8 and +3.0 ps after the two repair rounds
   * - router violations
     - 0
   * - bench
     - latency 22 cycles, 512 cycles a superblock, 32 pixels a cycle
   * - project checks on the routed layout
     - floorplan, SLVT, scan chains and scan shift, four-state reset pass;
       bus hops fail (4,888 over 160 um, the longest 298.9 um)
   * - equivalence of the routed netlist (``make equiv-final``)
     - EQUIVALENT with ``scan_en`` at 0, 64 s

Lines of the sign-off report, in the order they finished::

    PASS  lock         2 of 2 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  equiv        6 of 6 items passed
    PASS  placement    4 of 4 items passed
    FAIL  grid         7 of 8 items passed
            fail pending/connected/*: nothing fails under the pending row ...: remove the row
    FAIL  crossings    6 of 7 items passed
            fail pending/*: nothing fails under the pending row ...: remove the row
    PASS  gatesim      22 of 22 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  rtl          7 of 8 items passed
            fail pending/registers: nothing fails under the pending row ...: remove the row
            note: not a full proof: 296 of 75017 compare points rest on 20000 random cycles
            (u_context_unit.u_product.group_sum ...)
    FAIL  lvs          7 of 8 items passed
            fail pending/*: nothing fails under the pending row ...: remove the row
    PASS  macros       19 of 19 items passed
    PASS  power        4 of 4 items passed
    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: src_header[18]
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    OPEN  ir           0 of 2 items passed
            fail drop/VDD: 6.9646 % (at most 3), 48.8 mV at
            clkbuf_0_u_depth_ring_u_row0_rowend__0283_ (440.37, 193.05)
            fail drop/VSS: 4.2217 % (at most 3), 29.6 mV at u_depth_ring.u_drop0._1385_ (388.854, 85.32)
    FAIL  drc          3 of 4 items passed
            fail pending/*: nothing fails under the pending row ...: remove the row
            note: the deck ran on 240 of the die's 1200 windows; --seed draws others

Each "nothing fails under the pending row" is a check that passed on this
layout while ``signoff/pending`` still listed it from run 003; those rows
were removed, so grid, crossings, rtl, LVS and DRC (on the 240 windows
drawn) pass. The mutants' four survivors are the ones argued in
``doc/plan.rst``.

Misses and their causes:

- ``electrical``: repair hung a gate on ``src_header[18]`` beside its port
  buffer. The main flow now buffers bare input ports after the global-route
  repair (run 007).
- ``ir``: the static drop is 7.0% on VDD and 4.2% on VSS against 3%. The
  supplies are ideal along the 26 M9 strap pairs, which stand 8 to 29 um
  apart because they follow the macro columns, and every cell draws
  through its 0.018 um M1 and M2 rails to the nearest M2-to-M9 stack. Both
  hot spots lie outside the ring rows, where stacks cost no M6 track over
  a macro, so the grid is to gain pairs there.
- Bus hops (project check): see run 006.

The run was stopped at about 8,000 s, before the verdicts of the routing,
clocks, sdc, constrained, exceptions, levels, goals, faults and record
checks, to give the machine to the whole sign-off of the run-007 layout,
which differs from this one only from the global routes on. By then the
routing check had drawn 41 to 69 markers in each of its first strips
(end-of-line keep-out, minimum width and spacing on M2 to M6) and was
redrawing them on other strip widths.
