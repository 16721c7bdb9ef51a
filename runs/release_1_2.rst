Release 1.2
===========

Release 1.2 lowers the power of the tile's storage and keeps release 1.1's
function, ports, pins, outline, floorplan, power grid and the top's RTL. The
stages' and the classifier's lines keep their tap positions as registers and
hold the positions between them in nine rings of 15 words, written at one
write index per tile through one clock gate per word index, and each queue
entry has its own clock gate enabled by its write in place of the hold
multiplexer (Specification, Data flow in a tile). Every new gate sits behind
the tile's root gate.

Release 1.2 is commit 3a7cd31. It was built from a clean checkout of commit
8f96d95 with an empty build folder and ``THREADS=8``: ``make signoff`` (54
minutes), then, with the checkout brought to 55c4d58, ``signoff run
--release`` at both levels, ``make handoff``, ``make handoff-sdc-check`` and
``make unit-power``. Everything passed. The commits from 8f96d95 to 3a7cd31
change the proofs, the landing check and the IR checks' bad input, none of
which ``make signoff`` or ``make handoff`` reads. CI's ``.ci/run`` on a clean
clone of 55c4d58 passed in 8 minutes (12 passed, 0 failed).

Power before the change
-----------------------

Release 1.1's tile power by unit, mean of the eight tiles in the block's
sustained run at TT, from ``make unit-power``'s scripts on release 1.1's clean
build (the own checks' views and workload activity of runs signoff-21 and
signoff-22). A register's clock-pin power is its internal power with every
other pin's activity set to zero and the simulated duty kept; data is the rest
of its power. The load of the clock pins is switched by the leaf buffers and
counts under the clock tree. The cells of each unit add up to the power
session's tile figures within 0.02%.

=======================  =======  ===========  ======  ======  ==========  ======
Unit, mW                 Cells    Clock pins   Data    Logic   Clock tree  Total
=======================  =======  ===========  ======  ======  ==========  ======
stage 1                  316      0.090        0.125   0.086               0.301
stage 2                  442      0.176        0.177   0.082               0.435
stage 3                  458      0.182        0.152   0.058               0.392
stage 4                  579      0.269        0.184   0.060               0.513
stage 5                  555      0.269        0.188   0.059               0.515
stage 6                  560      0.268        0.192   0.063               0.523
stage 7                  580      0.272        0.198   0.065               0.535
classifier               2,431    0.882        0.509   0.210               1.601
queue                    3,954    0.759        0.002   0.038               0.800
control                  440      0.142        0.017   0.028               0.187
clock tree               130                                   1.411       1.411
tile                     10,451   3.309        1.743   0.749   1.411       7.213
=======================  =======  ===========  ======  ======  ==========  ======

The measurement confirms the plan's picture and corrects two of its figures.
Clock-pin power and the clock tree take 65% of the tile. The storage
registers draw 4.41 mW: the stages' lines 2.60 mW (1,428 flops), the
classifier's line 1.12 mW and the queue entries 0.69 mW, of which 0.001 mW is
data, since they are clocked on every advance and almost never written. A
register's clock pin costs 1.30 uW when clocked on every cycle, near the plan's
1.4 uW, plus about 0.26 uW of pin load in the tree. The root gate's branch
holds 3,038 of the 3,200 registers, not 2,772: the plan left out the stages'
result registers and the classifier's other registers, and synthesis keeps 660
of the classifier's 672 line flops. The mean tile in the block draws 7.21 mW
(tile 0, at the end of the row, 7.05 mW), so eight tiles draw 57.7 mW of the
block's 61.0 mW.

Power after the change
----------------------

Release 1.2's tile by unit, from ``make unit-power`` on the clean run's final
netlists and sustained run, in the same way:

=======================  =======  ===========  ======  ======  ==========  ======
Unit, mW                 Cells    Clock pins   Data    Logic   Clock tree  Total
=======================  =======  ===========  ======  ======  ==========  ======
stage 1                  379      0.035        0.076   0.086               0.198
stage 2                  542      0.064        0.098   0.085               0.247
stage 3                  547      0.068        0.086   0.054               0.209
stage 4                  765      0.097        0.101   0.069               0.267
stage 5                  744      0.097        0.105   0.066               0.267
stage 6                  741      0.097        0.105   0.066               0.268
stage 7                  742      0.101        0.109   0.065               0.275
classifier               2,923    0.420        0.264   0.250               0.934
queue                    3,075    0.073        0.003   0.047               0.122
control                  606      0.145        0.018   0.027               0.190
clock tree               176                                   0.607       0.607
tile                     11,246   1.197        0.966   0.815   0.607       3.585
=======================  =======  ===========  ======  ======  ==========  ======

The tile falls from 7.21 to 3.59 mW (50%). The storage registers fall from
4.41 to 1.54 mW: the stages' tap registers and ring words draw 0.77 and
0.33 mW against 2.60 mW for their lines, the classifier's 0.31 and 0.13 mW
against 1.12 mW, and the queue entries 0.002 mW against 0.69 mW. A ring
word's clock pin costs 0.066 uW, one clock event in 15 advances, against about
1.0 uW for a tap register. The clock tree falls from 1.41 to 0.61 mW, since the
leaf buffers behind the word and entry gates toggle only when a word or an
entry is written; the 31 new gates draw 0.035 mW. Logic rises by 0.07 mW, which
by reasoning is the rings' read multiplexers. The ring index draws 0.008 mW.

The split of the whole block at TT, from the power sessions of ``make
handoff``:

==========  ==========  ==========  ==========  ==========  =========
Level       Clock tree  Registers   Logic       Full load   Idle
==========  ==========  ==========  ==========  ==========  =========
block 1.1   12.16 mW    42.10 mW    6.78 mW     61.04 mW    3.93 mW
block 1.2   5.81 mW     18.97 mW    7.32 mW     32.10 mW    3.74 mW
tile 1.1    1.41 mW     4.94 mW     0.74 mW     7.09 mW     0.38 mW
tile 1.2    0.61 mW     2.10 mW     0.76 mW     3.47 mW     0.35 mW
==========  ==========  ==========  ==========  ==========  =========

The block's full load falls by 47%, from 61.0 to 32.1 mW, under the bar of
42.7 mW. Idle falls less, from 3.93 to 3.74 mW, since at idle the root gates
are closed in both releases, and the ratio rises from 6.4% to 11.6%. Release
1.1's rows are its own ``make handoff-power`` (commit e2e3a6a).


Sign-off
--------

From ``make signoff`` (runs signoff-28 and signoff-29)::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the release runs, ``signoff run signoff/<level>.toml --release``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both runs repeat the development runs signoff-23 (tile) and signoff-27 (top)
in every recorded figure, and the record check passes against them.

=========================  ==================  ==================
Figure                     thin_tile           merlot_aoi
=========================  ==================  ==================
power (sign-off, TT)       3.37 mW (goal       30.4 mW (goal
                           4.82, was 7.07)     41.9, was 59.9)
clock, registers, logic    0.61, 2.06,         0.95, 1.66,
(sign-off's groups)        0.71 mW             0.79 mW and the
                                               tiles' 26.99 mW
setup slack, SS            +31.6 ps            +40.7 ps
hold slack, FF             +14.9 ps            +12.6 ps
clock skew                 19.0 ps             33.6 ps
static drop at peak        0.26%               0.49%
cells after synthesis      8,441               8,367
cells after layout         11,246              15,759
cell area                  1,979 um2           2,379 um2
wire length                46,593 um           130,144 um
mutants caught             28 of 30, control   all
                           20 of 20
RTL coverage, lines and    100% (389 of 389),  100% (622 of 622),
branches                   100% (106 of 106)   100% (220 of 220)
=========================  ==================  ==================

Timing by mode and corner, from the sign-off's reports, worst slack in ps:

==========  ======  ============  ===========  ============  ===========
Level       Mode    Setup at SS   Hold at SS   Setup at FF   Hold at FF
==========  ======  ============  ===========  ============  ===========
thin_tile   func    +31.6         +38.3        +151.6        +14.9
thin_tile   shift   +4,142.7      +38.3        +4,262.7      +14.9
merlot_aoi  func    +40.7         +31.5        +213.4        +12.6
merlot_aoi  shift   +133.1        +31.5        +272.3        +12.6
==========  ======  ============  ===========  ============  ===========

The clock gates' enables are timed as the gates' own setup and hold checks
in every mode and corner of the sign-off. Their worst slacks in the tile are
+84.2 ps setup at SS (an entry gate, from the classifier's candidate valid)
and +97.7 ps hold at FF in mode func. In mode shift their setup slack is over
4 ns, at the scan clock's period, and their hold slack is that of mode func.

The tile's 3,204 registers are 3,200 of release 1.1 and the ring index's 4. It
has 32 clock gates (1 before): the root gate, 15 word gates and 16 entry
gates. It placed at 71% utilization (70% before) and routed at 78% (75%),
within its outline, with no overflow at global routing.

Own checks
----------

From ``make signoff``::

    FRAME ORDER PASS
    PASS scan_shift: thin_tile ok: 4 chains of 801, 801, 801, 801; merlot_aoi ok: 8 chains of 3591, 3591, 3591, 3590, 3591, 3591, 3591, 3590 (253 s)
    PASS xstate: no unknown control output after reset (thin_tile rtl ok, merlot_aoi rtl ok, thin_tile netlist ok, merlot_aoi netlist ok)
    PASS slvt_share: thin_tile 1.5% (170 of 11246 cells), merlot_aoi 6.7% (1056 of 15759 cells, 8 blocks apart); limit 32%
    PASS flat_slack: setup func SS wns 31.6 tns 0.0 ps, setup shift SS wns 133.1 tns 0.0 ps, hold func FF wns 12.6 tns 0.0 ps, hold shift FF wns 8.5 tns 0.0 ps
    PASS flat_skew: func SS across 40.3 ps, worst tile g_strip[0].u_tile 21.2 ps, func FF across 35.3 ps, worst tile g_strip[0].u_tile 20.7 ps
    PASS view_correlation: every class within 5 ps of flat timing on the optimistic side, both modes, SS and FF
    PASS line_toggles: 0.392 a cycle over 3264 tap registers in 1905 cycles (at least 0.3)
    PASS ring_writes: every ring word register written 0.06667 an advance within one write (0.00068 at 1480 advances)
    PASS power_ratio: idle 3.737 mW / workload 32.098 mW = 11.6% (at most 15%, workload at most 42.7 mW)
    PASS ir_maps: tile + top, VDD 1.78 + 2.90 = 4.68 mV, VSS 1.83 + 3.43 = 5.26 mV (at most 15.12 mV, 2.4% of 0.63 V)

``make clock-skew`` read all 28,726 registers of both levels within 34.8 ps at
SS (314.8 to 349.6 ps) and 31.5 ps at FF (169.5 to 201.0 ps), and each tile
within 19.0 ps. The frame order check caught both of its bad inputs. The idle
ratio, 11.6%, lies inside the plan's 12 to 13% and leaves 3.4 points to the
limit, so idle power was not cut further.

``make own-checks-a-bad own-checks-b-bad``, run afterwards on the development
build (commit 3a7cd31, whose layouts repeat the clean run's figures), saw every
own check fail on its bad input: the broken scan chains, the RTL without its
reset, the tile swapped to SLVT, the 20% faster clock, the delayed clock pin,
the 10% faster views, the idle activity for the workload's (line toggles and
ring writes), the random case's image (line toggles), word 0 clocked at every
advance (ring writes), the workload's activity for the idle window and a
workload report 1.5 times too high (power ratio), and every VDD point of the
tile 16 mV lower (IR maps). That last input was 10 mV deep before and no
longer failed with release 1.2's lower drops (14.68 mV against 15.12 mV); it
was deepened. In the clean build, ``make handoff-ir-bad handoff-power-bad
handoff-sdc-check-bad`` failed as they must.

Hand-off
--------

``make handoff`` (at commit 55c4d58, whose changes against 8f96d95 touch only
the proofs and the landing check) wrote every view, 36 files, each traced to
the sign-off run that read or wrote it. Both LEF views are byte-equal to
release 1.1's. The IR maps and power reports::

    peak: sign-off counts every tile at the power of g_strip[0].u_tile; in the block's full-load run the hottest of 8 tiles, g_strip[3].u_tile, draws 3.624 mW against 3.476 mW, so the drops of both levels are scaled by 1.0426 x 1.25 = 1.3033
    level        rail  sign-off mV scaled mV scaled %  worst point
    thin_tile    VDD          1.78      2.31    0.331  FILLER_96_197 (11.8, 27.3) um
    thin_tile    VSS          1.83      2.39    0.341  clkbuf_leaf_28__03221_ (11.8, 27.5) um
    merlot_aoi   VDD          2.90      3.78    0.540  clkbuf_2_0__f_clk (108.3, 70.5) um
    merlot_aoi   VSS          3.43      4.47    0.639  clkbuf_1_0__f_clk (72.8, 70.2) um
    VDD both levels: 2.31 + 3.78 = 6.10 mV, 0.87% (at most 3%)
    VSS both levels: 2.39 + 4.47 = 6.86 mV, 0.98% (at most 3%)
    PASS ir_handoff: maps and worst drops in /work/rel12/build/handoff/ir
    merlot_aoi full: standard cells 32.0982 mW (clock tree 5.8053, registers 18.9710, logic 7.3219)
    merlot_aoi idle: standard cells 3.7367 mW (clock tree 1.4570, registers 2.2165, logic 0.0633)
    thin_tile full: standard cells 3.4703 mW (clock tree 0.6070, registers 2.0990, logic 0.7643)
    thin_tile idle: standard cells 0.3465 mW (clock tree 0.1139, registers 0.2282, logic 0.0044)
    merlot_aoi: PASS power_ratio: idle 3.737 mW / workload 32.098 mW = 11.6% (at most 15%)
    thin_tile: PASS power_ratio: idle 0.347 mW / workload 3.470 mW = 10.0% (at most 15%)

``make handoff-sdc-check`` timed each level, mode and corner in a bare session
with the hand-off views and constraints alone::

    level       mode   corner   setup sign-off   hand-off   diff   hold sign-off   hand-off   diff
    thin_tile   func   SS             31.583    31.583  +0.000        38.273    38.273  +0.000         0
    thin_tile   func   FF            151.560   151.560  +0.000        14.853    14.853  +0.000         0
    thin_tile   shift  SS           4142.692  4142.692  +0.000        38.273    38.273  +0.000         0
    thin_tile   shift  FF           4262.669  4262.669  +0.000        14.853    14.853  +0.000         0
    merlot_aoi  func   SS             40.698    40.698  +0.000        31.543    31.543  +0.000         0
    merlot_aoi  func   FF            213.439   213.439  +0.000        12.639    12.639  +0.000         0
    merlot_aoi  shift  SS            133.069   133.069  +0.000        31.543    31.543  +0.000         0
    merlot_aoi  shift  FF            272.272   272.272  +0.000        12.639    12.639  +0.000         0
    PASS handoff_sdc: 8 sessions within 1.0 ps of the sign-off

The layouts of release 1.2: the tile (``release_1_2_thin_tile.png``, each
stage, the classifier, the queue and the control in its own colour) and the
block (``release_1_2_merlot_aoi.png``).

.. image:: release_1_2_thin_tile.png
   :width: 360
   :alt: routed tile of release 1.2

The hand-off's drop maps at 1.25 times peak are committed as
``release_1_2_ir_thin_tile_VDD.png``, ``release_1_2_ir_thin_tile_VSS.png``,
``release_1_2_ir_merlot_aoi_VDD.png`` and ``release_1_2_ir_merlot_aoi_VSS.png``.
The tile's worst VDD point, 2.31 mV, lies at (11.8, 27.3) um, and the top's at
its clock trunk (108.3, 70.5) um.


Proofs
------

``make -j4 formal`` (commit 5c35be2, 4 min 36 s) compares release 1.2's units
with release 1.1's, which it takes from git (commit 722b18f) with their modules
renamed. Clock gates become whole-cycle enables, a gate behind another gate
the enable of both, and ``rst_n`` and ``scan_en`` are held at their functional
values in the ring proofs.

=================================  ================================================  ======================
Proof                              Claim                                             Verdict
=================================  ================================================  ======================
ring, stage 1 to 7 and the         from a related start (positions equal, the word   proved, 3 to 126 s
classifier, related start          at offset j from the index holding position
                                   17 - j or 39 - j), every output equal on every
                                   cycle, inputs and ``advance`` free
ring, the same units, fill start   from independent starts, each position equal      proved, 4 to 60 s
                                   once written, the taps after 20 advances
ring one word short (index wraps   the same claims                                   fails as it must, all
at 13), every unit, both starts                                                      16, steps 1 and 3
queue                              from reset, ``rec_valid`` and ``queue_room``      proved, 19 s
                                   equal always, ``rec_data`` while valid, under
                                   the queue's no-overflow rule
queue, entry 3 clocked by entry    the same claim                                    fails as it must,
4's write                                                                            step 2
tile miter                         the whole tile from reset, records compared       not decided after
(formal-tile-miter)                while ``rec_valid`` is high, ``strip_ready``      20 min; no difference
                                   always, under the interface's row rules           in 152 steps
=================================  ================================================  ======================

The tile miter is a listed miss: 152 steps of bounded search end before any
record can leave the tile (8 reset cycles and 176 advances of record latency),
so they show ``strip_ready`` equal and no more. The bench's reset runs
(reset_mid, reset_stall, reset_random, at RTL and on both netlists) stand in
for it. Shift mode and the units' own resets are not in the proofs, and the
clock gates are idealised as enables.


What was tried
--------------

The tile met its power goal in its first layout, so no second attempt at power
was needed. Two sign-off problems of the own checks were found and fixed on
the way:

- The tile's timing views were written with the flow's own extraction, which
  read the record outputs' wires heavier than the sign-off's parasitics. The
  view correlation check read the record outputs' hold up to 7.3 ps better
  than flat timing at SS (bound 5 ps). The views are now written with the
  parasitics of the tile's sign-off run, so ``make signoff`` signs off the
  tile before it writes them, and the same check reads at most 1.3 ps.
- The top's port budgets take their reference pin from the mean clock
  arrival at the top's registers. The timer takes each tile's timing view for
  one register, so the sign-off and view sessions counted the eight tiles'
  clock pins and took a reference 5.3 ps later than the flat session. The
  view correlation read the scan inputs' setup in shift 6.0 ps better than
  flat. The constraints now leave the tiles' views out.

Run signoff-26 was laid out on tile views from the flow's extraction by
mistake, and its record was replaced by signoff-27's.

Not run or open
---------------

- The whole tile is not proved equal to release 1.1's at its ports from
  reset (the tile miter above). After a reset the rings hold while the taps
  shift, so for up to 22 advances the stages read other stale codes than
  release 1.1's; that none reaches a port rests on the masks, the bench's
  reset runs and reasoning.
- Two tile mutants survive sign-off's draw: the stage 3 west edge mask of
  earlier releases, with no test and no proof, and stage 4's ``east`` bit 1
  stuck at 1, proved equivalent by ``make formal-mutant-east`` for lines that
  hold legal codes only (``runs/mutants.rst``). The ``advance`` term in the word and entry
  gates' enables matters only during reset, so a mutant that drops it would
  likely survive; it was not drawn.
- The top still reaches detailed routing with global-route overflow, 32
  tracks (``signoff/pending``, ``grt_overflow``); the detailed router clears
  it.
- The frame order check runs on the RTL only, as before.
- The flat hold slack in mode shift at FF is 8.5 ps, from the pixel stream
  input ``s_axis_tdata[53]`` into the ingest buffer under its zero minimum
  budget; the top's sign-off run reads 12.6 ps as its worst hold. The path was
  not compared between the two sessions.
- The tile's chains are one register longer (801), so test patterns written
  for release 1.1 do not fit release 1.2.
- Not run: a gate-level simulation of the mutants, and any power corner other
  than TT.
