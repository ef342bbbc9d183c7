Run 026: the release bars on run 025's layout
=============================================

Purpose
-------

Run 025 passed the whole sign-off, but the release bars had not been run,
and its build did not survive a change of machine. This run builds the
layout again from committed files on a new machine and runs the sign-off
command with ``--release``, in which nothing may be open.

Build
-----

``make signoff SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release FLOW_THREADS=8`` from
a fresh clone of commit 08a4d99, whose layout inputs are those of 39cea05,
with an empty build folder. It took 2 h 43 min from synthesis to the end of
``scripts/sim16.sh``. The peak memory was not measured. The flow rebuilt
run 025's layout byte for byte (``final.def`` sha256 59670097c87bdfed...),
and its picture is the same file as run 025's (sha256 27a6581370c0b0c7...),
so no new picture is kept.

Whole sign-off with the release bars
------------------------------------

::

    PASS  bench        16 of 16 items passed, 76 s
    PASS  mutants      2 of 2 items passed, 861 s
    PASS  drc          3 of 3 items passed, 1609 s
    PASS  slack        36 of 36 items passed, 2420 s
    PASS  clocks       16 of 16 items passed, 7345 s
    PASS  ir           2 of 2 items passed, 7817 s
    PASS  routing      6 of 6 items passed, 8334 s
    PASS  faults       6 of 6 items passed, 222 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=17573 ... power_mw=374.88 period_ns=0.645 setup_slack_ns=0.008774 hold_slack_ns=0.003451 ...
    SIGNOFF PASS quailfinch_md: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The report states ``release: true``. The other 21 checks passed as in run
025. The record check, not applicable in run 025 because that run wrote
``runs/signoff.csv``, compared all 18 figures with that file and found
each equal to the recorded value. The drop reads 2.5104% on VDD at
``clkbuf_leaf_8_u_depth_ring_u_drop0__0782_`` (428.382, 79.65) and 1.8376%
on VSS, as in run 025.

The project's checks then passed but for the listed bus hops (419 routed
hops over 160 um, the longest 281.1 um, the same figures as run 025), and
``scripts/sim16.sh`` passed (24 cycles of latency, 1,024 cycles a
superblock).

Hand-off and CI
---------------

``make handoff readback FLOW_THREADS=4`` on this build wrote every view
and read each back in its own session, with the same figures as run 025
(``func`` slow: setup +6.5 ps, hold +10.2 ps; ``func`` fast: +147.0 ps and
+4.3 ps; ``shift`` slow +382.0 ps and +10.2 ps, ``shift`` fast +522.7 ps
and +4.3 ps). ``scripts/results.py --views-only`` on these views wrote a
file identical to the committed ``doc/view_figures.rst``.

``.ci/run`` in a second fresh clone of 08a4d99, with an empty HOME and
``FLOW_THREADS=4``, ran beside the sign-off and passed in 1 h 08 min. Its
flow at 4 threads wrote every stage's DEF byte for byte as the sign-off
build at 8 threads did, and its final netlist proved equivalent to the RTL
with ``scan_en`` at 0.

Not run
-------

No layout, RTL or bench input changed, so no figure moves. The bus hops
stay listed in ``signoff/pending``.
