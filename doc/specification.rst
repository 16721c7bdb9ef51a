Specification
=============

Merlot-AOI checks conductor rules on a binarized substrate image. The top,
``merlot_aoi``, receives the image as rows of 512 pixels on a 64-bit
AXI4-Stream, cuts every row into eight overlapping strips of 80 columns and
hands one strip to each of eight identical tiles (``thin_tile``). A tile thins
its strip to a skeleton with a chain of raster-order thinning stages,
classifies the skeleton and queues 48-bit defect records. The top merges the
eight record queues round-robin onto a second 64-bit AXI4-Stream.

The block is built in ASAP7 for a core clock of 1,125 MHz (888.9 ps) at the
slow corner (SS, 0.63 V, 100 C). It is logic only. Every storage element is a
flip-flop, and no SRAM or other macro is used apart from the hardened tile.
The ports, the stream formats and the exact image processing rules are given
in the interface specification, which the reference model and the testbench
follow.

Levels
------

The tile is hardened once and placed eight times. The top is hardened with
the eight tiles as macros.

=========  ================  ============================  ===========  ===========
Level      Module            Instances                     Cells        Registers
=========  ================  ============================  ===========  ===========
tile       ``thin_tile``     ``g_strip[0].u_tile`` to      8,553 each   3,200 each
                             ``g_strip[7].u_tile``
top        ``merlot_aoi``    one                           8,353 own    3,094 own
block      all               one top, eight tiles          76,777       28,694
=========  ================  ============================  ===========  ===========

The counts are those of synthesis at the slow corner, at release 1.0. The
run record Stage count gives the first synthesis, in which the top had 8,582
cells and 3,244 registers. The 150 registers that went are bits 47:42 of the
merge's relay entries, waiting slots and output record, which the merge no
longer stores since the tiles tie that reserved field low (commit 3063a2a, run
record The top's register count at synthesis). The plan estimated 28,000 cells a
tile and 11,000 in the top. The tile comes to about 30% of its estimate because
each thinning stage reads its updated row above from the next unit's input line
instead of keeping its own output history, and each line stores a code in as
few bits as its pass needs (1 to 3 instead of 4). No function was cut and
nothing was padded.

After layout the tile has 10,344 cells and the top 15,075 cells of its own,
with the scan flip-flops and the buffers that the flow adds (release 1.0, flow
summary in runs/). Release 1.1's ECO adds 101 cells to the tile. In release
1.4 synthesis gives the top 11,310 cells and 3,238 registers, the 144 more
being the subtree term registers, and the top has 18,785 cells after layout
(run signoff-39). The row slot has since lost its term register of subtree 8,
which was always loaded with zero. In release 1.6 the record merge gains its
skid register and its kept bus, and synthesis of commit 334ecf9 gives the top
11,698 cells and 3,276 registers. Release 1.8 adds each waiting slot's fill
request register (8) and 13 clock gates, and synthesis of commit 1e1a87f
gives the top 11,345 cells and 3,284 registers (run signoff-55); the gates
replaced the hold multiplexers of 470 registers. Release 1.9 removes the fill
request registers, and synthesis of commit 7681e11 gives the top 11,337 cells
and 3,276 registers (run signoff-58).

Tile size
---------

The tile parameter ``STAGES`` sets the number of thinning stages and with it
most of the tile's area. It is 7.

======  =======  =========  ======================================
STAGES  Cells    Registers  Outcome
======  =======  =========  ======================================
6       7,864    2,761
7       8,553    3,200      chosen
8       8,912    3,472      excluded by the halo
======  =======  =========  ======================================

The figures are from the run record Stage count from the first synthesis. The
plan asked for, within 6 to 8, the value whose tile comes nearest 28,000 cells.
All three are far below that, and 8 would come nearest, but eight passes use up
the halo of 8 columns on each side of a strip.

Pixels outside the strip read as background, so a conductor that crosses a
strip boundary has an artificial end at strip column 0 or 79. Each pass peels
one column off such an end for as long as the conductor is still being
thinned. A horizontal conductor 16 pixels wide is still thinned in pass 8, and
after it the skeleton ends at strip columns 8 and 71. These are center columns,
so eight stages give a false endpoint at every strip seam. With seven stages
the end stops at column 7 at the latest, and one halo column remains for the
classifier's 3 x 3 window. The reference model shows the failure with
``STAGES`` at 8, and the seam case of the bench run widths covers the chosen
value.

With all seven passes enabled, conductors up to 15 pixels wide (2 x 7 + 1)
thin to a line one pixel wide, and wider copper is reported as plane.

Data flow in a tile
-------------------

=========================  ===================  ===================================  ============
Instance                   Module               Function                             Registers
=========================  ===================  ===================================  ============
``u_ctrl``                 ``tile_ctrl``        input register, beat and row         106
                                                counters, row flag history, flags
                                                of each unit's current row, frame
                                                copy of ``cfg_*``, frame parity,
                                                end-of-frame information,
                                                ``advance``
``g_stage[s].u_stage``     ``thin_stage``       thinning pass ``s`` (1 to 7) at 4    92, 176, 180,
                                                pixels per beat, input line of 21    264, 264, 264,
                                                beats (6 tap positions and a ring    268
                                                of 15 words)
``u_classify``             ``skel_classify``    input line of 42 beats (12 tap       858
                                                positions and two rings of 15
                                                words), 3 x 3 window, point
                                                classes, run tracking, 8
                                                candidate slots
``u_queue``                ``defect_queue``     16 entries of 42 bits, each behind   728
                                                its own clock gate, up to 8 writes
                                                per advance, registered output on
                                                ``rec_*``
``u_ring_index``           ``ring_index``       write index of the rings, one        4
                                                clock gate per word index
``u_clock_gate``           ``clock_gate``       root clock gate                      0
=========================  ===================  ===================================  ============

The register counts are those of the tile's synthesis at ``STAGES`` 7, 3,204
in all.

A beat of four pixel codes moves through every stage and the classifier in
lockstep in a cycle where ``advance`` is high. ``advance`` is high when the
input register holds a beat and the queue has at least 8 of its 16 entries
free. It is computed from registers only. A pixel produces at most one point
record and one run record, so a beat produces at most eight, and a full queue
stalls the strip rather than losing a record. ``strip_ready`` is high while the
input register is free or is being emptied, and it has no path from
``strip_valid``.

Stage ``s`` applies one pass of Hilditch's sequential thinning. A stage above
the configured pass count passes the codes through at the same latency. Its
input line holds 21 beats, one strip row and one beat, so the pixel being
decided and its row below are both in the line. A pass-start code entering
stage ``s`` is 0, 15 or a pass number below ``s``, and the line stores it in as
few bits as that takes: 1 bit in stage 1, 2 bits in stages 2 and 3 and 3 bits
in stages 4 to 7, with 15 stored as all ones. Every second position of the line
holds the complement of its code, because the kit's flip-flops have only an
inverted output and the line then chains without inverters.

Only some positions of a line are read: 1, 2 and 18 to 21 in a stage, and 1, 2,
18 to 22 and 40 to 42 in the classifier. These positions are registers that
shift on every advance. The positions between them are rings of 15 words that
are written once in 15 advances: positions 3 to 17 in every stage and in the
classifier, and 25 to 39 in the classifier, which keeps positions 23 and 24 as
registers so that both its rings have 15 words. A ring is written at the write
index with the register before it (position 2 or 24) and read at the same index,
before the write, into the register after it (position 18 or 40), so it delays
a code by exactly 15 advances, as the shifting positions did. Both ends of every
ring are even positions, so a ring stores codes as the line holds them there.

``ring_index`` holds one write index for all nine rings of the tile, a binary
count from 0 to 14 that is reset and moves on ``advance`` only, and decodes it
into one select line per word. Word ``w`` of every ring is clocked through the
gate of word index ``w``, which opens when the index is ``w`` and ``advance``
is high, and the read is an AND-OR of the words with the select lines. Because
the index moves only on advance, the rings and the registers behave as the
shifting line in every stall, truncated frame and flush row.

While reset is asserted the root gate is open, so the tap registers shift while
the rings hold and the index returns to 0. After a reset in the middle of a
frame the taps therefore read other stale codes than a shifting line would for
up to 22 advances. The first-row and edge masks hide them, as they hide the
stale codes of a shifting line, so the function at the ports is unchanged.

A stage keeps no copy of its own output. It reads the updated row above, which
is its own output of one row earlier, from the next unit's input line through a
tap of 6 pixels (columns ``4g - 1`` to ``4g + 4``). The last stage reads it
from the classifier's line.

The four pixels of a beat depend on each other through the updated west
neighbor. This chain must complete in one cycle and cannot be pipelined,
because pixel 0 of the next beat needs the result of pixel 3. Each pixel's
decision is therefore computed both for a removed and for a kept west
neighbor, and a chain of four 2-to-1 multiplexers selects the results in turn.

The classifier works on the codes after the last stage and holds two strip rows
and two beats of 4-bit codes. To close a run at pixel 3 of a beat it also
classifies the next column, from a window of columns ``4g - 1`` to ``4g + 5``
over three rows. It classifies columns ``4g`` to ``4g + 4`` and fills 8
candidate slots for the center columns of image rows, in the order pixel 0
point, pixel 0 run, pixel 1 point and so on. The queue writes the valid ones in
that order at the prefix count of the slots before them. The end-of-frame
record is produced when the classifier reaches the first flush row after the
frame, and it is the only candidate of that beat.

A queue entry holds 42 bits, because the 6 reserved bits of a record are always
zero and are not stored. The row number and the frame parity are shared by the
records of a beat and are written beside each entry's 25 record bits. Each
entry has its own clock gate, enabled by that entry's write, so an entry is
clocked only when a record is written into it and needs no hold multiplexer. The
output register loads from the entries only, so a record that enters an empty
queue is shown on ``rec_*`` one cycle after it is written.

``tile_ctrl`` keeps a short history of row flags. Each unit sees the beat that
entered a fixed number of beats earlier (22 per stage, 21 to the classifier's
center), and its first-row and strip-edge flags are taken from that history at
its own lag and registered.

Only control state is reset, the ring index included. Line buffers, ring words
and queue entries are not reset and are qualified by their valid state before
they reach a port.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Path
     - Latency
   * - ``thin_stage``, input to output register
     - 22 beats (21 to the center, then the output register)
   * - ``skel_classify``, input to candidate register
     - 23 beats (21 to the center, then two registers)
   * - tile input register to queue write
     - 22 x ``STAGES`` + 23 = 177 beats
   * - queue write to ``rec_valid``
     - 1 cycle

Beats count advances. A stalled tile holds every unit with its beat.

Data flow at the top
--------------------

=========================  ===================  ===================================  ============
Instance                   Module               Function                             Registers
=========================  ===================  ===================================  ============
``u_reset_sync``           ``reset_sync``       two-flop synchronizer, one           10
                                                registered reset per tile
``u_ingest``               ``axis_ingest``      two-entry skid buffer on             164
                                                ``s_axis``, packet start tracking,
                                                ``tuser`` decode, row length check,
                                                short and long row counts, frame
                                                open state, discard of rows
                                                outside a frame
``u_cfg_regs``             ``cfg_regs``         configuration packet check, shadow   142
                                                configuration, copy for the frame
                                                being filled
``u_row_assembler``        ``row_assembler``    fill slot and read slot of 512       1,235
                                                pixels, each with its row tags, the
                                                read slot also with its frame's
                                                configuration and each feeder's
                                                subtree terms
``g_strip[k].u_feeder``    ``strip_feeder``     strip of tile ``k`` (0 to 7) at 4    72 each
                                                pixels a cycle, 20 beats a row,
                                                flush rows, pin registers toward
                                                the tile
``u_record_merge``         ``record_merge``     four record groups, round-robin      1,149
                                                arbiter, ``m_axis`` output and skid
                                                registers
``g_column[k].u_column``   ``record_column``    record group of tiles ``k`` and      262 each
                                                ``k + 4``: per tile a two-entry
                                                relay and a waiting slot, the
                                                column's select onto the record
                                                bus
=========================  ===================  ===================================  ============

The register counts are those of the top's synthesis at commit 334ecf9, and
``u_record_merge`` counts its groups.
``clock_gate`` wraps the kit's integrated clock gate (``ICGx2_ASAP7_75t_R``)
and is used at both levels.

Row slots
~~~~~~~~~

A row arrives in 8 beats and is written into the fill slot. A full fill slot
is copied whole into the read slot with its tags, in the cycle the last feeder
finishes the row in the read slot, or at once if the read slot is empty. Every
feeder reads the read slot through its own 128-to-1 group multiplexer, and the
slot is released when all eight feeders have sent its row. The feeders
therefore advance row by row together, and a tile that stalls holds the other
feeders at the next row boundary. One slot read by every feeder saves about
5,700 cells against two slots that every feeder reads.

The tiles need 20 cycles to take a row, so ``s_axis_tready`` is high for 8
cycles in 20 in steady state.

Beat ``g`` of feeder ``k`` holds image columns ``4 * offset[k] - 8 + 4g`` to
``4 * offset[k] - 5 + 4g``, with background outside the image. The offsets are
in units of 4 columns, so the multiplexer selects one 4-pixel group per cycle,
with the feeder's own counter as its select.

The select is an 8-bit index into the padded slot of 256 groups, in which
indices 2 to 129 are the image's 128 groups and every other index reads zero.
The multiplexer (``group_select``) is a tree of 2-to-1 selections on that
index: bit 0 chooses between neighbouring groups at the leaves, and bit ``l``
between the two halves at level ``l + 1``. Each node is a kept net, so that
synthesis builds it as a selection on one select bit and keeps no decoded
group enable, whose wires across the spine overflowed the global route in
releases 1.0 to 1.2.

Since release 1.4 the tree is cut at level 4 (``SPLIT``). Below the cut it is
made of 16 subtrees of 16 groups, of which subtrees 0 to 8 hold image groups.
Each of these nine reads index bits 0 to 3 through its own gated selects, the
bits ANDed with the subtree's term, which is true when index bits 7 to 4 equal
the subtree's number. The complement pin of each node in the subtree takes the
inverse of the gated select. A subtree that is not indexed therefore holds its
select pins and nodes still, and only the indexed subtree and one path above
it switch at a beat. The seven pad subtrees fold to zero and have no term. The
levels above the cut read index bits 4 to 7 directly, as before. Terms, gated
selects and their complements are kept nets.

The terms are registered, so that only the choice of the row's own vector and
the gating gate lie between a register and the leaves:

=====================  ====================  ===============================  ===========
Register               Instance              Loaded                           Bits
=====================  ====================  ===============================  ===========
``terms_n``            ``u_row_assembler``   with ``offset_n``, when a row    8 a feeder,
                                             is copied into the read slot,    stored
                                             with the terms of subtrees 0     inverted
                                             to 7 for the feeder's first
                                             index ``{0, offset}``
``position_terms``     ``g_strip[k].         with ``position``, at every      9
                       u_feeder``            loaded beat, with the terms of
                                             ``select + 1``
=====================  ====================  ===============================  ===========

A feeder takes the read slot's vector at a row boundary and its own vector at
every other beat, exactly as it takes ``read_offset`` and ``position`` for the
index. Both registers are loaded in every cycle in which their index register
is, reset included, so a term vector always belongs to the index beside it.
A row's first index is at most 127 and never falls in subtree 8, so the slot
registers only the terms of the ``128 >> SPLIT`` subtrees below it and gives
the feeders a constant zero as the term of subtree 8. Release 1.4 registered
that term as well, loaded with zero. The terms affect only which subtrees
switch: every port sequence of the top equals release 1.3's and release 1.4's,
cycle by cycle, from the first reset cycle on.

Configuration copies
~~~~~~~~~~~~~~~~~~~~

Configuration applies from the frame that follows its packet. Each row carries
its own frame's configuration, through the copies below.

==========  =====================  ============================  ===========================
Copy        Instance               Loaded                        Read by
==========  =====================  ============================  ===========================
shadow      ``u_cfg_regs``         last beat of a valid packet   the frame copy
frame       ``u_cfg_regs``         a frame's first row enters    the read slot, with every
                                   the fill slot                 row of that frame
row         ``u_row_assembler``    the row is copied into the    the feeders, for the
                                   read slot                     offset and ``cfg_*``
tile        ``u_ctrl`` of each     beat 0 of a row with          the tile's stages and
            tile                   ``strip_sof``                 classifier
==========  =====================  ============================  ===========================

A feeder takes its offset from the read slot and sends ``cfg_*`` from it with
every row. Rows of an earlier frame that are still in flight keep their
configuration. This takes the place of the two configuration banks of the
plan and covers the same case (design review, DR-2 and DR-20).

From release 1.1 the classifier also reads the tile's copy of ``pass_count``
into bits 39:36 of the end-of-frame record. The record is written into the
queue 177 advances after beat 0 of the frame's end-of-frame flush row is taken
in, and the next frame's first row can be taken in no earlier than 200 beats
after it, behind the ``STAGES + 3`` flush rows of 20 beats. The input register
takes a beat only once the one before it has advanced, so a stall of the queue
or of ``m_axis`` holds both counts alike, and the record always carries its
own frame's value, 22 advances before the reload (design review, DR-31).

Flush rows
~~~~~~~~~~

After the last row of a frame the feeders send ``STAGES + 3`` flush rows, the
first of them with ``strip_eof`` and the frame's truncated flag and row counts,
before any row of the next frame. The last row is the end-of-frame row or, for
a frame truncated by a new start of frame, the row before it. Flush rows hold
no pixels and take no row slot. Each feeder sequences them from the read slot's
tags. They carry the frame's last row through every stage and the classifier,
and two frames are never in a tile's pipeline together.

Registers and latency
~~~~~~~~~~~~~~~~~~~~~

A signal that crosses more than 100 um of the spine has a register at each end,
and a skid register where it is part of a handshake. Several registers at the
top store complemented values (the fill and read slots, the feeders' pin
registers and the ``m_axis`` output register), so that the inverted-output
flip-flops of the kit drive their loads without inverters.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Event
     - Result
   * - first beat of a row taken on ``s_axis`` at edge ``e``, with the row's
       beats back to back and the read slot free
     - strip beat 0 at the tile pins after edge ``e + 10``
   * - record taken from a tile at edge ``r``
     - ``m_axis_tvalid`` after edge ``r + 2`` at the earliest

Record merge and the bounded wait
---------------------------------

The merge is split by tile column. Tiles ``k`` and ``k + 4`` face each other
across the spine, and their record pins lie over the same 22 um of x. Each
column has a record group (``record_column``) beside those pins. It holds each
of its tiles' relay of two entries, which holds only that tile's records in
order, and each tile's waiting slot, which takes the relay's oldest record.
The arbiter sits at the east end. It reads the eight waiting flags and sends
each column the picks and grants of its own tiles. The column that holds the
picked slot puts its record onto the record bus, a 42-bit OR that starts at
column 0 and ends in the ``m_axis`` output register at the east end. The pick
depends on registers only (the waiting flags, the priority state and the
skid register's state).

The arbiter grants one full slot per cycle while the skid register is empty.
After it grants tile ``i`` the
priority passes to tiles ``i + 1``, ``i + 2`` and so on, modulo 8. A granted record goes into the output register when that
register is empty or sends in the same cycle, and otherwise into the skid
register. The skid register then stops the grants until the output register
has taken its record. The grants depend on registers only. ``m_axis_tready``
reaches these two registers and their clock gates, and the slots' flags and
relays through the fill rule below.

==================  ========  ======================================================
Register            Bits      Held
==================  ========  ======================================================
relay entry         42        two per tile, in the tile's group
relay state         4         entry flags and pointers, per tile
waiting slot        42 + 1    per tile, in the tile's group, with its flag
priority            8         east end, tiles after the last grant
output register     46 + 1    east end, record, tile index and last, stored
                              inverted, with ``m_axis_tvalid``
skid register       45 + 1    east end, record and tile index, with its flag
==================  ========  ======================================================

A relay's ready to its tile is high while it has a free entry and the domain
reset is released, so that no record is taken while the relay is in reset.

The skid changes the behaviour only after ``m_axis_tready`` falls. With the
output register full and stalled, one more record is granted, into the skid
register, and it leaves in the cycle after the stalled one. Records leave in
grant order, under backpressure as without it, and none can overtake another.

A tile's record waits from the cycle its slot is full until the cycle it is
sent, and in that window at most 7 records of other tiles are sent. The slot
holds the tile's oldest record that is not granted, because the relay behind
it holds only later records of the same tile. Records granted before the slot
filled and still in the output or skid register are sent inside the window,
so a slot fills only where these and the grants still to come add up to 7 at
most. For a waiting record of tile ``t`` the count is the records of other
tiles sent since its slot filled, plus those in the output and skid
registers, plus the tiles that the arbiter can grant before ``t``, that is
those strictly between the last granted tile and ``t`` (7 when ``t`` was
granted last). A grant moves one tile from the last term to the second, and a
send moves one record from the second to the first, so neither raises the
count. The slot's fill keeps the count at 7 or less when the slot fills, with
these rules:

- A slot takes a record while the output register is empty, holds a record of
  its own tile, or sends its record in that cycle.
- While the output register is stalled on another tile's record, the slot does
  not fill in a cycle in which its own tile or tile ``t + 1`` is granted, since
  the grant goes to the skid register behind the stalled record, nor while the
  skid register holds a record of tile ``t`` or ``t + 1``.

A slot is held back only in a cycle with ``m_axis_tready`` low, and it fills at
the latest in the cycle in which the stalled record leaves. With ``m_axis_tready`` high the rule
costs no cycle: a granted slot refills in the same cycle, and a record leaves
in every cycle while a slot holds one. A waiting record leaves at the latest in
the 26th cycle with ``m_axis_tready`` high after the one in which its relay
took it.

Assertions in ``record_merge`` follow each record from its slot into the
output or skid register and count the records of other tiles sent since its
slot filled. They fail at 8, and are disabled until the domain reset has a
known value, because in four-state simulation the synchronizer is unknown for
its first cycles. The testbench runs all eight tiles backlogged with
``m_axis_tready`` toggling and reports the largest wait it observed, which must
be exactly 7.

Each record group runs behind one column clock gate. It is open while either
of its tiles offers a record, while a relay entry or waiting slot of the group
holds one, and in reset. An accept needs ``rec_valid``, a take a full relay
entry and a grant a full slot, so the group's state changes only while the
gate is open. The gates of the relay entries and the waiting slots sit behind
it. The east end's arbiter, output register and skid register run behind one
gate, open while a slot or the output register holds a record and in reset,
with the output and skid registers' own gates behind it. At idle the groups
and the east end clock only those gates' clock pins.

Handshakes across the spine
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A handshake that crosses more than 100 um of the spine has a register at each
end, and a skid register. The top's handshakes are listed below with their
length on the layout of commit 334ecf9 and their worst setup slack at SS.

======================  ===========  ==============================================
Handshake               Length       Registers
======================  ===========  ==============================================
``s_axis``              at the pins  two-entry skid buffer in ``u_ingest`` beside
                                     the port
``strip_*``             up to 70 um  feeder's pin registers and the tile's input
                                     register; ``strip_ready`` comes from the
                                     tile's logic and reaches the read slot's gate
                                     with +45.6 ps
``rec_*``               under 10 um  tile's queue output register, relay of two
                                     entries beside the pins
waiting slot to         about        waiting flag in the group, priority and skid
arbiter                 160 um       state at the east end; the pick and grant
                                     return in the same cycle, without a skid, and
                                     column 0's flag reaches the output register
                                     through the pick and the bus with +66.5 ps
``m_axis``              at the pins  output and skid registers beside the port
======================  ===========  ==============================================

The waiting slot's exchange with the arbiter is the one crossing of more than
100 um without a skid. A skid there would hold a granted record in the column
for a cycle more and add a register stage to every record, while the paths
meet timing from registers at both ends.

Clocks, modes and reset
-----------------------

There is one clock port, ``clk``, at each level. The chip's clock controller
selects between the two clocks ahead of the block, so the two are never active
together and the block has no clock multiplexer.

=======  ============  ==========  ===========  ===========================
Mode     Clock         Period      ``scan_en``  Use
=======  ============  ==========  ===========  ===========================
func     ``clk``       888.9 ps    0            image processing
shift    ``scan_clk``  5 ns        1            scan shift at 200 MHz
=======  ============  ==========  ===========  ===========================

Both modes are timed at the slow corner (SS, 0.63 V, 100 C) and the fast corner
(FF, 0.77 V, 0 C).

==================================  =============================
Target                              Value
==================================  =============================
setup uncertainty                   27 ps
hold uncertainty                    8 ps
on-chip variation                   5%
clock skew within a tile            at most 80 ps
clock skew across the hierarchy     at most 100 ps
SLVT cells at each level            at most 32%
==================================  =============================

``rst_n`` is the only asynchronous input. It passes through the two-flop
synchronizer in ``u_reset_sync``, and the synchronizer's output is the reset of
the clock domain. The flip-flops that are reset use a synchronous reset,
because the kit has no scan flop with an asynchronous reset. Each tile receives
the domain reset through its own register in the top, placed beside the tile.
The clock runs during reset.

The synchronizer is placed midway between the outer record groups, and the
domain reset leaves its second flip-flop through one inverter onto a trunk
with a buffer at the middle of each tile column. That buffer drives the
column's two tile reset registers and the local nets of the column's other
reset loads. The domain reset then reaches the record groups about 125 ps
after its register's clock, close to the relays' ready terms, so the gate of
``rec_ready`` with the reset beside each record group leaves the top's setup
goal. A relay's ``rec_ready`` is ``~&entry_valid & rst_n``, low whenever the
domain reset is asserted. The latencies at the ports and the minimum reset
length are given in the interface specification, section Reset.

Spare cells
-----------

Both levels carry spare cells for metal-only changes. A group holds two
inverters, a buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO22 (with an
inverter, a 2-to-1 multiplexer, which the kit lacks), XOR2 and one scan
flip-flop, all RVT at their smallest allowed size, with a tie-high and a
tie-low cell of the group's own. Every input is tied and every output is
open. The gates and ties are kept from repair, and the flip-flop is left
free for the tree builder.

=========  ======  ==================================================  ==========
Level      Groups  Grid                                                Reach
=========  ======  ==================================================  ==========
tile       16      4 by 4 over the core                                15 um
top        28      14 along each half of the spine, the end columns    15 um
                   7 um inside the core
=========  ======  ==================================================  ==========

The groups are placed after detailed placement, in the free sites nearest
their grid points, with every other cell locked. Reach is the Manhattan
distance from any placed cell to the nearest spare of each kind. Spare cells
are named ``spare_gNN_<kind>``, the flip-flops ``spare_flop_gNN``. Scan
stitching skips the flip-flops, which sit on no chain and no clock net, with
D, SI, SE and CLK on the group's tie-low net.

Scan and clock gating
---------------------

Every flip-flop is a scan flop. A tile has 4 chains and the top has 8. Top
chain ``k`` runs from ``scan_in[k]`` through chains 0 to 3 of tile ``k`` and
then through the top's own segment ``k`` to ``scan_out[k]``, so every
``scan_out`` is driven from the top's own part of the clock tree. The RTL declares ``scan_in`` and ``scan_out`` at both
levels with ``scan_out`` at 0, and the top's RTL connects the four chains of
each tile in series behind ``scan_in[k]``, because the RTL, the LEF and the
Liberty of a hardened tile must have the same pins. The flow replaces the flops
with scan flops by a script on the database after floorplanning, because the
flow's own scan replacement fails on this kit. It inserts the top's own
segments behind the tiles' chains and stitches every chain by location after
the first global placement, and the top's chains again on the legal placement
ahead of the clock tree.

The chain lengths follow from the register counts.

=============  =====================================  ==============
Chain          Contents                               Registers
=============  =====================================  ==============
tile, 0 to 3   a quarter of the tile's 3,204          about 800
top, ``k``     tile ``k``'s four chains, then own     about 3,600
               segment ``k`` (a share of the top's
               3,276)
=============  =====================================  ==============

The own segments hold about 400 registers each. A full load of the longest
chain takes about 18 us at 200 MHz.

The clock gates are listed below. Every gate takes ``scan_en`` as its test
enable. The enable of the tile's root gate and of every gate at the top whose
registers are reset is ORed with the domain reset, so that the registers behind
a closed gate see the synchronous reset. The tile's word and entry gates are
not, because the ring words and the entries are not reset and hold while reset
is asserted, and neither are the top's gates of the fill slot's tags, the
feeders' row fields and the configuration's pending and frame registers, which
are not reset either.

=========================  ======  =================================  ====================
Gate                       Count   Clocks                             Enable
=========================  ======  =================================  ====================
tile root                  1       every ``thin_stage``,              ``advance``
                                   ``skel_classify``, the tile's
                                   word and entry gates
tile word index            15      word ``w`` of the nine rings,      index at ``w`` and
                                   behind the root gate               ``advance``
tile queue entry           16      the entry, behind the root gate    write into the entry
``s_axis`` buffer entry    2       the entry                          beat taken into it
fill slot                  1       pixels of the fill slot            beat written
fill slot tags             2       tags taken with a row's first      first or last beat
                                   beat, and with its last beat       written
read slot                  1       pixels, tags and configuration     row copied in
                                   of the read slot
feeder                     8       feeder registers                   beat loaded
feeder row fields          8       the row's fields towards the tile  beat loaded at a row
                                                                      boundary
configuration              3       pending fields, shadow, frame      packet's field beat,
                                   copy                               packet accepted, frame
                                                                      start
record column              4       the group's registers, the relay   record offered or
                                   entry and waiting slot gates       held, in the group
relay entry                16      the entry, behind the column gate  record taken into it
waiting slot               8       the slot, behind the column gate   slot loaded
east end                   1       arbiter and output state, the      record waiting or in
                                   output and skid gates              the output register
``m_axis`` output          1       the output register, behind the    record sent to it
                                   east gate
skid                       1       the skid register, behind the      record sent to it
                                   east gate
=========================  ======  =================================  ====================

The top has 56 gates and a tile 32. Both have gates in two levels. In the tile, ``tile_ctrl``,
the ring index, the queue pointers and the queue's output register stay on the
ungated clock. The tile's root gate sits beside its clock pin, near the root of
the tree, and the word and entry gates sit behind it, so that an idle tile
toggles little more than its control registers and the trunk of the tree. The
gates lengthen the insertion delay of the gated branches, and the clock tree
balances through both levels to meet the skew targets.

Floorplan
---------

The tile is square, with a die of 52.74 x 52.74 um and a core of 50.54 x 50.49
um. The synthesized tile has 1,484 um² of cells, which at a starting
utilization of 58% need about 2,560 um² of core. The core is that square
snapped to the site and row grid, inside a margin of about 1.1 um. Scan
replacement and timing repair bring the utilization to 70% (flow run on the
RTL of commit 4429621, flow summary in runs/).

The strip enters at the west end of the spine-facing edge. The stages form a
serpentine without placement guidance, up the west side and across the north,
and the classifier and the queue sit in the east, where ``rec_*`` leaves.

All tile pins are on M5 on the spine-facing edge. That edge is horizontal, and
M4, the horizontal layer below, can carry pins only on the east and west
edges. M5 is the vertical layer below the tile's top strap layer. Pins are
0.432 um apart, which is nine M5 tracks and eight placement sites.

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - Ports
     - Pins
     - Position on the edge
   * - ``clk``, ``rst_n``, ``scan_*``, ``strip_*``, ``cfg_*``
     - 55
     - from 3 um east of the west corner, over about 24 um
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - 50
     - over about 22 um, ending 3 um west of the east corner

Each group faces the spine units that serve it. The tile has 105 pins.

The top's die is 236.30 x 140.67 um with a core of 234.14 x 138.51 um. Its
width is four tiles and 25 um, for three channels between the tiles and two
along the block edge of about 5 um each. Its height is two tiles, the 25 um
spine and two edges of 5 um. Both are snapped to the grid. As placed, the
channels between tiles are 5.15 um wide and the spine 24.93 um. The channels
are within the 10 um limit for plain channels.

===========================  =========  ===========  ======================
Tiles                        Row        Orientation  Pin edge
===========================  =========  ===========  ======================
tiles 0 to 3                 north      R0           south
tiles 4 to 7                 south      MX           north
===========================  =========  ===========  ======================

Tiles 0 to 3 are placed from west to east, and tile ``k + 4`` sits below tile
``k``. The MX orientation mirrors a tile north to south only, and the strip
pins stay at the west part of its edge. Tiles are placed on the common grid of
sites and M5 tracks (0.432 um), as are the pins within a tile. Tile ``k`` is
the instance ``g_strip[k].u_tile`` in the RTL, the netlists and the layout.

The spine holds all of the top's logic, and the rows beside the tiles are
removed. Ingest sits at the west end, the row slots west of the middle and each
feeder near its tile. The reset register of each tile sits beside it. Each
tile's relay and waiting slot are placed in a band along the spine's edge
under its record pins, as wide as those pins (21.2 um) and 13 rows deep, which
the floorplan script sets up and releases after global placement. The
arbiter and the output and skid registers sit at the east end, beside the
``m_axis`` pins. The pixel stream, the clock, the reset and the scan inputs
enter on the top's west edge, and the defect stream and the scan outputs
leave on its east edge.

The spine's height is set by routing. The busiest sections are those of the
row slots, where the trees' selects, partial results and slot bits, the fill
slot's shift links and the record bus cross, about 600 to 700 wires. Across 25 um the horizontal layers M4 and M6 give
about 520 and 390 tracks, less those taken by power straps. The top's cells
fill 36% of the spine after layout.

======  ==================  ===========================================
Layer   Direction           Use
======  ==================  ===========================================
M1      vertical            cell pins, rails at both levels
M2      horizontal          rails and signals at both levels
M3      vertical            signals at both levels
M4      horizontal          signals at both levels, top pins
M5      vertical            signals, tile pins, power straps
M6      horizontal          signals, power straps, tile supply pins
M7      vertical            top signals and power straps
M8      horizontal          top power only
M9      vertical            top power only, bump feed points
======  ==================  ===========================================

Tiles route on M2 to M6 and the top on M2 to M7.

Power grid and IR budget
------------------------

The tile grid has M1 and M2 rails under every row, M5 straps every 8.1 um and
M6 straps every 5.4 um, with its supply pins on M6. Its line buffers shift on
every advance, and its current is dense and even across the area. The M5 strap
pitch is set from that current, so that the straps take as few of the
stage-to-stage tracks as the IR budget allows.

The top's grid in the spine is its own. It has the same M1 and M2 rails, M5
straps every 2.7 um and M6 straps every 5.4 um, and M7, M8 and M9 over the
whole block. The tiles take their current from M7 through their M6 pins, so
the spine's M2 and M5 carry only the spine's own current, about 1.07 uW/um2
against the tile's 1.22. A rail joins a strap through a V2 to V4 stack, and
each stack closes M4 tracks at its strap column: with a stack at every
crossing, the stacks took about 146 of the 519 M4 tracks across the spine at
each column of release 1.4's 5.4 um grid, about 3.3 tracks of each gcell edge
(gcells of 0.57 um), and the top's first global route overflowed by 1 or 2
tracks on edges in those columns. In the spine each rail therefore keeps one
stack in five, staggered from rail to rail, so that every column keeps a fifth
of its stacks. The end columns keep all of theirs.

A rail between two stacks is a line fed at both ends, whose drop at the middle
is rJL²/8. With 46.2 ohm/um and 0.83 uA/um, a span of 21.6 um (one stack in
four at 5.4 um) gives about 2.2 mV and one of 27 um (one in five at 5.4 um)
about 3.4 mV, against about 3.1 mV that release 1.4 left of the top's 7.0 mV
share on VSS. One stack in five at 2.7 um gives a span of 13.5 um and about
0.9 mV, and returns about 2.6 tracks of each edge of a column (about 2.0 after
the platform's 25% M4 reserve). Each column then keeps 0.7 tracks of stacks
in place of 3.3. Measured by sign-off's IR check, the thinned stacks added
about 1.6 times the estimated drop at both spans tried, since the slot region
draws more than the spine's mean current, and the top reads 0.66% on VDD and
0.67% on VSS at peak, within its 1.0%.

The supply enters from a bump array over the whole block at 50 um pitch, with
VDD and VSS alternating. M9 straps run in VDD and VSS pairs under each bump
column. Each bump is modelled as a pad that covers its net's M9 strap over the
strap's width and 20 um of its length, fed at points along that length. The
package must give each bump a pad over at least 10 um of its strap (the
integration notes, Supply); one feed point a bump would put the top's drop at
1.17%, over its share below.

The limit is a static drop of 3% per rail at 1.25 times peak power. Static drop
scales with current, which makes the limit 2.4% at peak. The drops of the two
levels add, and the budget is split as below.

=========  =============  ========================
Level      At peak        At 1.25 times peak
=========  =============  ========================
tile       1.4%           1.75%
top        1.0%           1.25%
together   2.4%           3.0%
=========  =============  ========================

The tile takes the larger share because most of the drop is in its rails and
lower straps, while the top sits directly under a dense bump array.

Peak power is that of the sustained workload. The requirements define peak as
line and space at the minimum pitch. With ``min_width`` 4 the smallest pitch
that passes the rule is lines 4 pixels wide with 4-pixel spaces, which is also
the pitch at which every tap register of a line toggles on every beat. The
sustained workload streams these lines vertically, aligned to the beats,
through all eight tiles. Before it uses the activity, the power script checks
that the stages' tap registers toggle at least 0.3 times a cycle on average,
and that every ring word is written once in 15 advances.

Throughput and power
--------------------

A tile finishes a strip row in 20 cycles, and the block checks 512 pixels
every 20 cycles. That is 25.6 pixels per cycle, or 28.8 Gpixel/s at 1,125 MHz.

The rate holds while ``m_axis_tready`` is high and the eight tiles together
produce at most one record per cycle, averaged over the queue depth. That is
2.5 records per tile and strip row. With more records the tiles stall and no
record is lost. Because the feeders advance together, a stall in one tile
slows all eight. Every frame adds ``STAGES + 3`` flush rows of 20 cycles, 200
cycles with seven stages.

The sustained run of the testbench prints the figure ``pixels_per_cycle``. It
is measured over whole rows in steady state, after the pipeline has filled and
before the end-of-frame flush, and must be at least 25.6.

The idle figure comes from a run with the clock running, the block configured
and no image streaming. Its standard-cell power must be at most 15% of the
sustained run's. Both figures are taken on the final netlists with activity
from the simulator.

At full load the sign-off's power figure (typical corner, activity of the
sustained run) must be at most 4.82 mW for a tile and 41.9 mW for the block,
and the project's power check must read at most 42.7 mW for the block. These
are about 30% below the figures of the tile with shifting lines and ungated
queue entries (7.07, 59.9 and 61.0 mW). The block's limit counts eight tiles
at 4.82 mW and about 3.3 mW for the top's own cells. Over the steady window the
top's own cells draw more than that, so the block meets its limit only with the
tiles below theirs. The registers of the top that hold still while a frame
streams (the configuration, the feeders' row fields and the fill slot's tags)
are therefore clocked only when they load.

Port budget reference
---------------------

Every external delay of either level, input or output, counts from one
reference: the mean clock arrival at that level's own registers, taken midway
between early and late arrival, at each corner. Registers inside an instance of
a hardened block are not the level's own, so at the top the tiles' registers
are left out, whether the tiles are timed by their views or flat. The
constraints compute the reference themselves (``port_reference``): every port
delay gets the register clock pin nearest that mean as its reference pin,
chosen over all corners loaded. The top's repair, its sign-off and the flat
check read the same constraints, so they share the reference. Before the clock
tree is built, delays count from the clock's ideal edge.

Tile port budgets
-----------------

Every tile port connects a register of the top with the tile's own input or
output register. The tile is constrained with the top's share of the cycle as
its external delay, measured from the mean clock arrival at the tile's
registers. There are two budgets, set by how far the top's register is from
the tile.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Top's share
     - Estimate
     - Left to the tile
   * - ``strip_*``, ``cfg_*``, ``strip_ready``, ``scan_*``
     - 450 ps
     - about 350 ps
     - 412 ps
   * - ``rst_n``, ``rec_valid``, ``rec_ready``, ``rec_data``
     - 200 ps
     - about 170 ps
     - 662 ps

The far ports connect with a feeder's register or a scan flip-flop in the
spine, up to 200 um away. Their estimate is 65 ps of clock to output at the
slow corner, about 230 ps for 200 um of M4 and M5 with three BUFx4 repeaters,
the 5% derate and 50 ps of clock skew between the levels. It is rounded up to
450 ps to allow for detours. The tile keeps the rest of the 888.9 ps period,
412 ps after the 27 ps setup uncertainty.

The near ports connect with the tile's own reset register and with its relay,
both beside the tile. Their estimate is 65 ps of clock to output, under 50 um
of wire with one buffer (about 50 ps) and 50 ps of skew. The tile keeps 662 ps,
which its reset and its queue handshake need.

Minimum delays are 0 at every port, and hold between the levels is closed in
the top. Every tile input is driven by ``BUFx2_ASAP7_75t_R`` and every output
is loaded with 5 fF.
