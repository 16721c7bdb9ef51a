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

=========  ================  ========================  =====================
Level      Module            Instances                 Cells (estimate)
=========  ================  ========================  =====================
tile       ``thin_tile``     ``u_tile0`` to            28,000 each
                             ``u_tile7``
top        ``merlot_aoi``    one                       11,000 own cells
block      all               one top, eight tiles      about 235,000
=========  ================  ========================  =====================

The block figure is 8 x 28,000 tile cells plus the top's own 11,000. Most of
the top's cells are in the two row slots (1,024 pixel flops), the eight group
multiplexers of the strip feeders and the record registers of the merge.

.. note::

   The cell counts above are the plan's estimates. The synthesized counts are
   recorded in runs/.

Tile size
---------

The tile parameter ``STAGES`` sets the number of thinning stages and with it
most of the tile's area. It is 7.

A stage holds two strip rows of 4-bit codes (640 flops) and a few beats of
look-ahead, about 700 flops in all. Seven stages hold about 4,900 flops and the
record queue 768 (16 entries of 48 bits). With its control and classifier the
tile has about 6,000 flops.

The value is bounded by the halo of 8 columns on each side of a strip. Pixels
outside the strip read as background, so a conductor that crosses a strip
boundary has an artificial end at strip column 0 or 79. Each pass peels one
column off such an end for as long as the conductor is still being thinned. A
horizontal conductor 16 pixels wide is still thinned in pass 8, and after it
the skeleton ends at strip columns 8 and 71. These are center columns, so
eight stages give a false endpoint at every strip seam. With seven stages the
end stops at column 7 at the latest, and one halo column remains for the
classifier's 3 x 3 window.

With all seven passes enabled, conductors up to 15 pixels wide (2 x 7 + 1)
thin to a line one pixel wide, and wider copper is reported as plane.

The first synthesis of the tile confirms the value. If a tile of six stages
comes nearer 28,000 cells than one of seven, ``STAGES`` becomes 6 and the
interface specification changes with it. Values above 7 are excluded by the
halo.

Data flow at the top
--------------------

=======================  ===================================================
Unit                     Function
=======================  ===================================================
``axis_ingest``          two-entry skid register on ``s_axis``, packet start
                         tracking, ``tuser`` decode, row length check, short
                         and long row counts, frame open state, discard of
                         rows outside a frame
``cfg_regs``             configuration packet check, shadow registers, two
                         configuration banks
``row_assembler``        two row slots of 512 pixels, each tagged with image
                         or flush, start of frame, bank and frame-end
                         information
``strip_feeder`` (x8)    strip of tile ``k`` at 4 pixels a cycle, 20 beats a
                         row, with row flags and ``cfg_*`` held for the row
``record_merge``         relay registers on every tile's record path, eight
                         record slots at the arbiter, round-robin arbiter,
                         ``m_axis`` output register
``reset_sync``           two-flop synchronizer, one registered reset per tile
``clock_gate``           wrapper of the kit's integrated clock gate
                         (``ICGx2_ASAP7_75t_R``)
=======================  ===================================================

A row arrives in 8 beats and fills one row slot while the feeders read the
other. The tiles need 20 cycles to take a row, so ``s_axis_tready`` is high for
8 cycles in 20 in steady state. A slot is released when all eight feeders have
sent its 20th beat.

Beat ``g`` of feeder ``k`` holds image columns ``4 * offset[k] - 8 + 4g`` to
``4 * offset[k] - 5 + 4g``, with background outside the image. The offsets are
in units of 4 columns. A feeder therefore reads one 4-pixel group per cycle
through a 128-to-1 group multiplexer whose select is the feeder's own
counter.

Configuration applies from the frame that follows its packet. The shadow
registers are copied into one of two banks when a frame's first row enters a
row slot, and the slot carries the number of its bank. A feeder takes its
offset from that bank and sends ``cfg_*`` from it with ``strip_sof``. Rows of
the earlier frame that are still in flight keep their configuration.

After the last row of a frame the feeders send ``STAGES + 3`` flush rows, the
first of them with ``strip_eof`` and the frame's truncated flag and row counts,
before any row of the next frame. The last row is the end-of-frame row or, for
a frame truncated by a new start of frame, the row before it. Flush rows hold
no pixels and take no row slot. Each feeder sequences them from the slot's
tag. They carry the frame's last row through every stage and the classifier,
and two frames are never in a tile's pipeline together.

The top's units are placed along the spine. A signal that crosses more than
100 um of the spine has a register at each end, and a skid register where it
is part of a handshake.

Data flow in a tile
-------------------

=========================  =================================================
Unit                       Function
=========================  =================================================
``tile_ctrl``              input register, beat and row counters, per-frame
                           copy of ``cfg_*``, frame parity, end-of-frame
                           information, the ``advance`` enable
``thin_stage`` (x 7)       one thinning pass at 4 pixels a cycle, with a
                           fixed latency of about one strip row
``skel_classify``          3 x 3 window on the final codes, point records,
                           run tracking, up to 8 record candidates a beat
``defect_queue``           16 entries of 48 bits, up to 8 writes per advance,
                           one read per cycle on ``rec_*``
=========================  =================================================

A beat of four pixel codes moves through every stage and the classifier in
lockstep in a cycle where ``advance`` is high. ``advance`` is high when the
input register holds a beat and the queue has at least 8 of its 16 entries
free. It is computed from registers only. A pixel produces at most one point
record and one run record. A beat therefore produces at most eight, and a full
queue stalls the strip rather than losing a record. ``strip_ready`` is also
derived from registers and has no path from ``strip_valid``.

Stage ``s`` applies one pass of Hilditch's sequential thinning. A stage above
the configured pass count passes the codes through at the same latency. Each
stage keeps its input beats for the pass-start values of the row below and
its own output beats for the updated values of the row above.

The four pixels of a beat depend on each other through the updated west
neighbor. This chain must complete in one cycle and cannot be pipelined,
because pixel 0 of the next beat needs the result of pixel 3. Each pixel's
decision is therefore computed both for a removed and for a kept west
neighbor, and a chain of four 2-to-1 multiplexers selects the results in turn.

The classifier works on the codes after the last stage. To close a run at
pixel 3 of a beat it also classifies the next column, from a window of
columns ``4g - 1`` to ``4g + 5`` over three rows. It produces candidates for
the center columns of image rows only, in the order pixel 0 point, pixel 0 run,
pixel 1 point and so on, and the queue writes the valid ones in that order.
The end-of-frame record is produced when the classifier reaches the first
flush row after the frame, and it is the only candidate of that beat.

Only control state is reset. Line buffers and queue entries are not reset and
are qualified by their valid state before they reach a port.

Record merge and the bounded wait
---------------------------------

Each tile's records travel along the spine through relay registers that belong
to that tile's path and hold only its records, in order. The eight record
slots, one per tile, sit beside the arbiter at the east end of the spine. The
arbiter grants one full slot per cycle while the ``m_axis`` output register can
take a record. After it grants tile ``i`` the priority passes to tiles ``i +
1``, ``i + 2`` and so on, modulo 8.

A tile's record waits from the cycle its slot is full until the cycle it is
granted. In that window every other tile is granted at most once, so at most
7 records of other tiles are sent. Granted records leave through the single
output register in grant order, and none can overtake another. The bound is
measured from the slot. A slot placed beside its tile would let older records
of the same tile sit in relay stages ahead of it, and the bound would not
hold.

An assertion in ``record_merge`` counts the grants to other tiles while a slot
is full and fails at 8. The testbench runs all eight tiles backlogged with
``m_axis_tready`` toggling and reports the largest wait it observed, which must
reach exactly 7.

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
synchronizer in ``reset_sync``, and the synchronizer's output is the reset of
the clock domain. Every other flip-flop has a synchronous reset, because the
kit has no scan flop with an asynchronous reset. Each tile receives the domain
reset through its own register in the top, placed beside the tile. The clock
runs during reset. The latencies at the ports and the minimum reset length are
given in the interface specification, section Reset.

Scan and clock gating
---------------------

Every flip-flop is a scan flop. A tile has 4 chains and the top has 8. Top
chain ``k`` runs through the top's own segment ``k`` and then through chains 0
to 3 of ``u_tile`` ``k``. The RTL declares ``scan_in`` and ``scan_out`` at both
levels with ``scan_out`` at 0, and the top's RTL connects the four chains of
each tile in series, because the RTL, the LEF and the Liberty of a hardened
tile must have the same pins. The flow replaces the flops with scan flops by a
script on the database after floorplanning, because the flow's own scan
replacement fails on this kit. It inserts the top's own segments ahead of the
tiles' chains and stitches every chain by location after the first global
placement.

The tile's 6,000 flops make four chains of about 1,500. A top chain holds four
of them and its share of the top's own flops. A full load takes a little over
30 us at 200 MHz.

The clock gates sit near the root of the tree, so that an idle block toggles
little more than its control registers and the trunk of the tree.

====================  ==================================  =======================
Gate                  Clocks                              Enable
====================  ==================================  =======================
tile root, beside     every ``thin_stage``,               ``advance``
the clock pin         ``skel_classify``, queue storage
row slot (x2)         pixels of the slot                  slot being written
feeder (x8)           feeder registers                    feeder moving rows
====================  ==================================  =======================

Every gate's enable is ORed with the domain reset, so that the registers behind
a closed gate see the synchronous reset. Every gate takes ``scan_en`` as its
test enable. ``tile_ctrl`` and the queue pointers stay on the ungated clock.
The gates lengthen the insertion delay of the gated branches, and these must
still meet the skew targets.

Floorplan
---------

The tile is a rectangle of about 90 x 90 um. Its 6,000 scan flops take about
2,200 um² at the size of ``SDFHx1_ASAP7_75t_R`` (0.36 um²). The estimate
allows the other 22,000 cells an average of about 0.11 um², about 2,500 um² in
all. The resulting 4,700 um² of cells at a starting utilization of 58% need
8,100 um². The aspect ratio may go up to 1.25 where the placement needs it.
The final size is derived from the first synthesis.

The strip enters at the west end of the spine-facing edge, and the stages are
placed as a serpentine so that each stage sits beside the next. The classifier
and the queue end at the east end of the same edge, where ``rec_*`` leaves.

All tile pins are on M5 on the spine-facing edge. That edge is horizontal, and
M4, the horizontal layer below, can carry pins only on the east and west
edges. M5 is the vertical layer below the tile's top strap layer. The strip and
configuration pins (44) sit on the west part of the edge and the record pins
(50) on the east part, each group facing the spine units that serve it. The
tile has 105 pins in all, which need about 5 um of the 90 um edge at
one pin per M5 track (48 nm pitch).

The top is about 385 x 215 um. Its width is four tiles of 90 um and five
channels of 5 um, the outer two along the block edge. Its height is two tiles,
the 25 um spine and two 5 um channels along the block edge. The channels are
within the 10 um limit for plain channels.

===========================  =========  ===========  ======================
Tiles                        Row        Orientation  Pin edge
===========================  =========  ===========  ======================
``u_tile0`` to ``u_tile3``   north      R0           south
``u_tile4`` to ``u_tile7``   south      MX           north
===========================  =========  ===========  ======================

``u_tile0`` to ``u_tile3`` are placed from west to east. The MX orientation
mirrors a tile north to south only, and the strip pins stay at the west part
of its edge.

The spine holds all of the top's logic. Ingest, configuration, the row slots
and the feeders sit at its middle, so that no strip travels more than about
200 um. The record relays sit beside their tiles. The record slots, the arbiter
and the output register sit at the east end, beside the ``m_axis`` pins. The
pixel stream, the clock, the reset and the scan inputs enter on the top's west
edge, and the defect stream and the scan outputs leave on its east edge.

At the tile's average cell size (0.17 um²) the top's 11,000 cells fill about a
fifth of the spine's 9,600 um². The spine's height is set by routing. The busiest
section is next to the arbiter, where the record paths of the tiles (50 wires
each) run side by side, about 400 wires at most. Across 25 um the horizontal
layers M4 and M6 give about 520 and 390 tracks, less those taken by power
straps.

======  ==================  ===========================================
Layer   Direction           Use
======  ==================  ===========================================
M1      vertical            cell pins, rails at both levels
M2      horizontal          rails and signals at both levels
M3      vertical            signals at both levels
M4      horizontal          signals at both levels
M5      vertical            signals, tile pins, tile power straps
M6      horizontal          signals, tile power straps and supply pins
M7      vertical            top signals and power straps
M8      horizontal          top power only
M9      vertical            top power only, bump feed points
======  ==================  ===========================================

Tiles route on M1 to M6 and the top on M1 to M7.

Power grid and IR budget
------------------------

The tile grid has M1 and M2 rails under every row and straps on M5 and M6,
with its supply pins on M6. Its line buffers shift on every advance, and its
current is dense and even across the area. The strap pitch is set from that
current, so that the straps take as few of the stage-to-stage tracks as the
IR budget allows. The top adds M7, M8 and M9.

The supply enters from a bump array over the whole block at 50 um pitch, with
VDD and VSS alternating. M9 straps run in VDD and VSS pairs under each bump
column, and each bump is modelled as a feed point on the nearest M9 strap of
its net.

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

Peak power is that of the sustained workload. It streams vertical copper lines
4 pixels wide with 4-pixel spaces, aligned to the beats, through all eight
tiles with ``min_width`` 4. Every line buffer flop then toggles on every beat.
Finer pitches, such as lines and spaces of 1 or 2 pixels, repeat the same beat
and leave the line buffers static, which would understate the peak. The power
script checks the line buffers' toggle rate before it uses the activity.

Throughput and power
--------------------

A tile finishes a strip row in 20 cycles, and the block checks 512 pixels
every 20 cycles. That is 25.6 pixels per cycle, or 28.8 Gpixel/s at 1,125 MHz.

The rate holds while ``m_axis_tready`` is high and the eight tiles together
produce at most one record per cycle, averaged over the queue depth. That is
2.5 records per tile and strip row. With more records the tiles stall and no
record is lost. Every frame adds ``STAGES + 3`` flush rows of 20 cycles, 200
cycles with seven stages.

The sustained run of the testbench prints the figure ``pixels_per_cycle``. It
is measured over whole rows in steady state, after the pipeline has filled and
before the end-of-frame flush, and must be at least 25.6.

The idle figure comes from a run with the clock running, the block configured
and no image streaming. Its standard-cell power must be at most 15% of the
sustained run's. Both figures are taken on the final netlists with activity
from the simulator.

Tile port budgets
-----------------

This is the working budget for the tile's ports. Tile inputs are taken 0.45 ns
after the clock edge, and tile outputs must arrive 0.45 ns before the next
edge.

The budget follows from the spine. Each strip, configuration and record port
connects a register in the spine with the tile's own input or output register,
over a wire of up to about 200 um. The top's part of a cycle (its register and
the wire) is 0.45 ns. The tile keeps the rest of the 888.9 ps period, 0.44 ns,
which is about 0.41 ns after the 27 ps setup uncertainty. The split assumes
that the clock at the tile's pin is aligned with the spine registers within the
skew target across the hierarchy. The budget is to be confirmed by the top's
timing after its first placement.
