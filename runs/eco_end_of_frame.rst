End-of-frame pass count ECO
===========================

Release 1.1 puts the pass count with which a frame was thinned into bits
39:36 of the tile's end-of-frame record (type 7), where release 1.0 had zeros.
The change is a functional ECO on release 1.0's routed tile. The RTL patch
gives ``skel_classify`` the frame copy of ``pass_count`` from ``tile_ctrl``,
and the end-of-frame candidate (slot 0, while ``end_valid``) takes it in its
bits 23:20. The top's netlist and layout stay as they were, and only the
tile's views and GDS under it are new.

Registers that change
---------------------

Slot 0 goes to lane ``tail[2:0]`` and, on the advance that writes it, into
entry ``tail[3:0]``. No other slot reaches that lane in the same beat, and a
point candidate's bits 23:20 were already zero, so in release 1.0 nothing of
slot 0 reached entry bits 39:36. Entries hold ``{parity, lane, row}``, so
record bits 39:36 are entry bits 39:36. For each entry ``e`` and bit ``k``
the next state becomes

    D_new = D_old | (advance & end_valid & (tail == e) & pass_count[k])

with ``advance = u_ctrl.full & (u_queue.count <= 8)``. The advance has to be
in the term, because the entries sit on the gated clock, whose enable is
``advance | ~rst_n``, and equivalence compares next states from any matching
state.

The change needs no new register. The frame copy of ``pass_count`` holds the
frame's value until the next frame's first row, and the record is written
before then (design review, DR-31), so the scan chains and the clock tree stay
those of release 1.0 and every kept item stays in the tile's [frozen] table.

The release's synthesized tile was compared with the patched one, registers
paired by name (``make eco-derive``, folder ``build/eco/derive``). It lists
every point that differs and fails unless some differ and none is undecided::

    differs u_queue.entry[0][36]$_DFFE_PP_:data
    ...
    differs u_queue.entry[15][39]$_DFFE_PP_:data
    points that differ 64, undecided 0

Every other compare point is equal. ``make eco-derive-bad`` runs the same
comparison with release 1.0's tile in place of the patched one, which must
fail, and does.

The patch
---------

``eco/end_of_frame.tcl`` builds the term from the registers' QN pins (the
scan flip-flops have no Q), with ASAP7 RVT cells of the flow's usable set.
Every register that the patch reads gets exactly one new load, an inverter or
the first gate, placed beside it. A first version that read ``end_valid``'s
QN from a gate 10 um away cost 22 ps of setup on the release's critical path
(``end_valid`` into ``u_queue.entry[10][22]``), and this form costs 5.6 ps in
the router's timing.

==========================  =====  ====================================
Cells                       Count  Function
==========================  =====  ====================================
AO31x2, AND2x2              2      room for eight more entries
INVx1 (2), AND3x1           3      ``full``, ``end_valid``, the write
INVx1, AND2x2               4 + 4  each pass count bit, gated by it
INVx1                       8      both polarities of each tail bit
AND4x1                      16     tail decode, one for each entry
AO21x1                      64     each entry bit: ``select & pass | D``
==========================  =====  ====================================

The script removes the fill cells, adds the 101 cells and their nets, places
each at the register it reads, at its flip-flop or between its neighbours, and
legalizes them with every start cell locked. Wires of the 79 start nets whose
pins changed (64 entry data nets, 15 register outputs) are destroyed, and the
180 nets are routed incrementally. Fill goes back at the end. The result is
written as the ECO's ``5_route.odb``, so that the release's repair stage
(``5_4_eco``) and the finish run on it unchanged.

From ``build/eco/thin_tile/patch_summary.txt`` and the stage's log::

    cells added 101, nets rerouted 180
    start cells moved, resized or removed 0
    routing violations before 0, after 0
    antenna violations after 0 (repair rounds 0)
    max displacement 1.9 um

The repair stage left the database as it was (no cell changed), since setup
and hold stayed above its 5 ps margins. The routed database needed no second
route for DRT-1231.

Netlist difference
------------------

``make eco-difference`` compares the tile's final DEF of release 1.0 with the
ECO's (``build/eco/thin_tile/netlist_difference.txt``)::

    cells added 101, removed 0, resized 0, moved 0
    fill cells 8589 before, 8565 after
    nets added 101, removed 0, with other pins 79

Sign-off
--------

Whole sign-off runs of both ECO configurations, with ``--record``, on the
layouts above (runs signoff-17 and signoff-18, ``make signoff-eco`` at commit
babc2d6, folders ``build/signoff/thin_tile_eco`` and
``build/signoff/merlot_aoi_eco``)::

    PASS  frozen       6 of 6 items passed
    PASS  equiv        5 of 5 items passed
    PASS  goals        7 of 7 items passed
    SIGNOFF PASS thin_tile_eco: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record

    PASS  frozen       3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS merlot_aoi_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

``equiv`` proved 3,200 of 3,200 registers' next states and 50 of 50 outputs
equal to the patched tile's synthesized netlist, with ``scan_en`` at 0, and
``rtl`` the final netlist against the patched RTL. ``make eco-tile-equiv``
proved the ECO's netlist equal to the patched RTL in the project's own
equivalence run (``build/eco/thin_tile/equiv``). Every frozen item of the tile
(ports, pins, pin order, outline, placement, clock tree) had 0 changes.

The frozen figures and their bounds in ``signoff/thin_tile_eco.toml``:

==================  =====  =====  ===========================================
Figure              Run    Bound  Derivation
==================  =====  =====  ===========================================
cells_added         101    101    the patch's cells, none from the repair
cells_removed       0      0      fill is not counted
cells_moved         0      0      start cells locked in legalization
cells_resized       0      0      the repair changed nothing
nets_rerouted       186    190    101 new, 79 with other pins, and neighbours
                                  that the router wired again (6 here)
==================  =====  =====  ===========================================

Timing
------

Setup and hold by mode and corner, in sign-off (release 1.0's whole run
signoff-15 in ``build/signoff/thin_tile``, the ECO's signoff-17 in
``build/signoff/thin_tile_eco``):

===================  =============  =============
Figure (ps)          release 1.0    ECO
===================  =============  =============
setup func SS        +42.5          +37.0
setup func TT        +114.6         +114.5
setup func FF        +136.2         +136.1
setup shift SS       +4153.6        +4148.1
setup shift FF       +4247.3        +4247.2
hold func SS         +35.4          +35.8
hold func TT         +21.6          +21.7
hold func FF         +17.4          +17.4
hold shift SS        +35.4          +35.8
hold shift FF        +17.4          +17.4
===================  =============  =============

The worst setup path of the ECO is ``end_valid`` into
``u_queue.entry[2][22]``, a path that the patch does not change. Its start
drives one more load (``eof_end``) and its wire was routed again. In the
router's timing at SS, the entries' old data through the new AO21 cells has at
least 44.9 ps of setup slack, and the new term more than 340 ps.

The router's timing in the ECO's own record (``build/eco/thin_tile/eco_report.txt``),
each mode, one corner a session::

    mode corner stage            setup       tns      hold       tns
    func slow 5_0_start           28.9       0.0      36.7       0.0
    func slow 5_route             23.3       0.0      37.1       0.0
    func slow 5_4_eco             23.3       0.0      37.1       0.0
    func fast 5_0_start          117.3       0.0      17.9       0.0
    func fast 5_route            117.1       0.0      18.0       0.0
    func fast 5_4_eco            117.1       0.0      18.0       0.0

The top
-------

``make eco-top`` finishes release 1.0's top database again in
``build/eco/merlot_aoi`` with the ECO tile's views and GDS, and fails unless
its DEF and netlist equal the release's byte for byte, which they do. Its
timing with the new tile views equals that with the release's views in every
mode and corner (``build/eco/merlot_aoi/eco_report.txt``: func SS setup
+39.5 ps, func FF hold +13.9 ps, in the router's timing). The tile's LEF is
unchanged.

Sign-off refuses a [frozen] start that equals the final layout, so the top's
configuration takes the release's netlist as the start and keeps ports,
netlist and clock tree, with cells added, removed and resized bounded at 0
(all 0 in signoff-18). The layout itself is held to the release's by ``make
eco-top``, which compares the DEF and the netlist byte for byte; ``make
eco-top-same-bad`` shows that comparison failing on a DEF with one cell
moved. The top's sign-off figures equal release 1.0's (setup +50.0 ps at SS,
hold +13.1 ps at FF, skew 27.5 ps, drop 0.81%, power 59.9 mW), and its
``levels`` check read the tile ECO's run.

Picture
-------

.. image:: eco_end_of_frame.png

The patch's cells (green) and nets (yellow) on the tile. The entries lie at
the east edge, the pass count registers in the south-west.

Verification of the change
--------------------------

The reference model writes the frame's pass count into bits 39:36 of every
end-of-frame record, and ``make eco-sources`` writes the cases again in the
patched copy. In every existing case the expected output differs from release
1.0's only in those four bits of type-7 records (376 records at the top, 8 in
``tile_main``), and no stimulus file changes. Both testbenches compare every
record bit for bit with the model's records, in order for each tile, which
includes the new field, and check on every end-of-frame record that the field
lies between 1 and ``STAGES``.

Two new cases run frames back to back, each with another pass count than the
one before, mostly 1 and 7, and one frame at 6 so that every bit of the field
takes both values. At the top, ``pass_change`` (10 frames, 4,443 records)
follows ``random`` in the same run after a drain and a reset, since the bench
has its twelve runs. It covers the minimum flush, a frame truncated by the next
start of frame with its packet inside the frame, record queues full at a
frame's end and ``m_axis_tready`` held low for 800 cycles across a frame's end.
At the tile, ``tile_pass_change`` (10 frames, 352 records) covers the same with
``rec_ready`` low from several flush rows on, in two runs of the tile's own
bench.

``make eco-frame-order`` binds a checker to every tile's queue on the patched
RTL. It fails if a first row of a frame is taken in between the end-of-frame
row's first beat and the advance that writes that frame's record, or if the
written field differs from the frame copy. All 17 bench runs passed with it,
with a margin of 22 advances in every run that has a next frame; in the top's
run it saw 80 frame changes with another pass count, 16 truncated, 21 with the
strip stalled and 35 with the output held. With the feeders' flush cut to
``STAGES + 1`` rows, and with a tile case of ``STAGES + 1`` flush rows, it
stopped the run at the first frame boundary, as it must. Sign-off's design
check refuses a bench that reaches inside the design, so the checker is not
part of the sign-off runs, whose bench logs say that it was not checked.

Sign-off of the patched RTL at the tile: bench 15 of 15, coverage lines 100%
(369 of 369) and branches 100% (103 of 103), mutants 29 of 30 caught (96.7%,
control 20 of 20). The one survivor is release 1.0's stage 3 west edge mask
(``thin_stage.sv:129``, run record Mutants). The draw held one mutant on the
end record's constant, which was caught. All 12 mutants of the new field
(stuck at 0, stuck at 1 and inverted on each bit) were also run outside
sign-off: 11 are caught by both new cases, and bit 3 stuck at 0 cannot be,
since no pass count from 1 to 7 sets bit 3. Release 1.0's configurations still
pass ``--only design,bench`` on release 1.0's files.

What was not run
----------------

The frame order checker runs on the RTL only. Bit 3 of the field stuck at 0
has no killing test under the interface's range, and would survive if
sign-off's draw took it. The project's own checks on the ECO's hierarchy are
recorded with the clean run of release 1.1 (run record Release 1.1).
