Release 1.7
===========

Release 1.7 adds spare cells to both levels and rebuilds the top's domain
reset distribution, so that a metal-only ECO can gate the relays' ready with
the reset (release 1.7.1, run record Release 1.7.1). The RTL of both levels,
the tile's outline, pins, grid and layer reserves, and the top's floorplan,
record bands, clock script and power grid are release 1.6's.

Release 1.7 is commit 4c2027e. It was built from a clean checkout of that
commit with an empty build folder and ``THREADS=8``: ``make signoff`` with
``SIGNOFF_ARGS=--record``, which builds release 1.7, signs off both levels,
runs the project's own checks and then builds and signs off release 1.7.1,
and ``signoff run signoff/<configuration>.toml --release`` for ``thin_tile``,
``merlot_aoi`` and ``merlot_aoi_eco`` (runs signoff-46 tile, signoff-47 top, signoff-48 the first ECO). Release 1.7.1 is
commit 61e1666, whose ECO script mends two of the new paths; its clean run
(signoff-49 to signoff-51) builds release 1.7's layouts again equal byte
for byte. The other commits after 4c2027e change hand-off scripts,
documents and run records only.

Both levels sign off: ``make signoff`` gives ``SIGNOFF PASS`` for
``thin_tile`` and ``merlot_aoi`` and every own check passes on release 1.7's
hierarchy , and it exits 0. ``signoff run --release`` passes for both. The top's first
global route has no overflow, and the top meets its goals with setup at SS
of +34.1 ps against +30.7 ps and the block's power of 31.09 mW against 31.4
mW. The project's power check reads 3.634 mW idle against 3.81 mW and 32.79
mW at full load against 33.1 mW. A second placement of the same netlist,
drawn with global placement's seed (trial t17-17), also routes without
overflow and meets all of them (+57.0 ps, 31.10 mW, 3.673 and 32.80 mW).
The spares' reach is 14.01 um in the tile and 14.50 um at the top (14.36 um
on the second placement) against 15 um.

The first clean run of the flow, commit d20f831 (signoff-44 and signoff-45),
signed off both levels too, but two own checks failed: flat timing could not
read the spare flip-flops, whose clocks are tied, and the selection check
failed on the final netlist, where the repair after the tree had folded
kept nets into copies of their gates. Commit 4c2027e mends both, and its
layouts differ from d20f831's in the top's placement and repairs.

The domain reset at the record groups
-------------------------------------

The ECO's new paths start at the domain reset's register, not at the relay
beside the pins. ``make reset-arrival`` reads, flat at SS in the functional
mode, the domain reset's latest arrival at each column's record group and
the arrival of the relay's ready term, and estimates the slack that a
two-input AND beside the group (20 ps) would leave on ``rec_ready``, flat and
against the tile's 200 ps budget for it, counted from the mean clock arrival
at the tile's registers. On release 1.6's routed top (the clean run of
334ecf9), in ps:

=====  ========  ========  ========  ===========  ==============
Tile   Reset     Ready     Flat now  Flat with    Budget now
       arrival   term                the AND
=====  ========  ========  ========  ===========  ==============
0      792.1     519.7     +150.8    -141.6       +45.1
1      799.3     549.5     +120.9    -148.9       +18.3
2      737.2     529.1     +136.5    -91.6        +34.4
3      841.4     521.3     +155.1    -185.0       +49.4
4      831.9     513.8     +156.6    -181.5       +51.0
5      776.1     547.0     +124.1    -125.0       +21.0
6      749.6     536.0     +127.5    -106.1       +26.9
7      831.9     519.6     +157.2    -175.1       +51.2
=====  ========  ========  ========  ===========  ==============

The reset register sat at the west end (x = 10 um), its clock arrived at
352 ps, and synthesis and repair had built one tree for its 270 loads, whose
branch to a group ran through up to eight buffers. The reset reached the
groups 385 to 490 ps after its register's clock, 208 to 320 ps after the
ready term, so every band would miss the top's goal by far. The check fails
on this layout, and ``make reset-arrival-bad`` runs it there as the check's
bad input.

The top's placement script now holds the synchronizer's two flip-flops
midway between the outer groups (x = 130.7 um) and rebuilds the tree on the
quick placement ahead of timing-driven placement. The second flip-flop's
output goes through one inverter onto a trunk with a buffer at the middle of
each column's record pins (x = 43.9, 101.8, 159.7 and 217.6 um). Each band
buffer drives its column's two tile reset registers and a true and an
inverted local net for the other reset loads nearest that column (113, 42,
39 and 77 loads on the release). The register's own net, the inverter, the trunk and the
band buffers are kept from repair, and small regions hold the synchronizer
and the band buffers through the timing-driven placement. The synchronizer
keeps its two stages, its output is the one domain reset, and no stage is
copied.

On release 1.7, the reset reaches every group before its ready term, in ps
(``make reset-arrival`` of the release and of the second placement):

=====  ===============  ===============  ==============  =================  ==================
Tile   Reset arrival    Ready term       Reset ahead     Flat with the AND  Budget, reset-
       (second          (second          of the term     (second            limited (second
       placement)       placement)                       placement)         placement)
=====  ===============  ===============  ==============  =================  ==================
0      491.9 (512.5)    505.5 (502.6)    13.6 (-9.9)     +144.0 (+135.4)    +60.1 (+37.8)
1      485.6 (504.4)    495.4 (525.2)    9.8 (20.8)      +145.1 (+132.2)    +60.5 (+48.0)
2      489.0 (506.2)    526.5 (508.1)    37.5 (1.9)      +113.0 (+139.4)    +56.8 (+46.8)
3      488.2 (512.8)    514.6 (496.5)    26.4 (-16.3)    +136.1 (+135.5)    +65.7 (+38.3)
4      491.9 (512.5)    506.3 (502.5)    14.4 (-10.0)    +142.6 (+134.7)    +60.1 (+37.8)
5      485.6 (504.4)    524.4 (512.9)    38.8 (8.5)      +116.6 (+133.9)    +60.3 (+47.7)
6      489.0 (506.2)    509.8 (499.7)    20.8 (-6.5)     +129.8 (+139.8)    +57.4 (+46.4)
7      488.2 (512.8)    509.6 (515.7)    21.4 (2.9)      +141.6 (+132.2)    +65.8 (+38.4)
=====  ===============  ===============  ==============  =================  ==================

The budget column takes the reset as the AND's later input: the slack that
the reset's path alone leaves against the tile's 200 ps budget. On the
release the register's clock arrives at 362.3 ps, and the reset leaves the
band buffers 123 to 130 ps after it: 51 ps in the register, 30 ps in the
inverter onto the trunk and 42 to 48 ps in the trunk and a band buffer.

The AND would leave at least +113.0 ps flat on the release and +132.2 ps on
the second placement, against the goal of +30.7 ps, and the reset's own path
keeps at least 56.8 and 37.8 ps against the tile's budget. The ready terms
of some tiles come late against that budget on their own (tiles 2 and 5 of
the release reach their pins 159 to 161 ps after the tiles' clock), so with
the AND's delay those pins keep 19.2 and 21.5 ps against the budget, below
the goal. The term is the relay's register and one gate, as in release 1.6,
where tiles 1 and 5 kept 18.3 and 21.0 ps before any AND. The project's
check also asks the reset to reach each group before the term. It passes on
the release, and fails on the second placement, where the reset reaches the
groups of tiles 0, 3, 4 and 6 up to 16.3 ps after their terms while the AND
still leaves at least +134.7 ps flat there.

Spare cells
-----------

Each group holds two inverters, a buffer, NAND2, NOR2, AND2, OR2, AOI21,
OAI21, AO22 and XOR2 (all RVT), a scan flip-flop of the flow's kind
(SDFHx1) and its own tie-high and tie-low cells. Inputs are tied, outputs
are open. The gates and ties are kept from repair. The flip-flop is free
for the tree builder, named ``spare_flop_gNN``, skipped by scan stitching,
and tied at D, SI, SE and CLK.

==========  ======  =====  ==========  ==============  ===============================
Level       Groups  Cells  Area (um2)  Share of cells  Worst reach (um)
==========  ======  =====  ==========  ==============  ===============================
thin_tile   16      224    24.49       2.0%            14.01
merlot_aoi  28      392    42.87       2.0%            14.50 (second placement 14.36)
==========  ======  =====  ==========  ==============  ===============================

Cells and area include the ties (about 2.4 um2 at the top, 1.4 um2 in the
tile). The share is of the cells without taps in the flow's final report
(11,466 and 19,584). The own check
spare_reach measures, for every placed cell other than spares, fill, taps
and decaps, the Manhattan distance to the nearest spare of each kind, and
fails over 15 um. ``make own-spares-bad`` removes the group whose loss hurts
most from each level's DEF, and the check fails on both (tile: 23.4 um,
top: 24.0 um on the trial layouts).

The groups go into the free sites nearest their grid points after detailed
placement, with every other cell locked. The tile's grid is 4 by 4 over the
core. At the top each half of the spine has a group at both ends and 12
between them, the two halves' inner groups alternate along x, and each row
stands 3.9 um inside the spine's edge, which leaves any point about 12.9 um
from a spare of each kind before legalization.

The scan check accepts exactly the planned spare flip-flops (16 and 28) off
the chains, each with D, SI, SE and CLK on a tie. ``make own-scan-bad``
shows it failing on a tile netlist with one functional flip-flop left off
its chain, and on one whose spare flip-flop is clocked from the tree.

Trial layouts
-------------

Each trial is a layout of the top to the end, read by sign-off's slack and
power checks (``--only power,slack,goals``, or ``--only slack``) with the own
checks grt_overflow and spare_reach. Seed 2 is global placement's
``-random_seed 2``. Power is the block's sign-off figure, measured only where
the trial had a whole tile run beside it. Trials t17-1 and t17-2 ran on the
first tile with spares, placed after global placement; later ones on the
tile of the release.

========  ================================================  ====  ==========  ========  ======  =====
Trial     Flow                                              Seed  Overflow    Setup SS  Power   Reach
                                                                  (tracks)    (ps)      (mW)    (um)
========  ================================================  ====  ==========  ========  ======  =====
t17-1     spares after global placement, rows at 1/4 and    1     1 (M4)      +11.1     31.647
          3/4 of the spine; reset tree rebuilt after
          timing-driven placement
t17-2     t17-1                                             2     0           +17.7     31.825
t17-3     reset tree rebuilt on the quick placement, held   1     0           +24.4
          in regions
t17-4     t17-3                                             2     1 (M4)
t17-5     t17-3, spares after detailed placement            1     0           +81.5             15.09
t17-6     t17-5                                             2     0           +26.7             14.93
t17-7     t17-5, the ECO stage repairs setup with scan_en   2     0           +37.9
          low
t17-8     t17-7, spare rows alternate along x, 3.9 um       1     1 (M6)                        14.28
          inside the spine's edge
t17-9     t17-8                                             2     0                             14.23
t17-10    t17-8, trunk 16 rows above the spine's south      1     2 (M4)                        14.23
          edge
t17-11    t17-10                                            2     0                             14.17
t17-12    t17-10, placement density 0.45                    1     1 (M4)                        14.55
t17-13    t17-12                                            2     0                             14.77
t17-14    t17-8, placement density 0.45                     1     0           +34.2             14.50
t17-15    t17-14                                            2     0           +49.6             14.53
t17-16    t17-14, the feeders' kept select and term nets    1     0           +34.1     31.094  14.50
          kept from repair (the release's flow)
t17-17    t17-16 (second placement of the release)          2     0           +57.0     31.104  14.36
========  ================================================  ====  ==========  ========  ======  =====

What the trials show:

- Spares placed after global placement moved the tile's flip-flops enough
  that its clock tree came out with 164 buffers in place of 144, and the
  tile's power rose from 3.37 to 3.45 mW, 0.64 mW for the block, which took
  the block over its 31.4 mW goal on both placements (t17-1, t17-2). Placed
  after detailed placement with every other cell locked, the tile keeps
  release 1.6's placement and its tree of 144 buffers, and draws 3.381 mW.
- The top's repair after routing was held by the flow constraints' false
  miss from ``scan_en`` into the tiles (-30 ps, a path that neither mode
  has) and left the functional worst path at +24.9 ps on t17-6. Repaired
  with ``scan_en`` low, as in the functional mode, it reached +35.6 ps in the
  flow's timing and +37.9 ps at sign-off (t17-7).
- The first route's overflow moved with each change by one or two tracks,
  each time in another gcell of the spine's middle rows at x = 117 to 152 um
  (t17-1, t17-4, t17-8, t17-10, t17-12), where the feeders' selection trees
  are densest, and a placement free of it on one seed gave it on the other.
  The trunk moved to the spine's south edge did not help (t17-10). The
  placement density of 0.45 in place of 0.50 spreads the spine's cells, and
  the flow has since been clear on both placements tried (t17-14 to t17-17).
- A spare flip-flop legalized 0.5 um from its place left a cell 15.09 um
  from the nearest spare flip-flop on t17-5. The alternating rows leave 0.5
  to 0.9 um of margin on every trial since.
- On the first clean run of the flow (commit d20f831) the own check of the
  feeders' selections failed on the final netlist: the repair after the tree
  had rebuilt cones of logic, and folded a gated select of feeder 0 and three
  terms of feeders 3 and 5 into copies of their gates. Those 648 nets are now
  kept from repair from the floorplan on, and both placements pass (t17-16,
  t17-17).

Sign-off
--------

From ``make signoff``::

    SIGNOFF PASS thin_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlot_aoi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS reset_arrival: every band leaves at least 30.7 ps flat with the AND, and the reset reaches it before the term
    PASS scan_shift: thin_tile ok: 4 chains of 801, 801, 801, 801, 16 spare flops; merlot_aoi ok: 8 chains of 3614, 3614, 3614, 3614, 3613, 3613, 3613, 3613, 28 spare flops (370 s)
    PASS slvt_share: thin_tile 1.1% (123 of 11504 cells), merlot_aoi 12.0% (2365 of 19675 cells, 8 blocks apart); limit 32%
    PASS grt_overflow
    PASS selection check: every node reads its children and its own level's select pair, gated below the split, every term reads its own sources and every kept net has a load
    PASS spare_reach: thin_tile 16 groups, 224 spares, 24.49 um2, worst 14.01 um; merlot_aoi 28 groups, 392 spares, 42.87 um2, worst 14.50 um; limit 15 um (2.5 s)
    PASS flat_slack: setup func SS wns 24.9 tns 0.0 ps, setup shift SS wns 147.7 tns 0.0 ps, hold func FF wns 12.4 tns 0.0 ps, hold shift FF wns 12.4 tns 0.0 ps
    PASS flat_skew: func SS across 68.0 ps, worst tile g_strip[0].u_tile 22.8 ps, func FF across 49.1 ps, worst tile g_strip[0].u_tile 20.9 ps
    PASS power_ratio: idle 3.634 mW / workload 32.794 mW = 11.1% (at most 15%, workload at most 33.1 mW, idle at most 3.81 mW)
    PASS ir_maps: tile + top, VDD 2.23 + 4.40 = 6.63 mV, VSS 2.20 + 6.02 = 8.22 mV (at most 15.12 mV, 2.4% of 0.63 V)

The sign-off runs wrote their figures with ``--record``. From the release
runs, ``signoff run signoff/<level>.toml --release``, which compare them::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Timing by mode and corner, from the sign-off's reports, worst slack in ps:

==========  ======  ============  ===========  ============  ===========
Level       Mode    Setup at SS   Hold at SS   Setup at FF   Hold at FF
==========  ======  ============  ===========  ============  ===========
thin_tile   func    +24.9         +30.0        +207.2        +15.0
thin_tile   shift   +4,136.1      +30.0        +4,318.3      +15.0
merlot_aoi  func    +34.1         +31.9        +257.8        +12.4
merlot_aoi  shift   +147.7        +31.9        +272.3        +12.4
==========  ======  ============  ===========  ============  ===========

The top's worst setup path at SS runs from tile 4's ``strip_ready`` into the
read slot's gate (+34.1 ps), as in release 1.6. The tile's worst path is
its own, +24.9 ps against +31.6 ps in release 1.6: the spares moved no cell,
but the tile's routing and repair after the tree differ. The clock skew
across the hierarchy is 62.2 ps at SS and 44.8 ps at FF (``make clock-skew``;
release 1.6: 56.9 and 35.9 ps), and 20.2 ps within a tile. The IR drop at
peak is 0.32% on both rails in the tile and 0.63% and 0.86% at the top, and
VDD 1.23%, VSS 1.53%.

======================================  ===================  ===================
Figure                                  Release 1.6          Release 1.7
======================================  ===================  ===================
tile cells without taps, power          11,240, 3.37 mW      11,466, 3.38 mW
tile clock buffers                      144                  144
top registers after synthesis           3,276                3,276
top cells after synthesis, layout       11,698, 19,117       11,790, 19,584
top power at full load (block)          31.01 mW             31.09 mW
======================================  ===================  ===================

Congestion
----------

The first global route of the release has no gcell over capacity, nor has
that of the second placement. Horizontal guide wires across the spine's
cuts peak at 571 at x = 67.8 um on the release and 572 at x = 69.5 um on the
second placement (``make top-crossings``; release 1.6: 568 at x = 151.1 um),
in the row slots' western part. The spares and the reset trunk add about one
wire to each cut.

.. image:: release_1_7_congestion.png
   :width: 600
   :alt: horizontal wires per gcell edge on the first global route of release 1.7, no gcell over capacity

.. image:: release_1_7_congestion_seed2.png
   :width: 600
   :alt: horizontal wires per gcell edge on the first global route of the second placement, no gcell over capacity

Layout
------

.. image:: release_1_7_merlot_aoi.png
   :width: 600
   :alt: routed top of release 1.7, the tiles in grey, the spare groups in yellow along both halves of the spine and each unit of the spine in its own colour

.. image:: release_1_7_thin_tile.png
   :width: 300
   :alt: routed tile of release 1.7 with its 16 spare groups in yellow on a 4 by 4 grid

Not run or not met
------------------

- The own check reset_arrival fails on the second placement, where the
  domain reset reaches the groups of tiles 0, 3, 4 and 6 up to 16.3 ps after
  their ready terms. The margin that the plan asks for holds there (above).
- Against the tile's 200 ps budget the ready terms of tiles 2 and 5 leave
  about 20 ps with an AND of 20 ps, below the top's goal. The first ECO's
  real ANDs left less, and tile 5's path missed by 4.2 ps; release 1.7.1
  mends tiles 5 and 6 on other spares and tile 2 keeps 1.4 ps (run record
  Release 1.7.1).
- The power check on the second placement ran on the trial's layout with the
  release's tile run beside it. Its IR drop and static drop at 1.25 times
  peak were not read.
- Trials t17-4 and t17-8 to t17-13 were judged on their first global route
  alone, and their setup figures are the flow's own where given.
- No hold class count was made for release 1.7 (``make hold-classes``).
