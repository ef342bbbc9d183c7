Run 021: gap rows kept, source station and record boxes, 5 ps of hold in the route repair
========================================================================================

Cause
-----

The whole sign-off of run 018's layout (run 019) gave no verdict on legal
placement: its legality check stopped with a range error on the row
indexes, because the flow had taken the cell rows of the two 2.16 um gaps
between ring rows out of the middle of the core. With the 16 rows put back
into a copy of that layout's DEF, the same check passed. The same run read
-0.7 ps of hold at FF from ``u_source_buffer.u_src_station1`` into
``u_compound.cand_src``, between two clock-gate subtrees, where the flow's
extraction had read +2.1 ps. And the source read bus kept 200 of run 018's
560 hop misses, with the first source station's registers spread over the
four source macros.

Changes
-------

Three trials from run 018's netlist, each from the floorplan:

- S7: the gap rows and their taps stay, and hard blockages between the taps
  keep cells out of the gaps (a blockage over a tap fails the flow's own
  placement check). The decision record registers keep their box of run
  020.
- S8: as S7, with the first source read station in a box in the channel
  between the second and third source macros, each register at its bit's
  height, and the route stage's repair aiming 5 ps above met in hold in
  place of 2.
- S9: as S8, with the second source read station in a box just east of the
  fourth source macro. This is the committed flow (2870e81), and the
  committed flow run from synthesis at 8 threads (run 021) built the same
  placement and routed layout byte for byte.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 018
     - S7
     - S8
     - S9, run 021
   * - placed hops over 160 um
     - 107
     - 12
     - 55
     - 2
   * - global routes: die over 100%
     - 22.2%
     - 24.7%
     - 25.4%
     - 26.9%
   * - route stage's entry check, setup / hold (ps)
     - +7.6 / +0.3
     - +1.9 / +0.1
     - +1.9 / -2.3
     - -0.3 / -0.7
   * - routed, flow's extraction: setup at SS / hold at FF (ps)
     - +5.4 / +2.1
     - +4.5 / +2.1
     - +6.7 / +5.2
     - +6.3 / +5.0
   * - legality check of the routed DEF (the sign-off's check_placement)
     - stops, no verdict
     - passes
     - not run
     - passes
   * - standard cells (with 197 ties), area (um2)
     - 104,804, 17,423.1
     - 107,857, 17,376.2
     - 109,694, 17,752.3
     - 107,274, 17,587.0
   * - hold buffers
     - 2,204
     - 4,041
     - 5,380
     - 3,677
   * - SLVT share
     - 30.0%
     - 17.1%
     - 14.8%
     - 14.1%
   * - **routed hops over 160 um**
     - **560**
     - **539**
     - **509**
     - **511**

.. image:: 021-source-stations-layout.png
   :width: 600

Run 021 by class: the ring keeps 316 misses (row 0's last columns into its
row end 116, the rest of the ring 170, the row ends into the first drop 30),
the second drop into the compound unit 58, the source read 137 (the four
macros and the select register into station 0 134, station 1 into the
compound unit 3, station 0 into station 1 none), and the decision records
none.

The boxes did what they were for at placement, where every hop but two
meets the limit. The routes then lengthen them: the global routes of run
021 have 26.9% of the die over 100% of what detailed routing can fill, and
the hops from the outer source macros wind up to 327.5 um to reach
station 0's 4.4 um wide box, against 78 to 85 um in a straight line. The
remaining misses are therefore a routing matter, for routes that the bus
plan would have to give before the rest of the nets, or for less crowding.

The hold buffers of S7 to S9 vary with the placement at the tree stage
(3,677 to 5,380); the route stage itself added 211 with the 5 ps aim on run
021. Across the trials, moving a box by a few microns moved the routed
misses by up to 150, so a single trial does not rank two close floorplans.

The project's checks pass on run 021's layout but for the bus hops
(floorplan, scan with the shift through every chain, SLVT, the four-state
reset checks), and its routed netlist is equivalent to the RTL.

The sign-off command's placement and slack checks alone passed on run 021's
layout (``signoff run ... -D layout=build/flowR21 --only placement,slack -j
4``, 52 min)::

    PASS  placement    4 of 4 items passed, 251 s
    PASS  slack        36 of 36 items passed, 2860 s
    figures: die_area_um2=1.1601e+05 core_area_um2=1.1291e+05 cell_area_um2=17587 period_ns=0.645
             setup_slack_ns=0.010019 hold_slack_ns=0.003533

Setup is +10.0 ps and hold +3.5 ps, estimates on the typical-only SRAM
views. A second partial run on the same layout (``--only
ir,grid,drc,clocks,electrical -j 8``) passed DRC (3 of 3 items, on 240 of
the die's 1,200 windows), the grid (7 of 7) and the electrical checks (13
of 13). Its drop and clock checks had not ended when the session stopped
(the drop analysis of VDD was still running after 1 h 40 min), so the VDD
drop that failed on run 018's layout is not yet judged here. The whole
sign-off has not run on this layout. ``make handoff`` and
``make readback`` wrote and read back every view from it (views slow: setup
+7.0 ps, hold +8.3 ps; views fast: hold +3.6 ps, without drivers).

