Quailfinch-MD bus plan
======================

The long buses of ``quailfinch_md`` run from west to east across a core of
475.20 x 237.60 um. Predictions enter at the west pins and are written
along three ring rows of ten macros. Each row's read data leaves at the
row's east end and drops to the compound stage in the south band. The
source words come from four macros at the south-west corner, the decision
records cross the east end to the east pins, and a credit for every record
returns to the scheduler in the west. The specification limits every
register-to-register route on the prediction, SRAM read and decision buses
to 160 um, so each bus is cut into hops by bus stations. A station is a
register stage and spends exactly one cycle, so the latency of the block is
fixed by the number of stations on the way.

For each bus this document gives its width, source and sinks, its stations
with their instances and floorplan boxes, the layers it is planned on, the
edge at which each station registers a depth's last beat, and each hop's
planned length. The measured figures are generated from a routed layout by
``scripts/bus_plan_figures.py`` and included at the end, and they are those
of run 021. The stations every two columns, the bit heights and the
stepped row ends are described in the plan (Floorplan, Held placement) and
were reached in runs 014 and 016.

Floorplan
---------

Coordinates are in um from the lower left corner of the die, which is
479.52 x 241.92 um with its core from (2.16, 2.16) to (477.36, 239.76).
Instance names are written with ``/`` between levels of hierarchy. The
figures of this section are those of the floorplan script in run 021. The
source station and record boxes came with that run, and the rest is as in
runs 016 and 018.

The ring macros are ``fakeram7_64x256`` macros of 33.25 x 46.80 um,
unrotated, with their pins on the west edge. Column ``c`` holds slot ``c
div 2`` and bank ``c mod 2``. Row ``r`` has its lower edge at ``y_r`` and
column ``c`` its west edge at ``x_c``. Each column has a channel on its west
side, 8 um wide, and 16 um wide in channels 2, 4, 6 and 8, which hold the
stations. The strip east of column 9, from x = 446.944, holds the row ends.

.. list-table::
   :header-rows: 1

   * - row
     - reference
     - ``y_r``
   * - 0
     - last
     - 192.96
   * - 1
     - golden
     - 144.00
   * - 2
     - altref
     - 95.04

.. list-table::
   :header-rows: 1

   * - column
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``x_c``
     - 10.206
     - 51.462
     - 100.764
     - 142.020
     - 191.322
     - 232.578
     - 281.880
     - 323.136
     - 372.438
     - 413.694

A box is a region of the floorplan that admits the cells of its group only.
The ring boxes of row ``r`` span the row's height less 0.54 um at each side
(row 0 from 193.50 to 239.22, row 1 from 144.54 to 190.26 and row 2 from
95.58 to 141.30). The row ends are stepped down a row, so that the drop
below the ring stays short.

.. list-table::
   :header-rows: 1

   * - box
     - cells
     - x
     - y
   * - ``row<r>_channel0``
     - ``u_depth_ring/u_row<r>_tap0``
     - 7.128 to 9.666
     - row ``r``
   * - ``row<r>_channel1``
     - ``u_depth_ring/u_row<r>_tap1``, and in row 1 also
       ``u_ingress/u_ring_west``
     - 47.412 to 50.922
     - row ``r``
   * - ``row<r>_channel2``
     - ``u_depth_ring/u_row<r>_station2``, ``u_row<r>_tap2``
     - 88.722 to 100.224
     - row ``r``
   * - ``row<r>_channel3``
     - ``u_depth_ring/u_row<r>_tap3``
     - 138.942 to 141.480
     - row ``r``
   * - ``row<r>_channel4``
     - ``u_depth_ring/u_row<r>_station4``, ``u_row<r>_tap4``
     - 179.280 to 190.782
     - row ``r``
   * - ``row<r>_channel5``
     - ``u_depth_ring/u_row<r>_tap5``
     - 229.500 to 232.038
     - row ``r``
   * - ``row<r>_channel6``
     - ``u_depth_ring/u_row<r>_station6``, ``u_row<r>_tap6``
     - 269.838 to 281.340
     - row ``r``
   * - ``row<r>_channel7``
     - ``u_depth_ring/u_row<r>_tap7``
     - 320.058 to 322.596
     - row ``r``
   * - ``row<r>_channel8``
     - ``u_depth_ring/u_row<r>_station8``, ``u_row<r>_tap8``
     - 360.396 to 371.898
     - row ``r``
   * - ``row<r>_channel9``
     - ``u_depth_ring/u_row<r>_tap9``
     - 410.616 to 413.154
     - row ``r``
   * - ``row0_rowend``
     - ``u_depth_ring/u_row0_rowend``
     - 447.484 to 470.448
     - 168.00 to 190.26
   * - ``row1_rowend``
     - ``u_depth_ring/u_row1_rowend``
     - 447.484 to 470.448
     - 144.54 to 166.00
   * - ``row2_rowend``
     - ``u_depth_ring/u_row2_rowend``
     - 447.484 to 470.448
     - 95.58 to 141.30
   * - ``drop0``
     - ``u_depth_ring/u_drop0``
     - 400.944 to 446.404
     - 80.04 to 94.50
   * - ``drop1``
     - ``u_depth_ring/u_drop1``
     - 320.944 to 360.944
     - 73.04 to 94.50
   * - ``compound``
     - the ``u_compound/cand_pred`` registers
     - 250.944 to 320.444
     - 60.04 to 94.50
   * - ``credit0``
     - ``u_egress/credit_station0``
     - 334.800 to 342.800
     - 66.16 to 76.16
   * - ``credit1``
     - ``u_egress/credit_station1``
     - 225.504 to 233.504
     - 66.16 to 76.16
   * - ``source_station0``
     - ``u_source_buffer/u_src_station0``
     - 85.266 to 89.694
     - 2.70 to 48.42
   * - ``source_station1``
     - ``u_source_buffer/u_src_station1``
     - 169.776 to 174.204
     - 2.70 to 48.42
   * - ``record``
     - the ``u_cost_unit/record`` registers
     - 420.944 to 432.944
     - 30.16 to 42.16

The west pin registers, the source read delay and select, the rest of the
cost unit, the record buffer, ``u_egress`` apart from its credit stations
and the compound unit apart from ``cand_pred`` have no box.

Bit heights
~~~~~~~~~~~

Bit ``b`` of row ``r``'s write and read buses runs at ``y_r + 1 + (b +
0.5) x 0.175`` um, the height of its ``pred_data`` pin on the west edge. Its
pin register and its registers in every station are placed in the cell row
at that height before global placement, side by side from two sites inside
the west side of the box, and released to legalization after it. The
registers of both source read stations stand the same way, bit ``b`` at
``2.16 + 1 + (b + 0.5) x 0.175`` um over the source macros' lower edge. The west
pin registers start six sites from the core's west edge. The AND-OR cells
and inverters of each tap are moved to the same height after global
placement. A row end keeps the order of the bits within its own box, bit
``b`` at ``y0 + (b + 0.5) x (h - 0.27) / 256`` for a box of lower edge
``y0`` and height ``h``.

The macro pins are M4 stubs on the west edge, ``wd_in[b]`` at 19.548 +
0.048 ``b`` um and ``rd_out[b]`` at 0.060 + 0.048 ``b`` um above the
macro's lower edge, with ``addr_in``, ``we_in`` and ``ce_in`` near its top.
Each bit therefore turns north or south in the channel to reach its pin,
by up to 18.5 um for write data and 33.4 um for read data.

Planned lengths
~~~~~~~~~~~~~~~

A planned length is the Manhattan distance between the planned places of a
hop's two ends. Pins and macro pins are taken where the floorplan puts
them. A register held at its bit's height is taken two sites inside the
west side of its box, at that height, and the west pin registers six sites
from the core's west edge. Any other register in a box is taken at the
box's centre, and a register without a box has no planned place, so its
hops are not planned ("not held" in the tables). A hop between two
registers of one box is marked as such. Each table gives the longest
planned length of its class over every bit and row.

Layers and tracks
~~~~~~~~~~~~~~~~~

Signals route on M2 to M7 and the grid takes M8 and M9. Over a ring row M6
is the only layer that runs east to west, because the macros block M1 to
M4, and M5 and M7 run north to south. A row is 46.8 um high, which is 731
tracks at the M6 pitch of 0.064 um. The write and read wires of bit ``b``
run side by side at its height, 0.175 um or 2.7 tracks a bit. With the
write and read commands, 22 bits, and in row 0 the 12 tag bits that
synthesis keeps, the buses need 534 tracks over a macro of rows 1 and 2 and
546 over a macro of row 0. To leave M6 to them, the grid keeps its via
stacks onto the M4 rails of the 64x256 macros on every fourth rail pair
only (32 of 122 rails). In the channels, where no macro blocks the lower
layers, each bit turns north or south on a vertical layer to its M4 macro
pin. The buses outside the ring rows are not assigned to
layers, and the router takes M2 to M7 for them. The west and east pins
alternate between M4 and M6 in bit order.

Buses
-----

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - source
     - sinks
     - stations
   * - ring write data and commands, one per row
     - 256 data, 11 write command, 11 read command, 12 tag in row 0
     - ``pred_data`` pins, ``u_ingress/ring_wr_data``,
       ``u_ingress/u_ring_west``
     - the ten macros of the row
     - pin register and west copy, stations 2, 4, 6 and 8
   * - ring read, one per row
     - 256
     - the ten macros of the row
     - the row end
     - stations 2, 4, 6 and 8, row end, a tap in every column
   * - drop
     - 768 data, 12 tag, valid
     - the three row ends
     - ``u_compound/cand_pred``, ``cand_tag``, ``cand_valid``
     - drop stations 0 and 1
   * - source read
     - 256 data, read command of 9 bits
     - the four source macros
     - ``u_compound/cand_src``
     - read delay, select register, source read stations 0 and 1
   * - decision records
     - 64, of which 55 carry the record, and valid
     - ``u_cost_unit/record``
     - ``dec_data`` pins
     - record buffer bypass, egress station, east pin register
   * - credit return
     - 1
     - ``u_egress/record_taken``
     - ``u_ingress/credits``
     - credit stations 0 and 1

The edges in the station tables below are those of the last beat of a
depth in flow-through, counted as in the plan (Schedule) from the edge that
transfers the beat at the west pins (edge 1), with the source ahead and
``dec_ready`` at 1.

Ring write data and commands
----------------------------

Row ``r`` takes bits ``256 r + 255`` down to ``256 r`` of ``pred_data``.
``u_ingress/ring_wr_data`` registers the beat at edge 1, the edge that
transfers it, beside the west edge. The scheduler keeps its command
registers in the south band, and ``u_ingress/u_ring_west`` holds a copy of
them in channel 1 of the golden row, loaded from the same next state. The
copy gives the write command at edge 1 and the read command at edge 2, and
drives columns 0 and 1 and station 2 of all three rows.

.. list-table::
   :header-rows: 1

   * - field
     - signals
     - bits
     - rows
   * - write data
     - ``ring_wr_data``
     - 256
     - every row
   * - write command
     - ``ring_wr_valid``, ``ring_wr_slot``, ``ring_wr_bank``,
       ``ring_wr_addr``
     - 11
     - every row
   * - read command
     - ``ring_rd_valid``, ``ring_rd_slot``, ``ring_rd_bank``,
       ``ring_rd_addr``
     - 11
     - every row
   * - read tag
     - ``ring_rd_tag``
     - 16, of which synthesis keeps 12
     - row 0

Bits 1 and 0 of the tag are constant, and bits 12 and 11, the superblock
tag, have no load after the ring, so synthesis removes their registers.

Write data, write commands and read commands travel east together, one
station a cycle, so every macro sees them in the order in which the
scheduler issued them. Each station drives the two columns east of it and
the next station.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - box
     - write at edge
     - read command at edge
     - cycles
   * - pin register and west copy
     - ``u_ingress/ring_wr_data``, ``u_ingress/u_ring_west``
     - none for the pin registers, ``row1_channel1`` for the copy
     - 1
     - 2
     - 1
   * - station 2
     - ``u_depth_ring/u_row<r>_station2``
     - ``row<r>_channel2``
     - 2
     - 3
     - 1
   * - station 4
     - ``u_depth_ring/u_row<r>_station4``
     - ``row<r>_channel4``
     - 3
     - 4
     - 1
   * - station 6
     - ``u_depth_ring/u_row<r>_station6``
     - ``row<r>_channel6``
     - 4
     - 5
     - 1
   * - station 8
     - ``u_depth_ring/u_row<r>_station8``
     - ``row<r>_channel8``
     - 5
     - 6
     - 1

The macros of columns ``2k`` and ``2k + 1`` take the write at edge ``k +
2`` and the read at edge ``k + 3``. Station 8 also passes the read command
and, in row 0, the tag to the row end, which registers them at edge 7.

Ring read buses
---------------

Each row has one 256-bit read bus. A macro's ``rd_out`` is valid after the
edge that takes the read. The tap of column ``c``
(``u_depth_ring/u_row<r>_tap<c>``) registers the column's read enable at
that same edge (``selected``), gates the macro's output with it and ORs the
result into the bus. A command reads one column, so at most one word on a
bus segment is nonzero. Each station registers the bus after the taps of
the two columns west of it, one edge after its own read command, and the
row end registers it after columns 8 and 9.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - box
     - registered at edge
     - cycles
   * - macro read of columns ``2k`` and ``2k + 1``
     - ``u_depth_ring/u_row<r>_col<c>/u_macro``
     - fixed macro
     - ``k + 3``
     - 1
   * - tap of column ``c``
     - ``u_depth_ring/u_row<r>_tap<c>``
     - ``row<r>_channel<c>``
     - read enable at the read edge, data not registered
     - 0
   * - station 2
     - ``u_depth_ring/u_row<r>_station2``
     - ``row<r>_channel2``
     - 4
     - 1
   * - station 4
     - ``u_depth_ring/u_row<r>_station4``
     - ``row<r>_channel4``
     - 5
     - 1
   * - station 6
     - ``u_depth_ring/u_row<r>_station6``
     - ``row<r>_channel6``
     - 6
     - 1
   * - station 8
     - ``u_depth_ring/u_row<r>_station8``
     - ``row<r>_channel8``
     - 7
     - 1
   * - row end
     - ``u_depth_ring/u_row<r>_rowend``
     - ``row<r>_rowend``
     - 8
     - 1

A word read in columns 0 and 1 at edge 3 passes stations 2, 4, 6 and 8 at
edges 4 to 7, and a word read in columns 8 and 9 at edge 7 reaches the row
end at edge 8 as well. A column further east spends on the command
stations what a column further west spends on the read stations. Only row
0's row end carries the beat's valid and tag.

Drop to the compound stage
--------------------------

The three row ends feed one bus down to the south band, which carries the
three rows' words, row 0's tag and the valid. Drop station 0
(``u_depth_ring/u_drop0``) stands under the ring's east end below the row
ends, and drop station 1 (``u_depth_ring/u_drop1``) 80 um further west.
Both are ``bus_station`` instances. Drop station 1 drives the candidate
registers of the compound stage, of which ``u_compound/cand_pred`` (1,280
bits) stands in a box beside it.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - box
     - registered at edge
     - cycles
   * - drop station 0
     - ``u_depth_ring/u_drop0``
     - ``drop0``
     - 9
     - 1
   * - drop station 1
     - ``u_depth_ring/u_drop1``
     - ``drop1``
     - 10
     - 1
   * - compound candidate registers
     - ``u_compound/cand_pred``, ``cand_tag``, ``cand_valid``
     - ``compound`` for ``cand_pred``, none for the others
     - 11
     - 1

From the row ends to the compound stage the read data therefore makes
three hops.

Source read bus
---------------

The four source macros stand along the south edge at y = 2.16, each with an
8 um channel on its west side: ``u_source_buffer/u_buffer0_bank0`` at x =
10.206, ``u_buffer0_bank1`` at 51.462, ``u_buffer1_bank0`` at 92.718 and
``u_buffer1_bank1`` at 133.974. The read command (valid, buffer, bank and
a 6-bit address) leaves the scheduler's own registers at edge 2 and waits
in a five-stage delay, so the macro reads at edge 8. The select register
remembers which macro was read, and two 256-bit bus stations bring the
word to the compound stage beside the predictions. The two stations stand
in boxes with each register at its bit's height, and the other stages are
free.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - box
     - registered at edge
     - cycles
   * - scheduler read command
     - ``u_ingress/rd_valid``, ``rd_bank``, ``rd_addr``,
       ``src_rd_buffer``
     - none
     - 2
     - 1
   * - read delay
     - ``u_source_buffer/delay_*``
     - none
     - 3 to 7
     - 5
   * - macro read and select register
     - ``u_source_buffer/u_buffer<n>_bank<k>/u_macro``,
       ``u_source_buffer/select_macro``, ``select_valid``
     - fixed macros, none for the register
     - 8
     - 1
   * - source read station 0
     - ``u_source_buffer/u_src_station0``
     - ``source_station0``
     - 9
     - 1
   * - source read station 1
     - ``u_source_buffer/u_src_station1``
     - ``source_station1``
     - 10
     - 1
   * - compound source register
     - ``u_compound/cand_src``
     - none
     - 11
     - 1

The source write (``u_ingress/src_wr_*`` to the four macros) is not a read
bus, but its hops are measured beside the read bus.

Decision records
----------------

The cost unit registers each record (``u_cost_unit/record``, 55 bits, with
``rec_valid``) at edge 20. The record buffer takes it into its bypass
register (``u_record_buffer/out_data``) at edge 21 when its memories are
empty, and otherwise writes it to the record memory of its superblock's
parity (``u_record_mem0`` at (435.888, 2.16), ``u_record_mem1`` at
(435.888, 25.92)), from which it is read back at least two cycles later.
The egress station (``u_egress/station_data``) registers it at edge 22 and
the east pin register (``u_egress/dec_data``, with its two-entry skid
buffer) at edge 23, and it is transferred at the next edge at which
``dec_ready`` is 1. The ``dec_*`` pins sit on the east edge between y =
112.96 and 128.96, alternately on M4 and M6. ``out_ready`` returns from
egress to the record buffer from a register. The record registers stand
in a box beside the record buffer, and the other stages are free.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - box
     - registered at edge
     - cycles
   * - cost unit record
     - ``u_cost_unit/record``, ``rec_valid``
     - ``record`` (``record`` only)
     - 20
     - 1
   * - record buffer bypass
     - ``u_record_buffer/out_data``, ``out_valid``
     - none
     - 21
     - 1
   * - egress station
     - ``u_egress/station_data``, ``station_valid``
     - none
     - 22
     - 1
   * - east pin register
     - ``u_egress/dec_data``, ``dec_valid``
     - none
     - 23
     - 1

Credit return
-------------

Every record that leaves the east pins returns one credit to the
scheduler's record credit counter (``u_ingress/credits``). ``u_egress``
registers the transfer (``record_taken``) at the edge that makes it, and
two credit stations carry it across the south band, so the counter counts
it three edges after the transfer. A late credit can only hold a read back.

.. list-table::
   :header-rows: 1

   * - stage
     - instance
     - box
     - registered at edge
   * - transfer
     - ``u_egress/record_taken``
     - none
     - the transfer edge ``t``
   * - credit station 0
     - ``u_egress/credit_station0``
     - ``credit0``
     - ``t + 1``
   * - credit station 1
     - ``u_egress/credit_station1``
     - ``credit1``
     - ``t + 2``
   * - credit counter
     - ``u_ingress/credits``
     - none
     - ``t + 3``

The credit return is not one of the buses that the specification limits to
160 um, and the project's hop script does not measure its last hop. It is
measured here in the same way.

Latency
-------

The table follows the last beat of a depth from the edge that transfers it
at the west pins (edge 1) to the edge that transfers its last record at the
east pins, at ``SATD_PIXELS`` = 32. It follows a beat in columns 0 and 1. A
beat in columns ``2k`` and ``2k + 1`` has the same sum, because its read
command crosses ``k`` stations before the macro read and its word ``4 -
k`` stations after it.

.. list-table::
   :header-rows: 1

   * - step
     - instance
     - edge
     - cycles
   * - beat transferred, pin register and write command
     - ``u_ingress/ring_wr_data``, ``u_ingress/u_ring_west``
     - 1
     -
   * - read command, one beat behind the write
     - ``u_ingress/u_ring_west``
     - 2
     - 1
   * - macro read of columns 0 and 1
     - ``u_depth_ring/u_row<r>_col0``, ``u_row<r>_col1``
     - 3
     - 1
   * - ring read stations
     - ``u_depth_ring/u_row<r>_station2`` to ``u_row<r>_station8``
     - 4 to 7
     - 4
   * - row end
     - ``u_depth_ring/u_row<r>_rowend``
     - 8
     - 1
   * - drop stations, with the source word beside them
     - ``u_depth_ring/u_drop0``, ``u_drop1``
     - 9 and 10
     - 2
   * - compound average
     - ``u_compound``
     - 11
     - 1
   * - difference, two Hadamard passes, absolute sum, 4x4 SATD
     - ``u_satd_engine``
     - 12 to 16
     - 5
   * - node sum
     - ``u_node_sums``
     - 17
     - 1
   * - costs, best per left neighbor, left select
     - ``u_cost_unit``
     - 18 to 20
     - 3
   * - record buffer bypass
     - ``u_record_buffer``
     - 21
     - 1
   * - egress station
     - ``u_egress``
     - 22
     - 1
   * - east pin register
     - ``u_egress``
     - 23
     - 1
   * - record transferred at the east pins
     -
     - 24
     - 1
   * - total
     -
     -
     - 23

The ring contributes 7 cycles (read command, macro access, four read
stations and the row end), the drop 2, the compound stage 1, the
distortion engine 5, the node sums 1, the cost unit 3, the record buffer 1
and egress 2, and the transfer at the east pins 1. The sum of 23 cycles is
the ``latency_cycles`` figure that the testbench's ``workload`` run prints
on this design at ``SATD_PIXELS`` = 32 (run 016). The interface document
(Latency and throughput) counts the latency the same way, from the edge
that transfers the beat to the edge that transfers the record. At
``SATD_PIXELS`` = 16 the distortion engine reads the beat's second 4x4
block from the candidate register one cycle after the first, so the last
node completes one edge later and the sum is 24, the figure of the
simulation at that width (``scripts/sim16.sh``, run 016). The source word
keeps pace, because its read command leaves the scheduler at edge 2 and
spends five cycles in the read delay, one at the macro and two in its
stations, so that source read station 1 holds it at edge 10 beside drop
station 1's beat.

A record that passes through the record memory instead of the bypass
register takes at least two cycles more. The interface document therefore
states the latency for records that take the bypass register.

Measured figures
----------------

The figures below come from the routed layout of run 021, which has the
floorplan of this plan. The totals over the hop script's buses are those
that the hop script itself reports there, 511 hops over 160 um with the
longest at 327.5 um, from a source macro to source read station 0. Every
hop but two meets the limit on the placement of that run, so the misses
come from the routes and the repair: the global routes of run 021 have
26.9% of the die over 100% of what detailed routing can fill, and the
routed hops wind round it. The ring rows keep 316 misses, with the largest
class the read of column 8 to its row end (81 hops), the drop 58 and the
source read 137, and the decision records none. Run 018, without the
source station and record boxes, had 560 misses, and run 016, without the
egress change, 431.

.. include:: bus_plan_figures.rst
