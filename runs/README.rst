Runs
====

Each row is one run of the flow at full size, from a clean build of the
commit named. Slacks are at the slow corner in mode ``func`` unless the
record says otherwise. The cell area counts the standard cells without
taps and fill, as the sign-off's size check does, and the cells column
counts the same cells. Where a run's database was not kept, its commit was
built again at 4 threads and measured (marked rebuilt); the rebuilt cell
count equals the run's own. The records below the table give the cause and the
fix of every run that decided something.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - router DRC
     - cell area (um2)
     - cells
   * - 001
     - 61f8f84
     - synthesis
     - +5 (estimate)
     - 
     - 
     - 
     - 
     - 12,133 (synthesis)
     - 86,974 (synthesis)
   * - 002
     - 6ba9a28
     - placement, global route
     - -242.3
     - -80,958
     - not run
     - 53% of the die over capacity
     - not run
     - 15,109 (after the scan swap)
     - 100,615 (placed)
   * - 003
     - 3b13e47
     - detailed routing, whole sign-off
     - -27.2 (sign-off)
     - -31.5 (sign-off)
     - met (sign-off, every corner)
     - 16% of the die over 115%
     - 47
     - not measured: the layout was not kept, and its stages after
       placement ran from scripts that landed with run 004
     - 
   * - 004
     - 3b13e47 and the layout scripts of this landing
     - GDS
     - +10.5 (placed, after repair)
     - 0 (placed)
     - not judged
     - 27% of the die over 115%
     - 0
     - 17,784.3 (rebuilt at 2e1061f)
     - 115,239 with 197 ties (115,042 without)
   * - 005
     - d01dca4
     - GDS, whole sign-off
     - met (sign-off, 36 of 36 slack items)
     - 0 (sign-off)
     - met (sign-off, every mode and corner)
     - 27% of the die over 115%, up to 123%
     - 0 (DRC passes on the windows drawn)
     - 18,166.6 (rebuilt)
     - 117,647 with 197 ties (117,450 without)
   * - 006
     - b017484 with scratch floorplans A to D
     - global route (stopped)
     - -207 to -216 (global route, before repair)
     - -32,976 (A)
     - 
     - 33 to 35% over 115%, up to 151%; 18 to 40 gcell edges short
     - not run
     - not measured (scratch floorplans)
     - 
   * - 007
     - 9c34c94
     - GDS, whole sign-off (see record)
     - +2.7 (sign-off, func SS)
     - 0 (sign-off)
     - +1.3 (sign-off)
     - as run 005
     - 0
     - 18,166.7 (rebuilt)
     - 117,649 with 197 ties (117,452 without)
   * - 008
     - 542a634 with a scratch grid
     - placement (stopped)
     - 
     - 
     - 
     - 
     - not run
     - not measured (scratch grid)
     - 
   * - 009
     - 23d1473 with a scratch grid
     - detailed routing (supply cut off)
     - +0.1 (flow's extraction)
     - 0
     - +0.1 (flow's extraction)
     - 27% over 115%, up to 136%
     - 0
     - not measured (scratch grid)
     - 
   * - 010
     - bbdf7df
     - GDS, whole sign-off (see record)
     - -9.8 (sign-off, func SS)
     - -107.8 (sign-off)
     - +1.35 (sign-off)
     - 27.0% over 100%, up to 130%
     - 0
     - 18,564.7 (rebuilt)
     - 123,311 with 197 ties (123,114 without)
   * - 011
     - ab2cfeb
     - GDS, sign-off slack check (func reports only)
     - +8.7 (sign-off's func SS report)
     - 0
     - +1.35 (sign-off's func FF report)
     - as run 010
     - 0
     - 18,552.0
     - 123,174 with 197 ties (122,977 without)
   * - 012
     - 65f9a2f, fresh clone (layout identical to run 011)
     - GDS, whole sign-off (see record)
     - +8.7 (sign-off, func SS)
     - 0 (sign-off)
     - +1.35 (sign-off, FF)
     - as run 010
     - 0
     - 18,552.0
     - 123,174 with 197 ties
   * - 013
     - 140565f, and a fresh clone of it (identical layout)
     - GDS, whole sign-off (see record)
     - +8.7 (sign-off, func SS)
     - 0 (sign-off)
     - +1.1 (sign-off, FF)
     - as run 010
     - 0
     - 18,553.1
     - 123,192 with 197 ties
   * - 014
     - 6f92e0a with scratch placements A and B
     - placement (stopped)
     - +16.7 (B, placed)
     - 0 (B, placed)
     - 
     - 
     - not run
     - not measured (scratch placement)
     - 
   * - 015
     - cfd688c, whose flow rebuilt the same layout from scratch at 8 threads
     - GDS, hand-off views
     - +9.0 (flow's extraction)
     - 0
     - +2.1 (flow's extraction, FF)
     - as run 010
     - 0
     - 17,027.6
     - 103,731 with 197 ties
   * - 016
     - 65cea74 with ``016-ring-two-columns.patch`` applied
     - detailed routing, final database
     - -0.5 (flow's extraction)
     - -0.8
     - -2.6 (flow's extraction, FF)
     - 19.9% of the die over 100%, up to 120%
     - 0
     - 18,053.9
     - 108,616 with 197 ties
   * - 017
     - 94a6c8f, fresh clone, ``make signoff`` (layout identical to run 013)
     - GDS, whole sign-off, project's checks
     - +8.7 (sign-off, func SS)
     - 0 (sign-off)
     - +1.1 (sign-off, FF)
     - as run 010
     - 0
     - 18,553.1
     - 123,192 with 197 ties
   * - 018
     - 30b57c2 (flow and RTL as 042a8ba)
     - GDS, project's checks
     - +5.4 (flow's extraction)
     - 0
     - +2.1 (flow's extraction, FF)
     - 22.2% of the die over 100%, up to 121%, no overflow
     - 0
     - 17,423.1
     - 104,804 with 197 ties
   * - 019
     - 042a8ba, fresh clone, ``make signoff`` (layout identical to run 018)
     - GDS, whole sign-off (``SIGNOFF FAIL``)
     - +12.2 (sign-off, func SS)
     - 0 (sign-off)
     - -0.7 (sign-off, FF)
     - as run 018
     - 0
     - 17,423 (sign-off)
     - 104,804 with 197 ties
   * - 020
     - 7f3d297 with ``020-record-box.patch`` applied, netlist of run 018
     - detailed routing, final database, project's checks
     - +6.9 (flow's extraction)
     - 0
     - +2.3 (flow's extraction, FF)
     - 24.0% of the die over 100%, up to 121%, no overflow
     - 0
     - 17,597.2
     - 109,469 with 197 ties
   * - 021
     - 2870e81, whose flow rebuilt the same layout from scratch at 8 threads
     - GDS, hand-off views, project's checks
     - +6.3 (flow's extraction)
     - 0
     - +5.0 (flow's extraction, FF)
     - 26.9% of the die over 100%, up to 121%, no overflow
     - 0
     - 17,587.0
     - 107,274 with 197 ties
   * - 022
     - 2cdfeb5, from a fresh clone by ``make signoff``
     - GDS, whole sign-off (fails on the drop and the port registers'
       clocks), hand-off views, project's checks
     - +10.2 (sign-off, func SS)
     - 0 (sign-off)
     - +1.3 (sign-off, FF)
     - 25.6% of the die over 100%, up to 122%, no overflow
     - 0
     - 17,592
     - 107,621 with 197 ties
   * - 023
     - 37b8043, route stage and after from run 022's
       global route
     - GDS, partial sign-off (see record)
     - +5.6 (flow's extraction)
     - 0
     - +5.1 (flow's extraction, FF)
     - as run 022
     - 0
     - see record
     - see record
   * - 024
     - 3623aac, from a fresh clone by ``make signoff``
     - GDS, whole sign-off (fails on the VSS drop), hand-off views,
       project's checks
     - +7.3 (sign-off, func SS)
     - 0 (sign-off)
     - +4.3 (sign-off, FF)
     - 25.9% of the die over 100%, up to 122%, no overflow
     - 0
     - 17,477
     - 107,295 with 197 ties
   * - 025
     - 39cea05, from a fresh clone by ``make signoff``
     - GDS, whole sign-off (passes), project's checks, hand-off views
       (with the script of 8f2d7b9)
     - +8.8 (sign-off, func SS)
     - 0 (sign-off)
     - +3.5 (sign-off, FF)
     - 25.6% of the die over 100%, up to 121%, no overflow
     - 0
     - 17,573
     - 107,122 with 197 ties
   * - 026
     - 08a4d99, from a fresh clone by ``make signoff``, with ``--release``
     - GDS (run 025's layout byte for byte), whole sign-off with the
       release bars (passes), project's checks, hand-off views
     - +8.8 (sign-off, func SS)
     - 0 (sign-off)
     - +3.5 (sign-off, FF)
     - as run 025
     - 0
     - 17,573
     - 107,122 with 197 ties

``signoff.csv`` holds the main figures of the last whole sign-off run
with ``--record``; the sign-off command wrote it (run 025), and its record
check compares later whole runs with it.

Records
-------

- ``001-first-synthesis.rst``: cell counts at both widths and the choice of
  ``SATD_PIXELS``.
- ``002-first-placement.rst``: the outline, placed timing and the ring
  congestion that the RTL had to fix.
- ``003-first-route-signoff.rst``: the first routed layout and the first
  whole sign-off, with its failures and their causes.
- ``004-routed-final.rst``: the layout with no router violations.
- ``005-whole-signoff.rst``: the first whole sign-off on a routed layout
  with its GDS, and its misses (IR drop, a bare port).
- ``006-held-slices.rst``: four floorplans that held the bus registers in
  bit slices to shorten the hops, and why none of them routed.
- ``007-port-buffers.rst``: the layout that the committed flow builds, with
  every input port buffered; the picture in the README.
- ``008-grid-trial.rst``: more M9 pairs against the IR drop of run 005, and
  why the drop is local to the strongest clock drivers.
- ``009-channel-stacks-trial.rst``: fewer supply stacks in the ring rows,
  which cut the supply and barely shortened the hops.
- ``010-row-end-straps.rst``: M9 pairs at every row end and wider macro
  stacks against the IR drop, with the grid estimates and the whole
  sign-off of the new layout as far as it went.
- ``011-port-reference.rst``: the port budgets counted from the extracted
  clock tree, and hold padding taken off input paths; the layout that the
  committed flow builds and the picture in the README.
- ``012-whole-signoff.rst``: run 011's layout rebuilt from a fresh clone,
  and its whole sign-off: slack and IR met, port registers early at SS.
- ``013-port-window.rst``: delay cells in the route stage for the port
  registers that came early on extracted wires, the directed cases and
  planted faults of the second review round, and the whole sign-off of the
  new layout.
- ``014-ring-demand-planned-bus.rst``: the tracks and wires over the ring
  rows on run 013's routes (tables in ``014-demand.rst``), the parts of
  each long hop, and bus registers held at their bits' heights, stopped at
  placement.
- ``015-hold-buffers.rst``: the hold buffers by path class, and the repair
  and scan order that took them from 14,725 to 1,762.
- ``016-ring-two-columns.rst``: bus stations every two columns with the
  bus registers at their bits' heights, reviewed as an architecture change;
  431 routed hops over 160 um, not adopted then because of the east pin
  timing (adopted in run 018).
- ``017-make-signoff.rst``: ``make signoff`` as one command from a fresh
  clone, ``SIGNOFF PASS`` on run 013's layout, with the bus hops listed.
- ``018-stations-adopted.rst``: the station layout adopted, with the
  egress ready select and the global-route reading that mend its east pin
  timing; 560 routed hops over 160 um, by class.
- ``019-make-signoff-stations.rst``: ``make signoff`` from a fresh clone on
  run 018's layout, ``SIGNOFF FAIL`` on legal placement, hold at FF and the
  VDD drop, with their causes.
- ``020-record-box.rst``: the decision record registers held beside the
  record buffer; 412 routed hops over 160 um, the best layout that meets
  timing, kept as a patch until it is signed off.
- ``021-source-stations.rst``: the gap rows kept under blockages for the
  sign-off's legality check, both source read stations and the record
  registers in boxes, and 5 ps of hold in the route repair; 511 routed hops
  over 160 um.
- ``022-register-port-grid.rst``: the register port's record of a served
  request kept through ``rst_n``, the shift-mode views and the grid pairs
  over their own rails, and ``make signoff`` from a fresh clone,
  ``SIGNOFF FAIL`` on the drop at one clock buffer and on the port
  registers' clocks, with their causes.
- ``023-port-clock-groups.rst``: the route stage's delay cells in groups of
  at most eight port registers, the layout of the flow, with a partial
  sign-off.
- ``024-narrow-channel-triples.rst``: a VDD strap at each end of the narrow
  channels and the pairs centred where the script places them;
  ``SIGNOFF FAIL`` on the VSS drop where the grid generator cut the
  triples' VSS straps back to their channels.
- ``025-triple-straps.rst``: each narrow channel's triple as one set of
  straps, checked after the grid is built; ``SIGNOFF PASS`` from a fresh
  clone, with the project's checks, ``scripts/sim16.sh`` and the hand-off
  views.
- ``026-release.rst``: run 025's layout built again on a new machine and
  the sign-off with ``--release``, ``SIGNOFF PASS`` with the record check
  equal to ``signoff.csv``; CI from a fresh clone with an empty HOME.
