Release notes
=============

Each release of Merlot-AOI is a commit of the main branch and is rebuilt from
a clean checkout of that commit (README, section Rebuilding a release). A
section here gives a release's status as it was recorded and its figures
against the release before it, and the run record of the same name gives its
runs in full.

Release 1.9
-----------

Release 1.9 is commit 7681e11, a new layout of the top around release 1.8's
tile that mends one fault of release 1.8 (design review, row MR-4). With
``m_axis_tready`` high, a light tile beside a busy one cost the record merge
two cycles for each record of the light tile, and rows entered every 21
cycles where the interface promises 20. A slot is now held back only while
the output register is stalled on another tile's record, so the fill costs
no cycle with ``m_axis_tready`` high, and the fill request, which the full
skid register made redundant, is removed. The merge proof shows the bound of
7 records sent and a response bound of 26 ready cycles (29 in release 1.8),
exact by its cover. The bench case ``merge_rate`` carries that input, and
``make row-rate`` checks that its rows enter 20 cycles apart, which release
1.8's merge fails.

From a clean checkout of commit 7681e11 with an empty build folder, ``make
signoff`` gives ``SIGNOFF PASS`` for ``thin_tile`` (27 passed) and
``merlot_aoi`` (29 passed), runs signoff-57 and signoff-58, with every goal
met. ``signoff run --release`` passes at both levels (28 and 30 passed).
Two of the project's own checks fail, and ``make signoff`` exits 1: the
project's full-load figure reads 43.145 mW against the specification's 42.7
mW, and one spare buffer of the top lies 15.47 um from a cell against 15 um.
Both stand in ``signoff/pending``. The top's first global route has no
overflow, which release 1.8's had. ``make handoff`` gives the release's
views, and ``make handoff-sdc-check`` passes (8 sessions within 1.0 ps of
the sign-off). The run record Release 1.9 gives the fault, the mend, the
trials and the figures.

A first clean build of the mend (commit d557c7d, run signoff-56) was stopped
when the tile's sign-off failed its lock check on the testbench file, which
that commit had changed.

Figures come from the clean runs of 7681e11 (signoff-57 and signoff-58 and
the own checks of ``make signoff``) and of 1e1a87f (signoff-54 and
signoff-55), both over the sustained run's steady window.

========================================  ====================  ====================
Figure                                    Release 1.8           Release 1.9
========================================  ====================  ====================
block power, sign-off (goal 41.9 mW)      41.63 mW              41.73 mW
block full load, own check (42.7 mW)      43.05 mW, missed      43.145 mW, missed
block idle (3.81 mW), share of full load  3.446 mW, 8.0%        3.489 mW, 8.1%
tile power, sign-off (goal 4.82 mW)       4.668 mW              4.668 mW
first global route of the top, overflow   1 track on M4         0 tracks
top setup at SS (goal +30.7 ps), hold FF  +44.2 ps, +10.0 ps    +37.0 ps, +14.2 ps
tile setup at SS, hold at FF              +11.2 ps, +17.5 ps    +11.2 ps, +17.5 ps
flat timing, setup SS, hold FF            +26.6 ps, +10.0 ps    +26.6 ps, +14.2 ps
clock skew across the hierarchy (make     54.1 ps, 36.7 ps      60.0 ps, 42.0 ps
clock-skew, SS, FF)
IR drop at peak, top, VDD, VSS            0.69%, 0.77%          0.82%, 0.83%
static drop at 1.25 x peak, VDD, VSS      1.58%, 1.70%          1.75%, 1.78%
top cells after synthesis, layout         11,345, 18,794        11,337, 17,854
top registers, clock gates                3,284, 56             3,276, 56
merge response bound (ready cycles)       29                    26
top's scan chains                         3,615 or 3,614        3,614 or 3,613
========================================  ====================  ====================

Release 1.8
-----------

Release 1.8 is commit 1e1a87f, a new layout of both levels that mends three
faults of release 1.7.1 (design review, rows MR-3, CL-1 and PW-1):

- The record merge sent up to 8 records of other tiles while a record waited
  in its slot under backpressure. A slot now fills only where at most 7 can
  still be sent, and a slot held back raises a fill request, held until it
  fills, which stops the grants for a cycle. The merge proof shows the bound
  of 7 records sent and a response bound of 29 ready cycles, exact by its
  cover; the first form of the request, raised for one cycle, starved a
  record, which the proof's response bound found (commit a97993b mends it).
- A conductor at 45 degrees, 2 * pass_count + 2 pixels wide, gave narrow
  records. The inner pixels of the two-pixel staircase that it leaves are
  plane now, in the interface, the model and the RTL.
- Sign-off's power, drop and maps were of the whole sustained run. They are
  of its steady window now, at both levels, and so is the project's power
  check. Over the window the block drew 42.3 to 42.6 mW against the
  specification's 41.9 mW, since the top's own cells draw 5.0 mW there. The
  top's registers that hold still while a frame streams (the feeders' row
  fields, the configuration and the fill slot's tags, 470 registers) are
  clocked only when they load, behind 13 new gates, and the block draws
  41.63 mW.

Release 1.7.1's metal ECO, each relay's ``rec_ready`` low in reset, is part
of the RTL. ``make signoff`` builds no ECO any more; release 1.7.1's scripts,
patch and configuration stay in ``eco/`` and run at commit 61e1666.

From a clean checkout of commit 1e1a87f with an empty build folder, ``make
signoff`` gives ``SIGNOFF PASS`` for ``thin_tile`` (27 passed) and
``merlot_aoi`` (29 passed), runs signoff-54 and signoff-55, with every goal
met and the pending list empty. ``signoff run --release`` passes at both levels. Two of the project's own
checks fail, and ``make signoff`` exits 1: the top's first global route
leaves 1 track over on M4 on one gcell edge (none on a second placement,
trial t22-3), and the project's full-load figure, which simulates every tile
with its own activity, reads 43.05 mW against the specification's 42.7 mW.
Both stand in ``signoff/pending``. The run record Release 1.8
gives the faults, the mends, the trials and the figures.

A clean build of a97993b, before the gates (runs signoff-52 and signoff-53),
signed off the tile but not the top: its power was 42.445 mW and its setup
+30.1 ps, against the goals of 41.9 mW and +30.7 ps.

Release 1.8's figures come from its clean run (signoff-54 and signoff-55 and
the own checks of ``make signoff``), release 1.7's and 1.7.1's from the clean
run of 61e1666 (signoff-49 to signoff-51). Power up to release 1.7.1 was the
average of the whole sustained run; from release 1.8 it is that of the
steady window, so the two columns' power figures are not alike.

========================================  ====================  ====================
Figure                                    Release 1.7.1         Release 1.8
========================================  ====================  ====================
block power, sign-off                     31.09 mW (whole run,  41.63 mW (window,
                                          goal 31.4 mW)         goal 41.9 mW; 41.59
                                                                on a second
                                                                placement)
block full load, own check                32.79 mW (whole run,  43.05 mW (window, bar
                                          bar 33.1 mW)          42.7 mW; missed)
block idle (3.81 mW), share of full load  3.634 mW, 11.1%       3.446 mW, 8.0%
tile power, sign-off                      3.38 mW (whole run)   4.668 mW (window,
                                                                goal 4.82 mW)
top's own cells, sign-off                 about 4.1 mW (whole   4.29 mW (window)
                                          run)
first global route of the top, overflow   0 tracks (0)          1 track on M4 (0)
top setup at SS, hold at FF               +34.1 ps, +12.4 ps    +44.2 ps, +10.0 ps
                                                                (+36.1 ps, +14.2 ps)
tile setup at SS, hold at FF              +24.9 ps, +15.0 ps    +11.2 ps, +17.5 ps
flat timing, setup SS, hold FF            +24.9 ps, +12.4 ps    +26.6 ps, +10.0 ps
clock skew across the hierarchy (make     62.2 ps, 44.8 ps      54.1 ps, 36.7 ps
clock-skew, SS, FF)
IR drop at peak, top, VDD, VSS            0.63%, 0.86%          0.69%, 0.77% (0.78%,
                                          (whole run)           0.61%)
static drop at 1.25 x peak, VDD, VSS      1.23%, 1.53%          1.58%, 1.70%
top cells after synthesis, layout         11,790, 19,584        11,345, 18,794
top registers, clock gates                3,276, 43             3,284, 56
top's scan chains                         3,614 or 3,613        3,615 or 3,614
========================================  ====================  ====================

Figures in parentheses come from the second placement of the same netlist
(trial t22-3, global placement's seed 2), which is not the release.

Release 1.7.1
-------------

Release 1.7.1 is commit 61e1666, a metal-only ECO on release 1.7's routed
top; its clean run builds release 1.7 again and then the ECO. Each relay
holds ``rec_ready`` low while the domain reset is asserted, so no tile can
hand a record to a relay that is in reset. The change is ``eco/rtl.patch``
on a copy of the RTL and spares beside the record groups: six AND2s between
the relays' ready terms and their tiles' pins with the domain reset from the
column's band buffer, and for tiles 5 and 6 an OAI21 of the term's OR2
inputs and the reset with an inverter. No cell was added, moved, resized or
removed.

The first ECO, built by release 1.7's clean run (commit 4c2027e, run
signoff-48), had an AND2 in every tile's path. It signed off, but its path
into tile 5 missed the tile's 200 ps budget for ``rec_ready`` by 4.2 ps.
Commit 61e1666 mends the paths into tiles 5 and 6 on the OAI21s and
inverters.

``make signoff`` signs off the ECO's configuration (``SIGNOFF PASS
merlot_aoi_eco: 30 passed``, run signoff-51), whose ``[frozen]`` table keeps
base_layers, placement, pins, pin order, outline, ports, clock tree and the
layers V7, M8, V8 and M9 with no change, and no cell added, removed,
resized or moved. Every own check passes on the ECO's hierarchy, and
``signoff run --release`` passes (31 passed) on the ECO's configuration. The merge
proof's new property, ``rec_ready`` low while the domain reset is asserted,
is proved on the patched RTL and fails on release 1.7's. The new paths keep
+100.2 ps of setup flat at SS and +68.8 ps of hold at FF, and against the
tile's 200 ps budget every pin keeps at least 1.4 ps (tile 2; tiles 5 and 6
keep 14.7 and 16.9 ps). ``make handoff`` gives release 1.7.1's views from
the ECO's database, and the hand-off constraints check passes. The run
record Release 1.7.1 gives the spares used, the mends, the changed layers
and the timing.

Release 1.7
-----------

Release 1.7 is commit 4c2027e. It adds spare cells to both levels (16
groups on a 4 by 4 grid in the tile, 28 along the spine at the top) and
rebuilds the top's domain reset distribution from a synchronizer midway
between the outer record groups, so that a gate of the tiles' ``rec_ready``
with the reset beside the groups leaves the top's setup goal. The RTL of
both levels, the tile's outline, pins, grid and layer reserves, and the top's
floorplan, record bands, clock script and grid are release 1.6's. The top's
placement density is 0.45 (0.50 in release 1.6), and the feeders' kept
select and term nets are kept from repair.

From a clean checkout of commit 4c2027e with an empty build folder, ``make
signoff`` gives ``SIGNOFF PASS`` for ``thin_tile`` and ``merlot_aoi`` (runs
signoff-46 and signoff-47), every own check passes, and ``signoff run
--release`` passes at both levels. The top's first global route has no
overflow on the release's layout and on a placement drawn with another seed
(trial t17-17), and on both the top meets its setup goal of +30.7 ps (+34.1
and +57.0 ps), the power goal of 31.4 mW (31.09 and 31.10 mW) and the
project's idle bar of 3.81 mW (3.634 and 3.673 mW). The spares' reach is
14.01 um in the tile and 14.50 um at the top (14.36 um on the second
placement). The tile's LEF abstract is equal to release 1.6's byte for
byte. The run record Release 1.7 gives the reset's arrival before and after,
the spares, the trials and the figures.

Release 1.7's figures come from its clean run (signoff-46 and signoff-47 and
the own checks of ``make signoff``), release 1.6's from its clean run
(signoff-42 and signoff-43).

========================================  ====================  ====================
Figure                                    Release 1.6           Release 1.7
========================================  ====================  ====================
block power, sign-off (goal 31.4 mW)      31.01 mW              31.09 mW (31.10 on a
                                                                second placement)
block full load, own check (33.1 mW)      32.71 mW              32.79 mW (32.80)
block idle (3.81 mW), share of full load  3.649 mW, 11.2%       3.634 mW, 11.1%
                                                                (3.673 mW)
tile power, sign-off                      3.37 mW               3.38 mW
first global route of the top, overflow   0 tracks (0)          0 tracks (0)
peak horizontal wires across the spine    568 at x = 151.1 um   571 at x = 67.8 um
top setup at SS, hold at FF               +45.6 ps, +11.2 ps    +34.1 ps, +12.4 ps
                                                                (+57.0 ps setup)
tile setup at SS, hold at FF              +31.6 ps, +14.9 ps    +24.9 ps, +15.0 ps
flat timing, hold FF func, shift          +11.2 ps, +11.2 ps    +12.4 ps, +12.4 ps
clock skew across the hierarchy (make     56.9 ps, 35.9 ps      62.2 ps, 44.8 ps
clock-skew, SS, FF)
IR drop at peak, top, VDD, VSS            0.56%, 0.77%          0.63%, 0.86%
static drop at 1.25 x peak, VDD, VSS      1.06%, 1.35%          VDD 1.23%, VSS 1.53%
domain reset at the record groups, after  385 to 490 ps         123 to 130 ps
its register's clock
spare cells, tile and top                 none                  224 and 392 in 16
                                                                and 28 groups
top cells after synthesis, layout         11,698, 19,117        11,790, 19,584
SLVT share of the top's cells             12.0%                 12.0%
top's scan chains                         3,614 or 3,613        3,614 or 3,613
========================================  ====================  ====================

Figures in parentheses come from the second placement of the same netlist
(trial t17-17, global placement's seed 2), which is not the release.

Release 1.6
-----------

Release 1.6 is commit 334ecf9. It splits the top's record merge by tile
column: each column's record group holds the relays and waiting slots of its
two tiles beside their record pins, behind one column clock gate, and puts
its picked record onto a record bus that runs east to the output register.
``m_axis_tready`` reaches only the output register and a new skid register
at the east end. The top's clock script puts a delay buffer in front of each
tile's clock pin and delays the fill slot's gate until the fill flops lag
the read flops. The tile, outline, tile placement, pins, layer reserves and
grid are release 1.5's.

From a clean checkout of commit 334ecf9 with an empty build folder, ``make
signoff`` exits 0 with ``SIGNOFF PASS`` for ``thin_tile`` and ``merlot_aoi``
(runs signoff-42 and signoff-43), ``signoff run --release`` passes at both
levels, and the pending list is empty. The top's first global route has no
overflow on the release's layout and on a placement drawn with another seed
(trial merge-11), and on both the top meets its setup goal of +30.7 ps
(+45.6 and +43.5 ps), the power goal of 31.4 mW (31.01 and 31.18 mW) and the
project's idle bar of 3.81 mW (3.649 and 3.680 mW). ``make handoff`` builds
release 1.6's views and ``make handoff-sdc-check`` passes. ``make formal``
proves the top's RTL outside the record merge equal to releases 1.2 to 1.5
and the new merge on its own, and ``make tile-compare`` finds the tile equal
to release 1.5's. The run record Release 1.6 gives the merge, the trials, the
crossings, the hold classes and the figures.

Release 1.6's figures come from its clean run (signoff-42 and signoff-43 and
the own checks of ``make signoff`` and ``make handoff``), release 1.5's from
its clean run (signoff-40 and signoff-41).

========================================  ====================  ====================
Figure                                    Release 1.5           Release 1.6
========================================  ====================  ====================
block power, sign-off (goal 31.4 mW)      31.09 mW              31.01 mW (31.18 on a
                                                                second placement)
block full load, own check (33.1 mW)      32.80 mW              32.71 mW (32.89)
block idle (3.81 mW), share of full load  3.807 mW, 11.6%       3.649 mW, 11.2%
                                                                (3.680 mW)
top's clock buffers that run at idle      69                    54
top's own cells at full load              4.11 mW               4.03 mW
record merge at full load                 0.164 mW              0.097 mW
first global route of the top, overflow   5 tracks (M4 5)       0 tracks (0)
peak horizontal wires across the spine    769 at x = 107.2 um   568 at x = 151.1 um
top setup at SS, hold at FF               +35.7 ps, +13.7 ps    +45.6 ps, +11.2 ps
                                                                (+43.5 ps setup)
worst feeder path at SS (flat)            +74.7 ps              +60.4 ps
flat timing, hold FF func, shift          +13.7 ps, +13.7 ps    +11.2 ps, +11.2 ps
clock skew across the hierarchy (make     30.0 ps, 28.5 ps      56.9 ps, 35.9 ps
clock-skew, SS, FF)
IR drop at peak, top, VDD, VSS            0.66%, 0.67%          0.56%, 0.77%
static drop at 1.25 x peak, VDD, VSS      1.19%, 1.22%          1.06%, 1.35%
top registers                             3,230                 3,276
top cells after synthesis, layout         11,296, 18,139        11,698, 19,152
SLVT share of the top's cells             9.6%                  12.0%
top's scan chains                         3,608 or 3,607        3,614 or 3,613
tile                                      equal to release 1.4  equal to release 1.5
                                                                (netlist, DEF, GDS
                                                                by layer XOR)
========================================  ====================  ====================

Figures in parentheses come from the second placement of the same netlist
(trial merge-11, global placement's seed 2), which is not the release.

Release 1.5
-----------

Release 1.5 is commit 3dcd1a1. It joins the spine's M2 rails to the top's M5
straps, now 2.7 um apart, through one V2 to V4 stack in five, builds the
top's clock tree from named RVT cells in place of the tree builder's own
pick, holds the two ``entry_valid`` flops of each tile's relay beside the
tile's ``rec_ready`` pin and the ingest clock gates beside ``s_axis_tvalid``,
and removes the row slot's term register of subtree 8, which was always
loaded with zero. The tile, outline, tile placement, pins, layer reserves and
the grid above M6 are release 1.4's.

From a clean checkout of commit 3dcd1a1 with an empty build folder, ``make
signoff`` gives ``SIGNOFF PASS`` for ``thin_tile`` and ``merlot_aoi`` (runs
signoff-40 and signoff-41), and ``signoff run --release`` passes at both levels. The top meets its setup goal of
+30.7 ps with +35.7 ps and the power goal of 31.4 mW with 31.09 mW, and the
project's power check reads 3.807 mW idle against its bar of 3.81 mW and
32.80 mW at full load against 33.1 mW. Every own check passes but one: the
top's first global route overflows by 5 tracks on M4, which the detailed
router clears, and the item stands in ``signoff/pending`` (section Open
items). ``make handoff`` builds release 1.5's views and ``make handoff-sdc-check`` passes. ``make formal`` proves the top's RTL equal to
releases 1.4, 1.3 and 1.2, and ``make tile-compare`` finds the tile equal to
release 1.4's. The run record Release 1.5 gives the grid, the clock trace,
the trials and the figures.

Release 1.5's figures come from its clean run (signoff-40 and signoff-41 and
the own checks of ``make signoff`` and ``make handoff``), release 1.4's from
its clean run (signoff-38 and signoff-39).

========================================  ====================  ====================
Figure                                    Release 1.4           Release 1.5
========================================  ====================  ====================
block power, sign-off (goal 31.4 mW)      31.1 mW               31.09 mW
block full load, own check (33.1 mW)      32.85 mW              32.80 mW
block idle (3.81 mW), share of full load  3.848 mW, 11.7%       3.807 mW, 11.6%
top's clock buffers that run at idle      100                   69
top's own cells at full load              4.17 mW               4.11 mW
first global route of the top, overflow   20 tracks (M4 11, M2  5 tracks (M4 5)
                                          6, M6 3)
peak horizontal wires across the spine    719 at x = 112.3 um   769 at x = 107.2 um
top setup at SS, hold at FF               +37.7 ps, +13.3 ps    +35.7 ps, +13.7 ps
worst feeder path at SS (flat)            +46.1 ps              +74.7 ps
flat timing, hold FF func, shift          +13.3 ps, +13.3 ps    +13.7 ps, +13.7 ps
clock skew across the hierarchy (make     39.7 ps, 38.3 ps      30.0 ps, 28.5 ps
clock-skew, SS, FF)
IR drop at peak, top, VDD, VSS            0.43%, 0.55%          0.66%, 0.67%
static drop at 1.25 x peak, VDD, VSS      0.90%, 1.06%          1.19%, 1.22%
top registers                             3,238                 3,230
top cells after synthesis, layout         11,310, 18,785        11,296, 18,139
SLVT share of the top's cells             8.0%                  9.6%
tile                                      equal to release 1.3  equal to release 1.4
                                                                (netlist, DEF, GDS
                                                                by layer XOR)
========================================  ====================  ====================

The stacks no longer set the first route's overflow: with the grid alone the
trial layouts keep 1 track, and placements of the same netlist leave 0 to 10.
The named clock cells take the buffers that run at idle from 100 to between
53 and 82 on the trial layouts, and the placed relay flops and gates add
some of them back. Release 1.4's run record gave the tile's setup at FF as
+203.1 ps; its report reads +151.6 ps, as release 1.5's does, and the record
is corrected.

Release 1.4
-----------

Release 1.4 is commit 76c4e93. It cuts each feeder's selection tree at level
4 and gates the selects of the nine lower subtrees that hold image groups
with registered subtree terms, so that only the indexed subtree and its path
switch at a beat. The change is in the top's RTL only and adds 144 term
registers. The tile, outline, tile placement, pins, power grid, layer
reserves and placement density are release 1.3's.

From a clean checkout of commit 80ec5c5 with an empty build folder, ``make
signoff`` gives ``SIGNOFF PASS`` for ``thin_tile`` and ``merlot_aoi`` (runs
signoff-38 and signoff-39), with the block's power at 31.1 mW against the goal
of 31.4 mW (33.4 mW in release 1.3), and ``signoff run --release`` passes at
both levels. The project's power check reads the block's full load at
32.85 mW against its bar of 33.1 mW, and every own check passes but one. Two
items stand in ``signoff/pending`` (section Open items). The first global
route of the top overflows again by 20 tracks after four placement attempts,
and the detailed router clears the overflow. The block idle reads 3.848 mW
against release 1.4's bar of 3.81 mW, all of the rise in the clock tree, and
no attempt to cut it was made. ``make handoff`` builds release 1.4's views
and ``make handoff-sdc-check`` passes. ``make formal`` proves the top's RTL
equal to release 1.3's and to release 1.2's with the term registers'
invariant, the tree equal to the part-select, and the gated subtrees
isolated. ``make tile-compare`` finds the tile equal to release 1.3's. The
run record Release 1.4 gives the trials of both forms, the choice of split
and form, the overflow and the attempts, timing, power by unit, the proofs
and the hand-off. The commits from 80ec5c5 to 76c4e93 change only the pending
list and documents.

Release 1.4's figures come from its clean run (signoff-38 and signoff-39 and
the own checks of ``make signoff`` and ``make handoff``), release 1.3's from
its clean run (signoff-33 and signoff-34 and the own checks of that run). The
trees' share is from ``make top-unit-power`` on each clean build's sustained
run.

========================================  ====================  ====================
Figure                                    Release 1.3           Release 1.4
========================================  ====================  ====================
block power, sign-off (goal 31.4 mW)      33.4 mW               31.1 mW
block full load, own check (33.1 mW)      35.13 mW              32.85 mW
block idle (3.81 mW), share of full load  3.78 mW, 10.8%        3.848 mW, 11.7%
top's own cells at full load              6.45 mW               4.17 mW
selection trees with their terms          3.42 mW               0.83 mW
first global route of the top, overflow   0                     20 tracks (M4 11,
                                                                M2 6, M6 3)
peak horizontal wires across the spine    654 at x = 123.1 um   719 at x = 112.3 um
top setup at SS, hold at FF               +47.7 ps, +13.4 ps    +37.7 ps, +13.3 ps
worst feeder path at SS (flat)            +61.5 ps              +46.1 ps
flat timing, hold FF func, shift          +13.4 ps, +13.4 ps    +13.3 ps, +13.3 ps
clock skew across the hierarchy           28.2 ps, 30.7 ps      39.7 ps, 38.3 ps
(``make clock-skew``, SS, FF)
IR drop at peak, top                      0.57%                 0.55%
static drop at 1.25 x peak, VDD, VSS      1.00%, 1.08%          0.90%, 1.06%
top registers                             3,094                 3,238
top cells after synthesis, layout         10,313, 16,774        11,310, 18,785
slot region, box round the slot flops     54% of 2,580 um2      56% of 2,796 um2
SLVT share of the top's cells             8.9%                  8.0%
tile                                      equal to release 1.2  equal (netlist, DEF,
                                                                GDS by layer XOR)
========================================  ====================  ====================

Each subtree below level 4 now switches only while it is indexed, which
takes the trees' power back near the plan's estimate. The gated subtrees
gather each subtree's slot bits and nodes into one cluster, so the slot is
laid out in index order and the first global route overflows again in the
strap columns of the slot region.

Skew across the hierarchy is answered by ``make clock-skew``, which takes the
clock arrival at all 28,870 registers of both levels, midway between early and
late so that the 5% derates cancel, with every parasitic read. The own check
``flat_skew`` takes late arrivals only. In release 1.0 it read 42.8 ps (SS)
and 45.4 ps (FF) because its session dropped each tile's clock input wire when
it read the top's parasitics a second time. That session now reads the tiles'
parasitics again, and gives 28.4 ps and 32.2 ps on the same files. Both
figures stay checked against 100 ps (run record Clock skew across the
hierarchy).

Static drop at 1.25 times peak power, in percent of 0.7 V, is taken from the
sign-off runs signoff-38 and signoff-39 and scaled by ``make handoff-ir``
(1.25 times, and 1.043 for the hottest tile in the block's run, run record
Release 1.4).

==========  ======  ======  ==========================
Level       VDD     VSS     Share at 1.25 times peak
==========  ======  ======  ==========================
tile        0.33%   0.34%   1.75%
top         0.57%   0.71%   1.25%
together    0.90%   1.06%   3%
==========  ======  ======  ==========================

Standard-cell power at TT (0.7 V, 25 C), with activity from the simulator on
the final netlists of release 1.4, is taken from ``make handoff-power``.
Release 1.3's block drew 35.13 mW at full load and 3.78 mW idle, release
1.2's 32.10 mW and 3.74 mW, and release 1.0's and 1.1's 61.0 mW and 3.9 mW
(run record Idle and full-load power).

==========  ==========  ==========  ==========  ==========  =========
Level       Clock tree  Registers   Logic       Full load   Idle
==========  ==========  ==========  ==========  ==========  =========
block       5.97 mW     19.05 mW    7.82 mW     32.85 mW    3.85 mW
tile alone  0.61 mW     2.10 mW     0.78 mW     3.49 mW     0.35 mW
==========  ==========  ==========  ==========  ==========  =========

Release 1.3
-----------

Release 1.3 is commit eca7415. It routes the top's spine without global-route
overflow. Each strip feeder selects its group of the read slot through a tree
of 2-to-1 selections on its index, in place of the decoded multiplexer that
synthesis built before, and the top's cells are placed at a density of 50%.
The change is combinational, and the tile, outline, tile placement, pins,
power grid and layer reserves are release 1.2's.

From a clean checkout of commit 49eddf6 with an empty build folder, ``make
signoff`` gives ``SIGNOFF PASS`` for ``thin_tile`` and ``SIGNOFF OPEN`` for
``merlot_aoi``, whose one open item is its power at full load, 33.4 mW against
release 1.3's goal of 31.4 mW. The project's power check reads the block's
full load at 35.1 mW against its bar of 33.1 mW, and every other own check
passes, the first global route's overflow check among them (0 tracks, 32 in
release 1.2). ``signoff run --release`` passes for the tile and fails for the
top on that open item. Both power items stood in ``signoff/pending`` at this
release. Every leaf of the selection trees switches at each beat, which the
plan did not count, and three attempts to cut it missed. ``make handoff``
builds release 1.3's views and ``make handoff-sdc-check`` passes. ``make
formal`` proves the top's RTL equal to release 1.2's and the tree equal to the
part-select it replaces, and ``make tile-compare`` finds the tile equal to
release 1.2's. The run record Release 1.3 gives the crossings and overflow
before and after, the trials, timing, power, the proofs and the hand-off.

Release 1.3's figures come from its clean run (signoff-33 and signoff-34 and
the own checks of that run), release 1.2's from its clean run (signoff-28 and
signoff-29 and the own checks of that run). The feeders' share is from ``make
top-unit-power`` on each clean build's sustained run.

========================================  ====================  ====================
Figure                                    Release 1.2           Release 1.3
========================================  ====================  ====================
first global route of the top, overflow   32 tracks (M4 22,     0
                                          M6 8, M2 2)
peak horizontal wires across the spine    948 at x = 96.3 um    654 at x = 123.1 um
decoded group enables in the netlist      383                   0
block power, sign-off (goal 31.4 mW)      30.4 mW               33.4 mW
block full load, own check (33.1 mW)      32.10 mW              35.13 mW
block idle, share of full load            3.74 mW, 11.6%        3.78 mW, 10.8%
top's own cells at full load              3.42 mW               6.45 mW
feeders' group selection at full load     0.35 mW               3.42 mW
top setup at SS, hold at FF               +40.7 ps, +12.6 ps    +47.7 ps, +13.4 ps
worst feeder path at SS (flat)            +50.4 ps              +61.5 ps
flat timing, hold FF func, shift          +12.6 ps, +8.5 ps     +13.4 ps, +13.4 ps
clock skew across the hierarchy           34.8 ps, 31.5 ps      28.2 ps, 30.7 ps
(``make clock-skew``, SS, FF)
IR drop at peak, top                      0.49%                 0.57%
top cells after synthesis, layout         8,367, 15,759         10,313, 16,774
slot region, box round the slot flops     69% of 1,828 um2      54% of 2,580 um2
SLVT share of the top's cells             6.7%                  8.9%
tile                                      as signed off         equal (netlist, DEF,
                                                                GDS by layer XOR)
========================================  ====================  ====================

The tree takes the decoded enables out of the spine and keeps each slot bit's
leaves near its register, and the lower placement density spreads the trees'
cells into rows that stayed free, so the first global route is clear. Each
tree switches all its leaves at every beat, so the top's own power nearly
doubles.

Release 1.2
-----------

Release 1.2 is commit 3a7cd31. It lowers the tile's power and keeps release
1.1's function, ports, pins, outline, floorplan and power grid and the top's
RTL. The stages' and the classifier's lines keep their tap positions as
registers and hold the positions between them in nine rings of 15 words, each
word clocked once in 15 advances through one clock gate per word index, and
each queue entry is clocked only when it is written.

From a clean checkout of commit 8f96d95 with an empty build folder, ``make
signoff`` gives ``SIGNOFF PASS`` for ``thin_tile`` and ``merlot_aoi`` with the
power goals (runs signoff-28 and signoff-29, tile 3.37 mW against 4.82 mW,
block 30.4 mW against 41.9 mW), every one of the project's own checks passes,
and ``signoff run --release`` passes at both levels. ``make handoff`` builds
release 1.2's views and ``make handoff-sdc-check`` passes. ``make formal``
proves every ring and the queue equal to release 1.1's storage outside reset.
The whole tile from reset is not proved (section Open items). The commits from
8f96d95 to 3a7cd31 change only the proofs, the landing check and the IR
checks' bad input, and later ones only documents and run records. The run
record Release 1.2 gives the power by unit before and after, the verdicts, the
own checks, the hand-off and the proofs.

Release 1.2's function is release 1.1's. The end-of-frame record's pass count,
which release 1.1 added as an ECO, is part of the RTL, the model, both benches
and the cases on the main branch. Each release is rebuilt from its own commit.

Release 1.2's figures come from its clean run (signoff-28 and signoff-29 and
the own checks of that run), release 1.1's from its clean run (signoff-21 and
signoff-22 and the own checks on the ECO's layouts, run record Release 1.1).
The power by unit is the mean tile in the block's sustained run (``make
unit-power``).

========================================  ====================  ====================
Figure                                    Release 1.1           Release 1.2
========================================  ====================  ====================
tile power, sign-off (goal 4.82 mW)       7.07 mW               3.37 mW
block power, sign-off (goal 41.9 mW)      59.9 mW               30.4 mW
block full load, own check (42.7 mW)      61.04 mW              32.10 mW
block idle, share of full load            3.93 mW, 6.4%         3.74 mW, 11.6%
tile by unit: clock pins, register        3.31, 1.74, 0.75,     1.20, 0.97, 0.82,
data, logic, clock tree                   1.41 mW (7.21)        0.61 mW (3.59)
tile setup at SS, hold at FF              +37.0 ps, +17.4 ps    +31.6 ps, +14.9 ps
top setup at SS, hold at FF               +50.0 ps, +13.1 ps    +40.7 ps, +12.6 ps
flat timing, setup func SS, hold FF       +37.0 ps, +13.1 ps    +31.6 ps, +12.6 ps
clock skew in a tile                      9.8 ps                19.0 ps
clock skew across the hierarchy           27.5 ps, 29.0 ps      34.8 ps, 31.5 ps
(``make clock-skew``, SS, FF)
IR drop at peak, tile / top               0.46% / 0.81%         0.26% / 0.49%
tile cells after layout                   10,451                11,246
tile registers, clock gates               3,200, 1              3,204, 32
tile utilization placed, routed           70%, 75%              71%, 78%
tile mutants caught (draw of 30)          29                    28
========================================  ====================  ====================

The tile's skew doubles because the word and entry gates add a second level
of gating, which the tree balances to within 19 ps. The tile's worst setup
path is now stage 7's decision (``line_near`` to ``result``), a path that the
change does not touch, in a new placement at 78% utilization.

Release 1.1
-----------

Release 1.1 is commit e2e3a6a. It puts the pass count with which each frame
was thinned into bits 39:36 of the tile's end-of-frame record, as a functional
ECO on release 1.0's routed tile. The ECO adds 101 cells in free sites, moves,
resizes or removes no cell and routes 186 nets again, and the top's own
netlist and layout are left as they were (run record End-of-frame pass count
ECO).

From a clean checkout of that commit with an empty build folder, ``make
signoff`` rebuilds and signs off release 1.0 and then the ECO, at both levels.
It gives ``SIGNOFF PASS`` for ``thin_tile``, ``merlot_aoi``, ``thin_tile_eco``
and ``merlot_aoi_eco`` (runs signoff-19 to signoff-22, at commit 0c01dab), with
every one of the project's own checks passing on both hierarchies, and
``signoff run --release`` passes on the ECO's configurations. ``make handoff``
builds release 1.1's views and ``make handoff-sdc-check`` passes (at e2e3a6a,
which mends the hand-off's IR script). The run record Release 1.1 gives the
verdict lines, the own checks and the hand-off.

Both releases' figures come from the clean ``make signoff`` of commit 0c01dab
(signoff-19 and signoff-20 for release 1.0, which repeat signoff-15 and
signoff-16, and signoff-21 and signoff-22 for the ECO's configurations), with
the own checks of the same run.

========================================  ====================  ====================
Figure                                    Release 1.0           Release 1.1
========================================  ====================  ====================
tile setup at SS, hold at FF              +42.5 ps, +17.4 ps    +37.0 ps, +17.4 ps
top setup at SS, hold at FF               +50.0 ps, +13.1 ps    +50.0 ps, +13.1 ps
flat timing, setup func SS, hold FF       +43.6 ps, +13.1 ps    +37.0 ps, +13.1 ps
clock skew in a tile                      9.7 ps                9.8 ps
clock skew across the hierarchy           27.5 ps, 29.1 ps      27.5 ps, 29.0 ps
(``make clock-skew``, SS, FF)
IR drop at peak, tile / top               0.46% / 0.81%         0.46% / 0.81%
idle / full load (own check, TT)          3.93 / 61.03 mW       3.93 / 61.04 mW
tile cells after layout                   10,350                10,451
ECO: cells added, moved, removed,                               101, 0, 0, 0
resized (goals 101, 0, 0, 0)
ECO: nets routed again (goal 190)                               186
tile mutants caught (draw of 30)          29                    29
========================================  ====================  ====================

The tile's setup slack falls by 5.5 ps on a path that the ECO does not change
(``end_valid`` into a queue entry), whose register drives one more load. The
own checks' power session now reads the tiles' parasitics again, as the flat
sessions do, so release 1.0's idle and full load read 3.93 and 61.03 mW here
against 3.90 and 60.99 mW in its release run.

Release 1.0
-----------

Release 1.0 is commit 9b993ac. From a clean checkout of that commit with an
empty build folder, ``make signoff`` gives ``SIGNOFF PASS`` at both levels
(runs signoff-15 for the tile and signoff-16 for the top in the run table,
with their figures in the table of sign-off figures), every one of the
project's own checks passes on that run's databases, flat timing across the
hierarchy included, and ``signoff run --release`` passes at both levels.
``make handoff`` then built every hand-off view, and the hand-off constraints
gave the sign-off's worst slack in a bare timing session (``make
handoff-sdc-check``, within 1 ps at SS and FF in both modes). The run record
Release 1.0 gives the verdict lines, the own checks and the hand-off listing.
One item of the closure stayed open in ``signoff/pending``, the project's own
and outside the sign-off's checks. The top still reached detailed routing
with global-route overflow, which the detailed router clears.

Release 1.0's RTL was frozen at commit daea58e, with one later change for a
sign-off report (run record RTL freeze). Since then the tile's RTL has changed
in its end-of-frame record in release 1.1 and its storage in release 1.2
(commit 64e97a1), and the top's RTL in the feeders' group selection in release
1.3 (commit 5eac34e). The outlines are fixed since the freeze at 52.738 x
52.738 um (2,781 um2) for the tile and 236.304 x 140.670 um (33,241 um2) for
the top, both given as explicit die areas in the flow.

The design is far smaller than the requirements' estimate (8,553 cells per
tile against about 28,000, 8,353 in the top against about 11,000), because
each thinning stage shares its line buffer with the next stage and stores codes
in 1 to 3 bits. The run record Stage count from the first synthesis gives the
counts and the choice of seven stages. The locked ``cells`` figures (56,000
and 22,000) are twice the requirements' estimates, and the configurations hold
synthesis to 1.5 times the estimates instead (``size_ratio = 0.75``).

Open items
----------

The README lists each open item and known weakness in one line. Each is given
here with its cause and the runs behind it.

- One spare buffer of the top, group 9's, stands 3.7 um west of where
  release 1.8's stood, and the repair buffer ``load_slew7235`` lies 15.47 um
  from it against 15 um, so the own check spare_reach fails and the item
  stands in ``signoff/pending``. After the spares' own legalization the
  buffer stood at x = 156.3 um; the legalization of the clock tree's and the
  repairs' cells moved it. Every other kind at the top keeps 14.12 um or
  less, and the tile 14.55 um. One attempt, the top's spares fixed once
  legal (trial t23-2), kept every kind within 14.55 um but read a VDD drop
  at peak of 1.38% at one clock buffer, against the top's share of 1.0%, and
  was not taken.
- The project's power check reads 43.145 mW at full load against the
  specification's 42.7 mW. It simulates every tile with its own activity,
  where sign-off counts each at tile 0's figure (41.73 mW against 41.9 mW).
  The 1.42 mW between them was not split by tile; in release 1.0's run the
  inner tiles drew 3% more than tile 0. The gates of the top's still
  registers (release 1.8) are the one attempt made.
- The top's goals hold with +37.0 ps of setup (goal +30.7 ps) and 41.73 mW
  (goal 41.9 mW). The worst path now runs from ``m_axis_tready`` through the
  slots' fill to tile 0's relay in column 0, about 190 um west of the port.
  No second placement of release 1.9 was laid out.
- The top's first global route has no overflow on release 1.9's layout. On
  release 1.8's it left 1 track over on M4 in the spine's middle rows, whose
  tightest gcells read 99 to 105% of what detailed routing can fill, so a
  change of placement can bring an edge over again.
- Against the tile's 200 ps budget for ``rec_ready``, counted from the mean
  clock arrival at the tile's registers, tiles 3 and 7 keep 7.4 and 8.4 ps
  (tile 3 was 16.4 ps late in release 1.8). Flat, where sign-off's timing
  reads them, every such path keeps at least +102.2 ps.
- The feeders' 648 gated select, complement and term nets are kept from
  repair from the floorplan on. On the first clean run of the flow (d20f831,
  signoff-44 and signoff-45) the repair after the tree had rebuilt cones of
  logic and folded a gated select of feeder 0 and three terms of feeders 3
  and 5 into copies of their gates, and the selection check failed on the
  final netlist. The repair can still size their drivers.
- The fill slot's clock delay is set from clock arrivals estimated after the
  tree, which read the two slots within 2 ps where the routed layouts of the
  flow before it read 20 to 27 ps.
- The waiting slots' exchange with the arbiter crosses about 160 um of spine
  with a register at each end but without a skid register, which the
  specification's rule for handshakes asks for. The grant returns in the same
  cycle, and column 0's waiting flag reaches the output register through the
  pick and the bus with +66.5 ps at SS (the plan had estimated about 300 ps).
- The merge proof does not cover shift mode, and it shows that record bits
  47:42 leave as zero without checking what the tiles send there. Its bad
  input of release 1.8's fill without the fill request fails only with
  ``m_axis_tready`` held low in every second cycle, since with it free the
  search did not end in 600 s. The merge cases check the records and their
  order, not the exact ready cycle of each record outside the stalls that
  they force. The rows of ``merge_rate`` are checked 20 cycles apart only by
  ``make row-rate`` on the RTL, since sign-off's benches may not bind a
  checker and the testbench file is locked. The top's
  proofs against releases 1.2 to 1.5 hold ``scan_en`` low since release
  1.8. The bench
  case ``merge_stall`` places its first stalls from a latency measured on the
  RTL (198 cycles), so a change of latency moves them without failing, and
  the bench cannot stall the first cycle after the power-on reset or after
  the reset it inserts before a chained case.
- Release 1.4's choice of registered terms rests on one trial placement of
  each form.
  Combinational terms at level 4 met the bar of +45 ps on every feeder's
  worst path (+69.1 ps) but not the top's setup floor (+21.3 ps), and their
  kept terms were folded by the router's repair. The feeders' worst paths
  moved by 20 to 40 ps between placements of the same netlist.
- The flow's stamps hold the thread count, so ``make handoff`` and the other
  targets that reach the layout must run with the thread count of ``make
  signoff`` (8). A first clean run of release 1.4 (0ea3109, runs signoff-36
  and signoff-37) ran ``make handoff`` at 4 threads, which laid both levels
  out again, and the hand-off refused the GDS that its sign-off runs had not
  read. That run is kept only as a record.
- The bench case offsets catches a term vector taken from the slot's old
  offset, one copy late, or the feeder's own at a boundary. A slot vector
  that followed ``frame_offset`` in every cycle, not only at the copy, is
  not caught by any case built so far. It differs only when a feeder starts
  a frame's last row two or more cycles after the next frame's first beat
  arrives, which no run did. The term register induction of ``make formal``
  rejects it: the copy is one of its bad inputs (``formal-top-terms-slot-bad``),
  which fails at the slot's step as it must.
- Two mutants survive in the tile's draw. The west edge mask of thinning
  stage 3 changes codes at strip column 0 alone in every case run, and has no
  test that kills it and no proof. Bit 1 of stage 4's east neighbour stuck at
  1, new in release 1.2's draw, is proved equivalent by ``make formal`` for
  every start whose line holds legal codes, and differs only for contents left
  from power-up, which by reasoning never reach a port (run record Mutants).
  The top's draw in release 1.3 left three survivors. A tree node with one
  bit inverted is read by no bench run and rejected by the tree proof. Word
  7's gate enable without ``advance`` in one tile is proved equal on the
  ring's read data once every word is written after reset. The strip feeder's
  ``pre_done`` set on every boundary is proved equivalent as before. Release
  1.4's draw leaves the last two, settled by the same proofs, and takes one
  term comparator with index bit 7 stuck at 0 as equivalent. ``make
  formal-term-bit`` rejects it for each of the nine subtrees. Release 1.6's draw adds survivor 13, the output register's gate
  without the domain reset in its enable, which changes ``m_axis_tdata``
  only while ``m_axis_tvalid`` is low. The merge proof run on its copy passes
  (``make formal-merge-out-reset``). Release 1.8's draw leaves survivor 6,
  the output register's tile comparison stuck at 0 in the fill rule's
  ``exposed``, which no bench case catches; the merge proof's bound on
  records sent fails on it (``make formal-merge-exposed-bad``). Its other
  survivors are word 7's gate enable, ``pre_done`` and ``row_end`` without
  reset, settled as before (run record Release 1.8). Release 1.9's draw
  leaves survivor 6 again, survivor 93, the hold term inverted in tile 3's
  fill, on which the bound on records sent fails (``make
  formal-merge-hold-bad``), and word 7's gate enable and ``pre_done``
  (run record Release 1.9).
- The whole tile is not proved equal to release 1.1's at its ports from
  reset. ``make formal-tile-miter`` is not decided in 20 minutes (no
  difference in 152 steps of bounded search, before any record can leave the
  tile). The rings are proved equal to the shifting positions outside reset,
  and after a reset they differ from release 1.1's lines for up to 22
  advances. That this never reaches a port rests on the first-row masks, the
  bench's reset runs (reset_mid, reset_stall, reset_random at RTL and on the
  netlists) and reasoning. Shift mode is not in the proofs.
- The ``advance`` term of the word and entry gates' enables matters only
  while reset is asserted, since the gates sit behind the root gate. Its
  mutant on one word gate is proved to change only ring contents that are
  written again before they are read. That the words left from before a
  reset never reach a port is argued, not proved.
- The frame order check, which shows that every end-of-frame record is
  written 22 advances before the next frame's first row reloads the frame
  copy, binds a checker inside the tile and so runs on the RTL alone (``make
  frame-order``). Sign-off's design check refuses a bench that reaches inside
  the design, and on netlists the order is covered only by the field's
  comparison in the bench runs.
- The new field's bit 3 stuck at 0 cannot be caught by any input that the
  interface allows, since no pass count from 1 to 7 sets it. Sign-off's draw
  did not take it, and it would survive if it did (run record End-of-frame
  pass count ECO).
- Release 1.1's top configuration kept ports, netlist and clock tree in its
  [frozen] table, with release 1.0's netlist as the start, because sign-off
  refuses a start that equals the final layout. ``make eco-top`` at e2e3a6a
  holds the top's DEF and netlist byte-equal to release 1.0's instead.
- The tile's views read up to 39 ps pessimistic against flat timing on input
  pins with much slack, which the view correlation check reports but does not
  judge (run record Tile timing views against flat timing). The cause, one
  constraint per pin over all its registers, is by reasoning.
- The top's drop meets its 1.0% share only if the package gives each bump a
  pad over at least 10 um of its M9 strap (integration notes, section Power).
  One feed point a bump gives 1.17% (run record Static drop at 1.25 times
  peak).
- The flow's own constraints time ``scan_en`` at the core period, which no
  mode does, so the flow's summary WNS shows a miss on ``scan_en`` that
  neither mode has. The flow's reports also give the functional mode's
  figure.
- The locked ``cells`` figures are twice the requirements' estimates, and
  the design is about 100,000 cells in all, not 235,000.
