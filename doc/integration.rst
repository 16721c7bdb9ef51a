Integration notes
=================

``merlot_aoi`` is delivered as a hardened block with a die of 236.30 x 140.67
um. It contains eight placed instances of the hardened tile ``thin_tile``,
named ``g_strip[0].u_tile`` to ``g_strip[7].u_tile``, in two rows of four
round a spine that holds the top's own logic. It has one clock port, one reset
port, an AXI4-Stream input on its west edge and an AXI4-Stream output on its
east edge. Its ports and their behavior are defined in the interface
specification, and its structure in the specification.

Hand-off views
--------------

``make handoff`` builds every view of the block and of the tile from a clean
checkout and writes them under ``build/handoff/``. No view is committed.
``make signoff`` rebuilds both levels and signs them off.

=======================  ====================================================
View                     Notes
=======================  ====================================================
layout (GDS)             the block's GDS contains the tiles
abstract (LEF)           signal pins on M4 for the block and M5 for the tile,
                         supply pins on M9 for the block and M6 for the tile
timing model (Liberty)   slow corner (SS, 0.63 V, 100 C) and fast corner
                         (FF, 0.77 V, 0 C)
netlist (Verilog)        the block's netlist instantiates the tile
parasitics (SPEF)        extracted from the routed layout
constraints (SDC)        one file per mode, func and shift
IR drop maps             VDD and VSS of both levels at 1.25 times peak
power reports            full load and idle, both levels
=======================  ====================================================

Pins
----

Every signal pin is on M4, 0.24 um apart, centered on the height of the spine
(y from 57.87 to 82.80 um). The supply pins are on M9.

======  ============================================================  =====
Edge    Ports                                                         Pins
======  ============================================================  =====
west    ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``,       81
        ``s_axis_tlast``, ``s_axis_tuser``, ``clk``, ``rst_n``,
        ``scan_en``, ``scan_in``
east    ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``,       75
        ``m_axis_tlast``, ``scan_out``
======  ============================================================  =====

Clocking
--------

The block has one clock port, ``clk``, which enters on the west edge. The chip's
clock controller selects the clock of the mode ahead of the block, and the
block contains no clock multiplexer.

======  ============  ========  ===========
Mode    Clock         Period    ``scan_en``
======  ============  ========  ===========
func    ``clk``       888.9 ps  0
shift   ``scan_clk``  5 ns      1
======  ============  ========  ===========

The two clocks must never be active together. The clock must run during
reset.

Reset
-----

``rst_n`` is asynchronous and active low. It is synchronized inside the block
by two flip-flops, and it must be held low for at least 8 rising edges of
``clk``. Both streams stop transferring two edges after ``rst_n`` is first
sampled low. After ``rst_n`` is first sampled high, the internal reset ends one
edge later, and ``s_axis_tready`` is high in the first cycle that follows. The
exact edges are defined in the interface specification, section Reset.

A reset discards every row, record and open frame, and it returns the
configuration to its reset values. A configuration other than the reset values
must be sent again after every reset. In mode shift the reset has no effect on
the scan chains.

Port timing
-----------

The ports are timed in both modes against the budgets below, measured from the
mean clock arrival at the block's registers, with a minimum delay of 0 on every
port. The pixel stream comes from the ingest block, which abuts the west edge.
The defect stream goes to the report DMA across the die, and its external delay
is the larger of the two. Every input is driven by ``BUFx2_ASAP7_75t_R``.

=========================  =====  ===========  ============  ======
Ports                      Edge   Input delay  Output delay  Load
=========================  =====  ===========  ============  ======
``s_axis_*``               west   400 ps       400 ps        5 fF
``m_axis_*``               east   445 ps       445 ps        10 fF
``scan_en``, ``scan_in``   west   400 ps
``scan_out``               east                445 ps        10 fF
=========================  =====  ===========  ============  ======

The input delay of a stream applies to its inputs (``s_axis_tdata``,
``s_axis_tvalid``, ``s_axis_tlast`` and ``s_axis_tuser``, or
``m_axis_tready``) and the output delay to its outputs (``s_axis_tready``, or
``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast``). The wire from
``rst_n`` to the synchronizer is limited to 400 ps and has no hold check,
because the synchronizer may take the pin in either cycle.

Supply
------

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

Scan
----

The block has 8 scan chains, on ``scan_in[7:0]`` (west edge) and
``scan_out[7:0]`` (east edge). ``scan_en`` is high in mode shift and selects the
scan input of every flip-flop. It is also the test enable of every clock gate,
so every gate is open while the chains shift. ``scan_en`` must be held low in
mode func.

Chain ``k`` runs through the top's own segment ``k`` and then the four chains
of tile ``k``. It holds about 3,600 flip-flops, and a full load takes about
18 us at 200 MHz. The chain lengths are derived in the specification, section
Scan and clock gating.

Status
------

Sign-off results are recorded in runs/ and in the README. This document does
not claim any of them.
