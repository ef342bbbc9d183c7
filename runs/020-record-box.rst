Run 020: decision record registers held beside the record buffer (routed, not adopted yet)
=======================================================================================

Cause
-----

Run 018's placement put 25 of the 55 record registers of ``cost_unit``
(``record[35:11]``, the winner's cost) near the cost unit's compare logic
at about x = 210 um, 261 um straight from the record buffer that they
feed. No box held them, and run 016's placement of a slightly different
netlist had put them beside the record buffer. The decision bus therefore
missed the limit on 100 routed hops, and the placement on 107.

Change
------

The record registers stand in a 12 x 12 um box at x = 420.9 to 432.9 um,
y = 30.2 to 42.2 um, west of the record buffer's registers and above its
macros. The change is the floorplan script alone, kept as
``020-record-box.patch``, which applies to the commit that adds it. The
netlist is run 018's. The flow ran from the floorplan at 4 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - record box
   * - placed hops over 160 um
     - 107, the longest 261.3 um
     - 10, the longest 183.8 um
   * - placement, func setup at SS (ideal clocks)
     - +12.1 ps
     - -14.1 ps at ``u_depth_ring.u_drop0.data_out[0]``
   * - global routes: die over 100% / tightest gcell
     - 22.2% / 121%
     - 24.0% / 121%, no overflow
   * - route stage's entry check, setup / hold
     - +7.6 / +0.3 ps
     - +1.6 / -8.5 ps
   * - routed, flow's extraction: func setup at SS / hold at FF
     - +5.4 / +2.1 ps
     - +6.9 / +2.3 ps, no negative slack in either mode
   * - router markers
     - 0
     - 0
   * - standard cells, their area, hold buffers
     - 104,804, 17,423.1 um2, 2,204
     - 109,469 with 197 ties, 17,597.2 um2, 3,587
   * - SLVT share
     - 30.0%
     - 14.4%
   * - **routed hops over 160 um**
     - **560, the longest 376.2 um**
     - **412, the longest 287.9 um**

.. image:: 020-record-box-layout.png
   :width: 600

By class (hop script ``--groups``):

.. list-table::
   :header-rows: 1

   * - hops
     - class
     - longest (um)
   * - 172
     - the source macros and select register to source read station 0,
       and station 1 to the compound unit
     - 287.9
   * - 75
     - row 0's column 8, tap 8 and station 8 to its row end
     - 188.6
   * - 38
     - second drop to the compound unit
     - 176.3
   * - 28
     - row ends to the first drop
     - 279.1
   * - 32
     - column 0 and tap 0 to station 2
     - 204.7
   * - 67
     - the rest of the ring
     - 186.8
   * - 0
     - decision records (100 in run 018)
     - 

The decision bus now meets the limit, and the source read, the drop and
the ring gained or lost a few tens of hops each as the placement moved.
The project's checks pass on this layout but for the bus hops (floorplan,
scan with the shift through every chain, SLVT and the four-state reset
checks), and its routed netlist is equivalent to the RTL (``make
equiv-final``). Not run on it: the whole sign-off and the bench at gate
level.

Why it is not adopted yet
-------------------------

The whole sign-off of run 018's layout (run 019) was already running from
a fresh clone when this layout was routed, and a whole sign-off takes most
of the machine. This layout is the best routed one that meets timing, and
it is the next to be adopted and signed off. The source read is the
largest class left. Its station 0 registers stand between four macros 124
um apart whose read pins lie on their west edges. The next attempt is
aimed at it, for example with a first station beside each macro's read
pins, which changes the stations and the latency table and so needs a
review as an architecture change before it is built.
