Interface
=========

This document defines what is seen at the ports of ``merlot_aoi`` and of
``thin_tile``, the formats of the configuration packet and of the defect
record, and the image processing that turns a pixel stream into records. The
reference model in ``model/`` implements exactly these rules, and the
testbench checks the design against it.

``STAGES`` is the tile parameter that sets the number of thinning stages. It is
7 in this design (see the specification, section Tile size). Where this
document writes ``STAGES`` the rules hold for any value from 1 to 7.

Top level ports
---------------

All ports are synchronous to ``clk`` except ``rst_n``. Bus bit 0 is the least
significant bit.

=================  ====  =====  ==================================================
Port               Dir   Width  Meaning
=================  ====  =====  ==================================================
``clk``            in    1      core clock in mode ``func``, scan clock in ``shift``
``rst_n``          in    1      asynchronous reset request, active low
``s_axis_tdata``   in    64     64 pixels of a row, or a configuration word
``s_axis_tvalid``  in    1      AXI4-Stream valid
``s_axis_tready``  out   1      AXI4-Stream ready
``s_axis_tlast``   in    1      last beat of a row or of a configuration packet
``s_axis_tuser``   in    3      bit 0 configuration, bit 1 start of frame,
                                bit 2 end of frame
``m_axis_tdata``   out   64     defect record in bits 47:0, tile index in 50:48,
                                bits 63:51 zero
``m_axis_tvalid``  out   1      AXI4-Stream valid
``m_axis_tready``  in    1      AXI4-Stream ready
``m_axis_tlast``   out   1      high with every end-of-frame record
``scan_en``        in    1      scan shift enable and clock gate test enable
``scan_in``        in    8      scan chain inputs
``scan_out``       out   8      scan chain outputs
=================  ====  =====  ==================================================

Both streams follow AXI4-Stream. A transfer takes place at a rising edge of
``clk`` where valid and ready are both high. ``m_axis_tvalid`` never falls
without a transfer, and ``m_axis_tdata`` and ``m_axis_tlast`` are stable while
``m_axis_tvalid`` is high and ``m_axis_tready`` low. ``s_axis_tready`` may
change in any cycle and does not depend on ``s_axis_tvalid``.

``scan_in`` and ``scan_out`` are connected to the scan chains that the flow
inserts. In the RTL the top passes them through the tiles, and every
``scan_out`` bit is 0.

Input stream
------------

The input stream is a sequence of packets. A packet is every beat up to and
including the next beat with ``s_axis_tlast`` high. The first beat after the
domain reset ends, and every beat after a beat with ``s_axis_tlast`` high,
starts a packet. ``s_axis_tuser`` is read on the first beat of a packet and
ignored on the other beats.

=======================  =========================================
First beat ``tuser``     Packet
=======================  =========================================
bit 0 = 1                configuration packet (bits 1 and 2 ignored)
bit 0 = 0                image row, with bit 1 start of frame and
                         bit 2 end of frame
=======================  =========================================

Image rows
~~~~~~~~~~

An image is 512 pixels wide. A row is 8 beats. Bit ``j`` of beat ``b`` of the
row is the pixel in image column ``64 * b + j``. A pixel at 1 is copper
(foreground), at 0 background.

A frame is a sequence of image rows that starts with a row whose first beat has
``tuser`` bit 1 set. The row whose first beat has ``tuser`` bit 2 set is the
last row of the frame. A row with both bits set is a one-row frame. Rows are
numbered from 0 at the first row of their frame.

=====================================  =============================================
Case                                   Outcome
=====================================  =============================================
row with start of frame, no frame      a frame starts with this row as row 0
open
row with start of frame while a        the open frame ends as truncated (its rows so
frame is open                          far are complete and its end-of-frame records
                                       carry the truncated flag), then a new frame
                                       starts with this row
row without start of frame while a     the next row of the open frame
frame is open
row without start of frame while no    discarded, whatever ``tuser`` bit 2 says
frame is open
row shorter than 8 beats (``tlast``    the missing beats are background, and the
before the 8th beat)                   frame's short row count is incremented
row longer than 8 beats (no ``tlast``  beats after the 8th are discarded up to and
on the 8th beat)                       including the one with ``tlast``, and the
                                       frame's long row count is incremented
=====================================  =============================================

Short and long row counts belong to the frame that holds the row, start at 0
for each frame, and saturate at 255. A discarded row is not counted.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet is exactly three beats.

====  ==================  =====================================================
Beat  Bits                Content
====  ==================  =====================================================
0     63:0                header, ``64'h4D45_524C_0000_0003``
1     4:0                 ``min_width``, minimum conductor width in pixels,
                          1 to 31
1     11:8                ``pass_count``, thinning passes used, 1 to ``STAGES``
2     ``8k+6 : 8k``       ``offset[k]`` of strip ``k``, for k = 0 to 7, in units
                          of 4 image columns, 0 to 127
====  ==================  =====================================================

Other bits of beats 1 and 2 are ignored. A packet whose header differs, whose
``tlast`` is not on beat 2, whose ``min_width`` is 0 or whose ``pass_count`` is
0 or above ``STAGES`` is discarded as a whole and changes nothing. A valid
packet loads the shadow configuration on its last beat.

A frame uses the shadow configuration as it stands when its first row starts.
Packets that arrive during a frame apply from the next frame. Rows of a frame
that are still being processed keep that frame's configuration.

=================  ==============  ===========================================
Field              Reset value     Used for
=================  ==============  ===========================================
``min_width``      4               narrow test
``pass_count``     ``STAGES``      number of enabled thinning passes
``offset[k]``      ``16 * k``      strip ``k`` covers image columns
                                   ``4 * offset[k] - 8`` to
                                   ``4 * offset[k] + 71``
=================  ==============  ===========================================

Output stream
-------------

Every record of tile ``t`` leaves on ``m_axis`` with ``m_axis_tdata[50:48] =
t``. Records of one tile leave in the order that the tile produced them.
Records of different tiles interleave in an order that depends on timing, and
the testbench compares each tile's records separately.

The eight tiles' records are merged round-robin. From the cycle in which a
record of tile ``t`` is waiting at the merge until the cycle it is sent, at most
7 records of other tiles are sent.

A record that the top takes from a tile at edge ``r`` can reach ``m_axis``
with ``m_axis_tvalid`` high after edge ``r + 2`` at the earliest. Records leave
in the order in which the merge granted them. While ``m_axis_tvalid`` is high
and ``m_axis_tready`` low, the merge grants one more record into a skid
register behind the output, and that record leaves in the cycle after the
stalled one is taken. No further record is granted until the skid register is
empty again, so a stall changes when records leave, never their order.

Defect record
~~~~~~~~~~~~~

=======  =================  =================================================
Bits     Field              Meaning
=======  =================  =================================================
15:0     ``row``            image row, counted from 0 at the frame's first row
                            (modulo 65536)
24:16    ``column``         image column of the pixel, or of the first pixel
                            of a run
27:25    ``type``           1 endpoint, 2 branch point, 3 break, 4 narrow
                            run, 5 plane run, 7 end of frame
32:28    ``width``          estimated conductor width, see Classification
39:33    ``run``            run length in pixels, 1 to 64; 1 for types 1 to 3
40       ``truncated``      0 except in end-of-frame records
41       ``parity``         frame parity
47:42    reserved           0
=======  =================  =================================================

The frame parity is 0 for the first frame after reset and alternates with
every frame started after it.

Each tile sends one end-of-frame record (type 7) for every frame, after all of
its other records of that frame. Its fields differ:

=======  ===================  ================================================
Bits     Field                Meaning
=======  ===================  ================================================
15:0     ``rows``             number of rows in the frame (modulo 65536)
23:16    ``short_rows``       short rows in the frame, saturating at 255
24       reserved             0
27:25    ``type``             7
35:28    ``long_rows``        long rows in the frame, saturating at 255
39:36    ``pass_count``       pass count with which the frame was thinned, 1
                              to ``STAGES`` (release 1.1; 0 in release 1.0)
40       ``truncated``        1 when the frame ended by a start of frame
41       ``parity``           frame parity
47:42    reserved             0
=======  ===================  ================================================

A configuration packet that arrives during a frame applies from the next frame,
so the records alone do not show which pass count, and so which plane
threshold (copper wider than ``2 * pass_count + 1`` pixels), judged a frame.
From release 1.1 the end-of-frame record carries the ``pass_count`` that the
tile took with the frame's first row. Each tile's record carries that value
even when a configuration packet between two frames changes it, and in a frame
truncated by the next start of frame.

Strips
------

Tile ``k`` processes strip ``k``, 80 columns wide. Strip column ``c`` (0 to 79)
is image column ``4 * offset[k] - 8 + c``. A strip column outside image
columns 0 to 511 is background. Columns 8 to 71 are the strip's center
columns, and records are produced only for center columns. Columns 0 to 7 and
72 to 79 are the halo.

Results are defined per strip. Every rule below reads pixels of the strip
alone, and a pixel outside the strip's 80 columns reads as background, even
where the image has copper there. Two strips that overlap give their own
records for shared columns.

Pixel codes
~~~~~~~~~~~

Inside a tile every pixel is a 4-bit code.

===========  =================================================
Code         Meaning
===========  =================================================
0            background
1 to 7       foreground removed by thinning pass 1 to 7
15           foreground not removed (skeleton or plane)
===========  =================================================

The depth ``d`` of a pixel is its code for codes 1 to 7, and 0 otherwise.

Thinning
~~~~~~~~

The strip's copper enters as codes 0 and 15. Pass ``s`` (1 to ``STAGES``)
visits the pixels of the frame in raster order, row by row from row 0 and left
to right within a row. A pass with ``s`` greater than ``pass_count`` changes
nothing. An enabled pass decides each pixel of code 15 from its eight
neighbors, numbered counterclockwise from the east:

=====  ======  ============  ===========================================
Index  Name    Position      Value read
=====  ======  ============  ===========================================
1      E       (r, c+1)      code at the start of the pass
2      NE      (r-1, c+1)    code after this pass
3      N       (r-1, c)      code after this pass
4      NW      (r-1, c-1)    code after this pass
5      W       (r, c-1)      code after this pass
6      SW      (r+1, c-1)    code at the start of the pass
7      S       (r+1, c)      code at the start of the pass
8      SE      (r+1, c+1)    code at the start of the pass
=====  ======  ============  ===========================================

A neighbor outside strip columns 0 to 79, in the row above row 0, or below the
frame's last row reads as code 0.

For each neighbor ``i``:

- ``a[i]`` = 1 when it was foreground at the start of the pass: code 15, or
  code ``s`` (removed earlier in this same pass, which only N, NE, NW and W can
  be).
- ``f[i]`` = 1 when it is still foreground: code 15.

The crossing number of a vector ``v[1..8]`` is ``X(v)``, the number of ``k`` in 1
to 4 with ``v[2k-1] = 0`` and (``v[2k] = 1`` or ``v[2k+1] = 1``), where
``v[9]`` is ``v[1]``.

The pixel is removed, and takes code ``s``, when all six conditions hold.
Otherwise it keeps code 15.

==  ================  ========================================================
#   Condition         Rule
==  ================  ========================================================
1   border            ``a[1]``, ``a[3]``, ``a[5]`` or ``a[7]`` is 0
2   not an end        ``a[1] + ... + a[8] >= 2``
3   not isolated      ``f[1] + ... + f[8] >= 1``
4   connected         ``X(a) = 1``
5   north             N was not removed in this pass, or ``X(a)`` with
                      ``a[3]`` taken as 0 equals 1
6   west              W was not removed in this pass, or ``X(a)`` with
                      ``a[5]`` taken as 0 equals 1
==  ================  ========================================================

Pixels of code 0 or 1 to 7 leave a pass unchanged.

These are Hilditch's sequential conditions. A neighbor removed earlier in the
same pass still counts as foreground in conditions 1, 2 and 4, so a line two
pixels wide thins to one pixel and is never erased. Condition 3 keeps one pixel
of an isolated island. Conditions 5 and 6 keep a pixel whose removal, after
the removal of its north or west neighbor, would split the conductor.

A conductor up to ``2 * pass_count + 1`` pixels wide thins to a line one pixel
wide. Wider copper keeps a core of code 15 at least two pixels wide, which the
classifier reports as plane. Widths count pixels along a row or a column,
whichever crossing of the conductor is shorter, so a conductor at 45 degrees
with n pixels in each row is n pixels wide. Its core is a staircase with two
pixels in each row.

Classification
~~~~~~~~~~~~~~

The classifier reads the codes after the last pass. A pixel is a skeleton pixel
when its code is 15. Neighbors are numbered as in Thinning, and a neighbor
outside the strip, above row 0 or below the frame's last row is background.
For a pixel ``p`` in a center column:

- ``sk(q)`` = 1 when pixel ``q`` has code 15.
- ``plane(p)``: ``sk(p)``, and either one of the four 2 x 2 squares that
  contain ``p`` has all four pixels with ``sk`` = 1, or exactly four neighbors
  have ``sk`` = 1 and they are NW, W, S and SE, or E, N, NW and SE, or E, NE, SW
  and S, or NE, N, W and SW. The second form holds at the inner pixels of a
  45-degree core's staircase. A line one pixel wide has neither form.
- ``n(p)`` = ``sk(E) + sk(NE) + ... + sk(SE)``, the number of skeleton
  neighbors.
- ``T(p)`` = the number of pairs (``i``, ``i+1``) for ``i`` = 1 to 8, with
  neighbor 9 being neighbor 1, where ``sk`` of neighbor ``i`` is 0 and
  ``sk`` of neighbor ``i+1`` is 1.
- ``w(p)`` = the largest of ``d(E) + d(W) + 1``, ``d(N) + d(S) + 1``,
  ``d(NE) + d(SW) + 1`` and ``d(NW) + d(SE) + 1``. It is the estimated
  conductor width at a skeleton pixel, and at most ``2 * STAGES + 1``. Widths
  count pixels along a row or a column, whichever crossing of the conductor is
  shorter, so a conductor at 45 degrees with n pixels in each row is n pixels
  wide.

Point records, at most one per pixel:

==========  ======  ============================================  ============
Class       Type    Condition                                     ``width``
==========  ======  ============================================  ============
endpoint    1       ``sk(p)``, not ``plane(p)``, ``n(p) <= 1``    ``w(p)``
branch      2       ``sk(p)``, not ``plane(p)``, ``T(p) >= 3``    ``w(p)``
break       3       code of ``p`` is 0, and ``sk`` is 1 at both   0
                    ends of E-W, N-S, NE-SW or NW-SE
==========  ======  ============================================  ============

Run records. A pixel is narrow when ``sk(p)``, not ``plane(p)`` and ``w(p) <
min_width``. Within one strip row, each maximal run of consecutive narrow
center pixels gives one narrow record (type 4), and each maximal run of
consecutive plane center pixels gives one plane record (type 5). A run ends at
column 71 at the latest. The record's ``column`` is the image column of the
run's first pixel and ``run`` is its length. A narrow record's ``width`` is the
smallest ``w`` in the run. A plane record's ``width`` is 31.

Order. A tile sends the records of a frame row by row, and within a row in
ascending column of the pixel that produces them. A point record is produced
at its pixel and a run record at the last pixel of its run. Where a pixel
produces both, the point record comes first. The end-of-frame record comes
last.

Every pixel produces at most two records, so one beat of four pixels produces
at most eight.

Tile ports
----------

Every tile port is on the edge that faces the spine. All are synchronous to
``clk``.

=======================  ====  =====  ============================================
Port                     Dir   Width  Meaning
=======================  ====  =====  ============================================
``clk``                  in    1      clock
``rst_n``                in    1      synchronous reset, active low
``strip_valid``          in    1      beat valid
``strip_ready``          out   1      beat accepted
``strip_pixels``         in    4      bit ``i`` is strip column ``4g + i`` of
                                      beat ``g``
``strip_sof``            in    1      row is the first row of a frame
``strip_eof``            in    1      row is the first flush row after a frame
``strip_flush``          in    1      row is a flush row (background)
``strip_trunc``          in    1      with ``strip_eof``: the frame was truncated
``strip_short_rows``     in    8      with ``strip_eof``: short row count
``strip_long_rows``      in    8      with ``strip_eof``: long row count
``cfg_min_width``        in    5      with ``strip_sof``: ``min_width``
``cfg_pass_count``       in    4      with ``strip_sof``: ``pass_count``
``cfg_col_base``         in    9      with ``strip_sof``: image column of strip
                                      column 8, ``4 * offset[k]`` modulo 512
``rec_valid``            out   1      record valid
``rec_ready``            in    1      record accepted
``rec_data``             out   48     defect record
``scan_en``              in    1      scan shift enable, clock gate test enable
``scan_in``              in    4      scan chain inputs
``scan_out``             out   4      scan chain outputs, 0 in the RTL
=======================  ====  =====  ============================================

A strip row is 20 beats, ``g`` = 0 to 19. The tile counts beats itself from
reset. ``strip_sof``, ``strip_eof``, ``strip_flush``, ``strip_trunc``,
``strip_short_rows``, ``strip_long_rows`` and ``cfg_*`` are read with beat 0 of
each row and ignored on the other beats. The top holds them for the whole row.

An image row is any row without ``strip_flush``. A flush row has background
pixels. After the last row of every frame the top sends ``STAGES + 3`` flush
rows, the first with ``strip_eof``, before the first row of the next frame.
These rows push the frame through every stage, and the tile sends the frame's
end-of-frame record during them.

The tile accepts a beat (``strip_ready`` high) while its input register is
free. It moves its pipeline by one beat in a cycle where its input register
holds a beat and its record queue has at least 8 free entries of 16. A full
queue therefore stalls the strip, and no record is ever dropped. ``rec_valid``,
``rec_data`` and ``rec_ready`` follow the same valid/ready rules as
``m_axis``.

The top holds ``rec_ready`` low in every cycle in which the domain reset is
asserted, so that no record is accepted while the relay behind the pin is in
reset. A tile's ``rst_n`` is the domain reset delayed by one register, so in
the first cycle of a reset the tile still runs and may offer a record, which it
drops by its own reset one cycle later.

Reset
-----

``rst_n`` is the only asynchronous input. Two flip-flops synchronize it to
``clk``. The domain reset is the second flip-flop's output, and it is the one
reset of the block.

- When ``rst_n`` is first sampled low at rising edge ``k``, transfers may
  still complete at edges ``k`` and ``k+1``. From edge ``k+2`` on, no transfer
  completes on either stream: ``s_axis_tready`` and ``m_axis_tvalid`` are low
  from the cycle after edge ``k+1``.
- When ``rst_n`` is first sampled high at edge ``m``, the domain reset ends
  after edge ``m+1``. A beat presented in that cycle is accepted at edge ``m+2``:
  ``s_axis_tready`` is high in the first cycle after the reset.
- ``rst_n`` must stay low for at least 8 rising edges of ``clk``. That clears
  the synchronizer, the registered reset of each tile and every handshake
  register. The tile's root gate and each gate of the top whose registers are
  reset are open during reset. The tile's ring word and queue entry gates and
  the top's gates of the fill slot's tags, the feeders' row fields and the
  configuration's pending and frame registers are not.
- The clock runs during reset.

A reset discards everything: rows and configuration words accepted before it,
records not yet sent, open frames, and the shadow configuration, which returns
to its reset values. After the reset the input stream is read from the start of
a packet, so the remaining beats of an interrupted packet form a packet of
their own, whose kind is read from the ``tuser`` of its first beat. Rows that
arrive before the next start of frame are discarded.

Each tile's ``rst_n`` is the domain reset delayed by one register in the top.
A tile's ``rst_n`` must be low for at least 8 cycles. While it is low the
tile's ``strip_ready`` and ``rec_valid`` are low from the first cycle.

In mode ``shift`` (``scan_en`` high) every flip-flop shifts its scan input and
reset has no effect on the chains.

Throughput
----------

In steady state a row enters in 8 beats and each tile takes a strip row in 20
cycles, so ``s_axis_tready`` is high for 8 cycles in 20 and the block takes 512
pixels per 20 cycles, 25.6 pixels per cycle. The 8 cycles need not be
consecutive or belong to one row. This holds while the eight tiles
together produce at most one record per cycle on average over the queue depth
and ``m_axis_tready`` is high. With more records the tiles stall and no record
is lost. Each frame adds ``STAGES + 3`` flush rows of 20 cycles.
