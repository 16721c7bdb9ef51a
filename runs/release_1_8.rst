Release 1.8
===========

Release 1.8 mends three faults of release 1.7.1 in one new layout of both
levels (design review, rows MR-3, CL-1 and PW-1):

- The record merge sent up to 8 records of other tiles while a record waited
  in its slot under backpressure, against the interface's bound of 7
  (interface, section Output stream).
- A conductor at 45 degrees, 2 * pass_count + 2 pixels wide, gave narrow
  records of width 2 * pass_count instead of plane records (interface,
  section Thinning).
- Sign-off's power, and the static drop computed from it, was the average of
  the whole sustained run, with its fill, flush and tail, and not of the
  steady window in which every tile advances.

Taking power over the steady window put the block above the specification's
41.9 mW, since the top's own cells draw 5.0 mW there. Release 1.8 therefore
also gates the top's registers that hold still while a frame streams
(section Power over the steady window).

Release 1.8 is commit 1e1a87f. It was built from a clean checkout of that
commit with an empty build folder and ``THREADS=8``: ``make signoff`` with
``SIGNOFF_ARGS=--record`` (runs signoff-54 tile and signoff-55 top), then
``signoff run signoff/<level>.toml --release`` at both levels, ``make
handoff``, ``make handoff-sdc-check``, ``make boundary-paths`` and ``make
unit-picture``. The later commits change the proofs (cf92300), the text of
the hand-off's power reports (ed01e05), documents and run records; none is an
input of ``make signoff``.

Both levels sign off: ``make signoff`` gives ``SIGNOFF PASS thin_tile: 27
passed`` (run signoff-54) and ``SIGNOFF PASS merlot_aoi: 29 passed`` (run
signoff-55), every goal met, with no sign-off check on the pending list.
``signoff run --release`` passes at both levels (28 and 30 passed). Two of
the project's own checks fail, and ``make signoff`` exits 1: the top's first global route leaves 1 track over on
M4 (grt_overflow, section Trials on the release's netlist), and the project's
full-load figure reads 43.05 mW against the specification's 42.7 mW
(power_ratio, section Power over the steady window). Both stand in
``signoff/pending`` as the project's own rows. Every other own check
passes. ``make handoff`` gives the release's views, and ``make
handoff-sdc-check`` passes (8 sessions within 1.0 ps of the sign-off). The
hand-off's power reports of commit 1e1a87f label the full-load window as 0
to 568.96 ns of the whole run; their activity is that of the steady window,
and from commit ed01e05 on the report states it.

The record merge
----------------

Rule. From the cycle in which a record of tile ``t`` waits at the merge until
the cycle it is sent, at most 7 records of other tiles are sent. The
specification, section Record merge and the bounded wait, gives the repaired
merge's window and its argument.

Fault. The rotation counted grants, and so did the merge's assertion and its
proof. While ``m_axis_tready`` is low the output register holds one granted
record and the skid register takes a second. Both were granted before a slot
filled and are sent after it, so up to 7 grants after the fill came on top of
a record already granted: 8 records of other tiles were sent while the
record waited. It happens with every tile backlogged and with one light tile
beside seven backlogged ones.

Mend (commits f4af9ec and a97993b). A slot fills only where at most 7 records
of other tiles can still be sent while its record waits: behind an empty
output register or one of its own tile, and not while the output register
holds another tile's record and its own tile or tile ``t + 1`` is granted, or
the skid register holds a record of either. A slot held back by tile
``t + 1``'s grant raises a fill request, which stops the grants for a cycle,
and holds it until the slot has filled. Rate, order and port timing stay: a
lone tile still sends every cycle, two or more lose no cycle, and
``m_axis_tready`` reaches only the output and skid registers. Each relay's
``rec_ready`` is low while the domain reset is asserted, as release 1.7.1's
metal ECO made it, so the ECO's patch is now part of the RTL.

The first form of the mend (f4af9ec) raised the fill request for one cycle
only. The merge proof's response bound found that it could fall while the
skid register still held tile ``t + 1``'s record: tile ``t + 1``, streaming
alone with ``m_axis_tready`` low in every second cycle, then kept tile ``t``'s
record out of its slot without end. In the merge's random test the one-cycle
form kept a record waiting for 99,964 ready cycles. Commit a97993b holds the
request until the slot fills.

Checks of the mend:

- The merge's assertions count records sent, following each record into the
  output or skid register. The bench cases ``merge_backlog`` (every tile
  backlogged, ``m_axis_tready`` low 10 cycles in 25) and ``merge_light`` (one
  light tile beside seven backlogged) fail on release 1.7.1's fill under these
  assertions and pass on release 1.8's.
- The merge proof (``make formal-merge``, part of ``make formal``) watches one
  record chosen by the solver and proves by two steps of induction that it
  leaves in order with its data, within 29 cycles of ``m_axis_tready`` high
  after it was taken, and that at most 7 records of other tiles are sent while
  it waits in its slot. All five covers are reached, among them a record
  leaving in the 29th ready cycle, so the bound is exact. Release 1.7.1's fill
  fails the bound on records sent (step 12), and the one-cycle fill request
  fails the response bound (step 62, with ``m_axis_tready`` forced low in every
  second cycle; that bad input runs under that one pattern only).
- ``make merge-stress`` (in the landing check) runs the merge alone for 60
  seeds of 200,000 cycles, with per-tile offer rates and ready patterns drawn
  by the seed, among them one tile streaming beside a light tile before it.
  Every record must leave in order and unchanged within 40 cycles of
  ``m_axis_tready`` high after it was taken. The longest wait was 24 ready
  cycles. ``make merge-stress-bad`` shows release 1.7.1's fill failing the
  record-count assertions (15 of 20 seeds) and the one-cycle request keeping a
  record past the bound (seed 9).

The merge cases check the records and their order at the port. They do not
check the exact ready cycle in which each record leaves outside the stalls
that they force.

The 45-degree conductor
-----------------------

A conductor 2 * pass_count + 2 pixels wide at 45 degrees keeps, after the
last pass, two skeleton pixels in each row, a staircase with no 2 x 2 square.
The classifier took plane only from such squares, so each row gave a narrow
record of width 2 * pass_count. In release 1.8 the inner pixels of that
staircase, those whose skeleton neighbours are exactly NW W S SE, E N NW SE,
E NE SW S or NE N W SW, are plane too, in the interface (section
Classification, plane(p)), the reference model and the RTL
(``skel_classify``). A line one pixel wide has no such pixel.

The model swept conductors at slopes from 1:4 to 8:1 in both directions and
pass counts 1 to 7: every conductor up to 2 * pass_count + 1 wide gives no
plane pixel, and every one 2 * pass_count + 2 wide is plane throughout. Of the
bench's cases only ``random`` (two plane runs one pixel longer) and
``tile_pass_change`` (a plane run of 2 and a narrow record become a plane run
of 3) change. The new case ``diagonal`` (45-degree conductors at pass counts 7
and 3, both directions) fails on release 1.7.1's classifier.

The ring proofs of ``make formal`` compare the classifier's storage with
release 1.1's. Release 1.1's classifier there takes the staircase term too, so
that the proof compares the storage of the two releases and not the new term.

Power over the steady window
----------------------------

The testbench's sustained run prints its steady window (``workload_from_ns``
279.813 to ``workload_to_ns`` 848.773), and sign-off's ``[power]`` window at
both levels is that window, so its power, drop and maps are of the window.
The project's power check takes the full-load activity over the same window
and fails where the bench's printed window is not its own (seen to fail on a
window 889 ps longer). The goals are the specification's, on the window:
4.82 mW for a tile, 41.9 mW for the block and 42.7 mW for the project's
check. Over the whole run, as the goals were measured up to release 1.7.1,
the block drew 31.1 mW.

Over the window the tiles draw 4.67 mW each, and the top's own cells 5.0 mW,
not the 3.3 mW that the block's figure counts for them. The block came to
42.3 to 42.6 mW on four trial layouts (t19-1 to t19-4), and to 42.445 mW in
sign-off on a clean build of a97993b (run signoff-53), whose top also missed
the setup goal (+30.1 ps against +30.7 ps).

Sign-off's power by instance on a trial layout of a97993b (four threads, 42.34
mW) showed where the top's 5.0 mW went: 2.13 mW in 3,312 registers, 0.96 mW
in the clock tree, 0.75 mW in 3,099 buffers that the timing-driven placement
put on the row slots' pixel nets and the selection trees, and the rest in the
selection logic. 470 registers held still while a frame streams and were
clocked in every cycle: the feeders' row fields (37 each, loaded at a row
boundary), the configuration's pending, shadow and frame registers (139,
loaded by a configuration packet or at a frame's start) and the fill slot's
tags (35, taken with a row's first and last beats). Each drew about 1.36 uW.

Three attempts, each a layout of the top at four threads read by sign-off's
power check with the tiles at their sign-off figure:

========  =================================================  ===========  ==========
Trial     Change                                             Block        Setup SS
                                                             power (mW)   flow (ps)
========  =================================================  ===========  ==========
t20-0     a97993b as it stands                               42.34        +36.4
t20-1     the repairs give slack beyond the target for       42.57        +15.0
          area and power
t20-2     placement and repairs price the power of the       42.34        +12.7
          sustained run's port activity
t21-1     the feeders' row fields and the configuration      41.80        +61.2
          clocked only when they load (11 gates)
t21-2     t21-1 and the fill slot's tags (2 gates more;      41.69        +37.2
          the release's RTL)
========  =================================================  ===========  ==========

Trading slack for power (t20-1) added buffers and clock cells, and pricing
the port activity (t20-2) changed nothing in the total, while both cost
setup. Gating the still registers (t21-2) took the top's own cells from 4.99
to 4.35 mW: the feeders from 0.98 to 0.61 mW, the configuration from 0.19 to
0.01 mW, the clock tree's leaf buffers from 0.82 to 0.59 mW and the placement's
buffers from 0.75 to 0.64 mW, while hold buffers rose from 0.05 to 0.21 mW.
The release's figures are in section Figures. On the release's layout
sign-off reads the top's own cells at 4.29 mW, and the block at 41.631 mW
against 41.9 mW; the clean build of a97993b read 42.445 mW (run signoff-53),
so the gates took 0.81 mW off at eight threads.

The project's power check simulates the final netlists of both levels with
every tile on its own activity, where sign-off counts each tile at tile 0's
figure. Over the window it reads 43.05 mW against the specification's 42.7
mW, and 3.446 mW idle (8.0%, bar 15% and 3.81 mW). The difference from
sign-off's figure, 1.42 mW, was not split by tile in this run; in release
1.0's run the six inner tiles drew 3% more than tile 0, whose strip lies at
the image's west edge (run record Idle and full-load power). The check's bar
is missed, and no attempt beyond the gates has been made.

``make handoff``'s report of the tile alone, with its own parasitics and
constraints and the activity of tile 0 from the same simulation, reads 4.93
mW, where sign-off reads 4.668 mW for the tile against its goal of 4.82 mW.
The two take their activity from different simulations of the same window
(the project's gate-level run and sign-off's own). The cause of the 0.27 mW
between them was not looked into.

The top's grid
--------------

With power over the window, the top's VSS drop at peak reached 7.1 mV
(1.014% against the top's 1.0% share) at the clock root's buffer, since the
bumps feed VSS at seven points to VDD's eight. The spine's VSS rails now keep
one V2 to V4 stack in four, VDD's one in five (commit a7abc82). Trials on
a97993b's RTL:

========  ==========================  ==========  =======  =======  ========
Trial     Stacks kept (VDD, VSS)      Overflow    VDD      VSS      Power
                                      (tracks)    drop     drop     (mW)
========  ==========================  ==========  =======  =======  ========
t19-1     one in 5, one in 5          0           0.715%   1.014%   42.33
t19-2     one in 4, one in 4          1 (M2)      0.72%    0.69%    42.31
t19-3     one in 5, one in 4          0           0.80%    0.89%    42.60
t19-4     t19-3, placement seed 2     0           0.79%    0.76%    42.52
========  ==========================  ==========  =======  =======  ========

Trials on the release's netlist
-------------------------------

Each trial is a layout of the top at ``THREADS=8`` on the tile of the
release, with the tile's views from its sign-off run, read by sign-off's
power, ir and slack checks (tiles at their sign-off figure) and by the own
check grt_overflow. Trial t22-1 repeats the release's top and gives the same
layout (setup +40.9 ps in the flow's ECO stage, 80,816 tracks of M4 demand,
1 track over), so the others compare with the release.

========  ===========================================  ==========  ==========  ========  ======  =====
Trial     Change                                       Overflow    Setup SS    Power     VDD     VSS
                                                       (tracks)    (ps)        (mW)      drop    drop
========  ===========================================  ==========  ==========  ========  ======  =====
t22-1     none (the release)                           1 (M4)      +40.9 flow
t22-2     one stack in five on VSS as on VDD           1 (M4)      +21.2 flow
t22-3     global placement's seed 2 (second            0           +36.1       41.585    0.78%   0.61%
          placement)
========  ===========================================  ==========  ==========  ========  ======  =====

The release's overflow is one track on one gcell edge at x = 95.2 um in
the spine's middle rows, between feeder 3's selection tree and the repair's
buffers, and the router finds free tracks there. The tightest gcells of the
spine's middle rows read 99 to 105% of what detailed routing can fill on
every layout of release 1.8's RTL and of a97993b's, so each change of the
placement moves the one edge over: a97993b's clean build left 1 track at
x = 111.7 um, t22-2 1 track at x = 153.9 um, and the trials of the gates at
four threads 0 and 1. Fewer VSS stacks (t22-2) free M4 tracks at the strap
columns but moved the overflow, and cost setup. No other attempt was made.

.. image:: release_1_8_congestion.png
   :width: 600
   :alt: horizontal wires per gcell edge in the top's spine, hottest in the middle rows from x = 60 to 195 um, with the one gcell edge over capacity marked in white at x = 95 um

The map (``flow/scripts/congestion_map.py`` on the release's route guides
and the first route's congestion report) counts the horizontal wires of the
guides after repair, and marks the edge that the first route left over.

Mutants
-------

Sign-off's draw on the release's top (run signoff-55) leaves four survivors,
and the tile's draw (signoff-54) the two of earlier releases:

=====  =======  ======  ========================================================  =====================
Level  Draw     Number  Mutant                                                    Settled by
=====  =======  ======  ========================================================  =====================
top    all      6       ``record_merge.sv:89``: the output register's tile        merge proof, bound on
                        comparison stuck at 0 in ``exposed``                      records sent fails at
                                                                                  step 12 (``make
                                                                                  formal-merge-exposed-
                                                                                  bad``)
top    control  102     ``ring_index.sv:36``, ``g_strip[7].u_tile``: word 7's     ``make
                        gate enable without ``advance``                           formal-mutants``
top    control  106     ``strip_feeder.sv:170``, ``g_strip[4]``: ``start_pre``    ``make formal-feeder``
                        stuck at 1 where it sets ``pre_done``
top    control  109     ``strip_feeder.sv:149``, ``g_strip[0]``: ``row_end``      ``make formal-feeder``
                        without reset
tile   all      13      ``thin_stage.sv:150``, ``g_stage[3]``: ``left_edge``      open
                        stuck at 0 in ``west_was``
tile   all      23      ``thin_stage.sv:139``, ``g_stage[4]``: bit 1 of           ``make
                        ``east`` stuck at 1 in ``&east``                          formal-mutant-east``
=====  =======  ======  ========================================================  =====================

Survivor 6 is new. With the comparison stuck at 0 a slot fills whatever tile
the output register holds, as in release 1.7.1, while the grants still stop
for a fill request; no bench case sends an eighth record of another tile
under it. The merge proof's bound on records sent fails on it. The others
are those of earlier releases, at new line numbers (run record Mutants).

Figures
-------

From the clean run of 1e1a87f (signoff-54, signoff-55 and the own checks of
``make signoff``); the second placement is trial t22-3.

=========================================  ========================  ==================
Figure                                     Release                   Second placement
=========================================  ========================  ==================
tile setup at SS, hold at FF               +11.2 ps, +17.5 ps
tile power (goal 4.82 mW), drop at peak    4.668 mW, 0.53%
top setup at SS func (goal +30.7 ps)       +44.2 ps                  +36.1 ps
top hold at FF                             +10.0 ps                  +14.2 ps
block power, sign-off (goal 41.9 mW)       41.631 mW                 41.585 mW
top's drop at peak, VDD, VSS (share 1.0%)  0.69%, 0.77%              0.78%, 0.61%
first global route, overflow               1 track (M4)              0
flat timing, setup SS func, hold FF        +26.6 ps, +10.0 ps
flat timing, setup SS shift                +162.8 ps
clock skew across the hierarchy, SS, FF    54.1 ps, 36.7 ps (make
                                           clock-skew); 59.1 ps,
                                           40.7 ps (flat_skew)
worst clock spread inside a tile           18.9 ps
project's power check, full load, idle     43.05 mW; 3.446 mW,
                                           8.0%
drop at peak, both levels, VDD, VSS        8.43 mV, 9.07 mV (own
                                           check ir_maps, bar
                                           15.12 mV)
static drop at 1.25 x peak, VDD, VSS       1.58%, 1.70% (make
                                           handoff)
top cells after synthesis, placed          11,345, 18,794
top registers, clock gates                 3,284, 56
SLVT share, tile and top                   0.6%, 15.2%
spares' reach, tile and top (15 um)        14.55 um, 14.69 um
scan chains                                tile 4 x 801; top 4 x
                                           3,615 and 4 x 3,614
rec_ready at the tiles' pins               flat at least +78.1 ps;
                                           tile 3 16.4 ps over its
                                           200 ps budget
=========================================  ========================  ==================

``make reset-arrival`` passes: the domain reset reaches every record group
between 514.3 and 520.3 ps after its register's clock, before the ready term
(556.4 to 596.5 ps), and every ``rec_ready`` path keeps at least +78.1 ps
flat. Against the tile's 200 ps budget, counted from the mean clock arrival
at the tile's registers, ``rec_ready`` reaches tile 3's pin 216.4 ps after
it, and tiles 2 and 6 keep 8.1 and 5.5 ps. The tile's own sign-off assumes
the budget on that pin, so its paths from ``rec_ready`` have 16.4 ps less than
it assumed in tile 3; flat timing, which counts the real arrival, meets.

From the top's sign-off run::

    PASS  slack        36 of 36 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        4 of 4 items passed
    figures: synth_cells=11345 power_mw=41.631 setup_slack_ns=0.044166
      hold_slack_ns=0.010007 timed_endpoints=14112
    SIGNOFF PASS merlot_aoi: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record


Layout
------

.. image:: release_1_8_merlot_aoi.png
   :width: 600
   :alt: routed top level of release 1.8, the tiles in grey and each unit of the spine in its own colour

``make unit-picture`` on the release's final DEF: 40,441 instances, 392
spare cells in 28 groups, 1,239 cells of the row slots, 592 of the feeders
and trees, 1,084 of the record groups, 104 of the merge's east end, 166 of
the ingest and 145 of the configuration.
