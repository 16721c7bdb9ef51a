Static drop at 1.25 times peak
==============================

The limit is a static drop of 3% per rail at 1.25 times peak power, for the
tile and the top together. Peak power is that of the sustained workload (bench
run ``workload``, vertical lines and spaces of 4 pixels through all eight
tiles).

The maps come from the sign-off runs of release 1.0, commit 9b993ac (runs
signoff-15 for the tile and signoff-16 for the top). Sign-off solved the grid at
TT (0.7 V) with 7.072 mW for the tile and 59.89 mW for the block, in which it counts every
tile at the tile run's power. That run takes the activity of tile 0, which in
the block's full-load run draws 7.053 mW against 7.266 mW of the hottest tile,
tile 3 (run record *Idle and full-load power*). ``make handoff-ir`` therefore
multiplies every drop of both levels by 1.0302 x 1.25 = 1.2877. That is exact
for the tile's own map and slightly pessimistic for the top's, since the top's
cells are scaled with the tiles. On the layout of commit 9aa562f, a sign-off run of the top with every tile at
7.285 mW gave 5.13 and 5.83 mV at peak, against 5.14 and 5.83 mV scaled.
Percentages are of 0.7 V, the supply at which sign-off solves the grid.

======================  =======  ==============  ==============  =============
Level                   Rail     Sign-off (mV)   Scaled (mV)     Scaled (%)
======================  =======  ==============  ==============  =============
thin_tile               VDD      3.08            3.96            0.57
thin_tile               VSS      3.23            4.16            0.59
merlot_aoi              VDD      5.21            6.71            0.96
merlot_aoi              VSS      5.64            7.26            1.04
both levels             VDD      8.29            10.67           1.52
both levels             VSS      8.87            11.42           1.63
======================  =======  ==============  ==============  =============

Both rails are within the 3% limit, and each level within its share (1.75%
for the tile, 1.25% for the top). The sums add each level's worst point,
although the tile's worst cell and the top's worst tile node do not coincide.
Against the slow corner's 0.63 V the sums are 1.69% and 1.81%.

The own check ``ir_maps`` judges the same runs in another form. It adds the
drops at sign-off's power and compares them with 2.4% of 0.63 V (15.12 mV),
which is the 3% at 1.25 times peak expressed at peak, without the hotter
tiles, and its pictures have no scale.

.. image:: ir_thin_tile_VDD.png
   :alt: tile VDD drop at 1.25 times peak
.. image:: ir_thin_tile_VSS.png
   :alt: tile VSS drop at 1.25 times peak
.. image:: ir_merlot_aoi_VDD.png
   :alt: top VDD drop at 1.25 times peak
.. image:: ir_merlot_aoi_VSS.png
   :alt: top VSS drop at 1.25 times peak

``make handoff-ir`` (``flow/checks/own/ir_handoff.py``) wrote these pictures
and the map data behind them. Each shows the worst drop in bins of 0.6 um
(tile) or 1 um (top), north up, on a scale shared by the two rails of a level.
In the top, sign-off draws each tile's current at one supply node, so each tile
is filled with the drop at that node, and the white marks are the feed points
of the rail. The tile's own drop, in its own map, comes on top of its node's.

Bump model
----------

The worst drop of the top is at a tile's supply node: on VSS at tile 4, whose
centre lies about 40 um from the two nearest VSS bumps (the bump over it is
a VDD bump), and on VDD at tile 5, between two VDD columns. The
sign-off figures of the layout of commit 9aa562f under other feed models were measured
again, with ``signoff run --only ir`` on configurations that differ only in
their ``power.sources``:

=============================================  ==========  ==========
Feed model, signed grid (M9 pairs at 12.5 um)  VDD         VSS
=============================================  ==========  ==========
pad 20 um, ten points on one strap (signed)    0.71%       0.81%
pad 10 um, five points on one strap            0.87%       0.88%
one point a bump, on the nearest strap         1.06%       1.17%
=============================================  ==========  ==========

A single point misses the top's budget by 0.17 points, and the excess is local
to the bump. Over every cell of the top, the drop with one point exceeds that
with 20 um pads by 2.3 mV on VDD and 2.5 mV on VSS on average, and by 2.2 to
2.6 mV at the tile nodes, so the whole map shifts by the resistance around the
feed points. The current around the VSS bump at (66.65, 20.34) um was summed
across the straps:

=============================================  ============  ============
Path from the bump                             one point     pad 20 um
=============================================  ============  ============
V8 array within 3 um of the bump centre        9.1 mA        2.5 mA
M8 strap, each side, first 4 um                2.0-2.9 mA    about 1 mA
M9 strap, each side, first 6 um                2.1-2.5 mA    fed over 20 um
=============================================  ============  ============

The V8 array at the crossing next to the feed point has 306 cuts, about
0.02 ohm, and drops under 0.2 mV. The excess is in the metal. M8 and M9 are
0.4 ohm a square in sign-off, so a 2 um strap is 0.2 ohm a micron, and a few
milliamperes over its first microns take the millivolts. Both straps are at
the deck's largest width (2 um on M8 and M9), so they can't be widened.

The only layer free to take more metal is M9, which carries no signals. A trial
grid with a VSS and VDD pair every 6.25 um (every eighth pair under a bump
column) was run through ``make merlot_aoi-gds THREADS=3``, with the tile's
views held as they were by make's ``-o`` (1 minute 52 s), and measured the
same way:

=============================================  ==========  ==========
Feed model, trial grid (M9 pairs at 6.25 um)   VDD         VSS
=============================================  ==========  ==========
pad 20 um, three straps under each pad         0.50%       0.56%
pad 10 um, two straps under each pad           0.66%       0.66%
one point a bump                               0.97%       1.04%
=============================================  ==========  ==========

Even twice the M9 leaves one point a bump 0.04 points over the budget on VSS,
since the feed point's own strap is unchanged. The grid is therefore kept as
signed, and the pad model stands: the package's bumps must land on pads that
cover at least 10 um of their strap, which the integration notes state as a
requirement (section Supply). Micro-bumps at 50 um pitch are 20 to 25 um
across. At 10 um the signed grid keeps 0.12 points of the budget, and 0.09
with every tile at the hottest tile's power. The trial grid would give more
margin if a package with smaller pads were chosen.

The flow's final report analyses the drop too, with its own resistances for
M8 and M9 set only so that the analysis can run. Only sign-off's figures were
used for these decisions.

What was run
------------

Eight ``signoff run --only ir -j 3`` runs, each in its own folder, took 3 min
9 s to 3 min 47 s. Such a run simulates the workload and computes the power
itself, but takes each tile's power from the tile's run in
``build/signoff/thin_tile``. In a checkout without that report the tiles
counted as 0 mW, the block drew 3.53 mW, and the check passed at 0.25% with no
note on the ``ir`` line. With the tile's report in place, the same run gave the
signed 0.71% and 0.81% again. A whole run is not exposed, since its ``levels``
check fails without the tile's run.

The trial grid's layout was not signed off: DRC, LVS and timing were not run
on it, and it is not committed. The maps were not made at a steady-state
window of the workload; they use the sign-off power of the whole run.
