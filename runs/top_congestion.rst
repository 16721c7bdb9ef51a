Global-route congestion at the top
==================================

The top's cells sit in the 25 um spine between the two rows of tiles, and
every wire between its units runs along that spine. The last top layouts left
overflowing gcell edges of the global route in the spine to the detailed
router, which cleared them. The runs below start from commit 001a2cd, with the
RTL of commit 3063a2a and the tile's views of commit 943c710, and are listed as
grt-1 to grt-8 in ``runs.csv``. There, the overflow of a run is the total of
the overflow table of its first global route, in tracks.

Before
------

Run grt-1 reproduces the last top layout. Its first global route overflows
by 51 tracks on 48 gcell edges, and 46 tracks on 45 edges are left after the
repairs and handed to the detailed router. Apart from four gcells at the edge
of the spine, every gcell in its congestion reports lies between x = 65 and
100 um, and all are horizontal. The first lines of the report of the first
route:

.. code-block:: text

   violation type: Horizontal congestion
           srcs: net:_03481_ net:_05655_ net:_06260_ ... net:net921   (21 nets)
           comment: capacity:21 usage:23 congestion:2
           bbox = (98.0400, 67.8300) - (98.6100, 68.4000) on Layer -
   violation type: Horizontal congestion
           srcs: net:clknet_leaf_0_clk
           comment: capacity:9 usage:3 congestion:1
           bbox = (11.9700, 57.5700) - (12.5400, 58.1400) on Layer -

Cause
-----

In grt-1 the overflow is not beside the record merge. The merge, with
its relays and waiting slots, sits at x = 137 to 198 um, where 260 to 420
horizontal wires of the global route cross the spine. Beside the row slots, at
x = 82 to 100 um, 790 to 850 cross it. The cells fill the spine evenly, at 37%
to 51% from x = 30 to 200 um, so it is the wiring that peaks, not the cell
density.

The peak comes from the feeders' group multiplexers. Every feeder selects one
4-pixel group of the 512-pixel read slot through its own multiplexer
(the specification, section Row slots), and synthesis builds each as
decoded group enables into AND-OR gates, so eight such trees read the same
512 registers, which sit among the 512 of the fill slot. Of the nets in the
overflowing gcells, 31% are decoded group enables, 22% read-slot bits and 21%
other logic, most of it the multiplexers' OR trees. The record buses are 5%.
Those of tiles 0 and 4, and part of those of tiles 1 and 5, cross the peak on
their way to the relays, 118 of the 964 nets that cross x = 98.3 um.

Of the 40 overflowing gcells in the spine, 37 lie in or next to one of the
M5 strap columns (5.4 um apart), where the vias from the M2 rails up to the
straps take 146 of the 519 M4 tracks across the spine. Across such a column
the spine has 1,283 free horizontal tracks on M2, M4 and M6, against 1,429
elsewhere, and the detailed router of grt-1 put 926 wires across the one at
x = 98.6 um.

Two smaller causes add to it. The scan chains are stitched on the quick
placement without timing, and the timing-driven placement then moves the
flops, so 32 to 54 scan links crossed each overflowing strap column, where a
chain in placement order crosses it 2 to 20 times. The four gcells at
y = 57.6 um hold the clock leaves to the clock pins of tiles 4, 5 and 6. Such
a leaf joins the pins of two facing tiles straight across the spine, and the
router took it up to M7 at the pin, through M6 in the gcell row that the tile
covers for half its height.

The relay and slot registers of the merge are not the cause (about half the
capacity is used there), nor are the record pins of the tiles (no overflow at
their rows) or the 5,572 hold buffers (6% of the cells between x = 80 and
100 um).

Changes
-------

Commit 308f998 stitches the top's chains again ahead of the clock tree, on the
legal placement, in the same serpentine order and with the same segment
lengths (``flow/scripts/merlot_aoi_pre_cts.tcl``). The scan links shrink from
7.1 to 3.7 mm. The placement and its figures stay as they were, since the
chains change after it. Ten buffers that served old links alone are removed.

A hook before global routing keeps the top's clock nets on M4 to M6
(``flow/scripts/merlot_aoi_pre_global_route.tcl``). Their vertical runs across
the spine go on M5, on which the tree is priced when it is built.

Both run in grt-8. The make rules now hash both hooks into their stamps.

Tried and dropped
-----------------

Runs grt-2 to grt-6 gave M4 and M6 reserves of 15% and 20% instead of the
platform's 25%, from the detailed router's fill across the busiest strap
columns (up to 84% to 86% of the free M4 tracks and 79% of the free M6
tracks). Run grt-5 had the M4 reserve alone. The first route then overflows by
4 to 18 tracks, but the feeders' multiplexer paths, which cross the peak, lose
setup slack at sign-off: 45.4, 43.4, 28.1 and 39.3 ps in runs grt-3 to grt-6,
against 46.3 ps before. Run grt-6 differs from grt-8 in the reserves alone
(39.3 against 48.7 ps). Stitching after global placement instead of before it
(grt-2) changed the placement and put placed WNS at -61.5 ps.

Global routes of the same placement without the flow around them gave these
counts at the first route, each against its own reference: a placement aimed at
90% of the routing capacity 38 against 31, with 9% more wire; fill and read
flops of each pixel kept together 46 against 31; the four read flops of each
group kept together 17 and 31 against 31 and 25 on two placement seeds, within
the spread that a seed alone gives; cell rows up to 0.54 um from the tiles,
with the tiles' grid halo cut to match, 4 against 4; M5 straps at the tile's
pitch of 8.1 um with the reduced reserves 7 against 10. Reserves between 10%
and 20% on M4 and M6 leave 5 to 17 tracks, and the first route is clear only
with no reserve on any layer. The seeds served only to measure that spread. The
global router of OpenROAD routes the placement of grt-1, with the same
reserves, without overflow. Its route was not followed by a detailed route.

Results
-------

==================================  ===============  ===============
Figure                              grt-1 (before)   grt-8 (after)
==================================  ===============  ===============
first route overflow, M2 (tracks)   6                4
first route overflow, M3            0                1
first route overflow, M4            39               25
first route overflow, M6            6                4
first route overflow, M5 and M7     0                0
first route overflow, total         51 on 48 edges   34 on 31 edges
left after repair                   46 on 45 edges   30 on 30 edges
placed WNS / TNS (ps)               -23.7 / -495.4   -23.7 / -495.4
placed cells                        11,522           11,522
routed WNS / hold, flow (ps)        57.6 / -12.3     57.6 / -3.1
sign-off setup / hold (ps)          46.3 / 13.2      48.7 / 19.0
routed cells                        18,246           18,535
violations, first detailed pass     1,869            1,842
violations, detailed route          0                0
scan links (mm)                     7.1              3.7
==================================  ===============  ===============

The flow's routed hold figure reads one parasitics file for both corners. The
sign-off figures come from ``signoff run signoff/merlot_aoi.toml --only
slack,electrical`` on each layout, in which both checks pass. The scan shift
through every chain of both levels passes on the netlist of grt-8 (3,587 or
3,586 flops a chain).

.. image:: top_congestion_before.png
   :width: 720
   :alt: horizontal wires per gcell edge in the spine, run grt-1

.. image:: top_congestion_after.png
   :width: 720
   :alt: horizontal wires per gcell edge in the spine, run grt-8

Both pictures are drawn by ``flow/scripts/congestion_map.py`` from the route
guides and the congestion report after the repairs, for example::

   python3 flow/scripts/congestion_map.py --guide RESULTS/route.guide \
     --report REPORTS/congestion_post_recover_power.rpt \
     --def RESULTS/3_place.def --tile-lef build/flow/thin_tile/thin_tile.lef \
     --label 52 124 "row slots and group multiplexers" \
     --label 137 198 "record merge" --title "..." \
     --out runs/top_congestion_after.png

Open
----

The top still reaches detailed routing with overflow, 34 tracks at the first
route and 30 after repair, all in the strap columns beside the row slots. The
wires of the group multiplexers alone take about two thirds of the spine's
capacity there. Clearing it needs fewer of them, from another structure of the
multiplexers or of the read slot in the RTL, or more height than the locked
outline gives the spine. Neither was in reach of this change. Only the slack
and electrical checks of sign-off were run, and neither the equivalence of the
final netlist nor the power grid was checked again. The grid did not change.

Later runs
----------

With the tile's views written from extracted wires and the top's chains
ending in the top's own segment (commit 88c04cb, flow run of the top with
THREADS=8), the first global route leaves 31 tracks of overflow: 25 on M4, 4
on M6 and 2 on M2, still in the strap columns beside the row slots. In the
clean run of commit 5e7a653 it is 30 tracks (25 on M4, 4 on M2, 1 on M6). The
detailed router ends with 0 violations. The item stands in ``signoff/pending``
under ``grt_overflow``.
