Run 002: first placement
========================

The first full-size floorplan and placement of commit 6ba9a28 (``make
floorplan place``), with scan flops swapped in, the clock gates of the RTL,
5% derates and 20 ps of setup uncertainty.

.. image:: 002-first-placement.png
   :width: 600

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 475.20 x 237.60 um, 2:1
   * - starting utilization (cells after the scan swap and macros)
     - 62.44%
   * - placed cells, utilization with taps
     - 100,615, 64%
   * - func WNS, TNS
     - -242.3 ps, -80,958 ps
   * - shift WNS
     - +386.5 ps
   * - bus hops over 160 um
     - 124 (900 before the drop stations and ring commands had regions)
   * - early sign-off
     - SIGNOFF PARTIAL: lock, placement, exceptions, constrained and sdc pass

Global routing did not close::

    [WARNING GRT-9012] 53% of the die asks for more than detailed routing can
    fill, up to 475% near (386.5, 150.5) um.

The worst gcells lie at the mouths of the station channels 3, 6 and 9 in
every ring row, and the congestion report names the nets of
``u_depth_ring.u_row1_station9`` among them. Over a ring row only M6 runs
east to west (731 tracks, about 670 after the grid's via stacks onto the
macro rails). Each station took the 256-bit read data of each of the three
columns west of it, so 768 read bits, the 256-bit write bus and the commands
crossed the macros west of every station, about 1,300 tracks where 670 are
free.

Fix: the read data joins one 256-bit bus per row in the channel of its own
column, through an AND-OR tap module that layout holds there, as the plan
draws it. Only 256 write bits, 256 read bits and the commands then cross a
macro, about 540 tracks.

The worst setup paths were the ingress scheduler (``u_ingress.held_one``,
``held_zero``, -242 ps), which layout had to hold beside the ring's columns
0 to 2 because the same registers drive the ring's west end, and a
compound input fed from ``u_drop1`` (-227 ps). The ring now gets its own
copy of the command registers, so the scheduler can sit in the south band.
The credit return ``record_sent`` crossed 256 um from the east pins to the
ingress and now passes two stations. A trial of setup repair on this
placement, outside the flow, reached +4.6 ps, so the placement stage now
repairs timing.

Not run: clock tree, detailed routing, hold.
