Run 009: fewer supply stacks in the ring rows (trial, not kept)
================================================================

Cause
-----

Run 006 found the tightest gcells of the die at the edges of ring channel
6, where only M6 crosses the macro boundary, and every channel carries an
M9 pair whose stacks to the cell rails take M6 tracks on every rail.

Change tried
------------

The grid of run 007 with the rail stacks in the ring rows kept on every
other rail pair only. Commit 23d1473's netlist, run from the floorplan into a
scratch folder at 4 threads, and routed past the timing gate
(``FLOW_ROUTE_ANYWAY=1``); the script is not committed.

.. list-table::
   :header-rows: 1

   * - figure
     - run 007
     - this trial
   * - die over 115% at global route, tightest gcell
     - 27%, 123%
     - 27%, 136%
   * - setup after the two global-route repair rounds
     - +3.0 ps
     - +0.8 ps
   * - routed repair, flow's extraction
     - +5.2 ps
     - +0.1 ps
   * - router violations
     - 0
     - 0
   * - routed hops over 160 um (project check)
     - 4,878, the longest 300.0 um
     - 4,459, the longest 341.5 um

Decision
--------

The finish stage stopped with PSM-0069: 1,454 pieces of VDD were cut off,
since the rails of a whole row can reach no stack in a channel once every
other pair is left bare, so the trial is no layout to keep. Even so the hops
fell by only 8%, and the longest grew: the supply stacks are not what makes
the routes detour. The grid of run 007 stays.
