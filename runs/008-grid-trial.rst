Run 008: more M9 pairs against the IR drop (stopped at placement)
==================================================================

Cause
-----

The whole sign-off of run 005 measured a static drop of 7.0% on VDD and
4.2% on VSS against 3%, with ideal supplies along the 26 M9 strap pairs.
The pairs follow the macro columns and stand 8 to 29 um apart.

Change tried
------------

A further M9 pair midway in every gap over 14 um, 19 pairs more, 45 in
all. Over the 64x256 macros the new pairs took no stack onto the macro
rails, so that the M6 budget over the ring rows stayed as it was. The
floorplan and placement were run from commit 542a634's netlist into a
scratch folder; the script is not committed.

The sign-off command judges the drop only on a finished layout, so both
placements were compared by OpenROAD's own static analysis
(``analyze_power_grid`` at the slow corner, with M8 and M9 given the
extraction rules' resistance and every net a toggle rate of 0.2). That
estimate is cruder than sign-off's and is only read as a comparison.

.. list-table::
   :header-rows: 1

   * - placed layout
     - M9 pairs
     - VDD drop
     - VSS drop
   * - run 005
     - 26
     - 10.66%
     - 10.01%
   * - this trial
     - 45
     - 9.70%
     - 6.77%

Decision
--------

Nearly doubling the M9 pairs took a tenth off the VDD estimate. The worst
points of the estimate were clock gates and their first buffers (the SATD
engine's column gate at (332.2, 68.8) um, the compound unit's beat gate),
and sign-off's worst VDD point was a row-end clock buffer: the drop is
local, at the strongest clock drivers, which draw through one 0.018 um rail
pair. The next trial is to place the clock tree's and the clock gates'
strongest cells on rows with an M9 stack beside them, or to give those rows
stacks of their own, and to judge it by the sign-off command's ``ir``
check on a routed layout. The grid of run 005 stays, and the drop stays a
listed miss.
