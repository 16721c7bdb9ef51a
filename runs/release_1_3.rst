Release 1.3
===========

Release 1.3 routes the top's spine without global-route overflow. Each strip
feeder selects its 4-pixel group of the read slot through a tree of 2-to-1
selections on its 8-bit index (unit ``group_select``): bit 0 chooses between
neighbouring groups at the leaves, bit l between the two halves at level
l + 1, indices 2 to 129 read the image and every other index reads zero. The
nodes are kept nets, so that synthesis builds each as a selection on one
select bit. The change is combinational: the registers, the tile with its
layout and views, the outline, the tile placement, the pins, the power grid
and the platform's layer reserves are release 1.2's. The top's cells are
placed at a density of 50% (60% before).

Release 1.3 is commit eca7415. It was built from a clean checkout of commit
49eddf6 with an empty build folder and ``THREADS=8``: ``make signoff`` (55
minutes), then ``signoff run --release`` at both levels, ``make
tile-compare``, ``make unit-power``, ``make top-unit-power`` and ``make
feeder-paths slot-region``. ``make handoff`` first stopped there, because its
IR maps and power reports took only a sign-off run that passed; with the
checkout brought to eca7415, which lets them take an open run and adds the
bad input for it, ``make handoff``, ``make handoff-sdc-check`` and the
hand-off's bad inputs passed. The commits from 49eddf6 to eca7415 change only
the hand-off's scripts, the congestion map and new make targets, none of which
``make signoff`` reads. The tile signs off. The
top's sign-off is open on one item: its power at full load, 33.42 mW, misses
release 1.3's goal of 31.4 mW (section Power). The first global route of the
top has no overflow, and ``grt_overflow`` has left the pending list.

Crossings before the change
---------------------------

``make top-crossings`` counts the horizontal guide wires (M2, M4, M6) of the
top's global route across the east edge of each gcell column in the spine, by
the class of their net. A net of a group selection lies in the fan-in of a
feeder's beat pixel registers. There, a decoded enable reaches index bits of
two or more levels and no read-slot register, a select reaches index bits of
one level, and a partial result reaches read-slot registers through logic (the
OR trees of a decode, the nodes of a tree). Read-slot bits are the slot
registers' nets and their buffers. Release 1.2's clean build, every 10 um:

========  =====  =========  =======  =========  ========  =====
x (um)    Total  Decoded    Selects  Read-slot  Partial   Other
                 enables             bits       results
========  =====  =========  =======  =========  ========  =====
41.6      347    0          17       5          7         318
62.1      582    12         31       180        8         351
82.7      872    110        12       415        38        297
96.3      948    161        9        418        71        289
103.2     828    114        14       299        71        330
123.7     431    11         44       11         15        350
144.2     347    0          1        0          1         345
174.9     317    0          0        0          0         317
========  =====  =========  =======  =========  ========  =====

The peak, 948 wires at x = 96.3 um, is 17% decoded enables, 44% read-slot
bits (each slot bit reaches the AND-OR gates of all eight feeders), 7% partial
results and 30% other nets. The first global route overflows by 32 tracks:
22 on M4, 8 on M6 and 2 on M2.

Structure of the new netlist
----------------------------

``make own-selection`` checks the top's synthesized netlist: no net of a group
selection may be a decoded enable, and no gate may read slot data beside
selects of two or more levels. It fails on release 1.2's netlist and on the
tree synthesized without kept nodes (``make own-selection-bad``).

==================================  =============  ============  ================
Netlist                             Decoded        Gates that    Gates that gate
                                    enables        decode        one partial
                                                                 result
==================================  =============  ============  ================
release 1.2, synthesis              383            1,608         0
tree without kept nodes, synthesis  832            2,048         0
release 1.3, synthesis              0              0             0
release 1.2, final layout           749            1,608         0
release 1.3, final layout           0              2             90
==================================  =============  ============  ================

Without kept nodes, synthesis merges the levels back into decoded enables,
more of them than release 1.2 had. In release 1.3's synthesized netlist each
leaf is an AO32 with one data input tied twice, fed by one select and its
complement, and each level above reads its two children and one select. In
the final layout the router's timing repair has merged a few nodes at the
zero-padded ends of each tree, where one child of a node is zero and the
node is an AND of its other child with a select: 90 gates there gate one
partial result by the selects of two levels, and 2 (both in feeder 1, over
groups 0 to 7) read two partial results beside two levels' selects. No
decoded enable is left.

Trial routes and what helped
----------------------------

Each idea was judged by a trial global route on the locked outline (``make
merlot_aoi-grt``), listed as grt-9 to grt-13 in ``runs.csv``. Overflow is the
total of the first route's congestion table, in tracks.

=======  ========================================  ========  ===========
Run      Netlist and placement                     Overflow  Peak
                                                             crossings
=======  ========================================  ========  ===========
grt-9    tree without kept nodes, density 60%      720       not counted
grt-10   kept tree, density 60%                    3         630
grt-11   kept tree, slots folded along the spine   11        635
grt-12   kept tree, density 50%                    0         654
grt-13   release 1.2's RTL, density 50%            32        908
=======  ========================================  ========  ===========

The kept tree brings the overflow from 32 to 3 tracks. The decoded enables are
gone, and the read-slot bits across the peak fall from 418 to 124, since each
slot bit now feeds its leaves close to its register. The remaining three
tracks lay next to M5 straps at x = 44.5 and 120 um, where the selection
trees' cells were packed to 60% in the middle of the spine while its ends and
the rows beside the tiles stayed nearly empty: the map of grt-10
(``release_1_3_congestion_grt10.png``) shows a band of wires in the middle
rows. The plan's second step, the row slots spread in two halves along the
spine with each fill flop beside its read flop (64 query-based regions of
7.06 x 5.00 um in the top's floorplan script), made it worse
(``release_1_3_congestion_grt11.png``): the trees then span the whole spine,
the global route's wire grows by 15%, and 11 tracks overflow beside x = 120
um, where the records of tiles 0, 1, 4 and 5
cross the trees on their way to the merge. It was dropped, and its regions
are not kept in the floorplan script. Placing the cells
at 50% spreads the trees into the free rows and clears the first route, with
a peak of 654 crossings and no gcell over 98% of what detailed routing can
fill. The same density with release 1.2's RTL still overflows by 32 tracks,
so the tree is the cause of the gain and the density finishes it.

Crossings after the change
--------------------------

The clean run's global route (``make top-crossings``), every 10 um:

========  =====  =========  =======  =========  ========  =====
x (um)    Total  Decoded    Selects  Read-slot  Partial   Other
                 enables             bits       results
========  =====  =========  =======  =========  ========  =====
41.6      419    0          139      22         36        222
62.1      514    0          147      15         36        316
82.7      517    0          142      31         31        313
92.9      521    0          139      26         36        320
103.2     568    0          143      26         46        353
123.1     654    0          112      129        42        371
144.2     466    0          31       1          7         427
174.9     402    0          0        1          1         400
========  =====  =========  =======  =========  ========  =====

The peak moves to the east end of the slot region, at x = 123.1 um, and is
17% selects, 20% read-slot bits, 6% partial results and 57% other nets, most
of them the record buses of the western tiles. Overflow of the first route,
per layer:

=========  ===========  ===========
Layer      Release 1.2  Release 1.3
=========  ===========  ===========
M2         2            0
M3         0            0
M4         22           0
M5         0            0
M6         8            0
M7         0            0
total      32           0
=========  ===========  ===========

The own check ``grt_overflow`` reads the first congestion table of both
levels' global routes and fails on any overflow; with one track more on M4 in
a copy of the top's log it fails, as it must.

.. image:: release_1_3_congestion_before.png
   :width: 720
   :alt: horizontal wires per gcell edge in the spine, release 1.2, first global route

.. image:: release_1_3_congestion_after.png
   :width: 720
   :alt: horizontal wires per gcell edge in the spine, release 1.3, first global route

Sign-off
--------

From ``make signoff``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF OPEN merlot_aoi (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

From the release runs, ``signoff run signoff/<level>.toml --release``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL merlot_aoi (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The release bars admit no open item, so the top's power goal fails there.
Both runs of ``make signoff`` repeat the development runs in every recorded
figure (signoff-32 wrote the top's figures with ``--record``), and the record
check passes against them.

Timing by mode and corner, from the sign-off's reports, worst slack in ps:

==========  ======  ============  ===========  ============  ===========
Level       Mode    Setup at SS   Hold at SS   Setup at FF   Hold at FF
==========  ======  ============  ===========  ============  ===========
thin_tile   func    +31.6         +38.3        +151.6        +14.9
thin_tile   shift   +4,142.7      +38.3        +4,262.7      +14.9
merlot_aoi  func    +47.7         +36.1        +218.8        +13.4
merlot_aoi  shift   +163.1        +36.1        +279.5        +13.4
==========  ======  ============  ===========  ============  ===========

The top's worst setup path at SS now starts at the port ``s_axis_tvalid``
(+47.7 ps, +40.7 ps in release 1.2 from a tile's ``strip_ready``). The
feeders' worst paths, flat at SS on both levels' sign-off netlists and
parasitics (``make feeder-paths``, and its script on release 1.2's clean
build), run from the index and offset registers
through the select buffers and the tree:

==========  ========================  =======================================
Feeder      Release 1.2, worst (ps)   Release 1.3, worst (ps) and start
==========  ========================  =======================================
0           +58.8                     +86.2, row slot ``offset_n[1]``
1           +55.8                     +71.8, row slot ``offset_n[7]``
2           +64.2                     +62.9, ``boundary``
3           +64.7                     +61.5, row slot ``offset_n[21]``
4           +50.4                     +88.9, ``position[0]``
5           +61.5                     +68.3, ``boundary``
6           +84.0                     +76.1, row slot ``offset_n[43]``
7           +58.7                     +66.1, row slot ``offset_n[49]``
==========  ========================  =======================================

Release 1.3's worst, feeder 3's, runs from the offset register through the
index choice (AO22), five buffers of select bit 0, eight levels of the tree
(AO32) and the image gate into ``pixels_n[0]``, 744 ps of data against 805 ps
required. In release 1.2 the same paths ran through the decode and the OR
trees.

The tile's figures are release 1.2's: it is rebuilt equal (section Tile).

==============================  ==================  ==================
Figure, merlot_aoi              Release 1.2         Release 1.3
==============================  ==================  ==================
cells after synthesis           8,367               10,313
cells after layout              15,759              16,774
cell area                       2,379 um2           2,493 um2
wire length                     130,144 um          127,700 um
slot region (box round the      69% of 1,828 um2    54% of 2,580 um2
1,024 slot flops)
SLVT share of cells             6.7%                8.9%
mutants caught                  all                 29 of 30, control
                                                    18 of 20
RTL coverage, lines and         100% (622 of 622),  100% (623 of 623),
branches                        100% (220 of 220)   100% (222 of 222)
==============================  ==================  ==================

Power
-----

Sign-off's power of the block at full load (TT, sustained run, each tile at
the 3.374 mW of its own run) is 33.42 mW against release 1.3's goal of
31.4 mW (release 1.2: 30.39 mW). The project's power check reads 35.13 mW at
full load against its bar of 33.1 mW (release 1.2: 32.10 mW), and 3.78 mW
idle, 10.8% of the full load and 1.1% above release 1.2's 3.74 mW. Both power
bars are missed, and both stand in ``signoff/pending``.

The top's own cells by unit at full load, from ``make top-unit-power`` on each
clean build's sustained run (the sums agree with the power sessions within
0.1%):

===============================  ===========  ===========
Unit, mW                         Release 1.2  Release 1.3
===============================  ===========  ===========
reset sync, ingest,              0.32         0.34
configuration
row slots (fill, read, other)    1.04         0.91
feeders' group selections        0.35         3.42
feeders, the rest                1.03         1.06
record merge                     0.15         0.16
clock tree above the units       0.53         0.56
top                              3.42         6.45
eight tiles                      28.68        28.68
block                            32.10        35.13
===============================  ===========  ===========

Each feeder's selection draws 0.41 to 0.46 mW. The plan allowed 1 mW for the
eight trees' selects, which it put at about 0.6 mW. The trees draw 3.4 mW,
because besides the selects every leaf cell's select pins switch at every
beat, with bit 0 of the index, and so does every leaf whose two groups
differ; the levels above switch less and less. In sign-off's instance power of
the development layout, the selects and their buffers drew 1.42 mW and the
tree's cells 2.07 mW, of which the leaf level 0.97 mW, the next 0.49 mW and
the six above 0.53 mW.

Three attempts to cut it missed, each judged by sign-off's power and slack
checks on a layout of its own (``--only power,slack``):

===========================================  =========  ===========  ==========
Attempt                                      Power      Setup at SS  Overflow
===========================================  =========  ===========  ==========
selects held at zero through flush rows,     33.07 mW   +16.9 ps     0
gate after the index choice (fd7e73c)
the same, gate on the position's side        32.94 mW   +26.9 ps     0
of the choice
cells packed to 60%, shorter select wires,   32.98 mW   +50.8 ps     1 track
with the first attempt's RTL
===========================================  =========  ===========  ==========

Flush rows carry no image, so their beats need not move the trees; that saved
0.35 to 0.47 mW, but the gate lies on the select's path to 256 leaves, and
the top's setup fell below release 1.3's floor of +30.7 ps. Packing the cells
again shortens the select wires (about 40% of the selects' switched
capacitance) and saved 0.09 mW, but the first route then overflows. A run
with the flow's power recovery was set up as well, but its setting did not
reach the global route stage, and the run repeated the first attempt; it is
not counted. The goal needs about 2 mW more than the plan's tree leaves, or a
selection whose leaves do not all switch at every beat, which the plan's
structure (one index bit per level, bit 0 at the leaves) rules out.

Static drop at peak, from sign-off: tile 0.25% (VDD) and 0.26% (VSS), top
0.52% and 0.57% (release 1.2: 0.41% and 0.49%). At 1.25 times the new peak,
both levels added, from ``make handoff``:

::

    peak: sign-off counts every tile at the power of g_strip[0].u_tile; in the block's full-load run the hottest of 8 tiles, g_strip[3].u_tile, draws 3.624 mW against 3.476 mW, so the drops of both levels are scaled by 1.0426 x 1.25 = 1.3032
    level        rail  sign-off mV scaled mV scaled %  worst point
    thin_tile    VDD          1.78      2.31    0.331  FILLER_96_197 (11.8, 27.3) um
    thin_tile    VSS          1.83      2.39    0.341  clkbuf_leaf_28__03221_ (11.8, 27.5) um
    merlot_aoi   VDD          3.61      4.71    0.673  _10740_ (127.7, 67.2) um
    merlot_aoi   VSS          3.96      5.16    0.737  clkbuf_leaf_9_clk (80.2, 67.5) um
    VDD both levels: 2.31 + 4.71 = 7.03 mV, 1.00% (at most 3%)
    VSS both levels: 2.39 + 5.16 = 7.55 mV, 1.08% (at most 3%)
    PASS ir_handoff: maps and worst drops in /work/rel13/build/handoff/ir

Both rails stay within the 3% budget and within the top's share, with 0.87%
and 0.98% in release 1.2. The top's worst VDD point moves from its clock trunk
to a tree cell at the east end of the slot region. The top's maps are
``release_1_3_ir_merlot_aoi_VDD.png`` and ``release_1_3_ir_merlot_aoi_VSS.png``;
the tile's are release 1.2's.

Own checks
----------

From ``make signoff``::

    FRAME ORDER PASS
    PASS scan_shift: thin_tile ok: 4 chains of 801, 801, 801, 801; merlot_aoi ok: 8 chains of 3591, 3591, 3591, 3591, 3591, 3591, 3590, 3590 (287 s)
    PASS xstate: no unknown control output after reset (thin_tile rtl ok, merlot_aoi rtl ok, thin_tile netlist ok, merlot_aoi netlist ok)
    PASS slvt_share: thin_tile 1.5% (170 of 11246 cells), merlot_aoi 8.9% (1497 of 16774 cells, 8 blocks apart); limit 32%
    PASS grt_overflow
    PASS netlist check: every select of the group selection reads one index level
    PASS flat_slack: setup func SS wns 31.6 tns 0.0 ps, setup shift SS wns 163.1 tns 0.0 ps, hold func FF wns 13.4 tns 0.0 ps, hold shift FF wns 13.4 tns 0.0 ps
    PASS flat_skew: func SS across 28.4 ps, worst tile g_strip[0].u_tile 21.2 ps, func FF across 32.5 ps, worst tile g_strip[0].u_tile 20.8 ps
    PASS view_correlation: every class within 5 ps of flat timing on the optimistic side, both modes, SS and FF
    PASS line_toggles: 0.392 a cycle over 3264 tap registers in 1905 cycles (at least 0.3)
    PASS ring_writes: every ring word register written 0.06667 an advance within one write (0.00068 at 1480 advances)
    FAIL power_ratio: idle 3.780 mW / workload 35.128 mW = 10.8% (at most 15%, workload at most 33.1 mW)
    PASS ir_maps: tile + top, VDD 1.78 + 3.61 = 5.39 mV, VSS 1.83 + 3.96 = 5.79 mV (at most 15.12 mV, 2.4% of 0.63 V)

``make clock-skew`` read all 28,726 registers of both levels within 28.2 ps at
SS (299.1 to 327.3 ps) and 30.7 ps at FF (170.7 to 201.3 ps), and each tile
within 19.0 ps (18.1 ps at FF). The bench gives 25.6 pixels per cycle and a
largest wait of 7 records at the merge. The outline, channels (5.15 um),
spine (24.93 um) and routing layers are release 1.2's.

``make own-checks-a-bad own-checks-b-bad``, run on the development build
(commit bc392ce, whose layouts repeat the clean run's figures), saw every own
check fail on its bad input, the two new ones among them: the top's global
route log with one track more on M4 (grt_overflow) and the top synthesized
without kept tree nodes (the selection check, 832 decoded enables). The power
check's bad inputs failed as before, but the check fails on the clean run's
own figures too, so they show only its ratio bar working.

Proofs
------

``make formal`` (CI runs it with ``-j4``) holds release 1.2's proofs and these:

========================================  ==========================================
Target                                    Verdict
========================================  ==========================================
``formal-top-equiv``                      proved: the top's RTL against release
                                          1.2's (commit 3a7cd31, the tile a black
                                          box in both), 292 registers of 3,126 bits
                                          paired by name, every next state and the
                                          483 output bits (the top's 75 and each
                                          tile's 51 inputs), 13,839 points, 0
                                          unproven
``formal-top-equiv-bad``                  fails as it must: the tree with the
                                          level-1 node over groups 2 and 3 swapped
                                          leaves 32 points unproven, the feeders'
                                          pixels
``formal-tree``                           proved: ``group_select`` equals the
                                          part-select over all 256 indices (SAT)
``formal-tree-bad``                       fails as it must on the swapped node, at
                                          select 2
``formal-tree-survivor``                  fails as it must on the mutant draw's
                                          survivor, node ``tree[1056]`` with bit 0
                                          of its lower arm inverted, at select 16
``formal-mutant-advance``                 proved: a ring whose word 7 is clocked
                                          without ``advance`` equals the original
                                          on its read data once every word is
                                          written after reset (k-induction)
``formal-mutant-advance-unfilled``,       fail as they must: compared from reset
``formal-mutant-advance-bad``             on (step 8), and a ring writing word 7 at
                                          every advance (step 2)
``formal-feeder``                         the strip feeder's mutant proofs on the
                                          new RTL, with their verdicts: two proved,
                                          three bad inputs failing
========================================  ==========================================

The clock gates become ideal enables in every proof. The top's proof does not
look inside the tile, and checks all states rather than those reached from
reset; registers are paired by name. The locked bench passes at RTL and on
both levels' netlists in sign-off (bench and gatesim).

Tile
----

``make tile-compare TILE_REFERENCE=<release 1.2's clean build>`` compared the
clean run's tile with release 1.2's::

    pass netlist: equal bytes
    pass def: equal bytes
    GDS XOR PASS: 34 layers equal (27.1 s)
    pass gds: every layer's XOR is empty
    TILE COMPARE PASS

The synthesized netlist and the final DEF are equal byte for byte (SHA-256
9d10d0df... and 1bd8d6b7...). The GDS files differ in their timestamps, so
``flow/scripts/gds_xor.py`` flattens each top cell and compares every layer's
merged shapes and texts; all 34 layers are equal. The tile's views are then
written from the same database and parasitics, and its sign-off figures equal
release 1.2's. ``make tile-compare-bad`` fails as it must on a GDS with the
longest M3 wire left out and on a DEF with one digit changed.

Hand-off
--------

``make handoff`` (at commit 907d5c0, whose changes against 49eddf6 let the
hand-off's IR maps and power reports take an open sign-off run, with the IR
maps only from a run whose own ir check passed, and add make targets and
documents that ``make signoff`` does not read) wrote every view, 36 files,
each traced to the sign-off run that read or wrote it. The tile's views and
both LEF views are byte-equal to release 1.2's. The power reports::

    merlot_aoi full: standard cells 35.1279 mW (clock tree 5.8636, registers 18.9935, logic 10.2707)
    merlot_aoi idle: standard cells 3.7802 mW (clock tree 1.4907, registers 2.2185, logic 0.0711)
    thin_tile full: standard cells 3.4867 mW (clock tree 0.6070, registers 2.0990, logic 0.7807)
    thin_tile idle: standard cells 0.3465 mW (clock tree 0.1139, registers 0.2282, logic 0.0044)

The block's logic rises from 7.32 to 10.27 mW with the trees; its clock tree
and registers are release 1.2's within 0.1 mW. ``make handoff-sdc-check``
timed each level, mode and corner in a bare session with the hand-off views
and constraints alone::

    level       mode   corner setup sign-off  hand-off    diff hold sign-off  hand-off    diff unclocked
    thin_tile   func   SS             31.583    31.583  +0.000        38.273    38.273  +0.000         0
    thin_tile   func   FF            151.560   151.560  +0.000        14.853    14.853  +0.000         0
    thin_tile   shift  SS           4142.692  4142.692  +0.000        38.273    38.273  +0.000         0
    thin_tile   shift  FF           4262.669  4262.669  +0.000        14.853    14.853  +0.000         0
    merlot_aoi  func   SS             47.697    47.697  +0.000        36.066    36.066  +0.000         0
    merlot_aoi  func   FF            218.749   218.749  +0.000        13.446    13.446  +0.000         0
    merlot_aoi  shift  SS            163.077   163.077  +0.000        36.066    36.066  +0.000         0
    merlot_aoi  shift  FF            279.464   279.464  +0.000        13.446    13.446  +0.000         0
    PASS handoff_sdc: 8 sessions within 1.0 ps of the sign-off

``make handoff-ir-bad handoff-power-bad handoff-sdc-check-bad`` failed as
they must, the new case among them: an open run of the top whose own ir check
failed gives no maps.

.. image:: release_1_3_merlot_aoi.png
   :width: 480
   :alt: routed top level of release 1.3 with its eight tiles

Not run or open
---------------

- The power goal of 31.4 mW and the power check's bar of 33.1 mW are missed,
  after three attempts (section Power). Both are on the pending list, so the
  top's sign-off is open and its release run fails.
- The trials grt-9 to grt-13 are global routes only; their power and timing
  were not measured, apart from the power attempts listed.
- The whole tile is not proved equal at its ports from reset (release 1.2's
  listed miss), and the top's proof does not cover reset sequences or shift
  mode.
- The stage 3 west edge mask mutant stays open, with no test and no proof.
