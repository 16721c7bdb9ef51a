Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Every fault that could be shown with a failing case was fixed in the plan,
and the specification and the interface specification describe the fixed
design. The table keeps the result.

Rows DR-1 to DR-8 are the faults found in the first review and DR-9 to DR-14
those found when the plan was reviewed again. Rows DR-15 to DR-19 are the
changes of the architecture that followed, each with the case that required
it. The bench runs named below are runs of the top-level testbench against the
reference model.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Tile 0's record slot sits beside its tile, 330 um from the arbiter.
       Two older records of tile 0 are in the relay registers between slot
       and arbiter when a third fills the slot. With all tiles backlogged, 14
       records of other tiles are granted before it.
     - high
     - All eight slots sit beside the arbiter. The relay registers hold only
       their own tile's records, and the wait is measured from the slot.
     - assertion in ``record_merge`` (fails at 8), bench run backlog (largest
       wait must be exactly 7)
   * - DR-2
     - The packet before a frame moves strip 3's offset from 192 to 200. The
       next start of frame arrives while feeder 3 is at beat 4 of the
       earlier frame's last row, and beats 4 to 19 are read from the new
       columns. A one-row frame likewise takes the next frame's pass count.
     - high
     - Two configuration banks. Each row slot carries its frame's bank, and a
       feeder takes its offset and ``cfg_*`` from that bank.
     - bench run cfgchange (back-to-back frames differing in every field, a
       one-row frame, a packet in mid-frame)
   * - DR-3
     - ``m_axis_tready`` is low for a long time, feeder 3 stops at beat 13 and
       its clock gate closes. A reset of minimum length never opens the gate,
       and after it the feeder sends groups 13 to 19 as the next row's first
       columns. The tile's root gate has the same fault for classifier state.
     - high
     - Every clock gate's enable is ORed with the domain reset, at both
       levels.
     - bench run reset_stall, four-state simulation (no unknown control output
       after reset)
   * - DR-4
     - A frame's last row lacks the end-of-frame flag and the next frame's
       first row follows. The old frame's last rows finish with the new
       configuration, the new row 0 sees the old last row above it, and no
       end-of-frame record closes the old frame.
     - high
     - A start of frame in an open frame ends that frame, with flush rows and
       an end-of-frame record flagged as truncated. Short rows are padded,
       long rows cut at 8 beats, and both are counted in the end record.
     - bench run malformed
   * - DR-5
     - ``rst_n`` falls after edge 0 and the synchronizer asserts at edge 2.
       ``s_axis_tready`` and ``m_axis_tvalid`` stay high through edge 3, so
       beats are accepted while the pin is low.
     - medium
     - The domain reset is the synchronizer output, 2 cycles after the pin on
       assertion and release. Every ready and valid output at both levels is
       low from its first asserted cycle, and the latency is stated at the
       ports.
     - bench runs reset_mid, reset_stall and reset_random (port checks at the
       stated latency, access in the first cycle after reset)
   * - DR-6
     - A vertical line 2 pixels wide loses 198 of its 200 pixels in pass 1,
       because updated north and west neighbors count as background. Every
       even-width conductor is erased.
     - high
     - Hilditch's sequential conditions, with a neighbor removed in the same
       pass still counted as foreground.
     - bench run widths (lines 1 to 15 wide in every orientation)
   * - DR-7
     - A square plane of 200 pixels leaves a core of 184 x 184, and one record
       per plane pixel slows the block to 2.8 pixels per cycle for 184 rows.
     - medium
     - Narrow and plane pixels give one record per run in a strip row, with
       the run length in the record.
     - bench run plane
   * - DR-8
     - The spine-facing edge is horizontal, and pins on the horizontal layer
       M4 can only be placed on east and west edges. The plan also put the
       pins in the middle of the edge, away from the strip's entry and the
       queue.
     - medium
     - All tile pins on M5, strip pins on the west part of the edge and
       record pins on the east part.
     - floorplan check script (fails on a tile pin off the spine-facing edge
       or off M5)
   * - DR-9
     - A horizontal conductor 16 pixels wide crosses a strip seam. After pass
       8 its skeleton ends at strip columns 8 and 71, which are center
       columns, and false endpoints are reported at every seam.
     - high
     - ``STAGES`` is 7 (DR-18).
     - bench run widths, seam case (a conductor 14 pixels wide across the
       image)
   * - DR-10
     - A beat with skeleton pixels 1, 1, 0, 1 and ``min_width`` 3 gives three
       endpoints and two narrow runs. The queue takes four records per beat
       and one is lost.
     - high
     - Up to 8 writes per beat (DR-19).
     - bench run dense
   * - DR-11
     - Line and space of minimum pitch repeat the same beat, so the line
       buffers stay static. The peak power and the IR check then rest on too
       little current.
     - medium
     - The sustained workload is lines 4 pixels wide with 4-pixel spaces,
       aligned to beats, with ``min_width`` 4.
     - bench run workload, toggle-rate check in the power script
   * - DR-12
     - Isolated squares of 2 x 2 and 8 x 8 pixels are erased entirely by the
       removal conditions.
     - high
     - A pixel with no unremoved foreground neighbor is kept (Hilditch's
       condition 3), and an island keeps one pixel.
     - bench run widths (2 x 2 and 8 x 8 islands)
   * - DR-13
     - A run across all 64 center columns does not fit a 6-bit run length.
     - high
     - The run length is 7 bits (1 to 64), and the record stays at 48 bits.
     - bench runs widths and plane (runs of 64)
   * - DR-14
     - After a reset in mid-packet, the rest of a configuration packet is
       parsed as a new packet. Rows that arrive after a reset without a start
       of frame are processed as a frame.
     - high
     - A configuration packet is exactly three beats with a fixed header and
       is discarded whole when any check fails. Rows outside an open frame
       are discarded.
     - bench run reset_mid
   * - DR-15
     - A frame with short or long rows, or one truncated by a new start of
       frame, must report its counts and flag in each tile's end-of-frame
       record. The planned tile ports carried neither.
     - high
     - Tile ports ``strip_trunc``, ``strip_short_rows`` and
       ``strip_long_rows`` are added and read with ``strip_eof``.
     - bench run malformed
   * - DR-16
     - A frame truncated by a new start of frame is known to have ended only
       when that start of frame arrives, after its last row has been sent.
       An end flag on the last image row cannot be set.
     - high
     - ``strip_eof`` marks the first flush row after a frame. The top sends
       ``STAGES + 3`` flush rows after every frame, and the tile sends its
       end-of-frame record during them.
     - bench run malformed
   * - DR-17
     - A hardened tile's LEF and Liberty carry the scan pins that the flow
       inserts, while the planned RTL has none. The top's RTL cannot connect
       the tiles' chains, and the ports of RTL and netlist differ.
     - medium
     - ``scan_in`` and ``scan_out`` are declared in the RTL at both levels,
       with ``scan_out`` at 0. The top's RTL connects tile ``k``'s four chains
       in series behind ``scan_in[k]``.
     - scan shift simulation through every chain, equivalence of RTL and
       netlist at both levels
   * - DR-18
     - As DR-9.
     - high
     - ``STAGES`` is 7 instead of 8. The first synthesis chooses between 6 and
       7. Conductors up to 15 pixels wide are thinned.
     - bench run widths, seam case
   * - DR-19
     - As DR-10.
     - high
     - The queue takes up to 8 writes per advance, and a tile advances only
       with at least 8 of its 16 entries free.
     - bench run dense
