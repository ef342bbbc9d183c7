Design review
=============

The plan was reviewed against the requirements by readers who had no part in
it, in three rounds. The first round read ordinary operation, limits and
errors, and the budgets. The second read the plan's neighbor rule, framing
recovery and register-port reset. The third read the change that moved the
ring's bus stations to every two columns (rows S4 to S14), from the
requirements, the plan and the interface document alone. Each row gives the failing case that was
shown, its severity, the fix now in the specification, and the test or run
that covers it. The last column names the bench run (``+test=NAME``) or the
run record in ``runs/``. Each case of the second round is also planted as the
plan first had it, from a patch in ``tests/faults/``, and the sign-off's
faults check requires the named run to fail on it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A frame start drained the pipeline (about 16 cycles), copied the
       shadow set and made 20 table reads before the new frame's first read,
       about 38 cycles. Predictions keep arriving, so every depth of the
       following superblocks had a latency near 59 cycles and never
       recovered at full rate.
     - high
     - Two active sets, each superblock carrying its set. The commit and the
       lookup run into the idle set when the frame-start header is taken,
       about one superblock ahead of its reads. Nothing is drained.
     - ``frames``: full rate across several frame starts, every depth's
       latency checked against 24
   * - R2
     - The source double buffer had no slack. Superblock ``n + 1``'s 512
       source beats had to arrive between the last read of ``n - 1`` and the
       first read of ``n + 1``, exactly 512 cycles, so each register in that
       loop cost a cycle and the latency passed 24 by the fifth superblock.
     - high
     - The fill of ``n + 1`` starts when the depth-3 reads of ``n - 1``
       begin, 128 cycles of slack. Each read waits only for its own source
       word, and the source is sent ahead of its predictions.
     - ``workload``: 16 or more superblocks at full rate, ``latency_cycles``
       at most 24 and ``superblock_cycles`` at most 527
   * - R3
     - Nothing paced the prediction stream at ``SATD_PIXELS`` = 16. The ring
       was written at one beat a cycle and read at half that, a read met a
       write in the same bank, and the latency grew past 1,000 cycles.
     - medium
     - At 16, ``pred_ready`` admits a beat every other cycle, writes and
       reads on alternate cycles. ``LEAD_LIMIT`` bounds the lead of the
       writes. The latency figure is stated for flow-through.
     - the simulation at ``SATD_PIXELS`` = 16 (``make sim16``)
   * - R4
     - The sizing rule allowed widths such as 24 or 28, which the
       fixed-latency pipeline can't schedule, and a width chosen after the
       outline can leave the utilization under 62%.
     - medium
     - ``SATD_PIXELS`` is 16 or 32, chosen as the value nearest 82,000
       cells, and the outline is sized from the synthesis at that value.
     - first-synthesis record in ``runs/``
   * - R5
     - The header of superblock ``n + 1`` was taken while ``n - 1``'s bottom
       row was still to be written into the above line at its column.
     - low
     - Header fields travel with the superblock tag and are written into
       every record, and the above line is written from the decided nodes.
     - ``golden``: column, row and pass of every record of back-to-back
       superblocks against the reference model
   * - R6
     - The commit had no handshake with software. Under long backpressure
       software could write the next frame's set before the commit, which
       then mixed two frames' values.
     - high
     - The arm bit: software sets it after its last write, the commit waits
       for it and clears it, and software reads it before writing the next
       set.
     - ``commit``: the next set written during a frame, and a frame start
       ahead of the arm bit
   * - R7
     - A core reset alone in mid-superblock, or one miscounted beat,
       misframed both west streams for good, and a header taken from a
       mid-superblock beat could raise a false frame start.
     - medium
     - After ``rst_n`` both streams restart at a frame-start superblock and
       all in flight is discarded. The header is driven on every source beat
       with a start bit. Ready is low throughout reset. Framing errors are
       covered by S2.
     - ``reset_core``, ``framing``
   * - R8
     - Stations at x = 150 and 290 um fell inside macros. Moved to the
       nearest channels, one hop crossed four macros, about 165 um against
       the 160 um limit.
     - high
     - Stations in channels 2, 4, 6 and 8 and at the row end, two macros a
       hop (about 91 um). The first fix, stations in channels 3, 6 and 9
       three macros a hop (about 132 um), still left 4,600 routed hops over
       160 um in the bus-hop check of run 013, the longest 418.1 um between
       stations. The east pin register now stands at edge 23 of the
       24-cycle budget, edge 24 at ``SATD_PIXELS`` = 16.
     - bus-hop check on the placed and routed layout: missed with three
       macros a hop in runs 007 to 013 and listed as such, not yet run with
       two; run 006 for the bit-slice trials; ``workload`` and the
       simulation at 16 pixels for the latency
   * - R9
     - An 8 um channel could not hold a station: about 285 um2 of flops,
       AND-OR cells and drivers in 374 um2, in a channel that must also
       escape 521 M4 pins.
     - high
     - The station channels are 16 um wide. With four of them a row is
       444.5 um long, within the 475.2 um core.
     - placement density and congestion map of the first placed run (run
       002), and global route of every later run
   * - R10
     - Over a ring row only M6 runs east to west, 731 tracks, and the buses
       need about 540. Via stacks onto every M4 rail of the macros would
       remove 122 tracks.
     - medium
     - The grid's via stacks land on every fourth rail pair only.
     - global-route congestion map over the rows, runs 005 to 010 (run 009
       for fewer stacks in the channels)
   * - R11
     - The SRAM clock lead was set at the slow corner. 60 ps there shrinks
       to about 33 ps at FF, against the macros' 50 ps hold (55 ps derated)
       and 8 ps uncertainty, so hold failed on about 9,000 macro inputs.
     - medium
     - The lead is at least 45 ps at FF (about 80 ps at SS), and the flops
       that drive macro inputs are RVT.
     - hold at FF at the macro inputs, and the hold-buffer count, in the
       clock-tree runs 005 and 010 (56 to 77 buffers at macro inputs after
       the tree) and the sign-off of runs 007, 010 and 012
   * - S1
     - The left neighbor was made unavailable only outside the frame. VP9
       also makes it unavailable at a tile's first column, and an 8K frame
       (120 superblocks) has at least two tile columns. At column 60 the
       unit took the previous superblock's right column, so contexts, rates
       and possibly winners were wrong, and the recurrence carried the
       error on. A model written from the plan made the same error.
     - high
     - The header carries ``tile_left``. With it set, the left neighbor of
       the superblock's first column is unavailable.
     - ``tiles``: small frames in two and three tile columns, and two
       superblock rows of a 7680-wide frame in two tile columns (the second
       from column 60 by the VP9 tile-offset rule), where a left neighbor
       taken at column 60 would change records; frame b of the golden case
       (``tile_left`` at column 1); fault ``tile_left_ignored``
   * - S2
     - Recovery from a source framing error hung or misaligned the streams
       for good. With 511 source beats followed by a start bit, dropping the
       partial superblock paired predictions ``n`` with source ``n + 1``,
       and keeping it left a word that is never written, so its read waited
       forever.
     - high
     - On a framing error the unit sets the status bit and holds
       ``pred_ready`` and ``src_ready`` low until ``rst_n``, which restarts
       both streams at a frame start. It no longer resynchronizes by itself.
     - ``framing``: 511 source beats with complete predictions and then a
       start bit, a short superblock, a missing start bit and a first
       superblock without a frame start, each followed by ``rst_n`` and
       recovery; fault ``framing_no_hold``
   * - S3
     - A reset of the register port's domain alone could corrupt a waiting
       table write. The write waits in ``clk`` during a conversion, its
       address and data still in ``reg_clk`` flops, and ``reg_rst_n``
       cleared them while the synchronizer still showed the request. The
       reset's effect and the minimum lengths were not defined.
     - medium
     - The ``clk`` side copies address, data and direction into its own
       registers in the cycle that it sees the request. The ``reg_clk``
       fields have no reset. The ``reg_clk`` side accepts a new request only
       when the ``clk`` side reports itself idle through a synchronized busy
       level. Both resets have a stated minimum length.
     - ``reset_transfer``: a reset of each domain in each cycle of a
       transfer, and ``reg_rst_n`` at each ``reg_clk`` edge over a table
       write held by a conversion, with a write in the first cycle after
       the reset and a read-back of the whole table; fault
       ``register_fields_reset``, which the bench did not catch before
       that sweep. ``slow_clock``: ``clk`` at 10 ns against the 4 ns
       ``reg_clk``, where a ``clk`` access outlasts a minimum ``reg_rst_n``
       and the idle report decides; fault ``busy_level_ignored`` (mutant 25
       caught, mutant 105 survives as argued in ``doc/plan.rst``)
   * - S4
     - Stations two macros apart do not bring the hops within 160 um by
       themselves. Bit ``i`` at opposite corners of the channel 2 and
       channel 4 boxes is 106.5 + 46.8 = 153.3 um apart before any repair
       or routing, and run 013's hops were up to 286 um longer than their
       stations' spacing.
     - high
     - Every write and read register of a ring bus stands at its bit's
       height in each station and in the row end, the AND-OR cells of each
       read chain at the same height, and the gaps between ring rows hold
       no cells, so a repeater lands in a channel at its own height.
     - bus-hop check on the placed and routed layout of run 016
   * - S5
     - The hops after the ring were not budgeted. The row end of the top
       row stands 98 to 196 um from the first drop station, and one more
       station would put the east pin register past edge 24 at
       ``SATD_PIXELS`` = 16.
     - high
     - No station is added. The row-end registers stand at their bits'
       heights, and the drop and source hops are measured and listed where
       they miss.
     - bus-hop check of run 016, hops by class
   * - S6
     - The hop from the last station to the row end is 74.5 to 125.5 um
       across, up to 172 um with the height of the row.
     - medium
     - The row-end registers stand at their bits' heights in the west half
       of the east strip.
     - bus-hop check of run 016
   * - S7
     - One west copy of the command registers drives station 2 of all three
       rows, about 160 um from the golden row to the top row's station.
     - medium
     - The copy stands in channel 1 of the golden row, about 55 um across
       and at most 96 um up or down from station 2 of each row.
     - bus-hop check of run 016 (hops from ``u_ring_west``), setup at SS
   * - S8
     - The source read waits one edge more, so a source write issued one
       cycle after the read of the old word could reach the macro first.
     - medium
     - The read history in ``ingress``, which holds a source write back
       until the reads ahead of it have reached the macros, grew from three
       stages to four.
     - ``workload`` and every bench run with stalls; fault
       ``read_history_short`` (three stages), on which 10 of the 11 runs
       failed
   * - S9
     - The latency figure was not defined as a count, so a bench that
       counts both end cycles reads one more.
     - medium
     - The interface document counts it from the west transfer edge to the
       east transfer edge: 23 cycles at 32 pixels, 24 at 16.
     - ``workload`` (``latency_cycles``), ``scripts/sim16.sh``
   * - S10
     - A record that goes through the record memory takes two cycles more,
       and after east backpressure records keep going through it while
       ``dec_ready`` is 1.
     - low
     - The 24-cycle figure is stated for flow-through, with the records in
       the bypass register.
     - ``backpressure``, which checks order and completeness; the latency
       check is off during backpressure
   * - S11
     - About 1,626 more scan flops, about 590 um2, go into the outline that
       is fixed since RTL freeze.
     - medium
     - The floorplan keeps the frozen core of 475.20 x 237.60 um. The
       starting utilization of the new netlist in it is 63.1%, against the
       62 +/- 1 of the floorplan check, and stands listed.
     - floorplan check of run 016
   * - S12
     - The RTL freeze section still said the hops are mended in the
       floorplan and that ``rtl/`` had not changed, while coverage, mutants
       and faults were run on the old RTL.
     - medium
     - The section names the change and its reason. Coverage, mutants and
       the faults check run again on the new RTL.
     - sign-off bench, coverage, mutants and faults checks of run 016
   * - S13
     - The plan cited a run record that did not exist.
     - medium
     - Runs 014 and 016 are recorded in ``runs/``.
     - ``runs/README.rst``
   * - S14
     - The plan gave a depth-2 node row's nodes as eight cycles apart. They
       complete four cycles apart at 32 pixels.
     - low
     - Corrected to two, four and eight cycles for depths 3, 2 and 1,
       doubled at 16.
     - ``workload`` and ``golden``, which check every record
