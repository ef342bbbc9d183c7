Run 006: bus registers held in bit slices (stopped at global route)
====================================================================

Cause
-----

The bus-hop check on the routed layout of run 005 (the layout of commit
d01dca4) found 4,888 register-to-register hops over 160 um. Grouped by
register, the check (``--groups``) showed three causes:

- Station to station in a ring row, about 3,500 hops, up to 251 um. The
  stations stand 132 um apart, but each station's 256 registers spread
  over the whole 46 um of its channel, and its output inverters and the
  repair buffers up to 45 um from the register, so the spread alone can
  add 60 um.
- Row end to first drop, 214 hops, up to 299 um. Row 0's row end stands
  at the top of the east strip, about 100 um above the drop stations, and
  the repair buffers of the path zigzag through the row end's box.
- Second drop to compound and source macros to the first source station,
  about 180 hops, up to 230 um. Neither the compound registers nor the
  source stations were held anywhere.

Change tried
------------

Three variants held the bus registers in bit slices (eight boxes per bus
and station, bit ``i`` in the same slice everywhere), the row ends stepping
down the east strip, and boxes for the drop stations, the compound
registers and the source stations along one line. Each was run from the
floorplan to global route into a scratch folder at 8 threads; the scripts
are not committed.

- A: the read bus in the south 22 um of each row, the write bus in the
  next 17 um, the commands on top; prediction pins level with the write
  bus.
- B: the read bus in the south half, the write bus in the north half with
  a 2 um free strip between, the commands in a column beside the write
  slices; boxes for the cost unit's record registers and the credit
  stations moved.
- C: as B, with the write slices kept 2 um from the macros' write pins.
- D: the ring stations and taps in the full-height channel boxes of run
  005, with only the row ends, the drop and source stations, the compound
  registers, the cost unit's record registers and the credit stations held
  as in B.

.. image:: 006-held-slices-place.png
   :width: 600

The picture is variant A after placement.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005 layout
     - A
     - B
     - C
     - D
   * - longest placed hop, ring / drop / source / decision (um)
     - 207.9 / 176.3 / 180.6 / 155.4
     - 161.4 / 128.3 / 127.1 / 168.3
     - 154.3 / 128.1 / 128.0 / 180.1
     - not measured
     - 176.3 / 131.7 / 127.9 / 150.9
   * - placed hops over 160 um
     - not counted
     - 14
     - 22
     - not measured
     - 70, all between ring stations
   * - placed setup after repair, slow corner
     - +10.5 ps
     - +13.0 ps
     - +7.2 ps
     - +3.7 ps
     - +11.5 ps
   * - setup after the clock tree (estimate)
     - -10.1 ps
     - 0.0 ps
     - +1.8 ps
     - -13.9 ps
     - -0.5 ps
   * - first global routes: setup before repair
     - -126.2 ps
     - -207.3 ps
     - stopped, 18 gcell edges over
     - -216.3 ps
     - stopped, 40 gcell edges over
   * - after the first repair round
     - -6.8 ps
     - -94.4 ps
     - 
     - -92.8 ps
     - 
   * - overflow during repair (tracks)
     - 424, cleared
     - 5,988, stopped (GRT-0232)
     - 
     - 8,134, stopped by hand
     - 

The worst paths on the global routes of A were the read chains into the
stations of channels 6 and 9 (-207 ps), the cost unit's costs (-129 ps)
and the write data into the macros of row 2. In every variant, and in run
005 at 123%, the tightest gcells stood at the west edge of macro column 6
in rows 1 and 2: about 3,990 nets cross that channel's edges, against
4,536 tracks, since over a ring row only M6 runs east to west and the
buses need about 540 of its 731 tracks (design review row R10). Held in
bands (A to C), each bus has about 270 tracks for its 256 wires, so the
routes detour and the repair crowds the channels further; with the ring as
in run 005 (D), the boxes of the south band alone tipped channel 6 over.

Decision
--------

The bit slices cure the hop lengths at placement, but none of the four
variants routes. The landed floorplan stays that of run 005, and the bus
hops stay a listed miss. A fix has to leave channel 6 its tracks: moving
the compound registers away from under channel 6, or widening channel 6 by
a few microns within the core, are the next trials, judged at global route
first.
