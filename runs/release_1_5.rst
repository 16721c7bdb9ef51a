Release 1.5
===========

Release 1.5 changes the top's power grid in the spine, the cells of its clock
tree and the placement of a few of its cells, and removes one register. The
spine's M2 rails join the M5 straps, now 2.7 um apart, through one V2 to V4
stack in five. The clock tree is built from named cells. The two
``entry_valid`` flops of each tile's relay are placed beside the tile's
``rec_ready`` pin and the two ingest clock gates beside ``s_axis_tvalid``. The
row slot's term register of subtree 8, which was always loaded with zero,
is gone (8 flops). The tile with its layout and views, the outline, tile
placement, pins, layer reserves and the grid above M6 are release 1.4's.

Release 1.5 is commit 3dcd1a1. It was built from a clean checkout of that
commit with an empty build folder and ``THREADS=8``: ``make signoff``, then
``signoff run --release`` at both levels, ``make tile-compare`` against release
1.4's clean build, ``make handoff``, ``make handoff-sdc-check``, ``make
top-unit-power``, ``make feeder-paths slot-region own-selection
own-grt-overflow top-crossings``, ``make clock-trace boundary-paths`` and
``make unit-picture``.

Both levels sign off: ``make signoff`` gives ``SIGNOFF PASS`` for
``thin_tile`` and ``merlot_aoi`` (runs signoff-40 and signoff-41), and the top
meets its goals, setup at SS of +35.7 ps against +30.7 ps and the block's
power of 31.09 mW against 31.4 mW. The project's power check reads 3.807 mW
idle against 3.81 mW and 32.80 mW at full load against 33.1 mW. One item
stands on the pending list: the top's first global route overflows by 5
tracks on M4 (section Trial layouts), so the own check grt_overflow fails and
``make signoff`` exits non-zero; every other own check passes. The figures of
the clean build repeat those of trial power-22 in every figure compared.

The grid
--------

Every M2 rail of the spine joined every M5 strap of its net through a V2 to
V4 stack, and at each strap column these stacks took about 146 of the 519 M4
tracks across the spine, 3.3 tracks of each of its 44 gcell edges. Release
1.4's overflow lay in exactly those columns. The lever is the number of
stacks in a column, not the strap pitch: a column's blocked tracks are set by
its own stacks. The overflowing edges were 1 or 2 tracks over, with 16 to 22
of 24 tracks left, so a column has to give back about 2.7 raw tracks (2.0
after the platform's 25% M4 reserve), about four fifths of its stacks.

Each rail now keeps one stack in five, staggered from rail to rail so that
each column keeps a fifth of its stacks, and VSS is shifted against VDD so
that the two rails of a gcell row keep theirs in different columns. The end
columns keep all of theirs (``merlot_aoi_post_pdn.tcl``). The rail between
two stacks is a line fed at both ends, and its drop at the middle is rJL²/8
(46.2 ohm/um, 0.83 uA/um on average). With the straps at 5.4 um the span
would be 27 um and the drop about 3.4 mV, over the 3.1 mV that release 1.4
left of the top's 7.0 mV share on VSS. The straps were therefore set at
2.7 um, where one stack in five gives a span of 13.5 um. A column then keeps
0.7 tracks of stacks in place of 3.3.

====================  ========  ==========  ======================  ========================
Pattern               Span      Drop,       Top's drop at peak,     First global route,
                                estimated   VSS, sign-off           tracks
====================  ========  ==========  ======================  ========================
every stack, 5.4 um   5.4 um    none        3.85 mV (0.55%),        19 on release 1.4's
(release 1.4)                               signoff-39              placement
one in four, 5.4 um   21.6 um   +2.2 mV     7.55 mV (1.08%), over   2 on release 1.4's
                                            1.0% (power-17)         placement, 1 on power-17
one in five, 5.4 um   27 um     +3.4 mV     not built               2 on release 1.4's
                                                                    placement
one in five, 2.7 um   13.5 um   +0.9 mV     5.27 mV (0.75%),        1 on power-19
(kept)                                      power-19
====================  ========  ==========  ======================  ========================

The first global routes on release 1.4's own placement were run on its clock
tree database with the stacks thinned in the session (19 tracks as it stood,
against 20 in the flow, whose router also weighs critical nets). The measured
rise in drop is about 1.6 times the estimate at both spans (3.7 mV against
2.2 mV, 1.4 mV against 0.9 mV): the slot region draws more than the spine's
mean current. With the grid alone the trial layouts keep 1 track of overflow,
no longer set by the stacks. On the trial with one stack in five at 2.7 um the
overflowing edge had 22 tracks and used 21 on M4 alone, and on the others the
edges lie off the strap columns or in gcell rows under M6 straps.

The idle clock
--------------

``make clock-trace`` walks the top's tree from its port on a sign-off run's
netlists and parasitics, flat with the tiles'. The branches that run at idle
drive the tiles' clock pins, 284 registers and 37 clock gates in every
release.

====================================  ==============  ====================  ====================
Trace, SS unless named                Release 1.3     Release 1.4           Release 1.5
====================================  ==============  ====================  ====================
buffers that run at idle              77              100                   69
with a single load                    15              54                    29
feeding clock gates only              19              45                    10
cells                                 LVT, 36 BUFx3   RVT, 31 BUFx3, 11     RVT, 17 BUFx2, 15
                                                      BUFx2                 BUFx8
tile clock pins, mean                 133.4 ps        155.0 ps              158.3 ps
registers at idle, mean               316.6 ps        338.2 ps              329.8 ps
clock gates, mean                     262.0 ps        273.0 ps              255.4 ps
registers behind gates, mean          319.6 ps        342.2 ps              328.1 ps
tile clock pins, FF                   85.6 ps         90.3 ps               94.3 ps
registers at idle, FF                 190.6 ps        189.4 ps              181.7 ps
clock tree above the gates, full      0.556 mW        0.626 mW              0.574 mW
load
====================================  ==============  ====================  ====================

Release 1.4's tree had 100 buffers on those branches against release 1.3's
77. 54 of them drove a single load (15 in release 1.3), and 45 fed clock
gates only, in private chains of two buffers in front of single gates, at
levels 6 and 7. Its leaf buffers were small (31 BUFx3 and 11 BUFx2 of the
100). The tree builder had picked its own cells: LVT buffers in release 1.3
and RVT in releases 1.2 and 1.4. Trees built on release 1.4's placement with
named cell lists gave 48 buffers at idle with RVT cells up to BUFx24, 47 with
RVT up to BUFx16f, and 106 with LVT up to BUFx24, against 85 with the
builder's own pick, at the same latency within 20 ps. The flow now names the
RVT cells from BUFx2 to BUFx16f (``CTS_BUF_LIST``). The release's layout has
69 buffers at idle, 29 of them with a single load, and the block idle reads
3.807 mW. The trial layouts without placed flops had 53 and 61 and read
3.782 and 3.762 mW; every flop placed apart from the other ungated registers
adds some back (section Trial layouts).

The tiles' clock pins and the top's registers can move against each other
only within the slack of the paths across the tile edge (table below). A
shift of the tiles later takes from the hold of the scan links into the tiles
at FF and from the setup of ``strip_ready`` at SS, and a shift earlier from
the setup of ``rec_ready`` at SS and the hold of the records at FF. One trunk
level is about 28 ps at SS and 15 ps at FF. In release 1.4 the window was
about 58 ps later and 37 ps earlier at SS, set by the scan links' hold
(+31.4 ps at FF) and ``rec_ready`` (+37.4 ps). In release 1.5 it is about
35 ps later and 68 ps earlier, set by the scan links' hold (+19.0 ps at FF)
and the records' hold (+36.7 ps at FF). The new tree moved the tiles' pins
12 ps later against the ungated registers and 17 ps later against the gated
ones at SS (means of the trace), within both.

Worst slack through the tiles' pins, flat on the clean runs' netlists and
parasitics (``make boundary-paths``), in ps, release 1.4 / release 1.5:

======================  ================  ===============  ===============  =============
Paths, func mode        Setup at SS       Hold at SS       Setup at FF      Hold at FF
======================  ================  ===============  ===============  =============
strip_* into tiles      269.3 / 171.1     133.0 / 120.0    541.6 / 500.8    57.1 / 53.9
strip_ready out         67.4 / 76.4       141.0 / 152.0    420.9 / 442.4    58.2 / 66.7
cfg_* into tiles        414.3 / 489.6     145.1 / 130.3    636.8 / 678.7    63.0 / 53.6
rec_* out               175.9 / 176.3     144.8 / 102.1    501.6 / 526.1    53.8 / 36.7
rec_ready into tiles    37.4 / 83.0       168.8 / 131.4    403.6 / 443.4    79.4 / 62.2
scan into tiles         52.2 / 103.2      79.1 / 62.5      238.0 / 257.6    38.0 / 26.1
scan out                486.7 / 489.9     147.7 / 120.3    684.6 / 689.8    55.9 / 52.9
======================  ================  ===============  ===============  =============

======================  ================  ===============  ===============  =============
Paths, shift mode       Setup at SS       Hold at SS       Setup at FF      Hold at FF
======================  ================  ===============  ===============  =============
strip_* into tiles      4380.4 / 4282.2   133.0 / 120.0    4652.7 / 4611.9  57.1 / 53.9
strip_ready out         4178.5 / 4187.5   141.0 / 152.0    4532.0 / 4553.5  58.2 / 66.7
cfg_* into tiles        4525.4 / 4600.7   145.1 / 130.3    4748.0 / 4789.8  63.0 / 53.6
rec_* out               4287.0 / 4287.4   144.8 / 102.1    4612.7 / 4637.2  53.8 / 36.7
rec_ready into tiles    4148.6 / 4194.1   168.8 / 131.4    4514.7 / 4554.5  79.4 / 62.2
scan into tiles         4173.4 / 4209.4   70.7 / 68.2      4357.2 / 4377.6  31.4 / 19.0
scan out                4597.8 / 4601.0   147.7 / 120.3    4795.7 / 4800.9  55.9 / 52.9
======================  ================  ===============  ===============  =============

``rec_ready`` into the tiles gains 45.6 ps of setup from the ``entry_valid``
flops beside the tiles; the tightest hold across the edge stays on the scan
links into the tiles in shift at FF (+19.0 ps against +31.4 ps). Skew across
the hierarchy fell from 39.7 to 30.0 ps at SS and from 38.3 to 28.5 ps at FF
(``make clock-skew``).

Trial layouts
-------------

Each trial is a layout of the top made by the flow to the end on release
1.4's tile views, at 4 threads, and read by sign-off's power, IR, slack and
goals checks (``--only power,ir,slack,goals``), with the first global route's
overflow (own check grt_overflow), ``make clock-trace`` and, where given, the
project's power check. Every trial has the RTL without the subtree 8
register, the named clock cells and the repair margins of the final flow
unless it says otherwise; power-17 had release 1.4's margins. Power is the
block's sign-off figure, the goal is 31.4 mW; the idle bar is 3.81 mW.

========  ==============================================  ====  ========  ========  ======  =====  =======
Trial     Grid and placement                              Seed  Overflow  Setup SS  Power   Idle   Buffers
                                                                (tracks)  (ps)      (mW)    (mW)   at idle
========  ==============================================  ====  ========  ========  ======  =====  =======
power-17  one stack in four at 5.4 um                     1     1 (M2)    +27.8     31.136  3.782  53
power-19  one in five at 2.7 um                           1     1 (M4)    +6.8      31.178  3.762  61
power-21  power-19, each tile's relay and the ingest      1     1 (M6)    +18.5     31.457  3.880  102
          beside their pins
power-22  power-19, ``entry_valid`` flops and ingest      1     5 (M4)    +35.7     31.087  3.807  69
          gates beside their pins (kept)
power-26  power-22                                        2     0         +53.8     31.747  --     81
power-23  power-22, western relays along the spine's      1     1 (M4)    +37.4     31.293  3.843  82
          edges
power-25  power-23                                        2     0         +16.5     31.300  --     66
power-27  power-23                                        3     2 (M6)    +21.9     31.406  --     60
power-28  power-23                                        4     2 (M4)    +26.7     31.622  --     84
power-24  power-23, eastern feeders' strip registers      1     4         +0.8      31.366  --     79
          beside their tiles
power-29  power-22, fill slot's clock delayed after the   1     10        +46.4     31.140  --     70
          tree
power-30  power-29                                        2     1 (M4)    +19.3     31.329  --     82
========  ==============================================  ====  ========  ========  ======  =====  =======

The same flow at 4 and 8 threads gave the same figures (power-17 and
power-18), and a seed in the environment left the placement byte for byte as
it was (power-19 and power-20), so the second placements were drawn with the placer's seed
(``-random_seed`` of global placement). Three trials with the hold repair
margin at 5 ps in place of 15 (power-31 to power-33, seeds 1 to 3) left 9, 2 and 3
tracks and stopped when the disk filled; they gave no other figure. Every
trial passed sign-off's slack and IR checks but power-17's IR.

What the trials show:

- The setup floor is set by two paths across the die. ``rec_ready`` is the
  inverse of both relay entries being full, and the tile reads it with about
  380 ps of setup. With the relays beside the output register at the east
  end, the wire back to tiles 0 and 4 left +6.8 to +27.8 ps. Held beside
  the tile, the ``entry_valid`` flops move the wire to the path from
  ``m_axis_tready`` through the grant, which then sets the top's worst setup
  (+35.7 and +53.8 ps on two placements with the flops alone, +16.5 to
  +37.4 ps on four with the western relays moved as well).
- The ingest clock gates had been placed about 150 um east of their
  registers and of ``s_axis_tvalid``, whose path to them read +21.9 to
  +35.1 ps; beside the port it no longer appears among the worst.
- Power scatters between placements by up to 0.66 mW, through the hold
  buffers that repair puts on the row copy from the fill slot to the read
  slot (from 35 to 1,804 buffer stages on those paths). The two slots are
  separate gated branches, and the tree balances them only on average: at FF
  the read branch arrived from 1 ps before to 18 ps after the fill branch.
  Delaying the fill slot's clock after the tree until the read branch led
  (power-29, power-30) cut that case from 31.75 to 31.33 mW but did not bound the
  hold buffers elsewhere, and was not kept.
- Every flop that is placed apart from the top's other ungated registers
  adds clock buffers that run at idle: the relays beside the tiles (power-21)
  raised them from 61 to 102 and idle to 3.880 mW, and the western relays
  along the edges (power-23) to 82 and 3.843 mW.
- The first global route's overflow is no longer set by the grid. It moves
  between 0 and 10 tracks from one placement to another, and lies wherever
  the slot region's east part is most crowded that time. The largest group
  of wires across the busiest cuts is the western tiles' records (120 to
  170), then the trees' selects, partial results and slot bits (about 270
  together) and the fill slot's shift links (about 70).

The flow of power-22 was kept: of all trials it is the one that meets the setup
goal, the power goal and the idle bar on its first placement, with the
first-route overflow on the pending list.

Sign-off
--------

From ``make signoff``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the release runs, ``signoff run signoff/<level>.toml --release``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's goals, from its run::

    bench_pixels_per_cycle 25.6 (at least 25.6)
    die_area_um2 33241 (at most 33241)
    power_mw 31.087 (at most 31.4)
    setup_slack_func_SS_ns 0.03571 (at least 0.0307)

The record check compares the run with the figures that release 1.4 wrote
with ``--record`` (runs/signoff.csv, signoff-35), and passes within its 2%.
A run with ``--record`` on the clean build then wrote release 1.5's figures
there (commit 154b2fa).
``make signoff`` exits non-zero, since the own check grt_overflow fails on the
pending item; every other own check passes.

Timing by mode and corner, from the sign-off's reports, worst slack in ps:

==========  ======  ============  ===========  ============  ===========
Level       Mode    Setup at SS   Hold at SS   Setup at FF   Hold at FF
==========  ======  ============  ===========  ============  ===========
thin_tile   func    +31.6         +38.3        +151.6        +14.9
thin_tile   shift   +4,142.7      +38.3        +4,262.7      +14.9
merlot_aoi  func    +35.7         +32.2        +183.1        +13.7
merlot_aoi  shift   +84.7         +32.2        +224.2        +13.7
==========  ======  ============  ===========  ============  ===========

The top's worst setup path at SS now runs from the port ``m_axis_tready``
through the merge's grant into ``g_tile[0].entry_valid[0]`` (+35.7 ps), which
the placement beside tile 0 lengthened; ``rec_ready`` into the tiles, release
1.4's worst, has +83.0 ps flat. Setup in shift at SS fell from +199.2 to
+84.7 ps, on the path from ``rst_n`` into the reset synchronizer, which its
``set_max_delay`` of 0.4 ns times in both modes. Flat across the hierarchy (own check
flat_slack) setup is +31.6 ps at SS in the functional mode, inside the tile,
and hold +13.7 ps at FF in both modes. The feeders' worst paths, flat at SS,
are +74.7 ps to +93.7 ps (``make feeder-paths``; release 1.4: +46.1 to
+71.6 ps).

========================================  ====================  ====================
Figure, merlot_aoi                        Release 1.4           Release 1.5
========================================  ====================  ====================
registers after synthesis                 3,238                 3,230
cells after synthesis                     11,310                11,296
cells after layout                        18,785                18,139
cell area                                 2,697 um2             2,650 um2
wire length                               144,620 um            142,095 um
slot region (box round the slot flops)    56% of 2,796 um2      56% of 2,632 um2
SLVT share of cells                       8.0%                  9.6%
scan chains of the top                    8 x 3,609 or 3,608    8 x 3,608 or 3,607
peak horizontal wires across the spine    719 at x = 112.3 um   769 at x = 107.2 um
worst feeder path, flat at SS             +46.1 ps              +74.7 ps
========================================  ====================  ====================

Power
-----

Sign-off's power of the block at full load (TT, sustained run, each tile at
the 3.374 mW of its own run) is 31.09 mW against the goal of 31.4 mW (release
1.4: 31.14 mW). The project's power check reads 32.80 mW at full load against
its bar of 33.1 mW and 3.807 mW idle against 3.81 mW, 11.6% of the full load
(release 1.4: 32.85 mW and 3.848 mW). The top's own cells at full load by
unit (``make top-unit-power``):

==============================================  ============  ============
Unit, mW                                        Release 1.4   Release 1.5
==============================================  ============  ============
reset sync, ingest, configuration               0.352         0.324
row slots (fill, read, other)                   1.108         1.067
selection trees with their terms                0.828         0.853
feeders' other logic                            1.096         1.131
record merge                                    0.155         0.164
clock tree above the gates (100 and 69 cells)   0.626         0.574
**top**                                         4.165         4.114
==============================================  ============  ============

Static drop
-----------

Sign-off's IR check reads the top at peak at 0.66% on VDD and 0.67% on VSS
(4.63 and 4.71 mV; release 1.4: 0.43% and 0.55%), within the top's 1.0%. At
1.25 times peak, both levels added (``make handoff-ir``, scaled by 1.0426 for
the hottest tile in the block's run):

==========  ======  ======  ==========================
Level       VDD     VSS     Share at 1.25 times peak
==========  ======  ======  ==========================
tile        0.33%   0.34%   1.75%
top         0.86%   0.88%   1.25%
together    1.19%   1.22%   3%
==========  ======  ======  ==========================

The top's worst VSS point moved from the slot region to a clock buffer at
x = 183.7 um, and its worst VDD point lies in the slot region
(92.0, 71.5 um). The rise at peak over release 1.4, 1.6 mV on VDD and
0.9 mV on VSS, is near the 1.4 mV that trial power-19 read on VSS for the
thinned stacks.

Proofs and checks
-----------------

- ``make formal`` (on commit a4118e0, and again in CI on 3dcd1a1): the top against
  releases 1.4 (19,279 points), 1.3 (18,063) and 1.2 (13,839), none
  unproven, with the term registers' induction on the new RTL and on release
  1.4's; the tree over all 256 indices; isolation of the 9 subtrees; the
  term-bit cases. Every bad input fails as it must, among them the new slot
  whose term register loads on every clock (it fails at the slot's step
  alone) and the swapped tree against release 1.4. States before the first
  domain reset cycle are not covered, and the tile is a black box.
- Sign-off's bench, mutants and coverage on the new RTL: 15 of 15 bench
  items, mutants 30 of 30 caught with 4 proved equivalent and 18 of 20 in
  control logic (release 1.4's two survivors, settled by their proofs),
  lines 626 of 626 and branches 224 of 224 (run record Mutants).
- The selection check (``make own-selection``) passes on the synthesized and
  final netlists; its five bad inputs fail under their own rules, once the
  check splits the slot's term register by its own width of 8 (commit
  5e6995c).
- The power check's idle bar fails on release 1.4's idle report (3.848 mW)
  and on the run's idle report made 3% higher; the goal on setup failed on
  the trial layouts power-19, power-21 and power-25.
- Scan shift through every chain, X after reset, SLVT share, view
  correlation, line toggles and ring writes, flat timing and skew, and the
  frame order pass. Throughput 25.6, maximum wait 7.

Tile and hand-off
-----------------

``make tile-compare`` against release 1.4's clean build passes: the tile's
netlist and DEF are equal byte for byte and its GDS on all 34 layers by XOR.
``make handoff`` (5.9 minutes after ``make signoff``, 8 threads) passes at
both levels, and ``make handoff-sdc-check`` passes with 8 sessions within
1.0 ps of sign-off. Against release 1.4's hand-off, the tile's LEF, Liberty
and netlist and the block's LEF are equal byte for byte; the tile's SDC and
SPEF differ in their header lines alone.

.. image:: release_1_5_merlot_aoi.png
   :width: 600
   :alt: release 1.5's top, the tiles in grey and each unit of the spine in its own colour

.. image:: release_1_5_congestion.png
   :width: 600
   :alt: horizontal wires per gcell edge on the first global route of release 1.5's top

Open
----

- The first global route overflows by 5 tracks on M4 in the slot region's
  east part (pending item ``grt_overflow``), and placements of the same
  netlist scatter from 0 to 10 tracks. Neither margin that the release asked
  for is met. Four attempts missed: the stacks thinned, each relay beside its
  tile, the western relays along the spine's edges and the eastern strip
  registers beside their tiles.
- The top's setup goal is met by 5.0 ps, the power goal by 0.31 mW and the
  idle bar by 0.003 mW, and trials of the same flow on other placements read
  +53.8 ps and 31.75 mW. The power scatter follows the hold buffers on the
  row copy between the fill and read slots, which are separate gated
  branches of the tree.
- The placed ``entry_valid`` flops and ingest gates add clock buffers that run
  at idle (69 against 61 without them).
- The estimate of the rail's drop was 1.6 times low at both spans tried,
  since the slot region draws more than the spine's mean current.
- Release 1.4's run record gave the tile's setup at FF as +203.1 ps in the
  functional mode and +4,314.2 ps in shift, where its sign-off report reads
  +151.6 and +4,262.7 ps, as release 1.5's does; the record is corrected.

