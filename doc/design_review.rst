Design review
=============

The plan was reviewed before design work by working concrete cases through
it. Every fault that could be shown with a failing case was fixed in the plan,
and the specification and the interface specification describe the fixed
design. The table keeps the result.

Rows DR-1 to DR-8 are the faults found in the first review and DR-9 to DR-14
those found when the plan was reviewed again. Rows DR-15 to DR-19 are the
changes of the architecture that followed, and DR-20 to DR-22 those made while
the design was built, each with the case that required it. DR-23 to DR-30 are
the faults found by reading the first signed-off layouts. DR-31 is the case
that the change of release 1.1 (the pass count in the end-of-frame record)
could break. PR-1 to PR-5 are the faults found in the plan of release 1.2
(power recovery in the tile's storage), RR-1 to RR-5 those found in the
plan of release 1.3 (the top's spine routed without global-route overflow),
SR-1 to SR-5 those found in the plan of release 1.4 (the selection trees
switched only along the indexed path), GR-1 to GR-5 those found in the
plan of release 1.5 (the spine's grid from its own current, and a clean
sign-off), MR-1 and MR-2 those found in the plan of release 1.6 (the
records narrowed by tile column, and a clean sign-off), and SP-1 to SP-4 those
found in the plan of release 1.7 (spare cells at both levels) and its
metal-only ECO, release 1.7.1 (the relays' ready held low in reset).
MR-3, CL-1 and PW-1 are faults found in release 1.7.1, each with its failing
case, which release 1.8 fixes in one new layout of both levels. MR-4 is the
fault of release 1.8's fill that release 1.9 fixes in a new layout of the top.
The bench runs
named below are runs of the top-level testbench against the reference model.
The last column says whether the covering checks have been run. Every bench run
passes at the time of writing.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 16 14

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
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
     - backlog run, passes. The assertion is active in every bench run.
   * - DR-2
     - The packet before a frame moves strip 3's offset from 192 to 200. The
       next start of frame arrives while feeder 3 is at beat 4 of the
       earlier frame's last row, and beats 4 to 19 are read from the new
       columns. A one-row frame likewise takes the next frame's pass count.
     - high
     - Two configuration banks. Each row slot carries its frame's bank, and a
       feeder takes its offset and ``cfg_*`` from that bank. As built, each
       row carries a copy of its frame's configuration instead (DR-20).
     - bench run cfgchange (back-to-back frames differing in every field, a
       one-row frame, a packet in mid-frame)
     - run, passes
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
     - reset_stall run, passes. Four-state simulation, run, passes at
       both levels on RTL and final netlists.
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
     - run, passes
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
     - run, passes
   * - DR-6
     - A vertical line 2 pixels wide loses 198 of its 200 pixels in pass 1,
       because updated north and west neighbors count as background. Every
       even-width conductor is erased.
     - high
     - Hilditch's sequential conditions, with a neighbor removed in the same
       pass still counted as foreground.
     - bench run widths (lines 1 to 15 wide in every orientation)
     - run, passes
   * - DR-7
     - A square plane of 200 pixels leaves a core of 184 x 184, and one record
       per plane pixel slows the block to 2.8 pixels per cycle for 184 rows.
     - medium
     - Narrow and plane pixels give one record per run in a strip row, with
       the run length in the record.
     - bench run plane
     - run, passes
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
     - run, passes at both levels, and seen to fail on a tile with a pin
       moved to another edge
   * - DR-9
     - A horizontal conductor 16 pixels wide crosses a strip seam. After pass
       8 its skeleton ends at strip columns 8 and 71, which are center
       columns, and false endpoints are reported at every seam.
     - high
     - ``STAGES`` is 7 (DR-18).
     - bench run widths, seam case (a conductor 14 pixels wide across the
       image)
     - run, passes
   * - DR-10
     - A beat with skeleton pixels 1, 1, 0, 1 and ``min_width`` 3 gives three
       endpoints and two narrow runs. The queue takes four records per beat
       and one is lost.
     - high
     - Up to 8 writes per beat (DR-19).
     - bench run dense
     - run, passes
   * - DR-11
     - Line and space of minimum pitch repeat the same beat, so the line
       buffers stay static. The peak power and the IR check then rest on too
       little current.
     - medium
     - The sustained workload is lines 4 pixels wide with 4-pixel spaces,
       aligned to beats, with ``min_width`` 4.
     - bench run workload, toggle-rate check in the power script, IR maps
     - workload run, passes. Line registers toggle 0.40 a cycle in the
       workload. IR maps run, pass (1.8% at 1.25 x peak).
   * - DR-12
     - Isolated squares of 2 x 2 and 8 x 8 pixels are erased entirely by the
       removal conditions.
     - high
     - A pixel with no unremoved foreground neighbor is kept (Hilditch's
       condition 3), and an island keeps one pixel.
     - bench run widths (2 x 2 and 8 x 8 islands)
     - run, passes
   * - DR-13
     - A run across all 64 center columns does not fit a 6-bit run length.
     - high
     - The run length is 7 bits (1 to 64), and the record stays at 48 bits.
     - bench runs widths and plane (runs of 64)
     - run, passes
   * - DR-14
     - After a reset in mid-packet, the rest of a configuration packet is
       parsed as a new packet. Rows that arrive after a reset without a start
       of frame are processed as a frame.
     - high
     - A configuration packet is exactly three beats with a fixed header and
       is discarded whole when any check fails. Rows outside an open frame
       are discarded.
     - bench run reset_mid
     - run, passes
   * - DR-15
     - A frame with short or long rows, or one truncated by a new start of
       frame, must report its counts and flag in each tile's end-of-frame
       record. The planned tile ports carried neither.
     - high
     - Tile ports ``strip_trunc``, ``strip_short_rows`` and
       ``strip_long_rows`` are added and read with ``strip_eof``.
     - bench run malformed
     - run, passes
   * - DR-16
     - A frame truncated by a new start of frame is known to have ended only
       when that start of frame arrives, after its last row has been sent.
       An end flag on the last image row cannot be set.
     - high
     - ``strip_eof`` marks the first flush row after a frame. The top sends
       ``STAGES + 3`` flush rows after every frame, and the tile sends its
       end-of-frame record during them.
     - bench run malformed
     - run, passes
   * - DR-17
     - A hardened tile's LEF and Liberty carry the scan pins that the flow
       inserts, while the planned RTL has none. The top's RTL cannot connect
       the tiles' chains, and the ports of RTL and netlist differ.
     - medium
     - ``scan_in`` and ``scan_out`` are declared in the RTL at both levels,
       with ``scan_out`` at 0. The top's RTL connects tile ``k``'s four chains
       in series behind ``scan_in[k]``, and the flow inserts the top's own
       segment ``k`` ahead of them.
     - scan shift simulation through every chain, equivalence of RTL and
       netlist at both levels
     - Scan shift simulation, run, passes (tile 4 chains of 800, top 8
       chains of 3,605 or 3,606). Sign-off's equiv and rtl checks pass at
       both levels.
   * - DR-18
     - As DR-9.
     - high
     - ``STAGES`` is 7 instead of 8. The first synthesis confirmed 7 (run
       record Stage count from the first synthesis). Every value from 6 to 8
       came far below the estimate of 28,000 cells, and 8 is excluded by the
       halo. Conductors up to 15 pixels wide are thinned.
     - bench run widths, seam case
     - run, passes
   * - DR-19
     - As DR-10.
     - high
     - The queue takes up to 8 writes per advance, and a tile advances only
       with at least 8 of its 16 entries free. Under the classification rules
       at most 6 records can come from one beat, as found both with the
       reference model and from the RTL. The queue keeps 8 write slots.
     - bench run dense
     - run, passes
   * - DR-20
     - As DR-2. With one fill slot and one read slot (DR-21), the row being
       sent and the row being filled can belong to different frames, so the
       configuration must follow each row.
     - high
     - A frame copy of the shadow configuration is loaded when a frame's
       first row enters the fill slot, and a copy moves into the read slot
       with every row. Feeders take their offset and ``cfg_*`` from the read
       slot's copy. This replaces the two banks of DR-2.
     - bench run cfgchange (back-to-back frames differing in every field, a
       one-row frame, a packet in mid-frame)
     - run, passes
   * - DR-21
     - Two row slots that every feeder reads need a group multiplexer on each
       slot in every feeder, about 5,700 cells more than one slot that every
       feeder reads.
     - low
     - A fill slot is written from the stream and copied whole into a read
       slot in the cycle the last feeder finishes its row. Every feeder reads
       the read slot through one 128-to-1 group multiplexer, and the feeders
       advance row by row together.
     - bench runs workload (at least 25.6 pixels per cycle), backlog and
       random (stalled tiles)
     - run, passes
   * - DR-22
     - Registers with a load enable but no clock gate are clocked in every
       cycle. The ``s_axis`` buffer, the merge's relays and waiting slots and
       the ``m_axis`` output register hold about 1,340 flip-flops that change
       only when a beat or a record passes, and an idle block would still
       clock them all.
     - medium
     - Clock gates on the two ``s_axis`` buffer entries, the 16 relay entries,
       the 8 waiting slots and the ``m_axis`` output register, 37 gates at the
       top in all. Every enable is ORed with the domain reset and every test
       enable is ``scan_en``, as DR-3 requires.
     - bench runs idle and reset_stall, power ratio (idle at most 15% of
       sustained), four-state simulation
     - idle and reset_stall run, pass. Power ratio, run, passes (6.4%).
       Four-state simulation, run, passes.
   * - DR-23
     - The top's sign-off passes while flat timing of both levels misses setup
       by 12.2 ps at ``scan_out[4]``. The tile's Liberty views were written in
       a session whose timer had no wires, and read the tile's outputs up to
       116 ps early at SS.
     - high
     - The views are written after the extraction is written to a file and
       read back. The top's repair margins fall from 40/35 ps to 20/15 ps.
     - own check view_correlation (every tile port, both modes, SS and FF;
       fails over 5 ps on the optimistic side), own check flat_slack
     - run, passes (run record View correlation)
   * - DR-24
     - Flat timing counted the port budgets from the mean clock arrival over
       both levels' registers, about 30 ps from the top's own, so it judged
       the top's inputs against another reference than the top's sign-off.
     - medium
     - One reference, stated in the specification (Port budget reference) and
       computed by the constraints themselves (``port_reference``): the
       clock pin nearest the mean arrival at the level's own registers.
     - own check flat_slack, with its case of a 20% faster clock that must
       fail; sign-off sdc check
     - run, passes
   * - DR-25
     - ``scan_out[4]`` is launched by a tile's last scan flip-flop, late in
       the tile's tree and across the die from the port.
     - medium
     - Each top chain runs through its tile's chains first and ends in the
       top's own segment, stitched again on the legal placement ahead of the
       tree, so the port is driven from the top's tree.
     - own check scan_chains (order and shift through every chain), sign-off
       equiv, own check flat_slack
     - run, passes
   * - DR-26
     - The top's global route overflowed on 107 gcell edges (flow-6), mostly
       on M4 in the spine, and left them to the detailed router.
     - medium
     - Chains stitched again on the legal placement and the clock kept to M4
       to M6 cut it to 31 tracks. The rest lies beside the row slots, where
       the feeders' group multiplexers over the read slot fill the spine.
     - flow's global route report (run record Top congestion)
     - open: 31 tracks at the first global route, 0 after detailed routing
   * - DR-27
     - The flow had no stage to repair the routed database on extracted wires.
     - medium
     - ECO stage ``5_4_eco`` at both levels: repair at SS and FF on extracted
       parasitics, incremental routing, and a record of what it changed.
     - ``eco_report.txt`` of each level, sign-off slack
     - run (run record ECO stage)
   * - DR-28
     - The top's placed WNS was -89 ps at commit 943c710.
     - low
     - With the views and the reference fixed, the functional mode's placed
       WNS is +5.2 ps; the flow's own constraints still show -47.7 ps on
       ``scan_en``, which they time at the core period as no mode does.
       Sign-off setup keeps more than 25 ps at both levels, so no path was
       restructured.
     - flow's place report, sign-off slack
     - run
   * - DR-29
     - Three mutants survived the landing check's draw and were argued
       equivalent, one on a search of 12,000 strips.
     - medium
     - The strip feeder's two, ``pre_done`` set on every row boundary and
       ``row_end`` without reset, are proved equivalent under the interface's
       rules (resets of at least 8 edges, mode func). The west edge mask of
       thinning stage 3 changes codes at strip column 0 alone in every case
       run, which no record reads. No test kills it, and no proof was reached.
     - ``make formal`` (both proofs, and three bad inputs that must fail),
       sign-off mutants (run record Mutants)
     - run, both proofs decided and the bad inputs fail. The stage 3 mutant
       is open.
   * - DR-30
     - The top's drop meets its 1.0% share only with the 20 um pad model; one
       feed point a bump gives 1.17%.
     - medium
     - The pad size and position over the strap pair are a requirement on the
       package in the integration notes (Power). The M8 and M9 straps are at
       the deck's largest width, and a 10 um pad keeps the top at 0.88%.
     - sign-off ir, own check ir_maps, run record Static drop
     - run, passes
   * - DR-31
     - Release 1.1 puts the frame's pass count in bits 39:36 of its
       end-of-frame record. The tile reads it from its frame copy, which the
       next frame's first row loads. Frame A is thinned with 7 passes, and a
       packet during A sets 1 for frame B. If B's first row were taken in
       before A's end-of-frame record is written, A's record would report 1.
     - high
     - None needed in the RTL. The record is written 177 advances after the
       end-of-frame row enters the tile. The ``STAGES + 3`` flush rows keep
       B's first row out for 200 advances, and a stall holds both, so the
       record is written 22 advances before the reload.
     - bench runs random (followed by case pass_change) and tile_pass_change:
       back-to-back frames with pass counts 1 and 7 under the minimum flush,
       truncation, full record queues and ``m_axis_tready`` low. The frame
       order check (``make frame-order``) binds a checker to every tile's
       queue and fails with ``STAGES + 1`` flush rows.
     - run, passes. The frame order check runs on the RTL only, since the
       sign-off's bench may not reach inside the design.
   * - PR-1
     - The classifier reads positions 1, 2, 18 to 22 and 40 to 42, so rings
       between them would have 15 words (3 to 17) and 17 words (23 to 39).
       With the tile's index of 15 the upper ring delays 16 advances instead
       of 18, and an isolated vertical skeleton line gives an endpoint record
       on every row. A ring that starts at an odd position would return
       complemented codes.
     - high
     - The classifier keeps positions 23 and 24 as registers, so both its
       rings have 15 words. Taps are whole positions, and every ring runs
       between even positions.
     - bench runs widths and workload (vertical lines) at RTL and on the
       netlists; ring proofs for every stage width and the classifier's two
       rings, and their failing case with a ring one word short
       (``make formal``)
     - run, passes
   * - PR-2
     - Reset arrives with the ring index at 9. The root gate is open during
       reset, so the taps shift while the rings hold and the index returns
       to 0. Position 18 then loads a word written 9 advances before the
       reset, where the shifting line loads its position 17, and the taps
       differ for up to 22 advances. A unit proof from reset fails, although
       the first-row masks keep the records equal.
     - medium
     - Function is shown equal at the tile's ports from reset, with records
       compared while ``rec_valid`` is high. The rings are shown equal to
       the shifting positions outside reset.
     - ring proofs outside reset (``make formal``); miter of the whole tile
       from reset (``make formal-tile-miter``); bench runs reset_mid,
       reset_stall and reset_random at RTL and on the netlists
     - run. The ring and bench runs pass; the tile miter is not decided
       (run record Release 1.2), and the bench's reset runs stand in for it.
   * - PR-3
     - The line-toggle check asks for 0.3 toggles a cycle over every stage
       line register. With rings only the taps keep that rate, the ring
       words are written once in 15 advances, the average falls near 0.13,
       and the power and IR checks then refuse the activity.
     - medium
     - The rate applies to the tap registers, and a second figure shows every
       ring word written once in 15 advances in the sustained run.
     - own check line_toggles on the workload run; it fails on the idle
       window, on the random case's image and on word 0 clocked at every
       advance
     - run, passes
   * - PR-4
     - The block falls to about 30 mW while idle stays near 3.9 mW, 13%.
       Gates beside the root gate would be clocked at idle, 48 a tile at
       about 1.6 uW each, and bring the ratio to about 15%.
     - medium
     - Every new gate sits behind the root gate, so that no word or entry
       gate is clocked at idle.
     - own check power_ratio, with idle and full-load figures in the run
       record Release 1.2
     - run, passes
   * - PR-5
     - The top's own power is 59.89 - 8 x 7.072 = 3.31 mW and does not
       change. Eight tiles at 4.95 mW give 42.9 mW against the block's
       41.9 mW.
     - low
     - The tile's goal is 4.82 mW, so that eight tiles and the unchanged top
       meet the block's 41.9 mW.
     - sign-off goals on ``power_mw`` at both levels
     - run, passes
   * - RR-1
     - A register after the tree's fourth level, loaded one beat ahead, is
       loaded for beat 1 of row n+1 while the read slot still holds row n,
       since the slot is refilled in the cycle in which the last feeder sends
       its row. Tile 1 at offset 64 then sends columns 56 to 59 of the
       previous row as every row's first beat; after reset or idle the level
       holds nothing, and at a frame change it joins two offsets.
     - high
     - No register is split into the tree. The change is combinational, and
       synthesis keeps the same 3,094 registers with the same record.
     - register-matched equivalence of the top's RTL against release 1.2's
       (``make formal-top-equiv``, and its failing case with two leaves
       swapped); the locked bench's row, reset, idle and configuration-change
       runs at RTL and on the netlists (sign-off bench and gatesim)
     - run, passes
   * - RR-2
     - The index counts the padded slot, so the image's groups are indices 2
       to 129 and an offset near the row's end reaches index 147. A tree
       sized for 128 groups from index 0 sends background for columns 504 to
       511 of tile 7 at offset 448.
     - medium
     - The tree is defined on the whole 8-bit index (unit ``group_select``):
       indices 2 to 129 read the image and every other index reads zero.
     - proof of the tree against the part-select over all 256 indices
       (``make formal-tree``), which fails with two leaves swapped and with
       the mutant draw's survivor at node ``tree[1056]``; bench runs widths
       and cfgchange at the largest offsets
     - run, passes
   * - RR-3
     - The tree removes about 250 decoded enables but adds 16 select nets a
       feeder, and its partial results replace the OR trees, so the peak of
       790 to 850 crossings falls only by about 15%, against gcell edges 1 or
       2 tracks over a capacity of about 21.
     - high
     - Crossings are counted on release 1.2's layout and on trial global
       routes of the new netlist before any full run; the slots spread along
       the spine are the second step.
     - ``spine_crossings.py`` counts by net class and trial routes grt-9 to
       grt-13 (run record Release 1.3); own check grt_overflow on the first
       route of both levels, which fails with one track more on M4
     - run. The tree alone left 3 tracks, the spread slots 11; the tree
       with the cells placed at a density of 50% leaves none.
   * - RR-4
     - Bit 0 of each index changes at every beat and drives about 512 leaf
       inputs, so eight trees draw about 0.6 mW for their selects, against
       an allowance of 0.61 mW.
     - medium
     - The allowance is 1 mW (sign-off goal 31.4 mW, power check 33.1 mW),
       and the trees' share is measured. Measured, the trees draw 3.42 mW
       (release 1.2's decoded enables 0.35 mW): besides the selects, every
       leaf cell's select pins and every leaf whose groups differ switch at
       each beat. The goal is not met.
     - sign-off goal ``power_mw``; own check power_ratio; ``make
       top-unit-power`` for the feeders' share
     - run, fails: 33.42 mW against 31.4 mW. Three attempts missed (run
       record Release 1.3), and the item is on the pending list.
   * - RR-5
     - The GDS writer stores a timestamp, so the tile's GDS is never equal
       byte for byte; a proof of the new feeders from reset with 1,024 free
       slot flops would not reach a frame change and would not decide.
     - medium
     - The tile's netlist and DEF are compared byte for byte and its GDS by
       layer XOR (``make tile-compare``); equality of the top is proved by
       register-matched combinational equivalence and of the tree over all
       256 indices, both decided.
     - ``make tile-compare`` against release 1.2's clean build, which fails
       on a GDS with one wire left out and a DEF with one digit changed;
       ``make formal-top-equiv`` and ``make formal-tree`` with their failing
       cases
     - run, passes
   * - SR-1
     - Release 1.3's worst feeder path (+61.5 ps) runs from the row slot's
       ``offset_n`` through the index choice, five buffers of bit 0 and eight
       tree levels, under one stage above the floor of +30.7 ps. Combinational
       terms put the buffering of the upper index bits, two term levels and
       the gating gate on that path.
     - medium
     - Both forms were built for the trial and read with ``make
       feeder-paths``. Combinational terms at level 3 reached +41.6 ps (bar
       +45 ps). At level 4 they reached +69.1 ps, but the trial's setup was
       +21.3 ps and the router's repair folded their kept terms into the
       gated selects. The terms are registered, and the tree is cut at level
       4.
     - ``make feeder-paths`` on the trial layouts power-7 to power-10 and on
       the clean build (run record Release 1.4)
     - run. The clean build's worst feeder path is given in the run record.
   * - SR-2
     - Feeder 3 at level 3, frame A at offset 48 and frame B at offset 44.
       Terms registered one beat ahead from the slot's old offset leave
       subtree 5 closed when the boundary beat of B's first row selects index
       44, so group 40 goes out in place of group 44. After reset the
       register holds the terms of an offset that reset does not clear.
     - medium
     - The row assembler registers each feeder's term vector from
       ``frame_offset`` beside ``offset_n`` when it copies a row, the feeder
       registers the terms of ``select + 1`` beside ``position``, and the
       boundary beat takes the slot's vector. Both load in every cycle their
       index registers load, reset included.
     - ``make formal-top-terms`` (the term registers equal the terms of their
       index after a reset cycle and across every step; fails on a feeder
       that registers the terms of ``select``); bench case offsets, chained
       after cfgchange, whose frames change every feeder's offset to values
       that are not multiples of 8 or 16 groups, back to back and after a
       reset, and which fails on slot terms from the old offset, on slot
       terms one copy late and on a feeder that keeps its own terms at a
       boundary; at RTL and on the netlists (sign-off bench and gatesim)
     - run, passes
   * - SR-3
     - The gating changes no output, so release 1.3's ungated tree passes
       the tree proof, the top equivalence and a netlist check that looks
       only for decoded enables. Leaf complement pins fed from the shared
       inverted bit 0 still switch in every subtree, and a term held at 1
       can't be seen by any bench.
     - medium
     - An isolation proof on ``group_select`` for each gated subtree, and a
       netlist check that requires each node below the cut to read only its
       own subtree's gated select and the inverse of that net.
     - ``make formal-isolation`` (gated selects zero and nodes still in
       every gated subtree while another is indexed), which fails on release
       1.3's tree and with a term held at 1; ``make own-selection`` on the
       synthesized and final netlists, which fails on release 1.2's and 1.3's
       netlists, on the tree without kept nets, on complement pins from the
       shared inverted bit and on a kept term without loads
     - run, passes
   * - SR-4
     - The plan cut the selects' power from 1.42 to about 0.3 mW, but wire
       is about 40% of their switched capacitance, and registered terms add
       flops with their clock.
     - low
     - The estimate is 0.6 to 0.9 mW for the trees with their terms and 0.2
       to 0.3 mW more for registered terms. Each trial layout's power was
       read by sign-off's power check before the full run.
     - sign-off's power on the trial layouts (power-3 to power-16) and of the
       clean build; the own check power_ratio; ``make top-unit-power`` for
       the trees and their terms
     - run. Figures in the run record Release 1.4.
   * - SR-5
     - At level 3, 15 of the 32 subtrees lie wholly in the zero pad. Kept
       terms and gated selects there would stay as about 75 dead cells a
       feeder, and the upper index bits would drive 32 terms.
     - low
     - Only subtrees that hold image groups get a term (17 at level 3, 9 at
       level 4). The pad subtrees keep plain selects and fold to zero.
     - ``make own-selection`` fails on a kept net without loads, and its bad
       input with one spare kept term fails under that rule alone
     - run, passes
   * - GR-1
     - The power check failed only on its 15% ratio and the full-load bar of
       33.1 mW, so release 1.4's idle of 3.848 mW passed it, and nothing
       judged the top's setup floor of +30.7 ps. A layout that cleared the
       route, kept idle at 3.848 mW and put setup at +25 ps would have passed
       ``make signoff`` with an empty pending list.
     - high
     - The idle bar of 3.81 mW is a bar of the power check, and the floor a
       goal of the top's sign-off configuration
       (``setup_slack_func_SS_ns`` at least 0.0307 ns).
     - own check power_ratio, which fails on release 1.4's idle report and
       on an idle report 3% higher than the run's; the goal, seen failing in
       ``signoff run --only goals`` on the trial layouts at +6.8, +18.5 and
       +27.8 ps
     - run, passes
   * - GR-2
     - A wider strap pitch keeps overflowing columns where they are: at
       10.8 um three of the five overflowing columns stay, and each remaining
       column keeps its 146 blocked M4 tracks.
     - high
     - The lever is the number of stacks in a strap column. Each rail keeps
       one stack in five to the M5 straps, which now stand 2.7 um apart, so
       that a column keeps 0.7 tracks of stacks in place of 3.3.
     - first global route of the trial layouts by layer and gcell edge (run
       record Release 1.5, section The grid)
     - run. On release 1.4's placement the stacks alone take 19 tracks to 2;
       the release's layout keeps 5 of demand, on the pending list
   * - GR-3
     - Halving the stacks returns about 1.2 tracks of an edge after the M4
       reserve, which leaves edges that are 2 over, and the rail's drop
       follows the span between stacks, not the strap pitch.
     - medium
     - The pattern was sized from the overflowing edges and the drop
       estimated at the span (13.5 um, about 0.9 mV). One stack in four at
       5.4 um (21.6 um) read 1.08% on VSS at peak on its trial, over the
       top's 1.0%, and was dropped.
     - sign-off's IR check on the trial layouts and the final layout; the
       static drop at 1.25 times peak at both levels together (``make
       handoff-ir``)
     - run, passes
   * - GR-4
     - The branches that run at idle clock the tiles' pins. Taking a level of
       latency from them moves every path across the tile edge by about
       28 ps at SS and 15 ps at FF, while skew shows little.
     - medium
     - The trace gives the latency of the tiles' clock pins against the
       top's registers before and after, and the slack of every group of
       paths across the tile edge is listed at SS and FF in both modes
       (``make clock-trace``, ``make boundary-paths``).
     - ``make clock-trace`` and ``make boundary-paths`` on releases 1.4 and
       1.5; flat timing in both modes
     - run, passes (buffers at idle 100 to 69, idle 3.807 mW)
   * - GR-5
     - The clock fix and the repairs after it come before the first global
       route, so a grid judged on release 1.4's tree could overflow again
       with the new one, and the overflow moves by several tracks between
       placements.
     - medium
     - The grid and the clock fix were judged on the same trial layouts, and
       the chosen flow on more than one placement of the final netlist.
     - first global route of the trial layouts with both fixes, on
       placements drawn with different seeds (run record Release 1.5)
     - run, not met: placements of the kept flow leave 5 and 0 tracks, and
       no flow tried gave zero on two placements
   * - MR-1
     - ``m_axis_tready`` reached the relay flops beside tile 0 through
       ``load`` and the grant (release 1.5's worst path, +35.7 ps). With the
       waiting slots in column 0, whose gate is clocked about 73 ps ahead of
       its registers, that path would fail setup, and a select by grant would
       add the bus back east.
     - high
     - ``load`` is the skid register empty, so the grants depend on
       registers only, and the columns select by pick, which does too.
       ``m_axis_tready`` reaches the output and skid registers at the east
       end and, through the fill rule (MR-4), the slots' flags and relays,
       but no clock gate or data register of a column. The merge is proved
       on its own, and the top outside it against release 1.5.
     - top setup at SS with its worst paths (release 1.9's clean run);
       ``make formal`` (merge, merge-skid-bad, merge-column-bad,
       top-equiv-1.5); the bench's exact-7 wait check, the merge's assertion
       and bench case ``merge_stall``
     - run, passes (release 1.9, run signoff-58: the worst path, +37.0 ps
       against the goal of +30.7 ps, runs from ``m_axis_tready`` to the relay
       state of tile 0 in column 0, about 190 um west)
   * - MR-2
     - Column 1's record pins span x = 91 to 113 um, across the hot cut at
       x = 106 to 122 um. A group moved east of the cut would send all 88
       record wires of tiles 1 and 5 through it again, and the gain had been
       counted against 176 wires where the crossings measured 120 to 170.
     - medium
     - The group stays at its pins and is never moved east. The gain is
       stated against the measured class count (70 to 120 wires).
     - crossings by class at the busiest cuts before and after, and the
       congestion maps of both placements (run record Release 1.6)
     - run, passes (at most 2 record wires besides the bus cross
       x = 118 um; 0 tracks on both placements)
   * - SP-1
     - Spares created after global placement would be stitched into the
       top's chains by the stitch before the tree, with their clocks tied,
       and the scan shift check would fail on every such chain. In the tile
       they would stay off the chains, and the scan check would fail on 16
       flip-flops off a chain.
     - medium
     - The spare flip-flops carry the prefix ``spare_flop_``, stitching
       skips them, and the scan check accepts exactly the planned number of
       them with D, SI, SE and CLK on tie nets. Any other flip-flop off a
       chain still fails it.
     - own check scan_shift on both levels of release 1.7 and of the ECO;
       its bad inputs: a functional flip-flop left off a chain and a spare
       flip-flop clocked from the tree (``make own-scan-bad``)
     - run, passes
   * - SP-2
     - The ECO's new path starts at the domain reset's register, which
       resets the whole top, and not at the relay beside the pins. On
       release 1.6's layout the reset reached the record groups 385 to 490
       ps after its register's clock, so an AND beside a group would have
       left rec_ready -92 to -185 ps of setup slack, flat.
     - medium
     - The placement script holds the synchronizer midway between the
       outer groups and rebuilds the domain reset's tree as a kept trunk to
       a buffer at each column, with the column's tile reset registers and
       local nets for the other loads. The synchronizer keeps its two
       stages, and none is copied.
     - ``make reset-arrival`` on release 1.6 (fails, as its bad input) and
       on both placements of release 1.7; ``make eco-boundary-paths`` on
       the ECO at SS and FF in both modes
     - run, passes flat on both placements (+113.0 and +132.2 ps with the
       AND) and on the ECO (+100.2 ps); against the tile's 200 ps budget
       every pin keeps at least 1.4 ps (tile 2). The first ECO's path into
       tile 5 missed by 4.2 ps, set by the ready term and the AND, not by
       the reset, and is mended on an OAI21 and an inverter (run records
       Release 1.7 and 1.7.1)
   * - SP-3
     - The tile pins are on M5, so M4, V4 and M5 change on all eight pin
       nets, and the router rewires neighbouring nets and clock trunks
       whatever their wire type. Written as the flow's route stage, the ECO
       would also pass through the repair stage, which adds and resizes
       cells.
     - medium
     - Every other net is held as a special net in a scratch session from
       the DEF, only the changed nets are routed, and their wiring is
       spliced into the patched DEF. The kept layers are those that a
       trial route leaves unchanged, with M8 and M9. The ECO is a stage of
       its own after release 1.7's routed and filled database.
     - sign-off's frozen check of the ECO with base_layers, placement, pins,
       pin order, outline, ports, clock tree and the kept layers; the
       changed layers in the run record; ``make eco-layout``'s comparison
       of the DEF outside the changed nets and its bad input
     - run, passes
   * - SP-4
     - The kit has no 2-to-1 multiplexer, so a group as first listed could
       not be created. Measured to group centres, a 3 by 3 grid leaves the
       tile core's corners 16.9 um from a spare, and 12 groups along each
       half of the spine leave points 16.0 um away.
     - low
     - An AO22 with an inverter stands for the multiplexer. Reach is
       measured to the nearest spare of each kind, on a 4 by 4 grid in the
       tile and 14 groups along each half of the spine, whose end columns
       stand 7 um inside the core.
     - own check spare_reach on both levels' final layouts and on the
       second placement; its bad inputs, a layout of each level with one
       group removed (``make own-spares-bad``)
     - run, passes
   * - MR-3
     - All tiles backlogged, ``m_axis_tready`` low 10 cycles in 25. The output
       register holds tile 1's record while tile 2's record is granted into
       the skid register and tile 2's slot refills in the same cycle. The
       refilled record then waits while tile 1's record, the skid's and one
       each of tiles 3 to 1 are sent, 8 of other tiles. With tile 2's slot
       empty, a slot that fills behind a stalled record and a skid record of
       two other tiles sees 8 as well. The merge's assertion and its proof
       counted grants, so neither saw it.
     - high
     - A slot fills only where the records of other tiles sent while its
       record waits stay at 7: behind an empty output register or one of its
       own tile or sends its record, and not while the output register is
       stalled on another tile's record and its own tile or tile t + 1 is
       granted, or the skid register holds a record of either (MR-4). The
       assertions count records sent.
     - bench cases merge_backlog and merge_light (each fails on the previous
       fill under the new assertions), backlog, merge_stall; the merge proof
       of the bound on records sent and of the response bound, and its bad
       input with the previous fill; ``make merge-stress``
     - run, passes (clean run of 7681e11, runs signoff-57 and signoff-58, and
       ``make formal``; run records Release 1.8 and Release 1.9)
   * - MR-4
     - Release 1.8's fill held a slot back whenever the output register held
       another tile's record, even in a cycle in which that record left, and
       a slot held by tile t + 1's grant stopped every grant for a cycle. With
       ``m_axis_tready`` high, tile 2 giving 13 narrow records a strip row
       and tile 1 three (16 in 20 cycles), each record of tile 1 cost two
       cycles without a send, and rows entered every 21 cycles, not 20.
     - high
     - A slot is held back only in a cycle in which the output register is
       stalled (``m_axis_tready`` low). The fill request is removed, since a
       held slot fills at the latest when the stalled record leaves, while
       the full skid register stops the grants anyway. The slot's data
       register loads whenever the slot could fill, so that the port reaches
       only the slots' flags and relays.
     - bench case merge_rate (fails on release 1.8's fill, rows 27 to 61 of
       each frame at 21 cycles); the merge proof, exact response bound 26
       ready cycles, and its bad input with release 1.8's fill without its
       request; ``make merge-stress``; ``make row-rate``; top setup at SS
       from ``m_axis_tready`` to column 0
     - run, passes (clean run of 7681e11, runs signoff-57 and signoff-58;
       run record Release 1.9)
   * - CL-1
     - A conductor at 45 degrees, 2 * pass_count + 2 pixels wide (16 pixels a
       row at pass count 7), keeps a core of two pixels in each row, a
       staircase with no 2 x 2 square. The classifier took plane only from
       such squares, so each row gave a narrow record of width 14.
     - medium
     - The inner pixels of the staircase, with exactly the four skeleton
       neighbours NW W S SE, E N NW SE, E NE SW S or NE N W SW, are plane in
       the interface, the model and the RTL. A line one pixel wide has no
       such pixel.
     - bench case diagonal at pass counts 7 and 3, both directions (fails on
       the previous classifier); the model's sweep over slopes, widths and
       pass counts; of the other cases only random and tile_pass_change
       change, regenerated from the model
     - run, passes (clean run of 1e1a87f, runs signoff-54 and signoff-55, and
       ``make formal``; run record Release 1.8)
   * - PW-1
     - Sign-off's power and the drop computed from it were the average of the
       whole workload run, its fill, flush and tail included, and not of the
       sustained window in which every tile advances. Estimated over that
       window, the block draws about 39 mW, and the top's drop would exceed
       its 1.0% share.
     - medium
     - Sign-off's [power] window and the project's power check take the
       window that the testbench prints, at both levels. The power goals are
       the specification's, on that window. Over it the top's own cells drew
       5.0 mW and the block missed 41.9 mW, so the top's registers that hold
       still while a frame streams are clocked only when they load.
     - sign-off's power and ir checks at both levels, own checks power_ratio
       and ir_maps, ``make handoff``'s IR maps and power reports; the
       window check's bad input (a window 889 ps longer)
     - run, passes (clean run of 1e1a87f, runs signoff-54 and signoff-55, and
       ``make formal``; run record Release 1.8)
