Quailfinch-MD interface
=======================

Quailfinch-MD receives, for every 64x64 luma superblock, one motion-compensated
prediction per reference frame (last, golden, altref) at each of four partition
depths, together with the superblock's source pixels. It returns one decision
record for each of the 85 partition nodes, naming the best of five inter
candidates and its cost. Software programs the frame's probabilities, sign
biases and lambdas through a register port. This document specifies what is
seen at the ports and registers. The block's structure is described in the
plan.

Ports
-----

All signals are active high unless the name ends in ``_n``. Inputs are
registered at the pins, and every output comes straight from a flip-flop.
Four inputs also reach logic ahead of a register:

- ``dec_ready`` drives the load enable of the east pin register and its
  skid pointers through one gate, because a record is transferred at the
  edge at which ``dec_valid`` and ``dec_ready`` are both 1. Its 320 ps
  budget leaves about 300 ps for that gate and its 70 loads.
- ``pred_valid`` forms ``pred_take`` with ``pred_ready``, which selects the
  next ``pred_ready`` and sets the ring's write command and, at
  ``SATD_PIXELS`` = 32, whether the read of the same cycle waits.
- ``src_valid`` and bits 19 (``start``) and 18 (``frame_start``) of
  ``src_header`` form the framing check, which feeds both readies, the
  source beat count, the header valid and ``STATUS.FRAMING_ERROR``.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - clock
     - edge
     - function
   * - ``clk``
     - 1
     - in
     -
     - south
     - core clock, 1.55 GHz (0.645 ns)
   * - ``rst_n``
     - 1
     - in
     - async
     - south
     - core reset, active low
   * - ``reg_clk``
     - 1
     - in
     -
     - south
     - register port clock, 250 MHz (4.0 ns), asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - south
     - register port reset, active low
   * - ``pred_valid``
     - 1
     - in
     - ``clk``
     - west
     - prediction beat offered
   * - ``pred_data``
     - 768
     - in
     - ``clk``
     - west
     - prediction beat
   * - ``pred_ready``
     - 1
     - out
     - ``clk``
     - west
     - prediction beat accepted
   * - ``src_valid``
     - 1
     - in
     - ``clk``
     - west
     - source beat offered
   * - ``src_data``
     - 64
     - in
     - ``clk``
     - west
     - source beat, one row of 8 pixels
   * - ``src_header``
     - 32
     - in
     - ``clk``
     - west
     - superblock header, driven on every source beat
   * - ``src_ready``
     - 1
     - out
     - ``clk``
     - west
     - source beat accepted
   * - ``dec_valid``
     - 1
     - out
     - ``clk``
     - east
     - decision record offered
   * - ``dec_data``
     - 64
     - out
     - ``clk``
     - east
     - decision record
   * - ``dec_ready``
     - 1
     - in
     - ``clk``
     - east
     - decision record accepted
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - south
     - register request
   * - ``reg_we``
     - 1
     - in
     - ``reg_clk``
     - south
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - 12
     - in
     - ``reg_clk``
     - south
     - register word address
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - south
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - south
     - request acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - south
     - read data, valid while ``reg_ack`` is 1
   * - ``scan_en``
     - 1
     - in
     - test
     - south
     - scan shift enable, 0 in functional operation
   * - ``scan_in``
     - 16
     - in
     - test
     - south
     - scan chain inputs
   * - ``scan_out``
     - 16
     - out
     - test
     - south
     - scan chain outputs, 0 while ``scan_en`` is 0

Streams
-------

The three streams use the same valid/ready rule. A beat is transferred at a
rising edge of ``clk`` at which both valid and ready are 1. A sender that has
raised valid holds the beat and valid until the transfer. Ready may rise or
fall in any cycle, independently of valid. The two west streams are
independent: a sender must never wait for one stream's ready before offering
the other stream's beats.

Prediction beats
~~~~~~~~~~~~~~~~

A prediction beat carries 32 pixels of each reference, an 8x4 region of the
superblock.

.. list-table::
   :header-rows: 1

   * - bits
     - reference
   * - 255:0
     - last
   * - 511:256
     - golden
   * - 767:512
     - altref

Within each 256-bit field, pixel ``(y, x)`` of the region (``y`` from 0 to 3,
``x`` from 0 to 7) is the unsigned byte at bits ``8 * (8y + x) + 7`` down to
``8 * (8y + x)``.

A depth is 128 beats. The superblock is cut into 64 blocks of 8x8, taken in
raster order, and each block is sent as its top half (rows 0 to 3) and then
its bottom half (rows 4 to 7). Beat ``b`` of a depth therefore covers block
``b div 2``, at block row ``(b div 2) div 8`` and block column
``(b div 2) mod 8``, and half ``b mod 2``. A superblock is depth 0 (one 64x64
node), depth 1 (four 32x32 nodes), depth 2 (sixteen 16x16 nodes) and depth 3
(sixty-four 8x8 nodes), in that order, 512 beats in all. Each depth carries
the prediction made with that depth's partition, so the same source pixel
appears once in every depth. The prediction stream has no framing signal. It
is framed by count, and superblock ``n`` of the prediction stream belongs to
superblock ``n`` of the source stream.

Source beats
~~~~~~~~~~~~

A source beat is one row of 8 pixels, pixel ``x`` in bits ``8x + 7`` down to
``8x``. The eight rows of each 8x8 block follow in order, with the blocks in
raster order, so that 512 beats make a superblock. Source beats ``4w`` to
``4w + 3`` therefore cover the same 8x4 region as prediction beat ``w`` of
every depth.

``src_header`` is driven on every source beat.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 6:0
     - ``column``
     - superblock column in the frame, 0 to 127
   * - 13:7
     - ``row``
     - superblock row in the frame, 0 to 127
   * - 16:14
     - ``segment``
     - segment of the superblock, selects its lambda
   * - 17
     - ``pass``
     - 0 for the lookahead pass, 1 for the final pass
   * - 18
     - ``frame_start``
     - the superblock is the first of a frame and pass
   * - 19
     - ``start``
     - 1 on the first beat of a superblock, 0 on the other 511
   * - 20
     - ``tile_left``
     - the superblock is the first column of a tile
   * - 31:21
     -
     - reserved, ignored

The header fields of the beat with ``start`` set apply to the whole
superblock. The other beats' fields are ignored, except ``start``.

Order of superblocks
~~~~~~~~~~~~~~~~~~~~

Superblocks of one frame and pass arrive in VP9 coding order: tile by tile,
and in raster order within each tile. The first superblock of a frame and
pass has ``frame_start`` set and is at row 0, column 0. All superblocks of
one frame and pass arrive before the next frame start, and a pass is a frame
of its own, so the lookahead and final passes of a frame never interleave.
The first superblock after ``rst_n`` must be a frame start.

A superblock's source should be offered ahead of its predictions. The block
can hold the source of at most two superblocks. It takes the source of
superblock ``n + 1`` from the moment that the depth-3 reads of superblock
``n - 1`` begin, and up to five beats of it earlier, into its input
registers. In flow-through that moment is one superblock and a quarter
ahead of superblock ``n + 1``'s predictions, and every further beat that
the ring holds unread brings it one beat closer. No read waits for the
source when the source is offered from that moment on without a gap, and
the latency figures below assume this.

Framing error
~~~~~~~~~~~~~

The unit counts source beats. A framing error is a beat with ``start`` set
at any count but 0, a beat with ``start`` clear at count 0, or a first
superblock after ``rst_n`` without ``frame_start``. On a framing error the
unit sets ``STATUS.FRAMING_ERROR``, takes the offending beat and discards it,
and holds both ``pred_ready`` and ``src_ready`` low from the fourth ``clk``
edge after that beat at the latest until ``rst_n``. Beats taken after the
offending beat are discarded, and a superblock that they complete is not
decided. Superblocks whose predictions and source were complete before the
error are decided and their records are sent. The unit does not resynchronize by
itself, because the prediction stream is framed by count alone and could
not be paired again with its source. Software recovers by reading the
status, asserting ``rst_n`` and restarting both streams at a frame start.

Decision records
~~~~~~~~~~~~~~~~

One 64-bit record is sent for each node, in the order in which the nodes
are decided: superblock by superblock, depth 0 to 3, and nodes of a depth in
raster order. Node ``i`` of depth ``d`` lies at node row ``i div 2^d`` and
node column ``i mod 2^d``.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 2:0
     - ``candidate``
     - the winner, coded as in the candidate table
   * - 4:3
     - ``depth``
     - 0 to 3
   * - 10:5
     - ``node``
     - node index within the depth
   * - 35:11
     - ``cost``
     - the winner's cost
   * - 42:36
     - ``column``
     - superblock column, from the header
   * - 49:43
     - ``row``
     - superblock row, from the header
   * - 50
     - ``pass``
     - from the header
   * - 53:51
     - ``segment``
     - from the header
   * - 54
     - ``frame_start``
     - from the header
   * - 63:55
     -
     - 0

Candidates
~~~~~~~~~~

The frame's sign biases select a fixed reference and two variable ones, as
in VP9: the reference whose bias differs from the other two is the fixed
reference, and the other two, in the order last, golden, altref, are
variable references 0 and 1. If all three biases are equal, compound
prediction is disabled.

.. list-table::
   :header-rows: 1

   * - code
     - candidate
     - prediction
   * - 0
     - last
     - last
   * - 1
     - golden
     - golden
   * - 2
     - altref
     - altref
   * - 3
     - compound 0
     - ``(f + v0 + 1) >> 1`` of the fixed and variable reference 0
   * - 4
     - compound 1
     - ``(f + v1 + 1) >> 1`` of the fixed and variable reference 1

.. list-table::
   :header-rows: 1

   * - last, golden, altref bias
     - fixed
     - variable 0
     - variable 1
   * - last equals golden, altref differs
     - altref
     - last
     - golden
   * - last equals altref, golden differs
     - golden
     - last
     - altref
   * - golden equals altref, last differs
     - last
     - golden
     - altref

Decision rule
-------------

The decision of every node is a pure function of the inputs and the
parameter set, so it can be computed by a reference model from the streams
alone.

Distortion
~~~~~~~~~~

For each candidate ``c`` and each 4x4 block of the node, the difference
``D = source - prediction`` (signed) is transformed as ``T = H D H``, with
the 4x4 Hadamard matrix ``H`` whose rows are (1, 1, 1, 1), (1, 1, -1, -1),
(1, -1, -1, 1) and (1, -1, 1, -1). The block's SATD is the sum of the 16
absolute values of ``T``, without scaling. The node's distortion
``satd[c]`` is the sum over its 4x4 blocks. A block's SATD is at most
16,320 and always even, because every coefficient of one transform has the
parity of the block's sum, so a 64x64 node is at most 4,177,920 (22 bits).

Rate
~~~~

The parameter set holds 20 probabilities, each the VP9 probability (1 to
255, in 256ths) that its bit is 0:

.. list-table::
   :header-rows: 1

   * - index
     - VP9 syntax element
     - bit value 1 means
   * - 0 to 4
     - ``comp_mode`` (comp_inter), by its context 0 to 4
     - compound
   * - 5 to 9
     - ``comp_ref``, by its context
     - variable reference 1
   * - 10 to 14
     - ``single_ref_p1``, by its context
     - golden or altref
   * - 15 to 19
     - ``single_ref_p2``, by its context
     - altref

The cost table maps a probability ``p`` to the cost of a 0 bit, ``T[p].zero``
(bits 15:0 of entry ``p``), and of a 1 bit, ``T[p].one`` (bits 31:16). At
a commit the 40 bit costs ``B[i][v]`` (index ``i``, bit value ``v``) are
looked up. For each superblock, each bit cost is scaled by the lambda of the
superblock's segment with the fixed-width product ``Q``:

.. code-block:: text

   Q(L, B) = sum over j = 1..15 of  B[j] ? (L >> (16 - j)) : 0
           + (popcount over j = 0..15 of (B[j] & L[15 - j]) + 4) >> 1

``L`` and ``B`` are 16 bits and ``Q`` is at most 65,529. The first sum
keeps the partial products of weight 2^16 and above of ``L * B``. The
second term is the compensation bias of a fixed-width multiplier after
Cho, Kim, Yoo and Chung, "Sign-Extension Overhead Reduction by
Propagated-Carry Selection", section III: the partial products of weight
2^15 are counted, and the constant 4 is the rounded expectation of the
lower columns (3.5 for uniform bits) plus the rounding half. ``Q - L * B /
65536`` lies between -5.5 - 2^-16 and +2, and ``Q(0, B)`` is 2, so a
zero lambda still charges 2 for each bit. The scaled costs are ``S[i][v] =
Q(lambda, B[i][v])``.

With contexts ``cm`` (comp_mode), ``cr`` (comp_ref), ``p1`` and ``p2`` for
the node, the rate of each candidate is:

.. list-table::
   :header-rows: 1

   * - candidate
     - rate, compound enabled
     - rate, compound disabled
   * - last
     - ``S[cm][0] + S[10+p1][0]``
     - ``S[10+p1][0]``
   * - golden
     - ``S[cm][0] + S[10+p1][1] + S[15+p2][0]``
     - ``S[10+p1][1] + S[15+p2][0]``
   * - altref
     - ``S[cm][0] + S[10+p1][1] + S[15+p2][1]``
     - ``S[10+p1][1] + S[15+p2][1]``
   * - compound 0
     - ``S[cm][1] + S[5+cr][0]``
     - not a candidate
   * - compound 1
     - ``S[cm][1] + S[5+cr][1]``
     - not a candidate

The cost of a candidate is ``satd[c] + rate[c]``, at most 25 bits. The
winner is the candidate with the least cost, and of equal costs the one
with the lowest code.

Neighbors
~~~~~~~~~

Each depth is decided as if the whole superblock were split at that depth,
so a node's neighbors are the nodes of the same depth above it and to its
left. A neighbor is described by its winner.

- Above: the node one row up in the same superblock. For the top row it is
  the bottom-row node, in the same column and depth, of the superblock
  above in the same pass, and it is unavailable when the superblock's
  ``row`` is 0.
- Left: the node one column to the left in the same superblock. For the
  left column it is the right-column node, in the same row and depth, of
  the previous superblock of the stream. It is unavailable when the
  superblock's ``column`` is 0 or ``tile_left`` is set, and for the first
  superblock after ``rst_n``.

VP9 makes the left neighbor unavailable at every tile's first column, and
an 8K frame has at least two tile columns, so the sender must set
``tile_left`` there.

Contexts
~~~~~~~~

The contexts follow the reference-frame context rules of the VP9 bitstream
specification for comp_mode, comp_ref, single_ref_p1 and single_ref_p2.
Every candidate is an inter block, so the rules for intra neighbors drop
out. In the rules below ``A`` is the above neighbor and ``L`` the left one.
A neighbor is single (code 0 to 2, reference ``ref``) or compound (code 3
or 4, references ``fixed`` and ``var``, its variable reference). ``has(X,
r)`` is true when ``X`` uses reference ``r``. ``F`` is the fixed reference
and ``V0`` and ``V1`` are the variable ones.

comp_mode:

.. code-block:: text

   both available:
     A and L single:       cm = (A.ref == F) xor (L.ref == F)
     A single, L compound: cm = 2 + (A.ref == F)
     L single, A compound: cm = 2 + (L.ref == F)
     both compound:        cm = 4
   one available (E):      cm = E single ? (E.ref == F) : 3
   none:                   cm = 1

comp_ref, with ``v(X) = X.ref`` for a single ``X`` and ``X.var`` for a
compound one:

.. code-block:: text

   both available:
     v(A) == v(L) == V1:          cr = 0
     else A and L single:         cr = ((v(A) == F and v(L) == V0) or
                                        (v(L) == F and v(A) == V0)) ? 4
                                      : v(A) == v(L) ? 3 : 1
     else one single (S), one compound (C):
                                  cr = (v(C) == V1 and v(S) != V1) ? 1
                                      : (v(S) == V1 and v(C) != V1) ? 2 : 4
     else both compound:          cr = v(A) == v(L) ? 4 : 2
   one available (E):             cr = E compound ? 4 * (v(E) != V1)
                                                  : 3 * (E.ref != V1)
   none:                          cr = 2

single_ref_p1:

.. code-block:: text

   both available:
     both compound:               p1 = 1 + (has(A, last) or has(L, last))
     one single (S), one compound (C):
                                  p1 = S.ref == last ? 3 + has(C, last)
                                                     : has(C, last)
     both single:                 p1 = 2 * (A.ref == last) + 2 * (L.ref == last)
   one available (E):             p1 = E single ? 4 * (E.ref == last)
                                                : 1 + has(E, last)
   none:                          p1 = 2

single_ref_p2:

.. code-block:: text

   both available:
     both compound:               p2 = A.code == L.code
                                       ? 3 * (has(A, golden) or has(L, golden)) : 2
     one single (S), one compound (C):
                                  p2 = S.ref == golden ? 3 + has(C, golden)
                                     : S.ref == altref ? has(C, golden)
                                     : 1 + 2 * has(C, golden)
     both single:
       A.ref == last and L.ref == last:  p2 = 3
       one of them last (other O):       p2 = 4 * (O.ref == golden)
       neither last:                     p2 = 2 * (A.ref == golden) + 2 * (L.ref == golden)
   one available (E):
     E single and E.ref == last:  p2 = 2
     E single:                    p2 = 4 * (E.ref == golden)
     E compound:                  p2 = 3 * has(E, golden)
   none:                          p2 = 2

Registers
---------

``reg_addr`` is a word address. Reads of unlisted addresses return 0, and
writes to them or to read-only fields are ignored. Bits outside the listed
fields read 0, and writes to them are ignored. Every field is reset by
``rst_n``, except the cost table, which is memory and keeps its contents.
``reg_rst_n`` resets no register.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - bits
     - access
     - reset
     - function
   * - 0x000
     - ``CONTROL``
     - 0 ``ARM``
     - read, write 1 to set
     - 0
     - the shadow set is complete and may be committed; cleared by the commit
   * - 0x001
     - ``STATUS``
     - 0 ``FRAMING_ERROR``, 1 ``ACTIVE_SET``
     - read
     - 0
     - framing error seen since ``rst_n``; index of the set last committed
       (set 0 is idle after ``rst_n``, so the first commit fills set 1)
   * - 0x002
     - ``SIGN_BIAS``
     - 2:0
     - read, write
     - 0
     - sign bias of last (bit 0), golden (bit 1) and altref (bit 2)
   * - 0x003
     - ``LEAD_LIMIT``
     - 9:0
     - read, write
     - 640
     - most prediction beats held in the ring that are not yet read
   * - 0x010 to 0x017
     - ``LAMBDA[s]``
     - 15:0
     - read, write
     - 0
     - lambda of segment ``s``, SATD per unit of bit cost with 16 fraction bits
   * - 0x020 to 0x033
     - ``PROB[i]``
     - 7:0
     - read, write
     - 0
     - probability ``i`` of the rate table
   * - 0x100 to 0x1FF
     - ``COST_TABLE[p]``
     - 31:0
     - read, write
     - memory
     - ``T[p].zero`` in bits 15:0 and ``T[p].one`` in bits 31:16

``SIGN_BIAS``, ``LAMBDA`` and ``PROB`` form the shadow set. ``LEAD_LIMIT``
acts at once. A value below 2 acts as 2. At ``SATD_PIXELS`` = 32 an odd
value from 3 to 127 must not be written. With the reset value the
prediction stream may fill the whole ring.

Register port protocol
~~~~~~~~~~~~~~~~~~~~~~

The port is a four-phase handshake in ``reg_clk``. The requester drives
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds
them until ``reg_ack`` is 1. The unit then holds ``reg_ack`` at 1, with
``reg_rdata`` valid for a read, until it sees ``reg_req`` at 0, and then
lowers ``reg_ack``. The next request may be raised once ``reg_ack`` is seen
at 0. The requester lowers ``reg_req`` within three ``reg_clk`` cycles of
seeing ``reg_ack`` at 1. ``reg_we``, ``reg_addr`` and ``reg_wdata`` are ignored while
``reg_req`` is 0 and during ``reg_rst_n``, and a read ignores ``reg_wdata``.
Every access is carried out in ``clk`` in one cycle, except a cost table
access during a conversion, which waits for it. An access takes
about 10 ``reg_clk`` cycles.

Frame parameters and commit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Software writes the next frame's shadow set and then sets ``ARM``. It must
not write the shadow set again until it has read ``ARM`` as 0. The unit
holds two active sets, and each superblock uses one of them. When a
frame-start superblock's header is taken, the unit waits until ``ARM`` is
1, until the last superblock that uses the idle set has been decided, and
until the frame-start superblock is the oldest one not yet released to its
reads, which can be before its predictions arrive. It then copies the
shadow set into the idle set in one cycle (the commit), clears ``ARM``,
and looks up the 40 bit costs of the new set in the cost
table, one probability a cycle. The lookup follows the commit at once, so a
cost-table write made after ``ARM`` has been read as 0 reaches only later
commits. The frame-start superblock and all that follow it use the new set.
Its first read waits for the commit, the lookup and the scaling of its
costs, about 70 cycles in all. Nothing is drained.

Outcomes where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - requests that meet
     - outcome
   * - a register write in the commit cycle
     - the copy takes the shadow set as it was before the write, and the write
       then lands in the shadow set; a write of ``ARM`` leaves it set
   * - a frame start taken while ``ARM`` is 0
     - the frame-start superblock and all later ones wait, and the commit
       takes place in the cycle after ``ARM`` is set
   * - a cost-table access from the port and a conversion
     - the conversion has priority, and the access is carried out entirely
       before or entirely after it; which one is free
   * - a read and a write of one ring bank in one cycle
     - never issued: the write goes first and the read waits one cycle
   * - a source write and a read of one source bank in one cycle
     - never issued: the read goes first and the write waits
   * - records under east backpressure
     - records wait in the record buffer, at most two superblocks; then the
       reads stop, the ring fills, and ``pred_ready`` and ``src_ready`` fall;
       no record is lost or reordered
   * - a write to ``LEAD_LIMIT`` while the ring holds more beats
     - no beat is lost; ``pred_ready`` stays low until the reads bring the
       ring below the new limit

Resets
------

Each clock domain has its own reset, asynchronous at its pin and
synchronized inside. A reset must be held for its minimum length, with its
clock running.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - every stream, the ring, the source buffers, the record buffer, all
       registers, both active sets and the ``clk`` side of the register port
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - the ``reg_clk`` side of the register port

Each reset passes a three-flop synchronizer, so it reaches the logic at
the third edge of its clock after the pin falls, and the outputs that the
logic drives are 0 from the fourth edge on. ``pred_ready``, ``src_ready``
and ``dec_valid`` are 0 from the fourth ``clk`` edge after ``rst_n`` falls
until at least the fourth edge after it rises, and ``reg_ack`` is 0 from
the fourth ``reg_clk`` edge after ``reg_rst_n`` falls. ``pred_ready`` and
``src_ready`` may be driven to 1 from the fourth edge after ``rst_n``
rises, so the first beat can be transferred at the fifth. Every superblock
in flight is discarded, including
beats taken in the cycles before the reset reached the logic, and both
streams must restart at a frame-start superblock. The first access to the
port may be made in the first cycle after either reset ends. It is
acknowledged once both domains are out of reset, and no earlier than 32
``clk`` cycles after ``rst_n`` ends. The ``clk`` side waits those cycles
before it takes a request, so that at power-up, with both resets asserted
together, the ``reg_clk`` side has left its unknown state first (its reset
reaches the logic within four ``reg_clk`` cycles, 16 ns, against the 20.6
ns of the wait).

``rst_n`` alone: a register request that the ``clk`` side has not carried
out when the reset reaches it stays waiting and is carried out after
``rst_n`` ends, on the reset registers. A request that the ``clk`` side
carried out before the reset reached it is not carried out again, however
long the requester holds ``reg_req``, and the reset clears its effect. It
is acknowledged all the same, and a read returns the value from before the
reset. The ``clk`` side keeps the record of a served request level through
``rst_n`` and clears it only when it sees the level fall. A cost-table
access is carried out in the table some cycles before the ``clk`` side
records it, so one that the reset meets in between is carried out once more
after the reset, with the same address and data. This leaves the table as
one access would. Which of the two outcomes an access meets depends on
where the reset falls in its transfer, so software repeats every access
that overlapped ``rst_n`` once ``rst_n`` has ended and ``reg_ack`` has
returned to 0.

``reg_rst_n`` alone: ``reg_ack`` is 0 from the reset until the port is
idle again. An access already handed to the ``clk`` side completes there
with the address and data that it was given, because those are held in
``clk`` registers, and the port refuses new requests until the ``clk``
side reports itself idle. A request that had not reached the ``clk`` side
is dropped. No access is applied with changed or cleared address or data.
A request that waited out ``rst_n`` and is cut by ``reg_rst_n`` before the
``clk`` side takes it is either carried out with its own fields or dropped.
The minimum length of ``reg_rst_n`` covers the synchronizers. At the stated
clocks it also outlasts the longest ``clk`` access (about 26 cycles, 17 ns,
for a table access behind a conversion). With a slower ``clk`` it does not,
and the idle report then keeps the port safe, within the clock ratios given
below.

Both together: the block starts as after power-up, except that the cost
table keeps its contents. The above line and the left-column store need no
reset, because the first superblock after ``rst_n`` is a frame start at row
0 and column 0, where both neighbors are unavailable. Entry 0 of the cost
table is looked up for a probability of 0, which is the reset value of every
``PROB`` register.

Clock ratio
~~~~~~~~~~~

``clk`` and ``reg_clk`` may stand at any phase to each other, and ``clk``
may be slower than ``reg_clk``, as it is during bring-up, in test and in
slower speed grades. The register port is specified for a ``clk`` frequency
from 0.4 to 6.4 times that of ``reg_clk``, which is 100 MHz to 1.6 GHz
against the stated 250 MHz. The minimum reset lengths above hold anywhere
in that range. Both ends are set by the synchronizers of the request,
acknowledge and busy levels, which pass a level in two edges of the
receiving clock, together with the resets.

.. list-table::
   :header-rows: 1

   * - end
     - limit
     - cause
   * - slow ``clk``
     - ``clk`` period at most 2.5 ``reg_clk`` periods
     - After ``reg_rst_n`` the ``reg_clk`` side reads the busy level to
       learn whether the ``clk`` side took the request that the reset cut.
       The ``clk`` side can still take it up to two ``clk`` periods after
       the reset lowered the request level, and its busy level must cross
       before the port leaves the reset. A minimum ``reg_rst_n`` leaves six
       ``reg_clk`` periods for that when its synchronizer sees the fall
       late and the rise early, so two ``clk`` periods must fit into six
       ``reg_clk`` periods. The limit keeps one ``reg_clk`` period of
       margin.
   * - fast ``clk``
     - ``reg_clk`` period at most 6.4 ``clk`` periods
     - The ``clk`` side takes no request for 32 cycles after ``rst_n``
       ends. This must outlast the ``reg_clk`` side's own reset at power-up
       (five ``reg_clk`` cycles at most, 32 ``clk`` cycles at the limit), so
       that no request is taken from its unknown state. An access that ``rst_n`` meets sets no limit, because
       the ``clk`` side's record of the served level outlasts the reset.

Over this range each minimum reset length, counted in its own clock, is
the following length in the other clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum
     - in the other clock, slow end
     - in the other clock, fast end
   * - ``rst_n``
     - 8 ``clk`` cycles
     - 20 ``reg_clk`` cycles
     - 1.25 ``reg_clk`` cycles
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - 3.2 ``clk`` cycles
     - 51 ``clk`` cycles

Below the range, a minimum ``reg_rst_n`` can end before the busy level of
an access that the ``clk`` side took as the reset arrived. The port then
takes the next request while the ``clk`` side still carries out the cut
access, and acknowledges it without carrying it out. A slower ``clk``
therefore needs ``reg_rst_n`` held for at least four ``clk`` cycles as well
as for its 8 ``reg_clk`` cycles.

Latency and throughput
----------------------

The latency of a depth is counted from the ``clk`` edge that transfers its
last prediction beat at the west pins to the edge that transfers its last
record at the east pins. It depends on ``h``, the number of prediction
beats that the ring holds unread just after that beat is written, the beat
itself included. While the reads keep pace with the writes and the records
take the bypass register of the record buffer, a depth takes 22 + ``h``
cycles at ``SATD_PIXELS`` = 32 and 22 plus twice ``h`` at 16.

In flow-through every beat is read in the cycle after its write and ``h``
is 1, so the latency is 23 cycles at ``SATD_PIXELS`` = 32 and 24 at 16,
within the 24-cycle limit. The block is in flow-through from ``rst_n`` on,
and stays so while no read of the ring waits as prediction beats are taken.
After such a wait it returns to flow-through once idle cycles of the
prediction stream have brought ``h`` back to 1.

The reads pause when the record buffer is full under east backpressure,
when a frame start's commit is not done because ``ARM`` was set late, and
when a source word has not been written. Each beat taken without a read in
the same cycle then raises ``h`` by one, up to the limit below. Once the
reads resume they keep pace with the writes, so ``h`` falls only in idle
cycles of the prediction stream, by one for each write cycle in which no
beat is taken (every cycle at 32 pixels and every other cycle at 16).

``pred_ready`` is 1 in a cycle only if the ring held fewer than
``LEAD_LIMIT`` unread beats at the edge that began it, a value below 2
acting as 2. With a sender that never leaves a write cycle idle, ``h``
therefore settles at ``LEAD_LIMIT`` - 1 at 32 pixels, where a read comes
with every write, and at ``LEAD_LIMIT`` at 16, where the reads fall between
the writes. It stops at 512 at 32 pixels and 513 at 16, so a
``LEAD_LIMIT`` of 513 or more, the reset value included, gives the figures
of 513. The first beat of a depth waits for a free slot, and a slot is
freed by the last read of its depth, so at most four depths are written
beyond the one being read.

At 32 pixels a read also waits a cycle when the write of the same cycle
goes to its bank, which raises an even ``h`` by one while the write and the
read are in one depth. A single idle cycle between beats therefore leaves
an odd ``h`` as it was, and two in a row lower it by two.

After a pause of the reads long enough to reach the limit, every later
depth takes the following number of cycles, until idle cycles of the
prediction stream lower ``h``.

.. list-table::
   :header-rows: 1

   * - ``LEAD_LIMIT``
     - ``SATD_PIXELS`` = 32
     - ``SATD_PIXELS`` = 16
   * - 2 or less
     - 23
     - 26
   * - 3
     - not allowed
     - 28
   * - 4
     - 25
     - 30
   * - 6
     - 27
     - 34
   * - 8
     - 29
     - 38
   * - 16
     - 37
     - 54
   * - 32
     - 53
     - 86
   * - 48
     - 69
     - 118
   * - 112
     - 133
     - 246
   * - 640 (reset value)
     - 534
     - 1,048

After a pause only a ``LEAD_LIMIT`` of 2 or less keeps the latency within
24 cycles at 32 pixels, and no value keeps it there at 16.

A superblock takes 512 cycles at ``SATD_PIXELS`` = 32, and 1,024 at 16,
where ``pred_ready`` admits a beat every other cycle. A record that passes
through the record memory instead of its bypass register takes at least two
cycles more. While records keep arriving for the memory that is being read,
the backlog drains at one record every two cycles, because the writes take
every other cycle.

``reg_rdata`` is defined only for reads, and ``dec_data`` only while
``dec_valid`` is 1. Neither has a reset, so both are unknown in four-state
simulation until first loaded. The control outputs, which are never unknown
after the resets, are ``pred_ready``, ``src_ready``, ``dec_valid``,
``reg_ack`` and ``scan_out``.
