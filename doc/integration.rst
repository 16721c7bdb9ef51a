Integration notes
=================

``merlot_aoi`` is delivered as a hardened block of about 385 x 215 um that
contains eight placed instances of the hardened tile ``thin_tile``. It has one
clock port, one reset port, an AXI4-Stream input on its west edge and an
AXI4-Stream output on its east edge. Its ports and their behavior are defined
in the interface specification, and its structure in the specification.

Hand-off views
--------------

Every view is built by ``make handoff`` from a clean checkout and is not
committed. Each level has its own folder, ``build/flow/merlot_aoi/handoff/``
for the block and ``build/flow/thin_tile/handoff/`` for the tile. In the table
``LEVEL`` stands for ``merlot_aoi`` or ``thin_tile``.

=======================  ==================================  ===================
View                     File in the level's folder          Notes
=======================  ==================================  ===================
layout (GDS)             ``LEVEL.gds``                       the block's GDS
                                                             contains the tiles
abstract (LEF)           ``LEVEL.lef``
timing model (Liberty)   ``LEVEL_ss.lib``, ``LEVEL_ff.lib``  SS 0.63 V 100 C,
                                                             FF 0.77 V 0 C
netlist                  ``LEVEL.v``                         the block's netlist
                                                             instantiates the
                                                             tile
parasitics (SPEF)        ``LEVEL.spef``
constraints (SDC)        ``LEVEL_func.sdc``,                 one file per mode
                         ``LEVEL_shift.sdc``
IR drop maps             ``ir/``                             VDD and VSS at peak
power reports            ``power/``                          sustained and idle
                                                             workloads
=======================  ==================================  ===================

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

The streams are timed in mode func against the budgets below, with a minimum
delay of 0 on every port. The pixel stream comes from the ingest block,
which abuts the west edge. The defect stream goes to the report DMA across the
die, and its external delay is the larger of the two.

==============  =====  ===========  ============  =======================  ======
Ports           Edge   Input delay  Output delay  Driver of inputs         Load
==============  =====  ===========  ============  =======================  ======
``s_axis_*``    west   400 ps       400 ps        ``BUFx2_ASAP7_75t_R``    5 fF
``m_axis_*``    east   445 ps       445 ps        ``BUFx2_ASAP7_75t_R``    10 fF
==============  =====  ===========  ============  =======================  ======

The input delay applies to the group's inputs (``s_axis_tdata``,
``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` and ``m_axis_tready``)
and the output delay to its outputs (``s_axis_tready``, ``m_axis_tdata``,
``m_axis_tvalid`` and ``m_axis_tlast``).

Supply
------

The block has one supply pair, VDD and VSS. It expects a bump array over its
whole area at 50 um pitch, with VDD and VSS alternating. Each bump feeds the
nearest M9 strap of its net, and the M9 straps run in VDD and VSS pairs under
each bump column. The block routes its signals on M1 to M7, and M8 and M9
carry only its power grid.

The block's own static drop is budgeted at 2.4% per rail at peak power, 1.4%
in the tiles and 1.0% in the top, which is 3% at 1.25 times peak. The bumps are
modelled as ideal feed points, so the drop in the bumps and the package is not
part of this budget.

Scan
----

The block has 8 scan chains, on ``scan_in[7:0]`` (west edge) and
``scan_out[7:0]`` (east edge). ``scan_en`` is high in mode shift and selects the
scan input of every flip-flop. It is also the test enable of every clock gate,
so every gate is open while the chains shift. ``scan_en`` must be held low in
mode func. Chain ``k`` runs through the top's own segment ``k`` and then the
four chains of ``u_tile`` ``k``. The chain lengths are given in the
specification, section Scan and clock gating.

Status
------

Sign-off results are recorded in runs/ and in the README. This document does
not claim any of them. The tile port budget in the specification, section Tile
port budgets, is a working budget until the top has been timed with it.
