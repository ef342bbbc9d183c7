Run 015: hold buffers mended at their causes
============================================

Cause
-----

The routed layout of run 013 holds 14,725 hold buffers, 12% of its
123,192 cells: 5,057 from the clock-tree stage, 10,125 from the two repair
rounds of the global-route stage (328 of them taken out again as needless),
9 from the route stage, and 139 taken off input paths there.
``scripts/hold_classes.tcl`` follows every chain of hold buffers to the
paths that it serves (``find_timing_paths -through`` at the fast corner of
both modes and at the slow corner) and ``scripts/hold_classes.py`` groups
them by launch and capture unit, clock leaf and capture pin. A buffer
counts as needed when some path through it would fall below 2 ps of hold
slack without it and the buffers after it, an estimate that leaves the
changed loads out.

.. list-table:: Run 013 layout
   :header-rows: 1

   * - paths
     - hold buffers
     - needed
   * - scan shift (SI pins)
     - 9,430
     - 1,828
   * - port paths (2,566 on ``pred_data``)
     - 2,844
     - 1,800
   * - register to register within a unit
     - 1,569
     - 23
   * - macro input pins
     - 383
     - 5
   * - register to register between units
     - 333
     - 33
   * - macro outputs to registers
     - 164
     - 50
   * - all
     - 14,725
     - 3,739

Three causes carry them:

- The timing repair of the tree and global-route stages keeps hold slack
  in hand at every end that it touches, also at ends that already meet
  hold. The first global-route round inserted 5,536 buffers with 38 ends
  failing hold, the second 4,589 with 6. About three quarters of all
  buffers are on paths that meet hold without them: deleting the 10,234
  surplus buffers of the global-route database in a scratch session left 9
  ends failing, all west inputs, the worst at -18.8 ps.
- Scan chains were stitched by location alone, so 12,244 of 20,314 shift
  hops went from one clock gate's subtree to another's. Within a subtree
  the arrivals lie within about 4 ps at FF, but the subtree means range
  from 215 to 257 ps, and every buffered shift hop crosses subtrees.
- The west inputs count from a reference register on another branch of
  the tree, without common path, so about 25 to 30 ps of derate and about
  21 ps of skew stand against an input path of about 12 ps.

Fix
---

- The repair of the tree and global-route stages mends hold only at ends
  that miss it (a hook in ``tools/``). The route stage's repair on
  extracted wires keeps its 2 ps margin.
- Each scan strip takes the flops of one clock gate, or of the free clock,
  one after the other, and the gates in turn from west to east, so a chain
  crosses subtrees about once a gate.
- The west inputs are not changed. Their buffers stand as a listed cause.

Both runs below start from run 013's floorplan at 8 threads (B at 4), with
the RTL of run 013. A keeps run 013's placement and changes the repair
only. B adds the new scan order, from placement on.

.. list-table::
   :header-rows: 1

   * - figure (flow's reports)
     - run 013 layout
     - A: repair of misses only
     - B: and scan order by gate
   * - hold buffers after the tree stage
     - 5,057
     - 2,759
     - 1,706
   * - hold buffers from the global-route rounds
     - 10,125
     - 626
     - 30
   * - hold buffers from the route stage
     - 9
     - 135
     - 26
   * - hold buffers in the routed layout
     - 14,725
     - 3,520
     - 1,762
   * - of these on scan shift paths / port paths / the rest
     - 9,430 / 2,844 / 2,451
     - 1,747 / 1,718 / 55
     - 49 / 1,694 / 19
   * - standard cells, taps and fill left out
     - 123,192
     - 108,404
     - 103,731
   * - their area (um2)
     - 18,553.1
     - 17,470.3
     - 17,027.6
   * - SLVT share
     - 14.9%
     - 20.2%
     - 17.9%
   * - func setup at SS / hold at FF, flow's extraction
     - +5.6 / +2.0 ps
     - +5.9 / +2.1 ps
     - +9.6 / +2.1 ps
   * - router markers
     - 0
     - 0
     - 0

B's global routes read -22.1 ps of setup at the route stage's entry check,
at the east input ``dec_ready``, against +6.5 ps at the end of the
global-route stage on the same database. The entry check had read the
constraints before any wire, so the port budgets counted from another
reference register. Read again on the estimated wires, the same routes
read -7.1 ps, and the extracted layout met setup with +1.5 ps before the
route stage's repair. The entry check now reads the constraints again after
the estimate, as the route stage already did after extraction. B was routed
past the old check.

The committed flow, with the new entry check, rebuilt B from its global
routes (entry: -7.1 ps of setup, +0.2 ps of hold). Its routed layout has
the same 103,731 cells, 17,027.6 um2 and 1,762 hold buffers, and the flow's
extraction reads +9.0 ps of setup at SS and +2.1 ps of hold at FF. The
project's checks pass on it but for the bus hops (3,961 over 160 um, the
longest 418.4 um, as listed). This is the layout that the flow now builds:
the committed flow run from synthesis at 8 threads gave the same final DEF
and netlist byte for byte, and ``make handoff`` wrote every view from it
(views slow: setup +9.0 ps, hold +6.3 ps; views fast: hold -0.9 ps
without the drivers of the constraints, as ``doc/integration.rst``
explains for the west inputs). The sign-off command's slack check alone
passed on it (``--only slack``, 36 of 36 items, 49 min at 4 jobs), with
setup +9.4 ps and hold +1.8 ps, estimates on the typical-only SRAM views::

    PASS  slack        36 of 36 items passed, 2926 s
    figures: period_ns=0.645 setup_slack_ns=0.009387 hold_slack_ns=0.001785

The 1,694 buffers on port paths remain, nearly all on ``pred_data``
(1,606 in A), where the reference of the input delay lies on another
branch. They are listed as a cause to mend with the clock structure of the
west pin registers.

Not run: the whole sign-off of either layout, beyond the slack check
above. The project's checks ran on B as rebuilt by the committed flow, the
scan shift through all 16 reordered chains included.
