Run 012: whole sign-off of run 011's layout, and its rebuild from a clean checkout
==================================================================================

What was run
------------

1. A fresh clone of commit 65f9a2f, whose ``build`` linked to an empty
   folder, ran ``make gds images`` at the flow's pinned 8 threads. It took
   31 minutes from synthesis to GDS. Its synthesized netlist, final DEF and
   final netlist are byte for byte those of run 011 (``build/flow4``); its
   GDS differs only in the dates of the library and structure headers
   (checked record by record). ``make checks`` and ``scripts/sim16.sh`` then
   ran in the same clone.
2. The whole sign-off command on a copy of run 011's final DEF, GDS and
   netlist, at 6 jobs, writing ``runs/signoff.csv`` (the command's own
   output, committed as written)::

       signoff run signoff/quailfinch_md.toml -D layout=build/snapE -j 6 --record --out build/signoff_run011

3. Beside it, the same command on the same copy with ``--only
   clocks,sdc,constrained,exceptions -j 2``, which gave those checks'
   verdicts before the whole run reached them.

Steps 1 and 2 together are what ``make signoff`` does (clean build to GDS,
the whole command, the project's checks, the bench at 16 pixels); the
target itself was not run as one command.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - sign-off setup, func
     - +8.7 ps at SS, +99.4 ps at TT, +143.7 ps at FF
   * - sign-off hold, func
     - +1.35 ps at FF, +6.3 ps at TT, +14.1 ps at SS
   * - sign-off setup and hold, shift
     - setup +390.1 ps at SS; hold +1.35 ps at FF
   * - static IR drop (ideal supplies at the M9 pins)
     - VDD 2.42% (17.0 mV) at (313.6, 94.8) um, the clock-buffer channel
       between ring columns 6 and 7; VSS 1.58% (11.1 mV) at (44.3, 116.1) um
   * - power of the IR analysis
     - 0.386 W
   * - clock-pin slew at TT
     - 34.8 ps at most (limit 60)
   * - ``clk`` arrival at the registers, SS
     - 384.3 to 463.1 ps, mean 422.8 ps
   * - port registers' distance from the mean arrival of ``clk``
     - 38.1 ps at SS (limit 32.25), 24.7 ps at TT, 18.0 ps at FF
   * - project checks in the clean clone
     - floorplan, scan chains and shift, SLVT (14.93% of 123,174 cells) and
       four-state reset pass; bus hops fail as listed (4,601 over 160 um,
       the longest 418.1 um)
   * - bench at ``SATD_PIXELS`` = 16 in the clean clone
     - latency 23 cycles, 1,024 cycles a superblock, three runs pass

The IR estimate of run 010 (``tools/ir_estimate.tcl``, 2.95% and 1.91%)
put the worst VDD cell at the same clock buffer; sign-off reads 0.82 times
the estimate there. The cell count of the SLVT check takes in the 197 tie
cells that the flow's own report (122,977) leaves out.

Lines of the sign-off report, in the order they finished::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 128 s
    PASS  design       14 of 14 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 146 s
    PASS  bench        15 of 15 items passed, 168 s
    PASS  structure    7 of 7 items passed, 170 s
    PASS  equiv        6 of 6 items passed, 488 s
    PASS  placement    4 of 4 items passed, 1076 s
    PASS  gatesim      22 of 22 items passed, 1099 s
    PASS  mutants      2 of 2 items passed, 1309 s
    PASS  grid         7 of 7 items passed, 2076 s
    PASS  rtl          7 of 7 items passed, 2202 s
    PASS  lvs          7 of 7 items passed, 2326 s
    PASS  crossings    6 of 6 items passed, 3802 s
    PASS  drc          3 of 3 items passed, 4320 s
    PASS  power        4 of 4 items passed, 5918 s
    PASS  electrical   13 of 13 items passed, 7186 s
    PASS  parasitics   3 of 3 items passed, 7197 s
    PASS  macros       19 of 19 items passed, 7203 s
    PASS  slack        36 of 36 items passed, 7210 s
    PASS  corners      11 of 11 items passed, 7212 s
    PASS  ir           2 of 2 items passed, 11749 s
    PASS  exceptions   3 of 3 items passed, 16216 s
    FAIL  clocks       15 of 16 items passed, 16219 s
            fail port_skew/func/SS/clk: 0.038141 ns (at most 0.03225),
            u_ingress.sb_hdr_valid$_SDFF_PP0_/CLK at 0.3847, mean 0.4228;
            20 of 947 port registers over
    PASS  constrained  19 of 19 items passed, 16219 s
    PASS  sdc          21 of 21 items passed, 16221 s
    PASS  routing      6 of 6 items passed, 17321 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    figures: bench_latency_cycles=22 bench_superblock_cycles=512 bench_satd_pixels=32
    synth_cells=90236 die_area_um2=1.1601e+05 core_area_um2=1.1291e+05 cell_area_um2=18552
    wire_length_um=2.4266e+06 power_mw=386.45 period_ns=0.645 setup_slack_ns=0.008703
    hold_slack_ns=0.00135 timed_endpoints=1.0598e+05 exceptions=16 excepted_endpoints=356
    max_delays_ns=4.645 superblock_pixel_cycles=16384 superblocks_per_us=3.0281
    SIGNOFF FAIL quailfinch_md (not signed off): 27 passed; failed: clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The whole run took 4 h 49 min at 6 jobs. Memory in use on the machine
peaked at 29.6 GB, with the run of step 3 and the clean build of step 1
beside it. It read ``signoff/pending`` when it
started, before the row for the clocks miss was written, so its verdict is
FAIL and not OPEN; no run has read that row yet. It wrote
``runs/signoff.csv``, which later whole runs compare with (the record
check). The routing check drew 18 to 86 markers in each strip of its first
two tile sizes, as in runs 005 and 010, and passed.

The run of step 3 gave the same verdicts for its four checks::

    PASS  exceptions   3 of 3 items passed, 13071 s
    FAIL  clocks       15 of 16 items passed, 13073 s
            fail port_skew/func/SS/clk: 0.038141 ns (at most 0.03225),
            u_ingress.sb_hdr_valid$_SDFF_PP0_/CLK at 0.3847, mean 0.4228;
            20 of 947 port registers over
    PASS  constrained  19 of 19 items passed, 13073 s
    PASS  sdc          21 of 21 items passed, 13075 s

The notes of the whole run are those of run 010: DRC on the 240 windows
drawn, LVS by tracing metal to the cells' pins, macro timing from typical
views only, the four mutant survivors argued in ``doc/plan.rst``. The rtl
check's note differs: 3,500 of its 75,017 compare points rested on random
cycles, against 310 in run 010.

Miss: port registers early at SS
--------------------------------

The clocks check wants every register on a port path within 5% of the
period (32.25 ps) of the mean arrival at each corner. At SS, 20 of the 947
are further. They are control registers of ``u_ingress`` near the west
edge (``sb_hdr_valid``, ``pred_ready``, the read pointers), about 385 ps
against the mean of 422.8 ps, on leaf buffers of few sinks
(``clkbuf_leaf_49_clk`` drives seven). The flow balances the tree for skew
over all registers (78.8 ps at SS by sign-off) and has no bound for the
port registers. TT and FF pass, where the whole spread is smaller (24.7
and 18.0 ps for the port registers).

A scratch session of the layout tool on run 011's final database and its
own extraction, with the port registers taken as the registers that an
input port reaches or that reach an output port (the clock, reset,
register-port and scan ports aside), found the same count of 947 registers and
20 beyond the bound at SS, the worst ``sb_hdr_valid`` 36.9 ps early
(sign-off 38.1). They all sit in ``u_ingress`` (the superblock header,
the read pointers, ``pred_ready``, ``src_ready``, ``framing_error``); the
next port register is 23.8 ps early, and the latest 15.8 ps late. At FF
the same registers are 16.1 ps early at most. The flow can therefore judge
the window itself before sign-off.

A trial in a scratch folder put the same measure into the clock-tree
stage, right after the tree, with a delay cell for each leaf whose port
registers came more than 18 ps early at SS. On the placement's wire
estimates the port registers lay within -8.1 to +27.9 ps of the mean there
(mean 447.1 ps), so it inserted nothing, and the trial was stopped at
global route. The ingress registers fall 30 ps behind the mean only
between the tree stage and the routed, extracted layout, so the window
cannot be judged at the tree stage.

A second scratch trial mended the window on run 011's routed database
(before fill) with the layout tool: on its extraction it gave each clock
leaf whose port registers came more than 22 ps early at SS one BUFx2 delay cell in front
of those registers (29 registers on 11 leaves), placed the cells with
every other cell locked, routed the touched nets again (0 router markers)
and extracted once more:

.. list-table::
   :header-rows: 1

   * - flow's extraction
     - port registers from the mean, SS
     - FF
     - setup, func SS
     - hold, func FF
   * - run 011 as routed
     - -36.9 to +15.8 ps
     - -16.1 to +15.6 ps
     - +5.6 ps
     - +1.2 ps
   * - 11 delay cells
     - -23.1 to +15.7 ps
     - -9.6 to +15.5 ps
     - +5.6 ps
     - -3.0 ps
   * - and the route stage's repair on extracted wires
     - -23.1 to +15.7 ps
     - -9.6 to +15.5 ps
     - +5.6 ps
     - +0.1 ps

The window is then met with 9 ps to spare and setup does not move, but
hold at FF falls 4.2 ps short on three paths into the delayed registers.
A third scratch step ran the route stage's own repair on extracted wires
(``repair_on_extracted_wires`` with its 5 ps setup margin) on that
database: it inserted three hold buffers, routed them with no marker, and
brought hold to +0.1 ps, which leaves less than the 1.35 ps that sign-off
read on run 011; no sign-off ran on these trials, and their scripts were
scratch, not part of the flow.

The fix is therefore for the detailed-route stage, which already extracts
the routed layout before its repair: measure the port registers there,
delay the leaves of those outside the window, and let the repair that
follows mend hold on the paths into them, with a hold margin. It changes
the layout, so it is a new flow run with its own sign-off; the miss stands
in ``signoff/pending`` until then.
