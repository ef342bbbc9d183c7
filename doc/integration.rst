Quailfinch-MD integration notes
===============================

Quailfinch-MD is delivered as one hardened ASAP7 block, ``quailfinch_md``,
for each of the chip's four encoder cores. These notes give what chip
integration needs beside the interface document: the views, the pins, the
clocks, the supplies and the timing budgets at the boundary.

Views
-----

``make handoff`` builds the views from the routed database into
``build/handoff/``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``quailfinch_md.gds``
   * - abstract
     - ``quailfinch_md.lef``
   * - timing of mode ``func``, slow and fast corners
     - ``quailfinch_md_slow.lib``, ``quailfinch_md_fast.lib``
   * - timing of mode ``shift``, slow and fast corners
     - ``quailfinch_md_shift_slow.lib``, ``quailfinch_md_shift_fast.lib``
   * - netlist
     - ``quailfinch_md.v``
   * - parasitics, one for each view
     - ``quailfinch_md_slow.spef``, ``quailfinch_md_fast.spef``
   * - constraints, by mode
     - ``quailfinch_md_func.sdc``, ``quailfinch_md_shift.sdc``, written from
       ``constraints/func.sdc`` and ``constraints/shift.sdc``

The two timing views of a corner are written in a session that has only
that corner loaded, because a view written with several corners loaded takes
the slow clock-to-output and hides hold misses at the level above. Those
sessions read the constraints of both modes without their
``set_driving_cell`` lines, so that the views do not count a driver into
every arc, and the level above applies its own drivers. Each view has a
library name of its own (the file name without ``.lib``), so the level
above can read all four.

The scan chains' hops into and out of the block must be timed against the
shift views. In the func views ``scan_en`` is 0, so ``scan_out`` has no
timing arc and ``scan_in`` no hold arc. The shift views give setup and hold
at every ``scan_in`` bit and clock to output at every ``scan_out`` bit,
each counted from the rising edge at the chain's clock pin (``reg_clk`` for
chain 15, ``clk`` for the others). Their worst figures, read back from the
views, are in the last table of this document.

Outline and pins
----------------

The block is a 2:1 rectangle with its short edges west and east. The
prediction and source streams enter on the west edge, the decision records
leave on the east edge at mid-height, and the register port, clocks, resets
and scan ports are on the south edge. West and east pins are on M4 and M6,
south pins on M5 and M7. The block uses M1 to M7 for signals and M8 and M9
for its supply mesh. The motion stage abuts the west edge, and the entropy
stage is across the core from the east edge.

Clocks and resets
-----------------

``clk`` runs at 1.55 GHz (0.645 ns) and ``reg_clk`` at 250 MHz (4.0 ns),
asynchronous to each other. In scan shift both run at 100 MHz. The block
has its own clock tree from each clock pin, so the chip's tree should
deliver the clock to the pin and balance against the block's insertion delay
given in the run records. ``rst_n`` and ``reg_rst_n`` are asynchronous at the
pins and synchronized inside, and the interface document gives their minimum
lengths.

Timing budgets at the boundary
------------------------------

.. list-table::
   :header-rows: 1

   * - ports
     - input delay
     - output delay
     - reason
   * - ``pred_*``, ``src_*``
     - 260 ps
     - 290 ps
     - the motion stage abuts
   * - ``dec_*``
     - 320 ps
     - 320 ps
     - the entropy stage is across the core
   * - ``reg_*``
     - 1.8 ns
     - 1.8 ns
     - register port, on ``reg_clk``
   * - every port in mode ``shift``
     - 3 ns
     - 3 ns
     - scan shift at 100 MHz, on ``clk`` (``reg_clk`` for the register
       port and chain 15)

Port delays count from the mean clock arrival at the block's registers.
Every data port is registered at the pin. Four inputs also reach logic
ahead of a register:

- ``dec_ready`` drives the load of the east pin register and the skid
  pointers through one gate, and selects the next ``out_ready`` between two
  values counted from registers.
- ``pred_valid`` forms ``pred_take`` with ``pred_ready``, which selects the
  next ``pred_ready`` and sets the ring's write and read commands.
- ``src_valid`` and ``src_header[19:18]`` form the framing check, which
  feeds the ready, source beat count and header registers.

The block is closed with a BUFx4 driver on every input and 4 fF on every
output (10 fF on ``dec_*``). The views are written without those drivers.
On the views of run 025 the fast corner meets hold by 4.3 ps and the slow
corner setup by 6.5 ps with ideal drivers, so the level above needs no
particular driver at the pins. It times the boundary with its own drivers
against the views. On run 013's views the same reading was -1.6 ps of hold
at ``pred_data[592]``.

View figures
------------

The figures below are read from the views that ``make handoff`` writes, by
the same script that writes the tables of the Quailfinch-MD results. They
are what the views themselves hold, before the integrating level applies
its own drivers and loads.

.. include:: view_figures.rst

Power
-----

The supply mesh on M8 and M9 is fed over the block's top-layer pins. The
macros are counted at 2.5 mW for each 64x256 and 256x128 macro and 1 mW for
each smaller one, 90.5 mW in all. The static drop limit of 3% is the block's
share. The chip's own drop to the block's pins comes on top of it.

Test
----

There are 16 scan chains, 15 on ``clk`` and one on ``reg_clk``, between
``scan_in[i]`` and ``scan_out[i]``. ``scan_out`` is gated by ``scan_en`` and
is 0 in functional operation. The clock gates take ``scan_en`` as their test
enable, so every register shifts in ``shift`` mode.
