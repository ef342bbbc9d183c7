Run 013: port registers' clock window met in the route stage
=============================================================

Cause
-----

Sign-off's clocks check of run 012 found 20 of the 947 port registers more
than 5% of the period (32.25 ps) from the mean clock arrival at SS, the
worst ``u_ingress.sb_hdr_valid`` 38.1 ps early. They are control registers
of the ingress near the west edge, on clock leaves of few sinks. On the
placement's estimates at the tree stage they lie inside the window, and
they fall behind the mean only on the routed, extracted layout, so the fix
belongs to the route stage (run 012 record).

Fix
---

After detailed routing and extraction, the route stage now finds the port
registers (those that a data input reaches, or that reach a data output)
and measures their clock arrival against the mean at SS and FF. Each clock
leaf that drives port registers more than 22 ps early at SS gets one BUFx2
delay cell in front of those registers alone, placed at their centre with
every other cell locked, and the touched nets are routed again. The repair
on extracted wires that follows now aims 2 ps above met in hold as well as
5 ps in setup. The flow ran from run 011's global-route database (the
stages before it did not change) at 8 threads; a fresh clone of commit
140565f then rebuilt synthesis to GDS with the same synthesized netlist,
global routes, final DEF and final netlist byte for byte, and a GDS that
differs only in its library and structure dates (checked record by
record).

Route log of the new stage::

    port registers before, func_slow: 947 registers, -36.9 to +15.8 ps from the mean arrival of 421.5 ps
    port registers: 10 on clknet_leaf_46_clk behind a delay cell at 97.124 83.916
    ... eleven leaves, 29 registers
    port clock route: 0 markers left
    port registers after, func_slow: 947 registers, -21.9 to +15.7 ps from the mean arrival of 421.5 ps
    [INFO RSZ-0032] Inserted 9 hold buffers.
    port registers final, func_slow: 947 registers, -22.0 to +15.7 ps from the mean arrival of 421.5 ps
    port registers final, func_fast: 947 registers, -9.0 to +15.5 ps from the mean arrival of 247.7 ps

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 011 layout (run 012)
     - run 013 layout
   * - port registers from the mean, flow's extraction, SS
     - -36.9 to +15.8 ps
     - -22.0 to +15.7 ps
   * - same, FF
     - -16.1 to +15.6 ps
     - -9.0 to +15.5 ps
   * - sign-off setup, func SS
     - +8.7 ps
     - +8.7 ps
   * - sign-off hold, func FF
     - +1.35 ps
     - +1.1 ps (``pred_data[592]``)
   * - sign-off setup and hold, shift
     - +390.1 ps at SS, +1.35 ps at FF
     - +390.1 ps at SS, +1.1 ps at FF
   * - flow's final report, func FF hold
     - +1.2 ps
     - +2.0 ps
   * - standard cells (flow's count, ties left out)
     - 122,977
     - 122,995 (11 delay cells and 9 hold buffers in, two more hold
       buffers taken off input paths)
   * - SLVT share (project check, ties in)
     - 14.93% of 123,174
     - 14.93% of 123,192
   * - router markers
     - 0
     - 0
   * - bus hops over 160 um (listed miss)
     - 4,601, the longest 418.1 um
     - 4,600, the longest 418.1 um
   * - sign-off port registers from the mean, ``clk``
     - 38.1 ps at SS (fail), 24.7 ps at TT, 18.0 ps at FF
     - 22.1 ps at SS, 18.7 ps at TT, 17.9 ps at FF (limit 32.25)
   * - static IR drop
     - 2.42% VDD, 1.58% VSS
     - 2.42% VDD, 1.58% VSS
   * - power of the IR analysis
     - 386.45 mW
     - 386.47 mW

Sign-off
--------

The whole sign-off command ran on a copy of the layout's final DEF, GDS and
netlist, from a checkout of commit 140565f with the clocks row taken out of
``signoff/pending``, at 6 jobs, and wrote ``runs/signoff.csv``::

    signoff run signoff/quailfinch_md.toml -D layout=build/snapF -j 6 --record --out build/signoff_run013

It took 3 h 53 min, the routing check last::

    PASS  slack        36 of 36 items passed, 4906 s
    PASS  exceptions   3 of 3 items passed, 12119 s
    PASS  clocks       16 of 16 items passed, 12120 s
            port_skew/func/SS/clk: 0.022118 ns (at most 0.03225),
            u_ingress.src_beat[63]$_DFFE_PP_/CLK at 0.4007, mean 0.4228;
            0 of 947 port registers over
    PASS  ir           2 of 2 items passed, 12922 s
    PASS  routing      6 of 6 items passed, 13958 s
    SIGNOFF PASS quailfinch_md: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Its notes are those of run 012 (DRC on 240 of 1,200 windows, LVS by tracing
metal to the cells' pins, macro timing from typical views, the four mutant
survivors argued in ``doc/plan.rst``); the rtl check's random compare points
fell back to 310 of 75,017. The worst hold is now the input path of
``pred_data[592]`` at FF, +1.1 ps, where the flow's own extraction read
+2.0 ps with its 2 ps margin, so sign-off reads that path about 0.9 ps
slower than the flow.

The checkout held the bench of commit 140565f. The directed cases of the
second review round and their planted faults (commits 5a12764 and f6cdb5d)
came after it, and were judged on their own at 4 jobs on the same layout::

    signoff run signoff/quailfinch_md.toml --only lock,design,bench,coverage,mutants,faults,gatesim -D layout=build/flow5 -j 4 --out build/signoff_function013

    PASS  bench        15 of 15 items passed, 118 s
    PASS  gatesim      22 of 22 items passed, 702 s
    PASS  mutants      2 of 2 items passed, 1047 s
    PASS  faults       3 of 3 items passed, 335 s

Before the ``reset_transfer`` sweep was added, the whole bench passed with
the fault ``register_fields_reset`` in (a trial of the faults check on the
earlier bench, with a first version of that patch that also cleared the
access's direction, caught 2 of 3), so that case had no test that could
fail. The sweep cannot show the busy report itself: at the stated clocks
the minimum ``reg_rst_n`` outlasts every ``clk`` access, so a follow-up
request always finds the ``clk`` side idle, and mutants 25 and 105 still
survive.
The bench takes 12.4 s of simulation in its eleven runs.

Other checks
------------

In the run folder: ``make checks`` passed floorplan, scan chains and shift,
SLVT and the four-state reset check, and bus hops failed as listed;
``make equiv-final`` proved the final netlist equal to the RTL with
``scan_en`` at 0; ``make handoff`` wrote the views, whose fast session
reads hold -1.6 ps at ``pred_data[592]``, because it leaves the inputs'
BUFx4 drivers out (``doc/integration.rst``).

Open
----

The bus hops stay a listed miss: 4,600 routed hops over 160 um, almost all
between ring stations; on placement the worst is 205.5 um, so the station
registers' spread in their channels and the routes' detours both add to
the 132 um between stations. ``make signoff`` has not run as one command.
