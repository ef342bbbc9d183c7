Run 024: a VDD strap at each end of the narrow channels
=======================================================

Cause
-----

Run 022's whole sign-off read 3.06% of static drop on VDD, against 3%, at
clock leaf buffers of the second drop station at the east end of a 6.9 um
channel between ring macros (x = 315.7 to 322.6 um). The channel had one
pair of M9 straps, and its VDD rails reached 4.2 um east of the VDD
strap's via stack, with 7.5 mV already lost in that stack and 14 mV more
along the rail. Every other point of the die was at 2.11% or less.

The voltages also showed that every pair stood 0.6 um west of the place
that ``flow/pdn.tcl`` chose for it: the grid generator takes a strap's
offset as its centre line, and the script had given it the strap's west
edge.

Change
------

Commit 3623aac: each of the nine channels of 6.9 to 7.5 um gets a VDD
strap near each end and a VSS strap in its middle, placed before the row
ends' pairs, and every offset is that of the strap's centre line. The
triple was made as one pair and one lone VDD strap. The layout was built
by ``make signoff`` from a fresh clone, and is byte for byte the same as
the flow of the same commit in the work tree.

Whole sign-off
--------------

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` from a fresh clone
of 3623aac, 2 h 55 min, peak 16.6 GB::

    PASS  placement    4 of 4 items passed, 1583 s
    PASS  drc          3 of 3 items passed, 1664 s
    PASS  grid         7 of 7 items passed, 1709 s
    PASS  power        4 of 4 items passed, 2568 s
    PASS  slack        36 of 36 items passed, 3207 s
    FAIL  ir           1 of 3 items passed, 3444 s
            fail drop/VSS: 3.9863 % (at most 3), 27.9 mV at clkbuf_5_4__f_sram_clock (87.696, 170.1)
            fail pending/drop/VDD: nothing fails under the pending row quailfinch_md:ir:drop/VDD: remove the row
    PASS  clocks       16 of 16 items passed, 8802 s
    PASS  routing      6 of 6 items passed, 9434 s
    PASS  faults       6 of 6 items passed, 156 s
    SIGNOFF FAIL quailfinch_md (not signed off): 28 passed; failed: ir; not applicable: frozen, antenna, rebuilt, levels, record
    figures: cell_area_um2=17477 power_mw=373.03 setup_slack_ns=0.007301 hold_slack_ns=0.004302

Every other check passed, the clock check among them: the port registers'
arrival and the clock slew, which failed on run 022, pass on a layout
whose route stage needed no delay cell. The pending row of the VDD drop,
which this run no longer needed, failed as a stale row. Because the
sign-off failed, ``make`` stopped before the project's checks and
``scripts/sim16.sh``; both ran in the work tree on the same layout.

The worst VDD point fell to 2.12% (a clock leaf buffer of the first drop
station, x = 428.0 um). The VSS rail at the failing point, in ring channel
2 (x = 85.3 to 100.2 um), rose linearly from 4.9 mV at the VSS strap at
x = 98.6 um to 27.9 mV at its west end, with no feed from the VSS strap at
x = 88.2 um. That strap belonged to the triple of the source channel below
(x = 85.3 to 92.2 um), which had taken the place of ring channel 2's own
first pair. The grid generator had given each triple's VSS strap via stacks
only over its own channel's rows and cut the strap back to them, without a
message, in the seven channels whose rows do not run the die's height (M9
VSS straps from y = 2.1 to 50.3 um or from y = 93.9 to 239.8 um, where
every other strap runs 2.2 to 239.8 um).

.. image:: 024-ir-drop.png
   :width: 640

The drop of VDD (left) and VSS (right) over the die, from the sign-off's
voltages, drawn by ``scripts/results.py``: ring channel 2 stands out on
VSS over all three ring rows.

Flow figures of this layout (``make gds`` at 8 threads): setup +5.5 ps at
SS and hold +5.1 ps at FF on the flow's extraction, no router violation,
port registers -13.2 to +26.9 ps from the mean clock arrival at SS (no
delay cell needed), 107,295 standard cells with 16.20% SLVT, 3,075 hold
buffers, 501 routed hops over 160 um. The project's checks pass but for
the listed bus hops, ``scripts/sim16.sh`` passes, and ``make handoff
readback`` wrote and read back every view.

.. image:: 024-narrow-channel-triples-layout.png
   :width: 640

What it decided
---------------

A triple is one set of straps of the nets VDD, VSS and VDD (39cea05), and
the grid script now fails where an M9 strap is missing or shorter than the
core; on this run's grid it fails and names the seven cut VSS straps.
