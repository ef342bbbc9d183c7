Run 016: bus stations every two columns (routed, not adopted)
=============================================================

Cause
-----

With stations three macros (about 132 um) apart, a hop keeps 28 um for
the spread of its registers and every detour. Holding the registers at
their bits' heights brought every straight ring hop within 160 um, but the
repeater chains still led 2,848 ring hops over it at placement (run 014).
This is the fourth attempt on the bus hops, after the bit slices of run
006, the supply stacks of run 009 and the planned heights of run 014.

Change
------

The change is an architecture change, so it was first read by a reviewer
who had no part in it, from the requirements, the plan and the interface
document alone. The eleven findings (S4 to S14) and their fixes stand in
the design review on branch ``stations``. The two of high severity were
that the stations alone would not hold the hops, and that the hops after
the ring were not budgeted.

The work stands on branch ``stations`` of this repository:

- c61e4cd puts a station in channels 2, 4, 6 and 8 of every ring row, so a
  hop crosses two macros (about 91 um). Each station registers the read
  data of the two columns west of it. The source read waits five edges
  instead of four, and the history of source reads in ``ingress`` grows
  from three stages to four. The reason named is the bus-hop check of run
  013.
- 7a78265 keeps the core at the 475.20 x 237.60 um of RTL freeze, widens
  the four station channels, holds every write and read register of the
  ring rows at its bit's height (``flow/bus_plan.tcl``), moves the read
  chains to it, takes the cell rows of the gaps between ring rows out,
  steps the row ends down the east strip, and puts the drop stations and
  the compound unit's candidate registers in boxes along the way.
- The hold repair and scan order of run 015 are merged in (765c5b5).

Results
-------

The bench, coverage and mutants ran with the sign-off command at 4 jobs on
c61e4cd, ``scripts/sim16.sh`` at 16 pixels, and the layouts at 8 threads
(the first placement at 4).

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 013, runs 012 and 013 for the bench)
     - stations every two columns
   * - bench, 11 runs; worst latency at 32 / 16 pixels (limit 24)
     - pass; 22 / 23 cycles
     - pass; 23 / 24 cycles
   * - line and branch coverage; mutants killed
     - 100% / 100%; 28 of 30
     - 100% / 100%; 28 of 30
   * - synthesized cells, registers
     - 90,274, 21,859
     - 93,578, 23,485 (equivalent to the RTL)
   * - starting utilization in the frozen core
     - 62.5%
     - 63.1%, against 62 +/- 1
   * - placed hops over 160 um, bus-hop script
     - 356
     - 0, the longest 159.4 um
   * - placed hops whose repeater chain is over 160 um
     - 4,165
     - 293
   * - global routes: die over 100% / tightest gcell
     - 27% over 115% / up to 123%
     - 19.9% / 120%
   * - **routed hops over 160 um**
     - **4,600, the longest 418.1 um**
     - **431, the longest 274.1 um**
   * - longest routed hop: ring / drop / source / decision
     - 418.1 / 266.5 / 213.6 / 181.0 um
     - 193.8 / 274.1 / 208.9 / 147.4 um
   * - router markers
     - 0
     - 0
   * - func setup at SS / hold at FF, flow's extraction
     - +5.6 / +2.0 ps
     - -0.5 / -2.6 ps, both at ``dec_ready`` into ``egress``
   * - standard cells, their area, hold buffers
     - 123,192, 18,553.1 um2, 14,725
     - 108,616, 18,053.9 um2, 2,349
   * - SLVT share
     - 14.9%
     - 15.3%

.. image:: 016-stations-layout.png
   :width: 600

The 431 routed misses fall into these classes (hop script ``--groups``):

.. list-table::
   :header-rows: 1

   * - hops
     - class
     - longest (um)
     - cause
   * - 168
     - row 0's tap 8 and column 8 to its row end
     - 193.8
     - the row end stands a row lower, and the tap's select flop fans out
       over the row's height
   * - 54
     - second drop to the compound unit
     - 274.1
     - repeaters of the drop bus placed round the compound box
   * - 86
     - tap select flops to the next station
     - 183.2
     - the select flop drives 256 AND-OR cells over 46 um of height
   * - 75
     - station to station, and west pin registers to station 2
     - 193.0
     - repeater chains and routes around crowded channels
   * - 48
     - the rest: source macros to their stations (31), row ends to the
       first drop (8), other row-end and macro hops
     - 208.9
     - a macro column's width at the source buffer, and row 0's descent

The placed layout met the limit everywhere, and the routed one missed it on
0.9% of its 48,914 hops. Of the 428 misses between two registers, 222 come
from repeater chains over 160 um, 205 from routes longer than their chains
and 1 from the straight distance.

Timing and why the layout was not adopted
-----------------------------------------

The flow's extraction leaves -0.5 ps of setup at SS and -2.6 ps of hold at
FF on ``dec_ready`` into the east pin registers of ``egress``. The route
stage's entry check, with the constraints read again on the estimated
wires, reads -10.5 ps of setup and -11.3 ps of hold there, so the committed
flow stops before detailed routing on this floorplan and this layout was
routed past the check. The east pin registers are pressed into a 9 um strip
east of the row-end boxes. Two further trials did not mend it:

- Row-end boxes back to the west half of the east strip: the registers
  spread out, but the tree clocked them 50 ps after the mean at FF, and the
  tree stage left -43 ps of hold at ``dec_data``. Stopped at global route.
- The same, with the east pin registers moved by script to clock leaves
  near the mean after the tree: the moved registers loaded one leaf, which
  then came 79 ps late, and hold fell to -173 ps. Stopped at the tree
  stage, and the script was dropped.

The branch therefore stays apart from the flow's layout until the east pin
registers have a clock within the port window and the route stage's entry
check passes. The bus hops stay listed with this run's figure as the best.

Not run on this layout: the whole sign-off, the project's checks other
than the bus hops, equivalence of the routed netlist, and gate-level
simulation.
