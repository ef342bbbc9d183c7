Run 018: station layout adopted, east pin timing mended
=======================================================

Cause
-----

Run 016 brought the routed bus hops over 160 um from 4,600 to 431 with
stations every two ring columns, but its east pin registers missed at
``dec_ready``. The route stage's entry check read -10.5 ps of setup and
-11.3 ps of hold, and the global-route repair had left -15.1 ps of hold at
``u_egress.out_ready`` that it could not mend without losing setup
(``RSZ-0066``, the hold buffers taken back). The register's next value
was counted through ``dec_ready``: the pin's path ran through the whole
count of held records, about 217 ps at SS, while its shortest branch
reached the register through a few gates. With 320 ps of input budget the
same register was too late for setup on one branch and too early for hold
on the other, and a hold buffer at its D pin delays both.

Change
------

- ``egress`` counts the next ``out_ready`` for either level of
  ``dec_ready`` from registers alone, on two kept wires, and ``dec_ready``
  only selects between them (13fedaa). The function is unchanged. The
  bench passes its 16 items with 23 cycles of latency, line and branch
  coverage stay at 100%, and the mutants give 29 of 30 caught over all
  modules and 18 of 20 in control logic, the survivors being the three
  that the plan argues. The faults check passes 5 of 5, with
  ``read_history_short`` from the station review among them.
- The global-route stage reads the constraints again on the estimated
  wires before its repair (30b57c2), so that it mends the port paths
  against the reference register that the entry check takes.
- The station change of run 016 is merged into the main line with both
  (0ce2ee0).

Results
-------

The flow ran from synthesis at 8 threads on 30b57c2, whose flow and RTL
equal those of 042a8ba.

.. list-table::
   :header-rows: 1

   * - figure
     - run 016
     - run 018
   * - synthesized cells, registers
     - 93,578, 23,485
     - 92,142, 23,485
   * - starting utilization (project's floorplan check)
     - 63.1%
     - 62.79%, against 62 +/- 1
   * - global-route repair, hold at FF
     - -15.1 ps at ``u_egress.out_ready``
     - +0.2 ps
   * - route stage's entry check, setup / hold
     - -10.5 / -11.3 ps
     - +7.6 / +0.3 ps
   * - global routes: die over 100% / tightest gcell
     - 19.9% / 120%
     - 22.2% / 121%, no overflow
   * - routed, flow's extraction: func setup at SS / hold at FF
     - -0.5 / -2.6 ps
     - +5.4 / +2.1 ps, no negative slack in either mode
   * - router markers
     - 0
     - 0
   * - clock tree of ``clk``: latency, skew (tree stage)
     - 382.7 to 418.5 ps, 35.8 ps
     - 374.2 to 426.7 ps, 52.5 ps
   * - standard cells, their area, hold buffers
     - 108,616, 18,053.9 um2, 2,349
     - 104,804 with 197 ties, 17,423.1 um2, 2,204
   * - SLVT share (limit 32%)
     - 15.3%
     - 30.0%
   * - placed hops over 160 um (bus-hop script)
     - 0
     - 107, the longest 261.3 um
   * - **routed hops over 160 um**
     - **431, the longest 274.1 um**
     - **560, the longest 376.2 um**

.. image:: 018-stations-adopted.png
   :width: 600

The routed layout is equivalent to the RTL (``make equiv-final``, 35 s),
and the project's checks pass on it but for the bus hops: floorplan (8
verdicts), scan (16 chains, shift through every chain), SLVT, and the
four-state reset checks on the synthesized and routed netlists.

The SLVT share doubled at the tree stage. Its repair found 1,164 ends that
missed setup after the tree and swapped 35,565 cells to another threshold
(run 016: 20.7% before the tree and 19.6% after it). It stays under the
limit, and leakage at the workload is left to the sign-off's power check.

The 560 routed misses, by class (hop script ``--groups``):

.. list-table::
   :header-rows: 1

   * - hops
     - class
     - longest (um)
     - cause
   * - 200
     - the four source macros and the source select register to source
       read station 0 (197), station 1 to the compound unit (3)
     - 376.2
     - the station's 256 registers stand between four macros whose pins lie
       on their west edges, 124 um apart, and the routes go round them
   * - 100
     - cost unit record to the record buffer's registers and macros
     - 291.5
     - 25 record bits were placed near x = 210 um, 261 um straight from the
       record buffer, since no box holds them (placed straight in run 016)
   * - 101
     - row 0's column 8, tap 8 and station 8 to its row end
     - 191.0
     - the row end stands a row lower, as in run 016
   * - 50
     - second drop to the compound unit
     - 270.0
     - repeaters of the drop bus placed round the compound box, as in
       run 016
   * - 32
     - row ends to the first drop
     - 230.0
     - row 0's descent down the east strip
   * - 77
     - the rest of the ring: station to station, macros and taps to the next
       station, west commands to station 2
     - 193.8
     - repeater chains and routes round crowded channels

Against run 016, the ring's own misses fell from 346 to 210 and the drop's
from 54 to 50, while the source read (31 to 200) and the decision records
(0 to 100) rose. Both rising classes come from registers that no box
holds, which the placement of this netlist put elsewhere: the placement
now misses the limit on 107 hops, where run 016's met it on all. The next
attempt holds the record bits beside the record buffer and the source
station's bits on their macros' pins, and is judged at placement first.

Why it was adopted
------------------

This is the fifth attempt on the bus hops (runs 006, 009, 014, 016 and
this one). Run 016 routed fewer misses but fails timing, so this run is
the best layout that meets timing, with 560 misses against 3,961 on run
015's layout and 4,600 on run 013's. The bus-hop row in
``signoff/pending`` carries its figure and cause. The whole sign-off of
this commit is run 019.
