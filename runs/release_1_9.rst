Release 1.9
===========

Release 1.9 mends one fault of release 1.8 in a new layout of the top
(design review, row MR-4): with ``m_axis_tready`` high, a light tile beside a
busy one made the record merge lose two cycles for each of the light tile's
records, so that rows entered every 21 cycles where the interface promises
20. The tile's RTL and layout are those of release 1.8.

Release 1.9 is commit 7681e11. It was built from a clean checkout of that
commit with an empty build folder and ``THREADS=8``: ``make signoff`` with
``SIGNOFF_ARGS=--record`` (runs signoff-57 tile and signoff-58 top), then
``signoff run signoff/<level>.toml --release`` at both levels, ``make
handoff``, ``make handoff-sdc-check``, ``make boundary-paths`` and ``make
unit-picture``. The later commits change a proof's bad inputs (69157a5),
documents and run records; none is an input of ``make signoff``.

Both levels sign off: ``make signoff`` gives ``SIGNOFF PASS thin_tile: 27
passed`` (run signoff-57) and ``SIGNOFF PASS merlot_aoi: 29 passed`` (run
signoff-58), every goal met. ``signoff run --release`` passes at both levels (28 and 30
passed). Two of the project's own checks fail, and ``make signoff`` exits 1: the project's full-load figure reads
43.145 mW against the specification's 42.7 mW (power_ratio), and one spare
buffer of the top lies 15.47 um from a cell against 15 um (spare_reach,
section Figures). Both stand in ``signoff/pending``. The top's first global
route has no overflow, which release 1.8's had. The tile's layout is
release 1.8's, rebuilt equal (the same database and DEF).

The record merge
----------------

Rule. The block takes 512 pixels per 20 cycles while the eight tiles
together produce at most one record per cycle on average over the queue depth
and ``m_axis_tready`` is high (interface, section Throughput).

Fault. Release 1.8's fill held a slot back whenever the output register held
another tile's record and its own tile or tile ``t + 1`` was granted, even in
a cycle in which that record left, and a slot so held by tile ``t + 1``'s
grant raised a fill request that stopped every grant for a cycle. With strip
2 giving 13 narrow records a row and strip 1 three (16 in 20 cycles), each
record of tile 1 cost two cycles with ``m_axis_tvalid`` low: one for the
request, and one after it, when tile 2's granted slot could not refill behind
tile 1's record. The merge fell behind, the tiles stalled, and rows 27 to 61
of each frame entered every 21 cycles (24.4 pixels per cycle).

Mend (commit ccd8728). The holds matter only when the output register's
record stays. A slot is now held back only in a cycle in which the output
register is stalled (``m_axis_tready`` low) on another tile's record and its
own tile or tile ``t + 1`` is granted, or the skid register holds a record of
either. When the record leaves, a fill behind a grant of tile ``t`` or
``t + 1`` keeps the count at 7, since that record is sent before the slot is
full. A held slot fills at the latest in the cycle in which the stalled
record leaves, and until then the full skid register stops the grants anyway,
so the fill request was removed (8 registers). With ``m_axis_tready`` high the
fill is never held, a granted slot refills in the same cycle, and a record
leaves in every cycle while a slot holds one. The slot's data register loads
whenever the slot could fill, so that ``m_axis_tready`` reaches only the
slots' flags and the relays' state, not a clock gate.

Checks of the mend:

- The merge proof (``make formal-merge``) decides the bound of 7 records of
  other tiles sent while a record waits and a response bound of 26 cycles of
  ``m_axis_tready`` high (29 in release 1.8), by two steps of induction; its
  strengthening counts 8 cycles for each record of the tile ahead, where the
  fill request made it 9. All five covers are reached, among them a record
  leaving in the 26th ready cycle, so the bound is exact. Release 1.7.1's fill
  fails the bound on records sent (step 12), and release 1.8's fill without
  its request, a slot held behind every record of another tile, fails the
  response bound (step 55, with ``m_axis_tready`` low in every second cycle).
  With release 1.8's one-cycle request in place of its held one, BMC now
  passes to depth 64, which is how the request was seen to be redundant.
- ``make merge-stress``: 60 seeds pass, the longest wait 24 ready cycles.
  ``make merge-stress-bad``: release 1.7.1's fill fails the record-count
  assertions, and the slot held behind every record of another tile keeps a
  record 41 ready cycles (seeds 4, 9 and 14).
- The bench case ``merge_rate`` (the input above, three frames of 64 rows)
  runs behind the workload, whose modes keep ``m_axis_tready`` high and the
  beats back to back. The testbench compares its records. ``make row-rate``
  binds a checker into the RTL runs of that line and fails on any row from 16
  to 47 of a frame that enters other than 20 cycles after the row before it:
  128 intervals in four frames pass on the mended merge, and release 1.8's
  merge (``tests/merge/release_1_8_fill.patch``) fails at the second frame's
  row 27 (21 cycles). Sign-off's bench runs the same line without the checker,
  since its benches may not bind, and the testbench itself is locked.
- The bench's twelve lines pass, the backlog's largest wait is exactly 7, and
  ``make formal`` and ``make frame-order`` pass on the new RTL.

The first clean build of the mend (commit d557c7d, run signoff-56) was
stopped when the tile's sign-off failed its lock check: that commit carried
the row check inside the testbench file, which is locked. Commit 7681e11 put
the file back and moved the check into the bound checker.

Timing of the new fill
----------------------

``m_axis_tready`` now reaches each slot's flag and its relay's entry flags and
read pointer, through one AND-OR term per slot that synthesis places at the
east end, and then about 190 um of buffered wire to column 0. It reaches no
clock gate: the slot's data gate opens on the fill's condition without the
port. Trial t23-1 laid out the mended RTL on release 1.8's tile views and was
read by sign-off's slack, power and ir checks; the clean run gave the same
layout (17,763 cells, setup +41.4 ps in the flow's ECO stage). Sign-off's
worst setup path at SS is now this one (run signoff-58)::

    Startpoint: m_axis_tready (input port clocked by clk)
    Endpoint: u_record_merge.g_column[0].u_column.g_tile[0].read_entry$_DFFE_PP_
                                  0.4450    0.8219 v input external delay
         1    0.7717    0.0115    0.0027    0.8245 v m_axis_tready (in)
         3    4.9992    0.0190    0.0225    0.8471 v input36/Y (BUFx3_ASAP7_75t_SL)
         1    1.2115    0.0221    0.0417    0.9297 v _13852_/Y (AO332x1_ASAP7_75t_SL)
         2    7.6670    0.0172    0.0227    0.9524 v rebuffer2305/Y (BUFx6f_ASAP7_75t_SL)
         2    9.9567    0.0207    0.0268    1.0535 v load_slew7379/Y (BUFx6f_ASAP7_75t_SL)
                        0.0123    0.0001    1.1086 ^ ...g_tile[0].read_entry$_DFFE_PP_/D (SDFHx2_ASAP7_75t_R)
                                            1.1456   data required time
                                            0.0370   slack (MET)

Five buffers carry the term west (125 ps), and the port's budget of 445 ps
leaves 37.0 ps against the goal of +30.7 ps. Release 1.8's worst path, +44.2
ps, ran within a feeder. The next paths from the port end at tile 0's entry
flags (+43.9 ps) and waiting flag (+54.8 ps). Hold at FF from the port is
+33.8 ps at the east end's skid flag and +44.5 ps at the nearest relay
(column 3).

Trials
------

Each trial lays out the top at ``THREADS=8`` on release 1.8's tile views,
which the clean run rebuilt equal, and is read by sign-off's slack, power and
ir checks with the tiles at their sign-off figure.

========  ============================================  ========  =======  ========  ======  =====  =======
Trial     Change                                        Overflow  Setup    Power     VDD     VSS    Spares'
                                                        (tracks)  SS (ps)  (mW)      drop    drop   reach
========  ============================================  ========  =======  ========  ======  =====  =======
t23-1     the mended merge (commit ccd8728); the        0         +37.0    41.729    0.82%   0.83%  15.47
          release's layout                                                                          um
t23-2     t23-1 with the top's spare groups fixed       0         +42.4    41.635    1.38%   0.79%  14.55
          where they were legalized                                                                 um
========  ============================================  ========  =======  ========  ======  =====  =======

After the spares' own legalization the group 9 buffer stood at x = 156.3 um;
the legalization of the clock tree's and the repairs' cells moved it to
x = 154.1 um, one row down, where it misses the reach. Trial t23-2 fixes every
spare of the top once its group is legal, and every kind then keeps 14.55 um
or less, with +42.4 ps of setup. Its VDD drop at peak, however, reads 1.38%
at the clock buffer ``clkbuf_0__03194_`` at (97.6, 69.9) um, against the top's
share of 1.0%, and the cause was not looked into, so the change was not taken
into the release. It stays the one attempt at spare_reach.

Mutants
-------

Sign-off's draw on the release's top (run signoff-58) leaves four survivors,
and the tile's draw (signoff-57) the two of earlier releases:

=====  =======  ======  ========================================================  =====================
Level  Draw     Number  Mutant                                                    Settled by
=====  =======  ======  ========================================================  =====================
top    all      6       ``record_merge.sv:86``: the output register's tile        ``make
                        comparison stuck at 0 in ``exposed``                      formal-merge-exposed-
                                                                                  bad``
top    control  93      ``record_column.sv:113``, column 3, tile 0: the hold      ``make
                        term inverted in ``fill_safe``                            formal-merge-hold-bad``
top    control  104     ``ring_index.sv:36``, ``g_strip[7].u_tile``: word 7's     ``make
                        gate enable without ``advance``                           formal-mutants``
top    control  108     ``strip_feeder.sv:170``, ``g_strip[4]``: ``start_pre``    ``make formal-feeder``
                        stuck at 1 where it sets ``pre_done``
tile   all      13      ``thin_stage.sv:150``, ``g_stage[3]``: ``left_edge``      open
                        stuck at 0 in ``west_was``
tile   all      23      ``thin_stage.sv:139``, ``g_stage[4]``: bit 1 of           ``make
                        ``east`` stuck at 1 in ``&east``                          formal-mutant-east``
=====  =======  ======  ========================================================  =====================

Survivor 93 is new. With the hold term inverted, tile 3's slot fills behind a
stalled record of another tile exactly where it must not, and is held where
it may fill. No bench case sends an eighth record of another tile while tile
3's record waits under it. The merge proof's bound on records sent fails at
step 12 with the term inverted in every slot (commit 69157a5); the draw
mutates one slot, which the proof does not try alone. The other survivors
are those of release 1.8 under new numbers.

Figures
-------

From the clean run of 7681e11 (signoff-57, signoff-58 and the own checks of
``make signoff``) against release 1.8's (signoff-54, signoff-55). No second
placement of release 1.9's top was laid out.

=========================================  ====================  ====================
Figure                                     Release 1.8           Release 1.9
=========================================  ====================  ====================
tile setup at SS, hold at FF               +11.2 ps, +17.5 ps    +11.2 ps, +17.5 ps
tile power (goal 4.82 mW), drop at peak    4.668 mW, 0.53%       4.668 mW, 0.53%
top setup at SS func (goal +30.7 ps)       +44.2 ps              +37.0 ps
top hold at FF                             +10.0 ps              +14.2 ps
block power, sign-off (goal 41.9 mW)       41.631 mW             41.729 mW
top's drop at peak, VDD, VSS (share 1.0%)  0.69%, 0.77%          0.82%, 0.83%
first global route, overflow               1 track (M4)          0
flat timing, setup SS func, hold FF        +26.6 ps, +10.0 ps    +26.6 ps, +14.2 ps
flat timing, setup SS shift                +162.8 ps             +208.4 ps
clock skew across the hierarchy, SS, FF    54.1 ps, 36.7 ps      60.0 ps, 42.0 ps
(make clock-skew); flat_skew               59.1 ps, 40.7 ps      65.8 ps, 46.5 ps
project's power check, full load, idle     43.05 mW; 3.446 mW,   43.145 mW; 3.489 mW,
                                           8.0%                  8.1%
drop at peak, both levels, VDD, VSS (own   8.43 mV, 9.07 mV      9.36 mV, 9.51 mV
check ir_maps, bar 15.12 mV)
static drop at 1.25 x peak, VDD, VSS       1.58%, 1.70%          1.75%, 1.78%
top cells after synthesis, placed          11,345, 18,794        11,337, 17,854
top registers, clock gates                 3,284, 56             3,276, 56
SLVT share, tile and top                   0.6%, 15.2%           0.6%, 14.3%
spares' reach, tile and top (15 um)        14.55 um, 14.69 um    14.55 um, 15.47 um
scan chains, top                           4 x 3,615, 4 x 3,614  4 x 3,614, 4 x 3,613
``rec_ready`` against the tile's 200 ps    tile 3 16.4 ps over   tile 3 7.4 ps within
budget, flat                               the budget; +78.1 ps  the budget; +102.2 ps
merge response bound (ready cycles)        29                    26
=========================================  ====================  ====================

Two own checks fail, and ``make signoff`` exits 1:

- power_ratio: ``idle 3.489 mW / workload 43.145 mW = 8.1% (at most 15%,
  workload at most 42.7 mW, idle at most 3.81 mW)``. As in release 1.8 the
  check's full load, each tile with its own activity, lies 1.42 mW above
  sign-off's, which counts every tile at tile 0's power.
- spare_reach: ``merlot_aoi 28 groups, 392 spares, 42.87 um2, worst 15.47 um
  (1 faults); limit 15 um``. The group 9 buffer stands at x = 154.1 um,
  3.7 um west of where release 1.8's stood, in the spine's south row at
  y = 60.75 um, and the repair buffer ``load_slew7235`` at (162.7, 67.5) um
  is 15.47 um from it. The next worst kinds at the top reach 14.12 um. The
  groups go into free sites after detailed placement and are not fixed
  there, and the legalization of the clock tree's and the repairs' cells
  moved this buffer (section Trials, which also gives the one attempt).

The top's first global route has no overflow, so grt_overflow, which failed
on release 1.8, passes. Every other own check passes.

From the top's sign-off run::

    PASS  slack        36 of 36 items passed, 80 s
    PASS  power        3 of 3 items passed, 328 s
    PASS  ir           2 of 2 items passed, 414 s
    PASS  mutants      2 of 2 items passed, 1446 s
    PASS  goals        4 of 4 items passed, 0 s
    figures: synth_cells=11337 power_mw=41.729 setup_slack_ns=0.037038
      hold_slack_ns=0.014199 timed_endpoints=14080
    SIGNOFF PASS merlot_aoi: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

Layout
------

.. image:: release_1_9_merlot_aoi.png
   :width: 600
   :alt: routed top level of release 1.9, the tiles in grey and each unit of the spine in its own colour

``make unit-picture`` on the release's final DEF: 39,643 instances, 392
spare cells in 28 groups, 1,239 cells of the row slots, 592 of the feeders
and trees, 1,076 of the record groups, 104 of the merge's east end, 166 of
the ingest and 145 of the configuration. ``make boundary-paths`` gives the
worst flat slack through the tiles' pins at SS in func mode: strip inputs
+293.8 ps, ``strip_ready`` +67.9 ps, records out +318.1 ps and
``rec_ready`` in +102.2 ps.

Not run or not checked
----------------------

- No second placement of the release's top was laid out.
- Sign-off's bench runs ``merge_rate`` on RTL and netlists without the row
  checker; the rows' spacing is checked on the RTL alone (``make row-rate``).
- The top's VDD drop of trial t23-2 (1.38%) was not examined.
- The split of the project's full-load figure by tile was not made.
