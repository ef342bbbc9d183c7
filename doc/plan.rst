Quailfinch-MD plan
==================

Quailfinch-MD is the reference-frame and compound-mode decision unit of a
VP9 transcoding ASIC. For every 64x64 luma superblock it chooses, at each of
the 85 nodes of four partition depths, the best of five inter candidates:
last, golden, altref, and the two compound pairs that the frame's sign biases
allow. Each of the chip's four encoder cores has one instance, and each core
decides three 8K60 streams twice (a lookahead and a final pass), which is
2.94 M superblocks per second. At 512 cycles a superblock that needs
1.50 GHz, and the block runs at 1.55 GHz to leave room for bubbles.

The block is one flat ASAP7 level, ``quailfinch_md``, of about 82,000 cells
and 38 SRAM macros. Data flows from west to east. Predictions and source
enter on the west edge, are held in a ring of depth buffers, are read back
at a fixed latency into the distortion engine, and leave as decision
records on the east edge. What is seen at the ports and registers is
specified in the interface document, which this plan does not repeat.

Names
-----

.. list-table::
   :header-rows: 1

   * - item
     - name
     - value
   * - level and top module
     - ``quailfinch_md``
     - one flat level
   * - core clock
     - ``clk``
     - 0.645 ns in mode ``func``
   * - register port clock
     - ``reg_clk``
     - 4.0 ns in mode ``func``, asynchronous to ``clk``
   * - resets
     - ``rst_n``, ``reg_rst_n``
     - one per clock domain
   * - modes
     - ``func``, ``shift``
     - in ``shift`` both clocks run at 10 ns and ``scan_en`` is 1
   * - sizing parameter
     - ``SATD_PIXELS``
     - pixels per cycle per candidate, 16 or 32

Pipeline
--------

Every unit from the ring to the record buffer has a fixed latency. Nothing
downstream of the read scheduler stalls, and flow control is by credits
that the record buffer returns.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - memories
   * - ``ingress``
     - pin registers, source packing, framing check, ring and source
       scheduler, record credits
     -
   * - ``depth_ring``
     - five slots of three references, two banks each, command and read-data
       bus stations, drop stations to the distortion engine
     - 30 x fakeram7_64x256
   * - ``source_buffer``
     - two superblock buffers of two banks, read stations
     - 4 x fakeram7_64x256
   * - ``compound``
     - rounded average of the fixed and each variable reference
     -
   * - ``satd_engine``
     - difference, 4x4 Hadamard in two passes, absolute sum, for five
       candidates at ``SATD_PIXELS``
     -
   * - ``node_sums``
     - SATD per node of the current depth
     -
   * - ``context_unit``
     - superblock queue, commit and cost lookup, lambda scaling, neighbor
       store, contexts and rates
     - fakeram_256x128, fakeram7_256x32
   * - ``cost_unit``
     - costs under every left neighbor, best per node, left select
     -
   * - ``record_buffer``
     - record memory per superblock parity, bypass register, emitter
     - 2 x fakeram7_128x64
   * - ``egress``
     - decision bus station, east pin register with a skid buffer
     -
   * - ``register_port``
     - four-phase request and acknowledge, crossing between ``reg_clk``
       and ``clk``
     -
   * - ``register_file``
     - decode, shadow set, arm bit, status, lead limit
     -
   * - wrappers
     - ``sram_64x256``, ``sram_256x128``, ``sram_128x64``, ``sram_256x32``,
       ``clock_gate`` (ICGx1), ``sync_cell`` (two flops), ``reset_sync``
     -

Schedule
~~~~~~~~

The table gives the ``clk`` edge at which a depth's last beat is registered
at each step, counted from its transfer at the west pins (edge 1).

.. list-table::
   :header-rows: 1

   * - step
     - edge
   * - west pin register, write command for columns 0 and 1
     - 1
   * - write into the macro (columns 0-1, 2-3, 4-5, 6-7, 8-9)
     - 2 to 6
   * - read command issued, one beat behind the write
     - 2
   * - SRAM read (columns 0-1, 2-3, 4-5, 6-7, 8-9)
     - 3 to 7
   * - read data at the row end (stations in channels 2, 4, 6, 8 and the
       row end)
     - 8
   * - drop to the distortion engine (two stations), source word aligned
     - 10
   * - compound average
     - 11
   * - difference
     - 12
   * - Hadamard, first pass
     - 13
   * - Hadamard, second pass
     - 14
   * - absolute values, first sum
     - 15
   * - 4x4 SATD
     - 16
   * - node sum
     - 17
   * - costs under every left neighbor
     - 18
   * - best per left neighbor
     - 19
   * - left select, record formed
     - 20
   * - record buffer bypass register
     - 21
   * - egress station
     - 22
   * - east pin register
     - 23

The budget is 24 cycles, so one remains. The table holds in flow-through,
with the source ahead and no east backpressure. After a stall the writes
lead the reads, and the extra lead drains only in the west stream's idle
cycles, unless ``LEAD_LIMIT`` is set low. A record that goes through the
record memory instead of its bypass adds two. At ``SATD_PIXELS`` = 16 a beat
takes two cycles in the distortion engine, one 4x4 block of each candidate
a cycle, and the table gains one edge.

At 32 pixels a cycle a superblock takes 512 cycles, and 2.94 M superblocks
per second at 1.55 GHz allow 527. At 16 a superblock takes 1,024 cycles and
the core handles half as many streams.

Depth ring
~~~~~~~~~~

Slot ``s`` (0 to 4), reference ``r`` and bank ``k`` is one macro of 64 words
of 256 bits. It stands in row ``r`` (last at the top) and column ``2s + k``.
Beat ``b`` of a depth goes to bank ``b mod 2``, word ``b div 2``, of all
three references at once. A depth fills one slot, and slots are taken in
turn. A slot is freed when its last read command is issued.

The scheduler in ``ingress`` issues at most one write and one read command
a cycle, and never both to one macro in the same cycle. The write has
priority, because it comes from the pin register and cannot wait. Write
data, write commands and read commands travel east along each reference's
row through the same bus stations, so their order at every macro is the
order of issue. The stations stand in channels 2, 4, 6 and 8, so each
serves the two columns of one slot. Read data joins
the same eastward flow in its own column's channel, where a tap ORs the
macro's output, gated by the column's registered read enable, into the
row's one 256-bit read bus. Every column returns its data at the same edge:
columns further west are read earlier and cross more stations. Only one
column between two stations is read in a cycle, so the OR is exact, and
over every macro only the write bus, the read bus and the commands cross,
about 540 of the 731 M6 tracks. The scheduler keeps its own state
registers, and the ring's west end has a copy of the command registers,
loaded from the same next state, so the scheduler can sit in the south band
while the copy stands beside columns 0 and 1. In flow-through a read trails its
write by one beat and always falls in the other bank. After a pause in
either stream the read waits at most one cycle to restore that parity.

A read of beat ``b`` of depth ``d`` is issued when

- the beat has been written (its write command was issued in an earlier
  cycle),
- the source word ``b`` of its superblock has been written,
- for ``b`` = 0, the record buffer has credit for the depth's nodes (1, 4,
  16 or 64), which the read then takes,
- for ``d`` = 0 and ``b`` = 0, the superblock's parameters are ready,
- its bank is not being written in the same cycle.

``pred_ready`` falls when the next beat would find no free slot, or when the
beats written but not yet read reach ``LEAD_LIMIT``. At ``SATD_PIXELS`` = 16
a read takes two cycles, so ``pred_ready`` admits a beat every other cycle,
with writes on even cycles and reads on odd ones.

Source buffer
~~~~~~~~~~~~~

``ingress`` packs four source beats into a 256-bit word. Word ``w`` of a
superblock covers the same pixels as prediction beat ``w`` of every depth,
and goes to bank ``w mod 2``, address ``w div 2``, of the superblock's
buffer. The two buffers take superblocks in turn. The source of superblock
``n + 1`` fills the buffer of superblock ``n - 1`` from the moment that the
depth-3 reads of ``n - 1`` begin. A word is written once every four cycles
and read once a cycle, so the fill does not overtake the reads in
flow-through, and the source gains 128 cycles of slack. The write of word
``w`` also waits until the depth-3 read of word ``w`` of the old superblock
has reached the macro, which matters only after a stall of the prediction
stream. ``ingress`` keeps a copy of the first four stages of the source
buffer's read delay and holds the write back while such a read is in it.
A source write takes a cycle in which the read is in the other bank or
absent. The source read command is delayed in a short pipeline so that its
data, after the read stations, reaches the distortion engine at edge 10
beside the predictions.

Each superblock's header is taken from its first source beat and sent to
the context unit with a two-bit superblock tag. The tag travels with every
read command of the superblock, beside the depth, the beat index, the fixed
reference and the compound enable.

Distortion
~~~~~~~~~~

``compound`` forms ``(f + v + 1) >> 1`` for the two pairs, so five
candidates of 32 pixels leave it at edge 11. ``satd_engine`` takes, for
each candidate, the difference against the source, the 4x4 Hadamard
transform as a horizontal and a vertical pass of butterflies, and the sum
of the 16 absolute values. At 32 pixels a beat holds two 4x4 blocks a
candidate, so ten transforms run every cycle. ``node_sums`` adds the two
halves of each 8x8 block and accumulates larger nodes. Because the blocks
come in raster order, a depth-2 node row keeps four accumulators and a
depth-1 row two. A node is complete at the bottom half of its last block:
depth-3 nodes every two cycles, depth-2 nodes every four and depth-1 nodes
every eight, twice that at ``SATD_PIXELS`` = 16.

Decision recurrence
~~~~~~~~~~~~~~~~~~~

Within a depth, nodes are decided in raster order, so the left neighbor is
the previous node and the above neighbor was decided one node row earlier.
At the superblock's left edge the left neighbor comes from registers that
hold the previous superblock's right column, and at its top edge the above
neighbor comes from the above line memory. The above line holds, for each
pass and superblock column, the bottom-row winners of every depth (15
winners of 3 bits, entry ``2^d - 1 + column`` in bits ``3e + 2`` down to
``3e``). It is read once a superblock, when the superblock becomes the one
being decided, which is after the previous superblock's write even in a
frame one superblock wide and at least 128 cycles before its depth-0 node,
and written once the superblock's last node is decided. A superblock in
row 0 reads nothing.

At depth 3 a node finishes every two cycles and its contexts depend on the
previous node's winner. The cost unit therefore computes, for each node,
the winner and cost under each of the five possible left winners and under
an unavailable left neighbor. The actual left winner then selects one of
these, a 3-bit choice a node, so the loop through the previous node's
winner is one multiplexer and meets timing at any depth.

Once per superblock, the lambda of its segment multiplies each of the
frame's 40 bit costs with the fixed-width product of the interface
document, one product a cycle, into a next bank of scaled costs, which is
copied into the current bank when the superblock becomes the one being
decided. The scaling of superblock ``n + 2`` therefore waits until ``n`` is
decided. The node path then holds only adders, comparators and
multiplexers.

Parameters
~~~~~~~~~~

The register file keeps the shadow set and the arm bit. The context unit
keeps the two active sets, each with its sign biases, lambdas and 40 bit
costs, and the cost table. When a frame-start superblock reaches the head of
the superblock queue, the context unit waits for the arm bit and for the idle
set to be free, copies the shadow set in one cycle, and reads the cost table
for the 20 probabilities, one a cycle. It then scales the superblock's costs
and signals the scheduler that the superblock may start. A superblock that
is not a frame start takes the current set, waits only for its scaling, and
is signalled in order.

Register port
~~~~~~~~~~~~~

``register_port`` registers the pins in ``reg_clk``, holds the request's
address, data and direction in ``reg_clk`` flops, and passes the request to
``clk`` as a level through a ``sync_cell``. The ``clk`` side copies the
held fields into its own registers in the cycle in which it sees the level,
which is a qualified crossing because the fields have been stable for at
least two ``clk`` cycles by then. It returns an acknowledge level and a busy
level through two more synchronizers. The read data crosses as held data
qualified by the acknowledge. The ``reg_clk`` side accepts a new request only
when both levels are low, so a request left behind by ``reg_rst_n`` always
completes on the ``clk`` side with its own fields before the next one. The
address, data and direction flops have no reset for the same reason.

The ``clk`` side's busy level and a done level, which records that the
access of the present request level has been carried out, are not cleared
by ``rst_n``. Both fall only when the ``clk`` side sees the request level
low with no access open. After ``rst_n`` the ``clk`` side therefore takes
again only a level whose access the reset cut, and acknowledges a level
that it had already served without a second access. At power-up both
levels are unknown until the request level arrives low, which it does within
the 32-cycle restart wait.

Unit interfaces
~~~~~~~~~~~~~~~

All ``clk`` units share the synchronized reset ``core_rst_n`` (active low,
synchronous). Pulses last one cycle.

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - meaning
   * - ``ring_wr_valid``, ``ring_wr_slot[2:0]``, ``ring_wr_bank``,
       ``ring_wr_addr[5:0]``, ``ring_wr_data[767:0]``
     - ingress
     - depth_ring
     - write command, registered at edge 1 beside the pin register
   * - ``ring_rd_valid``, ``ring_rd_slot[2:0]``, ``ring_rd_bank``,
       ``ring_rd_addr[5:0]``, ``ring_rd_tag[15:0]``
     - ingress
     - depth_ring
     - read command, registered at edge 2 in the ring's own copy of the
       command registers (``u_ring_west``); the tag holds the sideband below
   * - ``src_wr_valid``, ``src_wr_buffer``, ``src_wr_bank``,
       ``src_wr_addr[5:0]``, ``src_wr_data[255:0]``
     - ingress
     - source_buffer
     - source word write
   * - ``src_rd_valid``, ``src_rd_buffer``, ``src_rd_bank``,
       ``src_rd_addr[5:0]``
     - ingress
     - source_buffer
     - source read command at edge 2, from the scheduler's registers
   * - ``beat_valid``, ``beat_pred[767:0]``, ``beat_tag[15:0]``
     - depth_ring
     - compound
     - beat at edge 10
   * - ``beat_src[255:0]``
     - source_buffer
     - compound
     - source word at edge 10
   * - ``node_valid``, ``node_tag[15:0]``, ``node_index[5:0]``,
       ``node_satd[119:0]``
     - node_sums
     - cost_unit
     - node distortion at edge 17, candidate ``c`` in bits
       ``24c + 23`` down to ``24c``
   * - ``rec_valid``, ``rec_data[63:0]``
     - cost_unit
     - record_buffer
     - record at edge 20
   * - ``out_valid``, ``out_data[63:0]``, ``out_ready``
     - record_buffer
     - egress
     - records toward the pins
   * - ``record_sent``
     - egress
     - ingress
     - one record left the east pins three edges earlier, one credit returns;
       two credit stations carry it across the die
   * - ``sb_hdr_valid``, ``sb_hdr[20:0]``, ``sb_hdr_tag[1:0]``
     - ingress
     - context_unit
     - header of a new superblock, taken at its first source beat
   * - ``sb_go``, ``sb_go_tag[1:0]``, ``sb_go_fixed[1:0]``,
       ``sb_go_compound``
     - context_unit
     - ingress
     - the superblock may start its reads, with its fixed reference (0 last,
       1 golden, 2 altref) and compound enable; in order of tags
   * - ``shadow_sign_bias[2:0]``, ``shadow_lambda[127:0]``,
       ``shadow_prob[159:0]``
     - register_file
     - context_unit
     - shadow set, segment ``s`` in lambda bits ``16s + 15`` down to ``16s``,
       probability ``i`` in bits ``8i + 7`` down to ``8i``
   * - ``arm``
     - register_file
     - context_unit
     - the arm bit
   * - ``commit``, ``active_set``
     - context_unit
     - register_file
     - commit pulse (clears the arm bit), index of the set last committed
   * - ``tbl_req``, ``tbl_we``, ``tbl_addr[7:0]``, ``tbl_wdata[31:0]``
     - register_file
     - context_unit
     - cost table access from the port, a pulse
   * - ``tbl_done``, ``tbl_rdata[31:0]``
     - context_unit
     - register_file
     - the table access is done, a pulse
   * - ``acc_valid``, ``acc_we``, ``acc_addr[11:0]``, ``acc_wdata[31:0]``
     - register_port
     - register_file
     - register access in ``clk``, a pulse
   * - ``acc_done``, ``acc_rdata[31:0]``
     - register_file
     - register_port
     - the access is done, a pulse
   * - ``lead_limit[9:0]``
     - register_file
     - ingress
     - ``LEAD_LIMIT``
   * - ``framing_error``
     - ingress
     - register_file
     - sticky framing error

The 16-bit tag is ``{compound, fixed[1:0], superblock tag[1:0], depth[1:0],
beat[6:0], 2'b0}``; bits 1:0 are spare and 0.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - use
   * - depth ring
     - fakeram7_64x256
     - 30
     - slot, reference, bank
   * - source
     - fakeram7_64x256
     - 4
     - two superblocks, two banks
   * - above line
     - fakeram_256x128
     - 1
     - 15 bottom-row winners for each of 128 superblock columns and 2 passes
   * - records
     - fakeram7_128x64
     - 2
     - 85 records of one superblock each
   * - cost table
     - fakeram7_256x32
     - 1
     - bit cost of each 8-bit probability, both outcomes

Every macro is single-port, with ``clk``, ``ce_in``, ``we_in``, ``addr_in``,
``wd_in`` and ``rd_out``. Read data appears after the clock edge that takes
the read. The kit ships only timing views at the typical corner for these
macros, and no behavioral model for the 64x256 and 128x64 sizes, so the
project writes a model for each of the four. Figures that rest on these
views are estimates.

Floorplan
---------

The core is a 2:1 rectangle with the west and east edges short. Its area is
(standard cells after the scan swap + 55,385 um2 of macros) / 0.62, fixed at
the first synthesis. The macro area is 34 x 1,556.1 (64x256) + 1,404.5
(256x128) + 2 x 361.2 (128x64) + 351.1 (256x32) = 55,385 um2. At an
estimated 13,000 um2 of cells that is about 470 x 235 um. The runs record
gives the figures of the first synthesis.

- Three rows of ten ring macros lie along the north edge, last at the top,
  then golden, then altref. They are unrotated, with their pins to the
  west, and each column has a channel on its pin side for the AND-OR and
  driver cells: 8 um wide, and 16 um in channels 2, 4, 6 and 8, which hold
  the bus stations. A row is 10 x 33.25 + 6 x 8 + 4 x 16 = 444.5 um long.
  Column ``c`` holds slot ``c div 2``, bank ``c mod 2``.
- The channels 2, 4, 6 and 8 are centred at x = 90.5, 181.0, 271.5 and
  362.0 um from the row's west end. Every hop from the west pins to a
  station, from station to station and from the last station to the row
  end crosses two macros at most, about 91 um, against the 160 um limit.
  The 69 um left over must take the spread of a station's registers over
  its channel and the detours of repair and routing.
- The prediction pins sit on the west edge beside their rows. The source and
  header pins sit below them, beside the south band.
- The south band, about 88 um high, holds the source ingress and the four
  source macros along the south edge in its western half, the distortion
  engine in its middle and east, and the context, cost and record units at
  its east end.
- The above line, record and cost-table macros stand at the east end beside
  the context and cost units, with their pins facing the logic. The east
  pins sit at mid-height.
- Over a row only M6 runs east to west, 46.8 / 0.064 = 731 tracks, and the
  buses need about 540 (256 write data, 256 read data and the commands). The
  grid's via stacks onto the macros' M4 rails therefore land on every fourth
  rail pair only.
- The register port pins sit on the south edge under the register file, and
  ``clk`` at the middle of the south edge.

West and east pins are on M4 and M6, the south pins on M5 and M7. Signals
route on M2 to M7, and the grid uses M8 and M9.

``dec_ready`` arrives 320 ps into the cycle and is one of the four inputs
that reach logic ahead of a register (interface document, Ports). It loads
the east pin register and steps the skid pointers through one gate, and
``egress`` counts its next ``out_ready`` from registers for either level of
``dec_ready``, which then only selects between the two. Counted through ``dec_ready``, that register
missed setup on the long branch of its count and hold on the short one on
the station layout of run 016 (run 018).

Held placement
~~~~~~~~~~~~~~

The 160 um hop limit leaves about 69 um over the 91 um between stations
for the spread of a station's registers and the detours of repair and
routing. The floorplan holds each station's command and read-data
registers in a box in its channel, 11.5 um wide and the height of the row,
and those of the row end in a box in the east strip. The AND-OR tap of each
column shares the station's box in channels 2, 4, 6 and 8, and has a 2.5 um
box of its own in the other channels. A box keeps every other cell out and
leaves the west side of its channel to the write-bus repeaters and the
column decode.

Within its box each bus register stands at its bit's height. Bit ``b`` of
a row's write and read buses runs at the height of its prediction pin,
``1 + (b + 0.5) x 44.8 / 256`` um above the row's lower edge, and its
registers in the west pin column and in every station are placed in the
cell row at that height before global placement and released to
legalization after it. The AND-OR cells and inverters of each read chain
are moved to the same height after global placement. A hop is then about
as long as its stations are apart, and the 256 routes of a bus run side by
side on M6 over the macros, 0.175 um a bit. Hard blockages between the taps
of the 2.16 um gaps between ring rows keep cells out of the gaps, so a
repeater that repair puts over a macro is legalized into a channel at its
own height, and not a macro's height away. The gap rows themselves stay,
because the sign-off's legality check stops on rows taken out of the middle
of the core (run 019).

- The row ends stand in the west 23 um of the east strip, stepped down by a
  row: the top row's in the upper half of the golden row's height, the
  golden row's in its lower half and the altref row's beside its own row.
  Each keeps the order of its bits from bottom to top.
- The first drop station stands under the ring's east end, below the row
  ends, in a box 45 um wide. The second stands 80 um further west, and the
  compound unit's candidate registers in a box beside it, so that the read
  data reaches the compound stage in two hops of about 120 um.
- The two credit stations stand at about one and two thirds of the way
  from egress to the scheduler.
- The two source read stations stand in boxes at the source macros' height,
  the first in the channel between the second and third macros and the
  second just east of the fourth, each register at the height that the same
  bit takes in a ring row.
- The 55 decision record registers of the cost unit stand in a box beside
  the record buffer that they feed.

With the stations in channels 3, 6 and 9, three macros apart, the
registers spread over the whole channel within a box, and the routed hops
between ring stations reached 300 um (run 007) and 418 um (run 013).
Holding the registers in bit slices brought the longest placed hop to 154
to 176 um in four floorplans, none of which routed (run 006). Holding each
register at its bit's height brought every straight hop between ring
stations within 160 um, but the repeaters that legalization and repair
placed in the crowded channels still led 2,848 hops over 160 um through
their chains (run 014), so the stations were moved to every two columns.

The project's bus-hop script measures every register-to-register route of
these buses on the routed layout.
The `Quailfinch-MD bus plan <bus_plan.rst>`_ gives every bus with its
stations, boxes, layers and cycles, and sets each hop's planned length
against its longest routed hop.

Clock, power and test
---------------------

The block is one flat level, so its timing is the flat timing of that
level: sign-off times the whole netlist with its extracted parasitics, and
no partition view stands between.

One tree serves ``clk``. The trunk runs from the south pin into the
distortion engine, with branches along each ring row. The SRAM clock pins
hang on their own branch, at least 45 ps ahead of the mean flop arrival at
the fast corner (about 80 ps at the slow one). The macros' 50 ps input hold
(55 ps with the derate) and the 8 ps hold uncertainty are then met by skew
and not by thousands of hold buffers, and the read paths gain the same time.
Write setup at the slow corner still leaves about 380 ps for a 130 um hop,
which is longer than the 91 um between stations.
The flops that drive macro inputs are RVT, whose clock-to-output is the
longest. The registers on port paths must arrive within 5% of the period
(32.25 ps) of the mean register arrival at every corner, since the port
budgets count from that mean. On the placement's estimates the tree
meets this, but on extracted wires about 20 control registers of the
ingress near the west edge, on leaves of few sinks, come up to 38 ps early
at SS (runs 011 and 012). The route stage therefore measures every port
register on its extraction and gives each leaf whose port registers come
more than 22 ps early one delay cell in front of those registers alone
(eleven cells for 29 registers on the layout of run 013), and the repair
that follows aims 5 ps above met in hold, because sign-off read 2.8 ps less
hold than the route stage's extraction (run 019). The repair of the tree
and global-route stages mends hold only at ends that miss it, and leaves
ends that meet hold as they are, which kept 1,762 hold buffers in the
routed layout of run 015 against 14,725 in run 013. Clock gates are
instantiated per pipeline group, enabled by the beat valid, with their
test enable on ``scan_en``. Gated registers carry no reset.

The grid is a mesh on M8 and M9, with the cell rails on M1 and M2 and via
stacks onto the macros' M4 rails. The macros are taken at 2.5 mW for each
64x256 or 256x128 and 1 mW for each smaller one, 90.5 mW in all, and the
static drop must stay within 3% on each rail. A cell rail is 0.018 um wide
and runs from one M9 strap to the next, so the drop grows with the square
of the distance between straps, and a row piece that reaches a strap at one
end only sees four times the drop of one fed at both. Every row piece
therefore has a VDD and VSS pair of M9 straps near each end, pairs stand at
most 16 um apart over the rows, and one pair crosses the middle of each
macro. A channel of 6.9 to 7.5 um between macros is too narrow for two
pairs: it has a VDD strap near each end and a VSS strap in its middle, so
that no VDD rail reaches more than about 1.5 um beyond a strap. With one
pair in such a channel, clock leaf buffers 4 um beyond the VDD strap read
3.06% of drop (run 022). A 64x256 macro draws about 10 mA (6.8 mW in the
power check of run 007) through the stacks on its kept rails, so those
stacks have six columns of cuts. Sign-off read a static drop of 2.51% on
VDD and 1.84% on VSS on run 025's layout.

There are 16 scan chains, 15 on ``clk`` and one on ``reg_clk``. No chain
mixes clocks or ends on a synchronizer's first stage. Each ``clk`` chain
takes a vertical strip of the flops, and within a strip the flops of one
clock gate follow each other, so that a shift hop crosses from one gate's
subtree to another's about once a gate. Subtrees differ by up to 40 ps at
FF, and the hops that crossed them carried 9,430 hold buffers in run 013
and 49 in run 015. The scan outputs are
gated by ``scan_en``, so they are 0 in ``func``. Flops use synchronous
resets behind ``reset_sync``, because the kit's scan flops have no
asynchronous reset. Synthesis uses LVT, RVT and SLVT, with SLVT kept to at
most 32% of cells.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - unit
     - cells, estimate
   * - ``satd_engine``, ``compound``, ``node_sums``
     - 52,000
   * - bus stations, ``depth_ring``, ``source_buffer``, ``ingress``
     - 17,000
   * - ``context_unit``, ``cost_unit``, ``record_buffer``, ``egress``
     - 9,000
   * - ``register_port``, ``register_file``, scan and clock gates
     - 4,000
   * - total
     - 82,000

``SATD_PIXELS`` is 16 or 32, the sizes at which a beat holds whole 4x4
blocks. It is set after the first synthesis to the value whose count is
nearest 82,000, and the outline is then sized from the synthesis at that
value. The throughput target scales with the width.

Verification
------------

The reference model in ``model/`` computes every record from the streams
and the parameters, bit for bit. The self-checking testbench drives the
ports only and checks every record against its own model of this
specification. Its runs:

.. list-table::
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - at least 16 superblocks at full rate, source one superblock ahead,
       ``dec_ready`` at 1; prints ``FIGURE latency_cycles`` (worst depth),
       ``FIGURE superblock_cycles`` (mean in steady state) and
       ``FIGURE satd_pixels``; gives the activity for power
   * - ``backpressure``
     - east backpressure of random length; no record lost or reordered
   * - ``frames``
     - frame starts at full rate with the parameter sets changing, compound
       on and off, every depth's latency checked against 24
   * - ``commit``
     - register traffic meeting the commit, a frame start ahead of the arm
       bit, cost-table accesses during a conversion
   * - ``reset_core``, ``reset_reg``
     - each reset alone in mid-traffic, and an access in the first cycle
       after it ends
   * - ``reset_both``
     - both resets together at their minimum length from a random start
   * - ``reset_transfer``
     - a reset of each domain in each cycle of a register-port transfer,
       ``reg_rst_n`` at each ``reg_clk`` edge over a cost-table write that a
       conversion holds, then a read-back of the whole table, and ``rst_n``
       across the acknowledge of a write at two ``clk`` periods
   * - ``framing``
     - 511 source beats and then a start bit, a short superblock, a missing
       start bit and a first superblock without a frame start set the
       framing error and stop both streams until ``rst_n``
   * - ``tiles``
     - small frames in two and three tile columns, and two superblock rows
       of a 7680-wide frame in two tile columns, left neighbors unavailable
       at column 60
   * - ``golden``
     - the golden case of the reference model, record for record
   * - ``slow_clock``
     - ``clk`` at 10 ns against the 4 ns ``reg_clk``: accesses while the
       ``clk`` side is busy or in reset, ``reg_rst_n`` and ``rst_n`` in
       mid-access, the busy report, and full read-backs

The ``reset_transfer`` run ends with a sweep of ``rst_n`` at its minimum
length across the acknowledge of ``LAMBDA`` and ``CONTROL`` writes, each
followed by a read-back. The sweep is made at the stated clocks and again
with ``clk`` at 0.625 ns, the fast end of the clock ratios. The testbench
changes the ``clk`` period only while both resets are asserted, so that no
access spans two periods. The sweep can also be run alone
(``+test=reset_after_ack``, with ``+clk_period_ns`` for the period). The fall
of ``rst_n`` is stepped by a quarter of a ``clk`` period, and every step is
run with ``reg_req`` lowered 0, 1, 2, 3 and 12 ``reg_clk`` cycles after
``reg_ack`` is seen. The last delay is longer than the requester's bound,
because the interface document makes no exception for a longer hold. The
steps run from the raise of the request to three ``reg_clk`` cycles after
``reg_req`` falls, with the delays of 3 cycles and less sharing the end of
the longest of them. A write acknowledged earlier than 32 ``clk`` cycles
after ``rst_n`` ends was carried out before the reset, so its register must
read the reset value. A write whose reset reached the ``clk`` side before
the request could be taken must read the written value, and between the two
either value is accepted. Every write and every read must be acknowledged
exactly once. The run also fails unless each register reads its reset value
after some early acknowledge and its written value after some other write,
unless each release delay meets an early acknowledge, and unless some reset
falls while ``reg_req`` is held past three cycles. The seed fixes the phase
of ``reg_clk``, and at 0.625 ns the two clocks repeat every 20 ns, so that
sweep meets only five phases of ``clk`` at the ``reg_clk`` edges.

The review cases S1 to S3 and S8 (``doc/design_review.rst``) are also
planted as faults from ``tests/faults/``, as are a ``reg_clk`` side that
ignores the busy level (``busy_level_ignored``) and the ``clk`` side of the
register port as it was before it kept its record of a served request
through ``rst_n`` (``served_level_reset``). The sign-off's faults check
requires the ``tiles``, ``framing``, ``reset_transfer`` and ``workload`` runs
to fail on the review cases, ``slow_clock`` on the busy level and
``reset_transfer`` on the old ``clk`` side.

The sign-off command's mutants run on this bench. The ``slow_clock`` run
drives ``clk`` at 10 ns against the 4 ns ``reg_clk``, the slow end of the
clock ratios that the interface document gives, where a table access on the
``clk`` side outlasts a minimum ``reg_rst_n``. With the twelve runs, the
sign-off's mutant check caught 29 of 30 mutants over all modules and 18 of
20 in control logic, against 28 and 18 with the eleven runs before it. The
mutant now caught is the busy level of ``register_port`` stuck at 0, on
which ``slow_clock`` fails: the port takes the request raised after
``reg_rst_n`` while the ``clk`` side still carries out the cut access, and
acknowledges it without carrying it out. Three mutants survive:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port shows it
   * - lost reset of ``best_valid`` in ``cost_unit``
     - it follows a reset valid, so it is 0 from the second cycle of a reset
       that lasts at least 8, and the entries it could load are rewritten
       before they are read
   * - ``entry_started`` term of the superblock queue's start condition in
       ``context_unit`` stuck at 1
     - the entry at the start pointer is never valid and started at once,
       because a superblock is scaled only after the one three ahead of it
       was released
   * - load condition of ``acc_wdata`` in ``register_port`` inverted
     - the held fields change only as the request level rises, and the
       ``clk`` side takes a request on the level that it sampled two ``clk``
       edges before. The register therefore differs only if the level fell
       and rose again within two ``clk`` periods. After a reset the level
       stays low for at least eight ``reg_clk`` periods, which is more than
       two ``clk`` periods anywhere in the supported clock ratios.

In the whole sign-off of run 025, with the ``rst_n`` sweep in
``reset_transfer``, the mutant check again caught 29 of 30 and 18 of 20,
with the same three survivors, and line and branch coverage of the twelve
runs was 100% (1,118 lines, 505 branches), with no exclusion.

RTL freeze
----------

The RTL was frozen at the state of commit e4f1ebf, which the placement,
clock-tree and routing runs 003 and 004 and the first whole sign-off were
built from. From the freeze on, an RTL change needs a reason from a report,
a review or a failing test, named in its commit, and CI runs line and
branch coverage with the bench. Three changes have been made since.

.. list-table::
   :header-rows: 1

   * - change
     - reason
   * - the ring's bus stations every two columns (commit c61e4cd)
     - the routed bus-hop check of run 013 found 4,600 hops over 160 um
       with the stations three macros apart
   * - ``out_ready`` counted from registers for either level of
       ``dec_ready`` (commit 13fedaa)
     - run 016's route entry check read -11.3 ps of hold and its routed
       layout -0.5 ps of setup at ``out_ready``
   * - the register port's busy and done levels kept through ``rst_n``
     - a write of ``PROB[18]`` acknowledged just after ``rst_n`` fell was
       carried out again after the reset when the requester lowered
       ``reg_req`` two ``reg_clk`` cycles after seeing ``reg_ack``, so the
       register read 0x5F where the reset value 0 was due

