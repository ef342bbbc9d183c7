Run 001: first synthesis and the width
======================================

The whole RTL was synthesized flat at the slow corner, 645 ps, with LVT,
RVT and SLVT mixed, registers kept under their RTL names, and flops mapped
to the one type whose scan twin swaps one for one (``make synth``). The same
script was then run on a copy of the package with ``SATD_PIXELS`` = 16.

.. list-table::
   :header-rows: 1

   * - ``SATD_PIXELS``
     - cells
     - registers
     - area with macros (um2)
     - distance from 82,000
   * - 32
     - 86,974
     - 21,818
     - 67,518
     - 4,974
   * - 16
     - 70,266
     - 19,185
     - 64,915
     - 11,734

``SATD_PIXELS`` stays at 32, the width nearest the planned 82,000 cells,
and the outline is sized from this synthesis. The standard cells take
12,133 um2 of the 67,518 (the Liberty area of the 38 macros is 55,385), in
line with the plan's estimate of 13,000.

The synthesis report at 32::

    Note: [FLOW-040] 86974 cells, 21818 of them registers, area 67518; the
    clock of 645 ps is met with 5 ps to spare, by an estimate of the layout

The threshold mix came out at 62% RVT, 21% LVT and 17% SLVT without any
setting, within the 32% SLVT limit. About 9,100 cells are the inverters
that the kit's flops need on their only output, QN. By unit the largest are
the distortion engine (38,003 cells), the depth ring with its stations
(19,410) and the context and cost units (16,717).

Not checked here: timing with wires, which the placement runs judge.
