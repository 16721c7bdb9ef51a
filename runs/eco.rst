ECO stage on the routed databases
=================================

Each level has a stage between routing and the finish, ``5_4_eco``
(``flow/scripts/eco.tcl``), that repairs timing on extracted parasitics and
routes the changes incrementally. It reads ``5_route.odb``, extracts
parasitics with the platform's rules and reads the result once for each
corner (``read_spef -corner``). Setup and hold are then repaired at the slow
and fast corners together, on the flow's own constraints, which leave
``scan_en`` free and so time both modes. The repair margins are the level's
``SETUP_SLACK_MARGIN`` and ``HOLD_SLACK_MARGIN``. Cells that the repair left
as they were are locked around ``detailed_placement``, so only new and resized
cells are legalized. The wires of every net whose pins changed, moved or got
another cell are destroyed, and the incremental global route and the detailed
router wire them again. Antennas are checked and repaired for up to three
rounds, fillers go back, and the routing rules and parasitics are checked
again. Where the repair changed no cell, the routed database is passed on as
it was.

The stage writes ``5_4_eco.odb``, ``.sdc`` and ``.spef``. The finish copies
the database and constraints to ``6_1_fill``, in place of the stock fill step,
which copies ``5_route.odb`` without ``USE_FILL``. Each mode's own
constraints are then timed on both databases, one corner a session. The stage
is redone only when the routed database, the constraints, ``eco.tcl`` or the
stage's variables change (``eco.stamp``).

=====================================  ==========================================
Target or file                         Content
=====================================  ==========================================
``make tile-eco``, ``merlot_aoi-eco``  the stage and its record at one level
``eco_report.txt``                     summary, and setup and hold by mode and
                                       corner before and after (ps)
``eco_cells.txt``                      every cell added, resized, moved, removed
``reports/.../5_4_eco_drc_*.rpt``      routing check before and after
=====================================  ==========================================

The record files stand in ``build/flow/LEVEL/``. The router's own repair
options for a routed database (no cell moves, no second placement) are set in
``tools/flow.mk``.

Results
-------

Both levels were built from the layouts of commit 001a2cd and judged by
``signoff run ... --only slack,electrical`` before and after the stage. The
top was built on the tile's views without the ECO (see below), so the top's
two runs read the same tile views and the same netlist.

==========================  ============  ============  ============  ============
Figure (sign-off, ps)       tile before   tile after    top before    top after
==========================  ============  ============  ============  ============
setup func SS               +42.5         +32.2         +46.3         +44.6
setup shift SS              +4153.6       +4143.3       +212.0        +210.8
hold func FF                +17.3         +19.4         +13.2         +17.2
hold shift FF               +17.3         +19.4         +13.2         +17.2
electrical                  PASS          PASS          PASS          PASS
==========================  ============  ============  ============  ============

The runs' folders, in the order of the columns, are ``so_tile_before``,
``so_tile_after``, ``so_top_before`` and ``so_top_after`` under
``/var/cache/merlot-eco/``.

==============================  ==================  ==================
What the stage changed          tile                top
==============================  ==================  ==================
repair margins, setup / hold    0 / 20 ps           40 / 35 ps
cells added                     222 (BUFx2)         2,129 (2,063 BUFx2,
                                                    66 BUFx4)
cells resized                   38 (to BUFx4)       360
cells moved or removed          0                   0
nets rerouted                   519                 4,792
routing violations, antennas    0 and 0, after too  0 and 0, after too
==============================  ==================  ==================

The tile's lines from its own record (``eco_report.txt``)::

  mode corner stage            setup       tns      hold       tns
  func slow 5_route             28.9       0.0      36.7       0.0
  func slow 5_4_eco             28.8       0.0      44.3       0.0
  func fast 5_route            117.3       0.0      16.9       0.0
  func fast 5_4_eco            117.3       0.0      20.0       0.0

At the tile, hold repair met its 20 ps margin in the stage's own timing and
reached 19.4 ps at sign-off. The hold buffers and the larger input buffers on
the feeder inputs took setup slack from the input paths. Sign-off's worst
setup path moved to ``strip_valid`` into ``u_ctrl.end_long_rows[4]`` and lost
10.2 ps. The router times the worst register path at least 13.6 ps worse
than sign-off does (28.9 ps against 42.5 ps or more), so it let the input
paths come down towards that level. The ECO's netlist of the tile is equal to the RTL
(``make tile-equiv``, EQUIVALENT).

At the top, hold repair stopped short of the 35 ps margin (RSZ-0064, no end
below 0), at 17.5 ps in the stage's timing and 17.2 ps at sign-off. The
flow's constraints time shift paths at the core period, so they show a setup
miss of 54 ps at the tiles' ``scan_en`` pins that neither mode has. The
repair tried it, sized three cells down and gained nothing, and hold repair
can't take setup slack on paths below the 40 ps setup margin.

Corners and modes
-----------------

Repair ran in one session with both corners loaded, on the flow's
constraints. These have one clock and no generated clock, so no latency mixes
corners. The judgement is by mode, one corner a session, as sign-off does. At
both levels the repair session's hold figures agree with the single-corner
sessions within 0.6 ps, and its setup figures differ only where the flow's
constraints time shift paths at the core period. The fast-corner hold of the
routed database is within 0.4 ps of sign-off's at both levels.

Failure and what wasn't run
---------------------------

With the tile's ECO, the tile's views change (new hold buffers, larger input
buffers), and the top, rebuilt on them from synthesis, stops in its post-tree
hook: ``[ERROR FLW-0941] The tiles' leaf buffers hang on 3 nets, not one``.
The top's tree puts the tiles' leaf buffers below three nets, where
``merlot_aoi_post_cts.tcl`` takes exactly one. So the top on the tile's ECO
views was not built, and ``make signoff`` stops there until that hook takes
several nets. The top's figures above come from the top built on the tile's
views without the ECO. For that, the tile's stage was run with
``ECO_REPAIR_ARGS`` margins of -1 ps on the make command line, so it changed
no cell and passed the routed database on; its record says so.

Not run: whole sign-off runs, flat timing across the hierarchy and the other
own checks, equivalence of the top. The mend for DRT-1231 (every wire
destroyed and routed again on its guides) and the antenna rounds were not
needed, so they have not run.
