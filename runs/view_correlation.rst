Tile timing views against flat timing
=====================================

The top's sign-off, its repair and chip integration time each tile by the
tile's Liberty views. Flat timing of both levels (run record ``flat_timing``)
missed setup at ``scan_out[4]`` by 12.2 ps while the top's sign-off passed, and
the top had been given a setup repair margin of 40 ps to cover the gap.

Cause
-----

The views are written in the router's own session. There ``extract_parasitics``
fills the database but does not annotate the timer: a report after it still
warns that the placed design has no parasitics, and the clock pin's net shows
0 fF of wire. The views therefore carried no wire delay at all. Timing the
tile alone on the same database, the arc from ``clk`` to ``scan_out[3]`` read:

=====================================  ========
Session (SS, ps)                       Arrival
=====================================  ========
router, after extract_parasitics       292.5
router, extraction written and read    387.5
tile alone in sta, sign-off SPEF       389.4
=====================================  ========

Compared port by port on the top of commit 9aa562f, the old views read the
tile's outputs 116 ps early at SS (59 at FF) on the scan outputs and 68 ps early
on the record outputs, and gave the clock pin 1.1 fF where the tile's own net
has 5.4 fF. The derates and the built tree were in the views: the
``max_clock_tree_path`` tables and the SDC's derates were present, only the
wires were missing.

Fix
---

``abstract.tcl`` writes the extraction to a SPEF file and reads it back before
``write_timing_model`` (commit c0d1c15), and the flow's own reports do the same.
The views are still written one corner a session, from constraints without
``set_driving_cell``.

Check and table
---------------

``make own-view-correlation`` (part of ``make own-checks``) times the top twice
per mode and corner, once with the tile's views and once flat (both netlists,
the tile's SPEF on each copy), and compares every tile port: arrival at the
top's loads for outputs, slack at the tile's pin for inputs, and the clock
insertion. It fails when any class reads more than 5 ps better through the
view than flat. It failed as it must on views with every delay arc made 10%
faster: by hand on the layouts below (11 classes over the bound), and by
``make own-view-correlation-bad`` on the sign-off layouts of commit 88c04cb
(up to 20.7 ps over, on the scan outputs at FF in shift).

Figures below are from the flow's layouts of commit d56914d (both levels,
parasitics from the router's extraction), as mean and worst over each class's
pins, in ps; positive means the view reads better than flat timing
(optimistic). Func and shift agree except on the scan inputs.

====================  =============  =============  =============  =============
Class                 Setup, SS      Hold, FF       Setup, FF      Hold, SS
====================  =============  =============  =============  =============
strip inputs          -6.5/+0.6      -5.4/+0.7      -2.9/+0.4      -5.6/+0.7
rec_ready             -0.4/-0.4      -17.5/-14.3    +0.1/+0.1      -32.7/-26.9
rst_n                 -1.9/-0.1      -0.5/-0.4      -0.2/+0.0      -0.6/-0.5
scan inputs, func     -12.2/+1.1     -5.9/+0.4      -6.0/+1.6      -12.1/-0.6
scan inputs, shift    -12.1/+1.5     -6.6/-2.5      -5.5/+3.7      -13.3/-5.0
record outputs        -0.9/-0.1      +0.4/+0.7      -0.7/-0.1      +0.5/+0.8
scan outputs          -1.7/-0.8      +0.7/+1.0      -1.0/-0.6      +1.1/+1.9
====================  =============  =============  =============  =============

Clock insertion, view's tree path less the flat mean from the tile's pin to its
registers: late -2.6 ps at SS and +0.1 at FF, early +8.3 at SS and +1.8 at FF.
The tree path is what the top's tree builder balances against; the arcs above
carry the insertion themselves. Worst slack at the top in func: view 44.9 and
flat 33.4 ps setup at SS (flat's worst path lies inside a tile, which the
tile's own sign-off times), hold 14.1 ps at FF in both.

Every class lies within 5 ps on the optimistic side. The pessimistic figures
reach 39 ps on strip inputs and 38 ps on ``rec_ready`` hold, all on pins with
more than 80 ps of flat slack; on pins with less than 100 ps the view is at
most 0.6 ps pessimistic at SS and 20 ps at FF (one ``cfg_pass_count`` pin with
86 ps of hold). That the view keeps one constraint per pin, the worst over the
pin's registers, is the likely cause, by reasoning; it was not traced path by
path. ``scan_en`` is left out: it is held in both modes, and only the view
session times it in shift, since the tile's scan enables are hidden there.

Repair margins
--------------

With the views correct, the top's repair margins fall from 40/35 ps to 20/15
ps (setup/hold), and the ECO stage repairs on extracted wires to 5 ps, the
bound above. On the layout of commit d56914d the top's sign-off (slack,
clocks and sdc only) gave setup +47.9 ps and hold +13.2 ps, and flat timing
+33.4 ps setup at SS and +12.8 ps hold at FF.

On the clean run of commit 5e7a653 the check passes on the sign-off runs'
netlists and parasitics (``make signoff``, own check view_correlation).
