Integration notes
=================

``merlot_aoi`` is delivered as a hardened block of 236.304 x 140.670 um. It
contains eight instances of the hardened tile ``thin_tile`` (52.738 x 52.738
um), named ``g_strip[0].u_tile`` to ``g_strip[7].u_tile``, in two rows of four
round a spine that holds the top's own logic. The block has one clock port,
one reset port, an AXI4-Stream input on its west edge, an AXI4-Stream output on
its east edge and eight scan chains. The behavior at the ports is defined in
the interface specification, and the structure of both levels in the
specification.

Outline and pins
----------------

Every signal pin of the block is on M4 at the die edge, 0.192 x 0.024 um, at a
pitch of 0.24 um. The pins sit beside the spine, and within a group the bits
run from bit 0 upward. The positions below are pin centers, measured from the
die's lower left corner, as the hand-off LEF gives them.

=====  ==============================  ====  ===================
Edge   Ports                           Pins  y (um)
=====  ==============================  ====  ===================
west   ``s_axis_tdata[63:0]``          64    60.636 to 75.756
west   ``s_axis_tvalid``               1     75.996
west   ``s_axis_tready``               1     76.236
west   ``s_axis_tlast``                1     76.476
west   ``s_axis_tuser[2:0]``           3     76.716 to 77.196
west   ``clk``                         1     77.436
west   ``rst_n``                       1     77.676
west   ``scan_en``                     1     77.916
west   ``scan_in[7:0]``                8     78.156 to 79.836
east   ``m_axis_tdata[63:0]``          64    61.356 to 76.476
east   ``m_axis_tvalid``               1     76.716
east   ``m_axis_tready``               1     76.956
east   ``m_axis_tlast``                1     77.196
east   ``scan_out[7:0]``               8     77.436 to 79.116
=====  ==============================  ====  ===================

The block's supply pins are its M9 straps.

The tile's pins are all on M5 on the edge that faces the spine, 0.192 x 0.024
um at a pitch of 0.432 um. In the tile's own orientation (R0) this is the south
edge, and the positions below are x of the pin centers. Tiles 0 to 3 are placed
R0 in the north row and tiles 4 to 7 MX in the south row, so every tile's pins
face the spine. The tile's supply pins are its M6 straps, and it routes on M2
to M6.

==============================  ====  ===================
Ports                           Pins  x (um)
==============================  ====  ===================
``scan_en``                     1     2.988
``scan_in[3:0]``                4     3.420 to 4.716
``scan_out[3:0]``               4     5.148 to 6.444
``rst_n``                       1     6.876
``clk``                         1     7.308
``strip_eof``                   1     7.740
``strip_flush``                 1     8.172
``strip_long_rows[7:0]``        8     8.604 to 11.628
``strip_pixels[3:0]``           4     12.060 to 13.356
``strip_ready``                 1     13.788
``strip_short_rows[7:0]``       8     14.220 to 17.244
``strip_sof``                   1     17.676
``strip_trunc``                 1     18.108
``strip_valid``                 1     18.540
``cfg_col_base[8:0]``           9     18.972 to 22.428
``cfg_min_width[4:0]``          5     22.860 to 24.588
``cfg_pass_count[3:0]``         4     25.020 to 26.316
``rec_valid``                   1     28.140
``rec_ready``                   1     28.572
``rec_data[47:0]``              48    29.004 to 49.308
==============================  ====  ===================

Clock and reset
---------------

``clk`` is the block's only clock port. The chip's clock controller selects
the clock of the mode ahead of the block, so the block has no clock
multiplexer, and the two clocks must never be active together.

======  ============  =========  ===========
Mode    Clock         Period     ``scan_en``
======  ============  =========  ===========
func    ``clk``       888.89 ps  0
shift   ``scan_clk``  5 ns       1
======  ============  =========  ===========

``rst_n`` is asynchronous and active low. It is taken in by a two-flop
synchronizer, whose output is the one reset of the block. The clock must run
during reset, and ``rst_n`` must be held low for at least 8 rising edges of
``clk``. The latencies at the ports are given below, with ``k`` the rising edge
at which ``rst_n`` is first sampled low and ``m`` the edge at which it is first
sampled high.

====================  ======================================================
Edge                  Ports
====================  ======================================================
``k`` and ``k+1``     transfers on both streams may still complete
after ``k+1``         ``s_axis_tready`` and ``m_axis_tvalid`` are low, and no
                      transfer completes from edge ``k+2`` on
after ``m+1``         the internal reset ends, and ``s_axis_tready`` is high
``m+2``               the first beat after reset can be accepted
====================  ======================================================

A reset discards every row, record and open frame, and it returns the
configuration to its reset values, so a configuration must be sent again after
every reset. In mode shift the reset has no effect on the scan chains.

Modes
-----

In mode func ``scan_en`` is 0 and the block processes images. In mode shift
``scan_en`` is 1: every flip-flop takes its scan input, and ``scan_en`` is also
the test enable of every clock gate, so every gate is open. Both modes hold
``scan_en`` constant, and its changes are timed in neither, so it must change
only while the clock is stopped. Mode shift is entered by stopping the
functional clock, raising ``scan_en`` and starting the scan clock, and left in
the reverse order.

Scan chains
-----------

Chain ``k`` of the block runs from ``scan_in[k]`` through chains 0 to 3 of tile
``k`` (``g_strip[k].u_tile``) and then through the top's own segment ``k`` to
``scan_out[k]``, so ``scan_out`` is launched from a flip-flop of the top. The
kit's scan flip-flops have only an inverted output, and a chain with an odd
number of inversions delivers the complement of what was shifted in.

=========  ============  ===========  =============  ===================
Chain      Tile chains   Own segment  Length         Output
=========  ============  ===========  =============  ===================
0 to 3     4 x 801       410          3,614          not inverted
4 to 7     4 x 801       409          3,613          inverted
=========  ============  ===========  =============  ===================

Each tile chain holds 801 flip-flops and inverts, so a tile's four chains
together do not. A full load of the block takes 3,614 cycles, 18.1 us at 200
MHz. The 16 spare flip-flops of each tile and the 28 of the top are on no
chain. The lengths, the order and the polarity are those of release 1.9,
found by the project's scan shift check (``make own-scan``), which traces and
simulates every chain of both levels' final netlists (clean run of commit
7681e11).

Port budgets
------------

Every port is constrained in both modes with the budgets below, as external
delays. The minimum delay is 0 at every port, every input is driven by
``BUFx2_ASAP7_75t_R``, and the constraints hold the clock uncertainty (27 ps
setup, 8 ps hold) and 5% on-chip variation.

=======================================================================  =========  ======  ======
Ports of ``merlot_aoi``                                                  Direction  Budget  Load
=======================================================================  =========  ======  ======
``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser``  input      400 ps
``s_axis_tready``                                                        output     400 ps  5 fF
``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``                    output     445 ps  10 fF
``m_axis_tready``                                                        input      445 ps
``scan_en``, ``scan_in``                                                 input      400 ps
``scan_out``                                                             output     445 ps  10 fF
=======================================================================  =========  ======  ======

The pixel stream comes from the ingest block, which abuts the west edge, and the
defect stream goes to the report DMA across the die. ``rst_n`` has no budget
against the clock. Its wire to the synchronizer is limited to 400 ps and has no
hold check, because the synchronizer may take the pin in either cycle.

================================================  =========  ======  ======
Ports of ``thin_tile``                            Direction  Budget  Load
================================================  =========  ======  ======
``strip_*``, ``cfg_*``, ``scan_en``, ``scan_in``  input      450 ps
``strip_ready``, ``scan_out``                     output     450 ps  5 fF
``rst_n``, ``rec_ready``                          input      200 ps
``rec_valid``, ``rec_data``                       output     200 ps  5 fF
================================================  =========  ======  ======

The budgets count from the clock arrival at a reference pin, not from the edge
at ``clk``. The reference is the clock pin of the level's own register that is
nearest the mean clock arrival at the level's own registers, each arrival taken
midway between its early and late value. Registers inside a tile instance are
not the top's own. The SDC chooses the pin itself at each corner loaded, so at
each corner the budgets follow the built tree. The pins chosen at SS and FF,
with their clock arrivals, are given in the run record Hand-off SDC check.

The SDC finds the reference only when the Tcl variable ``clock_tree_built`` is
1 as it is read. This must be set on the routed netlist, as the sign-off sets
it. Otherwise the budgets count from the ideal clock edge. The SDC computes the
reference with OpenSTA's own commands, so it is read by OpenSTA or OpenROAD.

With the kit's Liberty, OpenSTA passes no clock edge through the clock gates'
conditional clock arc once ``scan_en`` is held at 1, and in mode shift every
register behind a gate loses its clock (3,038 of a tile's 3,200 registers). The sign-off reads a copy
of the kit's sequential Liberty in which the condition of that arc, which every
open test enable meets, is removed. Mode shift must be timed with such a copy,
and ``make handoff-sdc-check`` makes one.

Hand-off views
--------------

``make handoff`` writes the views of both levels into ``build/handoff/`` from
the flow's final layouts and from the last whole sign-off run of each level.
No view is committed. ``make signoff`` builds both levels and signs them off,
and must come first. A released view set is rebuilt from the release's own
commit: release 1.1's by ``make handoff`` at e2e3a6a, release 1.0's by ``make
handoff`` at 9b993ac.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Folder
     - Files
     - Content
   * - ``gds/``
     - ``thin_tile.gds``, ``merlot_aoi.gds``
     - final layout; the block's GDS contains the tiles
   * - ``lef/``
     - ``thin_tile.lef``, ``merlot_aoi.lef``
     - abstract of the final layout
   * - ``lib/``
     - ``<level>_SS.lib``, ``<level>_TT.lib``, ``<level>_FF.lib``
     - timing model of the final layout, one per corner
   * - ``netlist/``
     - ``thin_tile.v``, ``merlot_aoi.v``
     - the sign-off run's netlist without physical cells; the block's
       instantiates ``thin_tile``
   * - ``spef/``
     - ``<level>_SS.spef``, ``<level>_TT.spef``, ``<level>_FF.spef``
     - the sign-off run's extraction
   * - ``sdc/``
     - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - constraints of each mode, one file each
   * - ``ir/``
     -
     - IR drop maps, VDD and VSS at peak power
   * - ``power/``
     -
     - power reports, sustained and idle workloads
   * - ``record.txt``
     -
     - sha256 of every file and the check it passed

==========  ======  ===========  ======================
Corner      Supply  Temperature  Use
==========  ======  ===========  ======================
SS          0.63 V  100 C        setup, both modes
TT          0.70 V  25 C         power
FF          0.77 V  0 C          hold, both modes
==========  ======  ===========  ======================

The Liberty views are written in one session per corner from the layout's
extracted parasitics, with the constraints of the layout flow: ``clk`` at
888.89 ps, ``scan_en`` free and no driving cell at the ports. The kit's
extraction rules have one corner, so the three SPEF files of a level hold the
same extraction, and the corners differ in the Liberty alone.

Each SDC file stands alone. Its mode file, the level's shared constraints and
the port reference procedure are written into it in that order, and it names
the commit that they come from.

``make handoff`` copies a view only when the last whole sign-off run (verdict
PASS or OPEN) read it, that is, when its sha256 is among the inputs that the
run's ``report.json`` records. A view that no run reads is checked against its
origin instead. The block's own LEF and Liberty must have been written from the
database whose DEF the run read. The shared constraints and the port reference
procedure, which the runs source without recording, must be committed and
equal to those that the layout was finished with. The netlist and the SPEF are
the run's own outputs. ``record.txt`` names the check behind every file, and a
view that fails its check is left out and fails the target.

``make handoff-sdc-check`` times each level in both modes at SS and FF in a
bare OpenSTA session that reads only the hand-off netlist, SPEF and SDC, the
kit's standard-cell Liberty and, at the top, the tile's hand-off Liberty. It
fails unless the worst setup and hold slack are within 1 ps of the sign-off
run's.

Timing views
------------

The top's sign-off times each tile by the tile's Liberty view. The view agrees
with flat timing across both levels within 5 ps on the boundary arrivals at SS
and FF, as recorded in the run record View correlation.

Power
-----

The block has one supply pair, VDD and VSS, and is fed from bumps over its
whole area. The bump sites form a grid of five columns and three rows at
50 um pitch, centred on the die, so the first column stands 18.15 um from the
west edge and the first row 20.335 um from the south edge. VDD and VSS
alternate along rows and columns, with VDD at the corners, which gives 8 VDD
and 7 VSS bumps. Under each column runs a pair of M9 straps 2 um wide, VSS
centred 1.5 um west of the column and VDD 1.5 um east of it. The block routes
its signals on M2 to M7, and M8 and M9 carry only its power grid.

The block's own static drop is budgeted at 2.4% per rail at peak power, 1.4%
in the tiles and 1.0% in the top, which is 3% at 1.25 times peak. The drop in
the top depends on how a bump's current enters M9. The M8 and M9 straps are
already at the rule deck's largest width of 2 um, and a bump whose current
entered M9 at a single point would take the top over its budget in the first
few microns of strap around that point. The package must therefore meet the
following requirements.

==========================  ================================================
Requirement                 Value
==========================  ================================================
pad over the strap          each pad covers the M9 strap of its net over
                            the strap's whole width and at least 10 um of
                            its length, and joins it over all that area
pad position                centred on its bump site. A square pad of 10 um
                            may stand up to 2.5 um off across the columns,
                            one of 20 um up to 7.5 um
==========================  ================================================

Sign-off models each bump as ideal feed points every 2 um along the strap of
its net under a pad 20 um across. A 10 um pad keeps the top within its budget,
and a single feed point a bump does not (run record *Static drop at 1.25 times
peak*, section Bump model). The drop in the bumps and the package is not part
of the block's budget.

At the typical corner (0.7 V, 25 C), with activity from the simulator on the
final netlists, the block draws 61.0 mW of standard-cell power on the sustained
workload (clock tree 12.2 mW, registers 42.1 mW, logic 6.8 mW) and 3.9 mW idle
with its clock running, 6.4% of the full load. A tile alone draws 7.1 mW and
0.38 mW. The static drop at 1.25 times peak, both levels added, is 1.52% on VDD
and 1.63% on VSS of 0.7 V. The hand-off's ``power/`` and ``ir/`` folders hold
the reports and maps (run records Idle and full-load power, Static drop at 1.25
times peak).

Release 1.1
-----------

Release 1.1 changes one field at the ports: bits 39:36 of every end-of-frame
record (type 7) carry the ``pass_count`` with which the frame was thinned,
where release 1.0 sent 0 (interface specification, Defect record). It is a
functional ECO on release 1.0's routed tile, and the top's own netlist and
layout are those of release 1.0.

==========================  ===================================================
View                        Release 1.1 against release 1.0
==========================  ===================================================
tile GDS, netlist, SPEF     new: 101 cells added in free sites of the queue's
                            region, no cell moved or removed, 186 nets routed
                            again
tile LEF                    unchanged: outline, pins, pin order and blockages
tile Liberty                written again from the ECO's layout; the same pins
                            and arcs, with the ECO's delays
block GDS                   new, since it contains the tiles
block netlist, DEF, SPEF    unchanged; the DEF and netlist are byte-equal to
                            release 1.0's
block LEF                   unchanged
block Liberty               written again, since it contains the tile's arcs
SDC of both levels          unchanged
==========================  ===================================================

An integrator who kept release 1.0's block needs its GDS and Liberty views
again. Pins, outline, supply straps, constraints and the block's own placement
and routing are the same.

Release 1.2
-----------

Release 1.2 lowers the tile's power and changes nothing at the ports. The
tile's lines keep their tap positions as registers and hold the rest in rings
written once in 15 advances, and each queue entry is clocked only when it is
written (Specification, Data flow in a tile). The function is release 1.1's,
the end-of-frame pass count included.

==========================  ===================================================
View                        Release 1.2 against release 1.1
==========================  ===================================================
tile GDS, netlist, SPEF     new: the tile laid out again from its new RTL,
                            3,204 registers and 32 clock gates in two levels
tile LEF                    unchanged: outline, pins, pin order and blockages
                            are the same byte for byte
tile Liberty                new delays on the same pins and arcs, written
                            with the tile's sign-off parasitics
block GDS, netlist, DEF,    new: the top laid out again on the new tile views
SPEF                        from its unchanged RTL
block LEF                   unchanged, byte for byte
block Liberty               written again
SDC of both levels          the same budgets and exceptions; the top's
                            reference pin for its port budgets is now chosen
                            without the tiles' timing views
power and IR maps           new figures, below
scan chains                 tile chains of 801 registers (800 before), top
                            chains of 3,591 or 3,590 (3,587 or 3,586)
==========================  ===================================================

An integrator who kept release 1.1's block needs every view of the block again
except its LEF, and test patterns for the longer scan chains. Pins, outline,
supply straps and port budgets are the same.

At the typical corner, with activity from the simulator on release 1.2's
final netlists, the block draws 32.1 mW of standard-cell power on the sustained
workload (clock tree 5.8 mW, registers 19.0 mW, logic 7.3 mW), against 61.0 mW
in release 1.1, and 3.7 mW idle, 11.6% of the full load. A tile alone draws
3.5 mW and 0.35 mW. The static drop at 1.25 times peak, both levels added, is
0.87% on VDD and 0.98% on VSS of 0.7 V (1.52% and 1.63% before), and the
hand-off's ``ir/`` maps are new. The package requirements above are
unchanged.

Release 1.3
-----------

Release 1.3 changes only the top's netlist and layout. Each strip feeder
selects its group of the read slot through a tree of 2-to-1 selections in
place of a decoded multiplexer (Specification, Row slots), and the top's
cells are placed again at a lower density, so that its spine routes without
global-route overflow. The function is release 1.2's cycle by cycle at every
port, and the tile is release 1.2's.

==========================  ===================================================
View                        Release 1.3 against release 1.2
==========================  ===================================================
tile GDS, netlist, DEF,     unchanged: netlist and DEF equal byte for byte,
SPEF, LEF, Liberty          GDS equal on every layer
block GDS, netlist, DEF,    new: the top synthesized again with the feeders'
SPEF                        selection trees and laid out again
block LEF                   unchanged, byte for byte
block Liberty               written again; new delays on the same pins and
                            arcs
SDC of both levels          unchanged
power and IR maps           new figures, below
scan chains                 unchanged: tile chains of 801 registers, top
                            chains of 3,591 or 3,590
==========================  ===================================================

An integrator who kept release 1.2's block needs the block's netlist, GDS,
SPEF, Liberty and IR maps again. Pins, outline, supply straps, port budgets,
scan chains and test patterns are the same.

At the typical corner, with activity from the simulator on release 1.3's
final netlists, the block draws 35.1 mW of standard-cell power on the
sustained workload (clock tree 5.9 mW, registers 19.0 mW, logic 10.3 mW),
against 32.1 mW in release 1.2, and 3.8 mW idle, 10.8% of the full load. The
feeders' selection trees take 3.4 mW of it. The block's Liberty views carry
timing alone, so the power is given in the hand-off's ``power/`` reports,
which are new. The static drop at 1.25 times peak, both levels added, is 1.00%
on VDD and 1.08% on VSS of 0.7 V (0.87% and 0.98% before), and the hand-off's
``ir/`` maps of the top are new. The package requirements above are
unchanged.

Release 1.4
-----------

Release 1.4 changes only the top's netlist and layout. Each feeder's
selection tree is cut at level 4, and below the cut only the indexed subtree
reads the index, through selects gated by registered subtree terms
(Specification, Row slots). The function is release 1.3's cycle by cycle at
every port, and the tile is release 1.3's.

==========================  ===================================================
View                        Release 1.4 against release 1.3
==========================  ===================================================
tile GDS, netlist, DEF,     unchanged: netlist and DEF equal byte for byte,
SPEF, LEF, Liberty          GDS equal on every layer
block GDS, netlist, DEF,    new: the top synthesized again with the gated
SPEF                        trees and 144 term registers, and laid out again
block LEF                   unchanged, byte for byte
block Liberty               written again; new delays on the same pins and
                            arcs
SDC of both levels          unchanged
power and IR maps           new figures, below
scan chains                 tile chains of 801 registers, unchanged; top
                            chains of 3,609 or 3,608 (3,591 or 3,590 in
                            release 1.3), since the term registers join the
                            top's segments
==========================  ===================================================

An integrator who kept release 1.3's block needs the block's netlist, GDS,
SPEF, Liberty, IR maps and power reports again, and new test patterns for
the top's longer chains. Pins, outline, supply straps, port budgets and the
tile's chains are the same.

At the typical corner, with activity from the simulator on release 1.4's
final netlists, the block draws 32.8 mW of standard-cell power on the
sustained workload (clock tree 6.0 mW, registers 19.1 mW, logic 7.8 mW),
against 35.1 mW in release 1.3, and 3.85 mW idle, 11.7% of the full load. The
feeders' selection trees with their terms take 0.83 mW of it (3.42 mW in
release 1.3). The static drop at 1.25 times peak, both levels added, is 0.90%
on VDD and 1.06% on VSS of 0.7 V (1.00% and 1.08% before), and the hand-off's
``ir/`` maps and ``power/`` reports of the top are new. The package
requirements above are unchanged.

Release 1.5
-----------

Release 1.5 changes only the top's netlist and layout. The spine's rails join
M5 straps 2.7 um apart through one stack in five (Specification, Power grid
and IR budget), the top's clock tree is built from named cells, a few of the
top's flops and clock gates are placed beside the pins they serve, and the
row slot's term register of subtree 8, which always held zero, is removed.
The function is release 1.4's cycle by cycle at every port, and the tile is
release 1.4's.

==========================  ==================================================
View                        Release 1.5 against release 1.4
==========================  ==================================================
tile GDS, netlist, DEF,     unchanged: netlist and DEF equal byte for byte,
SPEF, LEF, Liberty          GDS equal on every layer, LEF and Liberty equal
                            byte for byte
block GDS, netlist, DEF,    new: the top synthesized again without 8 term
SPEF                        flops and laid out again on the new grid of the
                            spine
block LEF                   unchanged, byte for byte
block Liberty               written again; new delays on the same pins and
                            arcs
SDC of both levels          unchanged but for the header's commit
power and IR maps           new figures, below
scan chains                 tile chains of 801 registers, unchanged; top
                            chains of 3,608 or 3,607 (3,609 or 3,608 in
                            release 1.4)
==========================  ==================================================

An integrator who kept release 1.4's block needs the block's netlist, GDS,
SPEF, Liberty, IR maps and power reports again, and new test patterns for
the top's chains. Pins, outline, supply straps above M6, port budgets and the
tile's chains are the same.

At the typical corner, with activity from the simulator on release 1.5's
final netlists, the block draws 32.80 mW of standard-cell power on the
sustained workload and 3.81 mW idle, 11.6% of the full load (32.85 mW and
3.85 mW in release 1.4). The static drop at 1.25 times peak, both levels
added, is 1.19% on VDD and 1.22% on VSS of 0.7 V (0.90% and 1.06% before);
the top's own share rose with the thinned rail stacks. The package
requirements above are unchanged.

Release 1.6
-----------

Release 1.6 changes the top's RTL, netlist and layout. The record merge is
split by tile column, with each column's relays and waiting slots beside
the tiles' record pins, and the ``m_axis`` output gains a skid register, so
that ``m_axis_tready`` reaches only the output and skid registers at the east
end (Specification, Record merge and the bounded wait). The top's clock tree
has a delay buffer in front of each tile's clock pin and a delayed fill slot
gate. The tile is release 1.5's.

The ``m_axis`` protocol is unchanged, and so is the earliest latency
(``m_axis_tvalid`` after edge ``r + 2`` for a record taken at edge ``r``).
The cycle behaviour differs once ``m_axis_tready`` falls: one more record is
granted into the skid register and leaves in the cycle after the stalled one.
Records of one tile still leave in order, and the wait bound of 7 records of
other tiles holds. A testbench that compares each tile's records, as the
project's does, sees no difference; one that compares the interleaving of
tiles cycle by cycle against release 1.5 under backpressure does.

==========================  ==================================================
View                        Release 1.6 against release 1.5
==========================  ==================================================
tile GDS, netlist, DEF,     unchanged: netlist and DEF equal byte for byte,
SPEF, LEF, Liberty          GDS equal on every layer (``make tile-compare``)
block GDS, netlist, DEF,    new: 46 registers more (3,276), new placement
SPEF                        and clock tree
block LEF                   unchanged, byte for byte
block Liberty               written again; new delays on the same pins and
                            arcs
SDC of both levels          unchanged but for the header's commit
power and IR maps           new figures, below
scan chains                 tile chains of 801 registers, unchanged; top
                            chains of 3,614 or 3,613 (3,608 or 3,607 in
                            release 1.5)
==========================  ==================================================

An integrator who kept release 1.5's block needs the block's netlist, GDS,
SPEF, Liberty, IR maps and power reports again, and new test patterns for
the top's chains. Pins, outline, supply straps above M6, port budgets and the
tile's chains are the same.

At the typical corner, with activity from the simulator on release 1.6's
final netlists, the block draws 32.71 mW of standard-cell power on the
sustained workload and 3.65 mW idle, 11.2% of the full load (32.80 mW and
3.81 mW in release 1.5). The static drop at 1.25 times peak, both levels
added, is 1.06% on VDD and 1.35% on VSS of 0.7 V (1.19% and 1.22% before).
The skew across the hierarchy is 56.9 ps at SS (30.0 ps before), since the
tiles' clock pins are now driven through a delay buffer. The package
requirements above are unchanged.

Release 1.7
-----------

Release 1.7 adds spare cells to both levels and moves the top's reset
synchronizer, and changes nothing at the ports. The RTL of both levels is
release 1.6's.

Each tile holds 16 spare groups on a 4 by 4 grid over its core, and the top
holds 28, 14 along each half of the spine: a group at both ends of each half
and 12 between them, the two halves' inner groups alternating along x, with
the rows 3.9 um inside the spine's edges. A group has two inverters, a
buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21, AO22, XOR2 and a scan flip-flop
(SDFHx1), all RVT, named ``spare_gNN_<kind>`` and ``spare_flop_gNN``, with
their inputs on the group's own tie cells (``spare_gNN_tiehi``,
``spare_gNN_tielo``) and their outputs open. No placed cell of either level
is more than 15 um from a spare of each kind. The spare flip-flops are on no
scan chain and no clock net, so the chains keep their lengths (tile 4 x 801,
top 8 x 3,614 or 3,613).

The synchronizer's two flip-flops sit midway between the outer record
groups, at x = 130.7 um in the spine, and the domain reset runs from there on
a trunk to a buffer at the middle of each tile column's record pins. Those
buffers (``reset_band_0`` to ``reset_band_3``) carry the true domain reset
beside every record group, for a fix that gates a tile's record handshake
with the reset.

==========================  ==================================================
View                        Release 1.7 against release 1.6
==========================  ==================================================
tile GDS, netlist, DEF,     new: 224 spare cells in 16 groups, the rest of the
SPEF, Liberty               placement and the clock tree as in release 1.6
tile LEF                    unchanged, byte for byte
block GDS, netlist, DEF,    new: 392 spare cells in 28 groups, the reset
SPEF, Liberty               tree rebuilt, new placement
block LEF                   unchanged
SDC of both levels          unchanged
scan chains                 unchanged lengths; spare flip-flops off them
==========================  ==================================================

An integrator who kept release 1.6's block needs every view of both levels
again but the LEFs and SDC, and new test patterns only where they reach the
spare flip-flops, which no chain does. At the typical corner, with activity
from the simulator on release 1.7's final netlists, the block draws 32.79 mW
of standard-cell power on the sustained workload and 3.63 mW idle, 11.1% of
the full load (32.71 mW and 3.65 mW in release 1.6). The spares are static
and add only leakage. The static drop at 1.25 times peak, both levels added,
is VDD 1.23%, VSS 1.53% of 0.7 V (1.06% and 1.35% before). The skew across the hierarchy
is 62.2 ps at SS (56.9 ps before).

How a metal-only change is made
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fix on the spares keeps every base layer, the placement and the clock
tree. Release 1.7.1 shows the way, and its scripts serve as the pattern:

1. The RTL change is a patch in ``eco/``, applied to a copy of the sources,
   and the patched RTL is synthesized as the release's, so that equivalence
   compares the new layout with the new function.
2. A script on the release's routed and filled database takes the nearest
   spares of the kinds needed, cuts their inputs from the group's ties and
   connects them. It adds, moves, resizes and removes no cell. A path that
   then misses its budget is mended on other spares: release 1.7.1 takes
   two ready terms' OR2s out of their pins' paths with an OAI21 and an
   inverter (``ECO_MEND_TILES``).
3. The changed nets alone are routed in a scratch session from the DEF, with
   every other net held as a special net, since the detailed router rewires
   neighbouring nets and clock trunks otherwise. Their wiring is spliced
   into the DEF, and the stock finish writes the GDS.
4. The fix has a sign-off configuration of its own with the release's
   limits and a ``[frozen]`` table: base_layers, placement, pins, pin order,
   outline, ports and clock tree, with the upper layers that the route left
   unchanged, and goals of no added, removed, resized or moved cell.

Release 1.7.1
-------------

Release 1.7.1 is a metal-only ECO on release 1.7's top. Each relay now holds
``rec_ready`` low while the domain reset is asserted (Interface, Tile
interface), on six AND2 spares and two OAI21 and inverter pairs beside the
record groups. The block's ports
behave as in release 1.7, and the tile is release 1.7's.

==========================  ==================================================
View                        Release 1.7.1 against release 1.7
==========================  ==================================================
tile, all views             unchanged
block GDS                   base layers (FEOL, contacts) and V7 to M9 equal;
                            M1 to M7 and V1 to V6 changed on 36 nets
block netlist               six spare AND2, two OAI21 and two inverter cells
                            connected, no cell added
block DEF, SPEF, Liberty    new for the changed nets; the same cells in the
                            same places
block LEF, SDC              unchanged
scan chains                 unchanged
==========================  ==================================================

An integrator who kept release 1.7's block needs the block's GDS, netlist,
DEF, SPEF and Liberty again. The masks below M1's wires do not change.

Release 1.8
-----------

Release 1.8 is a new layout of both levels. Three changes reach the ports:

- Under backpressure the block interleaves the tiles' records differently.
  A tile's waiting slot now fills only where at most 7 records of other
  tiles can be sent while its record waits, and a slot held back asks for a
  cycle in which no tile is granted. Records of one tile still leave in
  order, unchanged, and while a record waits at most 7 records of other
  tiles are sent, with or without backpressure (Interface, Output stream).
  With ``m_axis_tready`` high the rate is unchanged: a lone tile sends every
  cycle, and two or more lose no cycle. A testbench that compares each
  tile's records sees no difference from release 1.7.1; one that compares
  the interleaving cycle by cycle under backpressure does.
- A conductor at 45 degrees, 2 * pass_count + 2 pixels wide, now gives plane
  records where release 1.7.1 gave narrow records of width 2 * pass_count
  (Interface, Classification). Other inputs give the same records.
- Each relay holds ``rec_ready`` low while the domain reset is asserted, as
  release 1.7.1's ECO did; it is now in the RTL.

==========================  ==================================================
View                        Release 1.8 against release 1.7.1
==========================  ==================================================
tile GDS, netlist, DEF,     new: the classifier's plane term, new placement
SPEF, Liberty, LEF          and routing; the LEF was not compared
block GDS, netlist, DEF,    new: the merge's fill rule, the still registers'
SPEF, Liberty               13 clock gates, new placement and routing
block LEF                   pins and outline unchanged
SDC of both levels          unchanged but for the header's commit
power and IR maps           new, over the sustained run's steady window
scan chains                 tile chains of 801 registers, unchanged; top
                            chains of 3,615 or 3,614 (3,614 or 3,613 in
                            release 1.7.1), with the 8 fill request
                            registers
==========================  ==================================================

An integrator who kept release 1.7.1 needs every view of both levels again
and new test patterns. Pins, outline, supply straps above M6 and port
budgets are the same. Power is now given over the sustained run's steady
window, from 279.8 to 848.8 ns of the run, in which every tile advances: at
the typical corner sign-off reads 41.63 mW for the block and 4.668 mW for a
tile (release 1.7.1, over the whole run with its fill, flush and tail:
31.09 and 3.38 mW). The project's power check, which simulates every tile with its own activity, reads 43.05 mW at full load and 3.45 mW idle, 8.0% of the full load (32.79 and 3.63 mW in release 1.7.1, over the whole run). The static drop at peak is VDD
0.69% and VSS 0.77% at the top and 0.53% in a tile; at 1.25 times peak, both levels added (``make handoff``), it is 1.58% on VDD and 1.70% on VSS of 0.7 V (1.23% and 1.53% in release 1.7.1, over the whole run).

Release 1.9
-----------

Release 1.9 is a new layout of the top around release 1.8's tile. One change
reaches the ports: with ``m_axis_tready`` high, a light tile beside a busy one
no longer costs the record merge any cycle, so the block takes 512 pixels per
20 cycles whenever the tiles together produce at most one record per cycle
(Interface, Throughput), where release 1.8 could fall to one row in 21
cycles. A waiting slot is held back only while the output register is stalled
on another tile's record, and the fill request is gone. Records of one tile
still leave in order and unchanged, and while a record waits at most 7
records of other tiles are sent. The interleaving of the tiles' records
differs from release 1.8's wherever that release lost a cycle.

==========================  ==================================================
View                        Release 1.9 against release 1.8
==========================  ==================================================
tile GDS, netlist, DEF,     unchanged (the same layout, rebuilt)
SPEF, Liberty, LEF
block GDS, netlist, DEF,    new: the merge's fill, new placement and routing
SPEF, Liberty
block LEF                   pins and outline unchanged
SDC of both levels          unchanged but for the header's commit
power and IR maps           new
scan chains                 tile chains of 801 registers, unchanged; top
                            chains of 3,614 or 3,613 (3,615 or 3,614 in
                            release 1.8), without the 8 fill request
                            registers; the inverted chains are now 4 to 7
==========================  ==================================================

An integrator who kept release 1.8 needs the block's views again and new
test patterns for the top's chains; the tile's views are those of release
1.8. Pins, outline, supply straps above M6 and port budgets are the same.
Over the sustained run's steady window at the typical corner, sign-off reads
41.73 mW for the block (41.63 mW in release 1.8) and 4.668 mW for a tile.
The project's power check, which simulates every tile with its own activity,
reads 43.15 mW at full load and 3.49 mW idle, 8.1% of the full load (43.05
and 3.45 mW). The static drop at peak is VDD 0.82% and VSS 0.83% at the top
and 0.53% in a tile; at 1.25 times peak, both levels added (``make
handoff``), it is 1.75% on VDD and 1.78% on VSS of 0.7 V (1.58% and 1.70% in
release 1.8).

Not signed off
--------------

Both levels give ``SIGNOFF PASS`` at releases 1.0 to 1.2 and at releases
1.4 to 1.6, with the power goals from release 1.2 on. In release 1.3 the
top's sign-off was open on its power at full load, which release 1.4 meets.
The top's first global route had 5 tracks of overflow in release 1.5 (20 in
release 1.4, none in release 1.3, 32 in release 1.2), which the detailed
router cleared. Release 1.6 has none, and its pending list is empty. Releases
1.7 to 1.9 give ``SIGNOFF PASS`` at both levels with every goal met. In
release 1.9 two of the project's own checks miss, the full load of its power
check (43.145 mW against 42.7 mW) and the reach of one spare buffer of the
top (15.47 um against 15 um), and both stand in ``signoff/pending``. Open
items and known weaknesses are listed in the README, section Open items and
known weaknesses.
