Run 011: port budgets counted from the extracted tree
=====================================================

Cause
-----

Sign-off's slack check of run 010 failed setup at SS on 30 west inputs,
by up to 9.8 ps, while the flow's own extraction gave +1.7 ps. The port
budgets count from the mean clock arrival at the registers, and the
constraints fix the reference register when they are read. The flow read
them on the global routes, where the register that it chose
(``u_register_file.acc_rdata[15]``) lay at the mean, 440.5 ps at SS. On
extracted wires the mean is 16 ps later (sign-off chose a register at
456.9 ps), so every west input had 16 ps less than the flow counted::

    flow:     440.46   u_register_file.acc_rdata[15]$_DFFE_PP_/CLK
              260.00   700.46 v input external delay
    sign-off: 0.4569   u_node_sums.g_slot[2].partial[0][4]$_DFF_P_/CLK
              0.2600   0.7169 v input external delay

Fix
---

The detailed-route stage extracts the routed layout and reads the
constraints and the parasitics again before its repair; the finish stage
and the ECO do the same before their reports. With the right reference the
repair saw -10.1 ps, and it stopped at +0.2 ps: the failing inputs carry
two to four hold buffers from the clock-tree stage and hold by 50 to 60 ps
at FF, which no setup repair takes off. So the route stage removes, on
every input path within 15 ps of setup, the hold buffer of largest delay
whose removal leaves 15 ps of hold on both edges at FF in both modes, and
routes those nets again. Each step was run from run 010's global routes
(identical, since the stages before did not change) into scratch folders
at 8 threads.

.. list-table::
   :header-rows: 1

   * - step
     - flow's extraction, func
     - sign-off slack (``--only slack,electrical``)
   * - run 010: constraints read on global routes
     - setup +1.7 ps, hold +1.2 ps
     - setup -9.8 ps (30 endpoints), hold +1.35 ps
   * - constraints read again on extracted wires
     - setup +0.4 ps, hold +1.2 ps
     - setup -0.7 ps (6 endpoints), hold +1.35 ps
   * - and a 5 ps margin, rounds for small gains
     - setup +0.2 ps, hold +1.2 ps
     - not run
   * - and 137 hold buffers off, 10 ps of hold on the worse edge kept
     - setup +5.6 ps, hold -1.4 ps (``pred_data[566]`` in shift)
     - not run
   * - and 137 hold buffers off, 15 ps kept on both edges (kept)
     - setup +5.6 ps, hold +1.2 ps
     - func: setup +8.7 ps at SS, hold +1.35 ps at FF (its timing
       reports; no verdict at the landing)

The kept layout has 122,977 standard cells (15.0% SLVT), 14,718 hold
buffers, 324 of them driving a macro-input net, and no router marker. The
project checks pass on it but for the listed bus hops (4,601 over 160 um,
the longest 418.1 um), and ``make equiv-final`` proved its netlist equal
to the RTL with ``scan_en`` at 0. The sign-off slack and electrical check
(``signoff run ... -D layout=build/snapD --only slack,electrical -j 2``)
had written its func reports when this record was landed: the worst setup
endpoint of ``func`` at SS holds by 8.7 ps and the worst hold endpoint at
FF by 1.35 ps, read from the check's own timing tables. Its shift reports,
the electrical items and its verdict had not come. Its grid is run 010's, so its drop is
that of run 010 in all but the 137 buffers.
