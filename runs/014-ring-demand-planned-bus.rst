Run 014: east-west demand over the ring, and a planned bus (stopped at placement)
================================================================================

Cause
-----

The bus-hop check of run 013 found 4,600 routed register-to-register hops
over 160 um, the longest 418.1 um (row 1, station 6 to station 9, bit 97,
132 um apart). Runs 006 (registers held in bit slices) and 009 (fewer
supply stacks over the rows) were the first two attempts. This run measures
where the length comes from before a third.

Demand over the rows
--------------------

``scripts/ring_demand.tcl`` reads the global routes of run 013 (the guides
stored in ``groute.odb``, 2,590,348 guides on 141,121 nets) and its
detailed routes, and counts at vertical cuts over each ring row the tracks,
the tracks that supply shapes and blockages take, and every wire that
crosses, by bus and by the unit that drives it. ``scripts/ring_demand.py``
turns the tables into ``014-demand.rst``, which is committed with them.
At each cut the guide crossings plus the tracks that the router counts as
blocked add up to its stored usage.

.. list-table::
   :header-rows: 1

   * - figure
     - global routes
     - detailed routes
   * - M6 tracks over a row
     - 732, of which 668 run free past every via stack
     - same
   * - M6 wires at the cuts over macros
     - 474 to 551 (65 to 75%)
     - 477 to 549
   * - M6 wires at the station 9 cuts
     - 298 to 520
     - 300 to 512
   * - M2, M4 and M6 use at the row ends
     - 7% at most
     - 7% at most
   * - wires of other units at any cut
     - 4 at most
     - 4 at most
   * - scan connections at any cut
     - 54 at most (station 9)
     - same
   * - gcells over the rows above capacity
     - none (the fullest are M6 gcells at the stacks, at 100%)
     - 

No cut is over capacity, and the traffic of other units is under 1% of the
M6 tracks. The row-end data of rows 0 and 1 runs diagonally over column 9
of the rows below to the first drop station (75 to 98 wires), which is the
ring's own traffic. Horizontal routing channels between the rows or keeping
other nets off the rows would therefore not shorten the hops.

Each routed hop was split into the straight distance between its two
registers, the length through its repeater chain (register, each repeater
and inverter on the path, register), and the routed length along the wires.

.. list-table::
   :header-rows: 1

   * - hops of run 013 over 160 um, by cause
     - hops
   * - straight distance already over 160 um
     - 289
   * - straight distance within 160 um, repeater chain over it
     - 1,858
   * - repeater chain within 160 um, wires over it
     - 2,374

The chain is 1.06 to 1.14 times the straight distance and the wires 1.03 to
1.13 times the chain. The chains are formed in the placement stage: on the
placed layout of run 013 the chains of 3,590 ring hops are already over
160 um, against 3,040 on the routed one. On the worst hop the first
repeater stands in channel 6, the second in channel 8 and the third in
channel 6 again, so the hop crosses the row three times. Repeaters that land
over a macro are legalized into the nearest free rows, often in the 2.16 um
gap between two ring rows or below the ring, a macro's height away.

Change tried
------------

A planned bus, in a scratch folder from run 013's floorplan at 4 threads:

- A: each of the 6,144 write and read registers of the ring rows (the west
  pin column, three stations and the row end of every row) held during
  global placement in the cell row at its bit's height, the height of its
  prediction pin (``row base + 1 + (bit + 0.5) x 44.8 / 256`` um), then
  released to legalization.
- B: as A, with the 8,922 AND-OR tap cells and inverters of each read chain
  moved to the same height after global placement, and the cell rows of the
  two gaps between ring rows taken out with their taps, so that a repeater
  over a macro lands in a channel at its own height.

.. list-table::
   :header-rows: 1

   * - figure, placed layout
     - run 013
     - A
     - B
   * - hops over 160 um, bus-hop script (straight pin to pin)
     - 356
     - 165
     - 133
   * - of those, between ring stations
     - 74
     - 16
     - 0
   * - hops whose repeater chain is over 160 um
     - 4,165
     - 5,087
     - 3,573
   * - of those, between ring stations and taps
     - 3,590
     - 4,609
     - 2,848
   * - setup at SS after placement repair
     - +12.1 ps
     - +8.9 ps
     - +16.7 ps

The planned heights bring every straight ring hop within 160 um, but the
repeaters and tap cells that legalization and repair place in the crowded
channels still lead 2,848 ring hops over 160 um through their chains, and
the routes add 3 to 13% to a chain. With stations 132 um apart, a hop keeps 28 um for the
vertical spread and every detour, and the planned heights alone do not hold
it there. The run stopped at placement and neither variant was routed. The
remaining straight misses are the row end of row 0 to the first drop
station (116 hops, up to 208.5 um).

Decision
--------

This third attempt misses the target at placement. The next attempt halves
the distance between stations (stations every two columns, about 91 um),
which is an architecture change, together with the planned heights of B.
The scripts of A and B were kept for it and are not part of the landed
flow.
