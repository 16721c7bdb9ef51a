Release 1.4
===========

Release 1.4 isolates the lower levels of each feeder's selection tree outside
the indexed subtree. The tree (unit ``group_select``) is cut at level 4. Each
of the nine subtrees of 16 groups that hold image groups reads index bits 0
to 3 through gated selects, the bits ANDed with its subtree term, and the
complement pins of its nodes take the inverse of the gated select. The terms
are registered: the row assembler loads each feeder's vector from
``frame_offset`` beside ``offset_n`` when it copies a row, the feeder loads
the terms of ``select + 1`` beside ``position``, and a boundary beat takes the
slot's vector (unit ``subtree_terms`` decodes both). The change is in the
top's RTL only, and adds 144 registers. The tile with its layout and views,
the outline, tile placement, pins, power grid, layer reserves and placement
density are release 1.3's.

Release 1.4 is commit 76c4e93. It was built from a clean checkout of commit
80ec5c5 with an empty build folder and ``THREADS=8``: ``make signoff``, then
``signoff run --release`` at both levels, ``make tile-compare`` against
release 1.3's clean build, ``make handoff``, ``make handoff-sdc-check``,
``make top-unit-power`` and ``make feeder-paths slot-region own-selection
own-grt-overflow top-crossings``.

Both levels sign off: ``make signoff`` gives ``SIGNOFF PASS`` for
``thin_tile`` and ``merlot_aoi`` (runs signoff-38 and signoff-39), with the
block's power at 31.14 mW against the goal of 31.4 mW. Two items stand on the
pending list: the top's first global route overflows by 20 tracks (section
First global route), and the block idle reads 3.848 mW against release 1.4's
bar of 3.81 mW (section Power). The own check grt_overflow fails on the first;
every other own check passes. The commits from 80ec5c5 to 76c4e93 change only
the pending list, the design review, the specification and the run table, and
later ones only documents and run records.

Trial layouts
-------------

Each form was judged on a layout of the top made by the flow to the end and
read by sign-off's power and slack checks alone (``--only power,slack``),
``make feeder-paths`` on that run's netlist and parasitics, and the first
global route's overflow in tracks (own check grt_overflow). Power is the
block's: the top's own cells plus eight tiles at 3.374 mW each. All runs used
release 1.3's tile views, density 50%, the platform's reserves and 4
threads. Level 4 was set on the commits named by editing ``SPLIT``.

=========  ======================================  =========  ========  ========  ========
Run        RTL and placement                       Feeders,   Setup at  Power     Overflow
                                                   worst      SS
=========  ======================================  =========  ========  ========  ========
power-6    release 1.3 (eca7415)                   +61.5 ps   +47.7 ps  33.42 mW  0
power-7    combinational terms, level 3 (11f98ab)  +41.6 ps   +25.1 ps  30.91 mW  4
power-8    combinational terms, level 4            +69.1 ps   +21.3 ps  31.18 mW  14
power-9    registered terms, level 3 (da98a3a)     +31.7 ps   +15.9 ps  31.25 mW  8
power-10   registered terms, level 4 (da98a3a)     +46.1 ps   +37.7 ps  31.14 mW  20
=========  ======================================  =========  ========  ========  ========

A first round of the same trials had been laid out on tile views from the
flow's own extraction, before they were replaced with release 1.3's views
(power-3 to power-5, grt-14 to grt-16). There the combinational terms at
level 3 read -5.1 ps on feeder 3 and -12.5 ps for the whole top, and the
registered terms at level 4 with a routing aim of 0.9 left 1 track, which the
same setting left at 13 tracks on the release views (power-12). The feeders'
worst paths and the overflow move by 20 to 40 ps and 5 to 10 tracks from one
placement of the same netlist to another.

Choice of form and split. The combinational form at level 3 misses the bar of
+45 ps for every feeder's worst path (+41.6 ps and -5.1 ps on two
placements). At level 4 it reaches +69.1 ps, but the top's setup on that
trial is +21.3 ps, under release 1.3's floor of +30.7 ps, and the router's
repair folded the decoding of five terms into their gated selects (one gate
on index bits 4 to 7 and bit 0) and removed two kept terms, so that the
trial's final netlist fails the restated netlist check under rules 2 and 3.
The
registered form keeps its terms as register outputs that no repair can fold,
and at level 4 met the floor with +37.7 ps. Level 4 also needs 144 term
registers against 272 at level 3, draws less (the top's own cells 4.15 mW
against 4.25 mW) and gives the better setup. The tree is therefore cut at
level 4 with registered terms (2ac1a3d).

Power on the trial. Sign-off's figure of the chosen form is 31.14 mW against
the goal of 31.4 mW. The project's power check was run on the layout of
power-12 alone: 33.00 mW at full load against its bar of 33.1 mW, and idle at
3.83 mW. There the rise over release 1.3's idle of 3.78 mW lay mostly in the
leakage of the SLVT cells that its routing aim brought (2,942 against 1,497).
The final layout repeats power-10's figures, with 1,504 SLVT cells, and its idle rise lies
in the clock tree instead (section Power). The second isolation point at level
6, which the plan holds in reserve for full load, was not needed.

First global route
------------------

The gated form brings the first-route overflow back: 20 tracks on the
development layout and in the clean build (M4 11, M2 6, M6 3), against none
for release 1.3's RTL on the same flow (power-6). Each of the 18 overflowing
gcell edges of the clean build lies in an M5 strap column of the slot region
(x = 60.8, 77.0, 98.6, 109.4 and 125.6 um), where the straps' via stacks leave
16 to 22 horizontal tracks of the 24 elsewhere (12 to 21 on the trials).

.. image:: release_1_4_congestion.png
   :width: 600
   :alt: horizontal wires per gcell edge on the first global route of release 1.4's top

The cause is the placement that the gating brings. A gated subtree's nodes
share its gated selects, and the same subtree of all eight feeders reads the
same 64 slot bits, so each subtree gathers into one cluster with its slot
registers, and the slot is laid out in index order along the spine. In release
1.3 the leaves shared one select net per index bit, which draws no cells
together, and the slot bits lay scattered over the slot region (pixels 0 to
31 between x = 23 and 138 um). Laid out in index order, each of the fill
slot's 64 shift chains crosses every cut of the slot region, and the trees'
upper levels cross from subtree to subtree. Counted on the placed layouts,
the fill slot's nets across the cut at x = 95 um rose from 26 to 88 and the
trees' nets from 52 to 118 (power-6 against power-12).

=========  ===================================================  ========
Run        Placement setting (level 4, registered terms)        Overflow
=========  ===================================================  ========
power-10   as the flow stands                                   20
power-12   routing aim of 0.9 for placement's cell swelling     13
           (``-routability_target_rc_metric 0.9``)
power-13   the same with steeper swelling                       12
           (``-routability_inflation_ratio_coef 4``)
power-14   subtree nodes padded by two sites                    14
           (``set_placement_padding`` before global placement)
power-15   padded nodes with the routing aim of 0.9             20
power-16   subtree nodes and read and fill slot flops padded    15
=========  ===================================================  ========

Placement's own routing estimate ended at 0.94 to 1.08 of its aim in all of
them and does not predict the global router's figure. None of the settings
came near zero or beyond the scatter between placements, so none is kept,
and the flow is release 1.3's. The item stays on the pending list
(``grt_overflow``) with the figure of the clean build. The detailed router
clears it. Zero needs fewer horizontal wires across the strap columns of the
slot region than a slot laid out in index order carries, or a taller spine
than the locked outline.

Sign-off
--------

From ``make signoff``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From the release runs, ``signoff run signoff/<level>.toml --release``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's figures repeat those that the development layout wrote with
``--record`` (signoff-35, commit 4fe2c0f) in every recorded figure, and the
record check passes against them. ``make signoff`` exits non-zero, since the
own check grt_overflow fails on the pending item; every other own check
passes.

Timing by mode and corner, from the sign-off's reports, worst slack in ps:

==========  ======  ============  ===========  ============  ===========
Level       Mode    Setup at SS   Hold at SS   Setup at FF   Hold at FF
==========  ======  ============  ===========  ============  ===========
thin_tile   func    +31.6         +38.3        +151.6        +14.9
thin_tile   shift   +4,142.7      +38.3        +4,262.7      +14.9
merlot_aoi  func    +37.7         +39.8        +208.6        +13.3
merlot_aoi  shift   +199.2        +39.8        +291.4        +13.3
==========  ======  ============  ===========  ============  ===========

The top's worst setup path at SS runs from the merge's
``g_tile[4].entry_valid[1]`` into tile 4 (+37.7 ps; +47.7 ps in release 1.3
from the port ``s_axis_tvalid``). Flat across the hierarchy (own check
flat_slack) setup is +31.6 ps in the functional mode at SS, inside the tile,
and hold +13.3 ps at FF in both modes. The feeders' worst paths, flat at SS
(``make feeder-paths``):

==========  ========================  =======================================
Feeder      Release 1.3, worst (ps)   Release 1.4, worst (ps) and start
==========  ========================  =======================================
0           +86.2                     +67.4, row slot ``offset_n[0]``
1           +71.8                     +46.4, ``boundary``
2           +62.9                     +62.8, row slot ``offset_n[14]``
3           +61.5                     +46.1, ``boundary``
4           +88.9                     +52.5, ``boundary``
5           +68.3                     +71.6, ``boundary``
6           +76.1                     +48.6, ``boundary``
7           +66.1                     +56.4, ``boundary``
==========  ========================  =======================================

The worst paths now start mostly at the feeder's ``boundary`` register, which
chooses between the slot's and the feeder's index and terms, and run through
the gating gate, the four gated levels and the four levels above the cut.

==============================  ==================  ==================
Figure, merlot_aoi              Release 1.3         Release 1.4
==============================  ==================  ==================
registers after synthesis       3,094               3,238
cells after synthesis           10,313              11,310
cells after layout              16,774              18,785
cell area                       2,493 um2           2,697 um2
wire length                     127,700 um          144,620 um
slot region (box round the      54% of 2,580 um2    56% of 2,796 um2
1,024 slot flops)
SLVT share of cells             8.9%                8.0%
scan chains of the top          8 x 3,591 or 3,590  8 x 3,609 or 3,608
mutants caught                  29 of 30, control   30 of 30, control
                                18 of 20            18 of 20
RTL coverage, lines and         100% (623 of 623),  100% (626 of 626),
branches                        100% (222 of 222)   100% (224 of 224)
==============================  ==================  ==================

Power
-----

Sign-off's power of the block at full load (TT, sustained run, each tile at
the 3.374 mW of its own run) is 31.14 mW against the goal of 31.4 mW (release
1.3: 33.42 mW). The project's power check reads 32.85 mW at full load against
its bar of 33.1 mW (release 1.3: 35.13 mW) and 3.848 mW idle, 11.7% of the
full load. Idle misses release 1.4's bar of 3.81 mW (2% over release 1.2's
3.74 mW) by 0.04 mW. The idle reports of the two releases differ in the clock
group alone (1.560 mW against 1.491 mW; registers 2.218 mW and logic 0.070 mW
in both). The top's final netlist has 23 more clock buffers on the branches
that run at idle (100 against 77) while those branches reach the same sinks
(284 registers, 37 clock gates and 8 tiles); the gated branches grew from 125
to 140 buffers. The tree builder's balancing of the gated branches, whose
term registers lie spread along the spine, is the likely cause; it was
reasoned, not traced. No attempt to cut it was made in this release, and the
item stands on the pending list (``power_idle``).

The top's own cells at full load by unit (``make top-unit-power``):

==========================================  ============  ============
Unit, mW                                    Release 1.3   Release 1.4
==========================================  ============  ============
reset sync, ingest, configuration           0.341         0.352
row slots (fill, read, other)               0.910         1.108
feeders' group selection                    3.424         0.724
subtree term registers and their logic      none          0.104
selection trees with their terms            3.424         0.828
feeders' other logic                        1.060         1.096
record merge                                0.156         0.155
clock tree above the gates (77 and 100      0.556         0.626
cells)
**top**                                     6.447         4.165
==========================================  ============  ============

The trees with their terms draw 0.83 mW, against 3.42 mW in release 1.3 and
the plan's estimate of 0.6 to 0.9 mW with 0.2 to 0.3 mW more for registered
terms. The fill slot's logic rose from 0.08 to 0.24 mW and its cells from
1,074 to 1,556: in index order its shift chains run between neighbouring
subtree clusters and are buffered. The clock tree row holds the buffers that
run at idle, 23 more than in release 1.3 (section Power).

Static drop
-----------

At 1.25 times peak, both levels added (``make handoff-ir``, scaled by 1.0426
for the hottest tile in the block's run): VDD 0.90% and VSS 1.06% of 0.7 V
(release 1.3: 1.00% and 1.08%; limit 3%). At peak the top alone reads 0.43%
on VDD and 0.55% on VSS in sign-off (limit 1.0%).

Proofs and checks
-----------------

``make formal`` (the landing check's run, every verdict as expected):

==========================================  =======================================
Target                                      Verdict
==========================================  =======================================
``formal-top-equiv-1.3``, against eca7415   proved: 292 registers (3,126 bits)
                                            paired, 483 output bits, 18,063
                                            points, 0 unproven
``formal-top-equiv-1.2``, against 3a7cd31   proved: the same pairing, 13,839
                                            points, 0 unproven
``formal-top-equiv-bad`` (swapped tree)     fails as it must on a feeder's pixels
``formal-top-terms``                        proved: after a reset cycle and across
                                            every step, for the slot and the
                                            feeders
``formal-top-terms-bad`` (terms of          fails as it must, on the feeders only
``select``)
``formal-tree``                             proved over all 256 indices
``formal-tree-bad``, ``-term-bad``,         fail as they must (swapped gated node,
``-survivor``                               a term matching s + 1, tree[1056])
``formal-isolation``                        proved: gated selects zero and nodes
                                            still in 9 of 9 subtrees
``formal-isolation-release`` (release       fails as it must, no subtree still
1.3's tree), ``-bad`` (a term held at 1)    and that subtree alone
``formal-term-bit``                         the drawn term mutant rejected for
                                            each of the 9 subtrees
==========================================  =======================================

The equivalence with the term registers is sound in two parts: the induction
shows that each term register holds the terms of the index register loaded
beside it from the first domain reset cycle on, and the equivalence then runs
on a copy that reads those terms in place of the registers. States before the
first reset cycle are not covered. The trees' kept nets are left out of the
name matching, since a subtree that is not indexed now rests where release
1.3's followed the index; every register and output is still compared.
Verdicts are those of the landing check's ``make formal`` on commit 0ea3109,
whose RTL is the release's.

The restated selection check (``make own-selection``) passes on the
synthesized and the final netlist: in each feeder 536 of 536 node bits are
found, each reading its two children and its level's select pair, 36 gated
selects and 9 registered terms, and every kept net has a load. Its five bad
inputs fail under their rules (``make own-selection-bad``): release 1.2's
netlist (decoded enables), release 1.3's (leaf nodes on the shared index
bit), the tree without kept nets, complement pins on the shared inverted bit
and a kept term without loads.

The bench case offsets, chained after cfgchange in one run, moves every
feeder's offset to values that are not multiples of 8 or 16 groups over eight
frames, back to back, with a configuration written during a frame, and after
a reset in the middle of a row. It passes at RTL and on the netlists
(sign-off's bench and gatesim), and fails on slot terms taken from the old
offset, on slot terms loaded one copy late and on a feeder that keeps its
own terms at a boundary. A slot vector that follows ``frame_offset`` in every
cycle is not caught by any case; the term induction rejects it (run by hand
on that copy).

Mutants and coverage (sign-off's draw in the clean run): 30 of 30 caught with
4 proved equivalent, and 18 of 20 in control logic. The two survivors are
release 1.3's, the feeder's ``pre_done`` set on every boundary and word 7's
gate enable without ``advance``, both settled by their proofs. Lines 626 of
626 and branches 224 of 224 are covered (``runs/mutants.rst``).

Tile and hand-off
-----------------

.. image:: release_1_4_merlot_aoi.png
   :width: 480
   :alt: routed top level of release 1.4 with its eight tiles


``make tile-compare`` against release 1.3's clean build passes: netlist and
DEF equal byte for byte, GDS equal on 34 layers by XOR. ``make handoff``
builds release 1.4's views from the two sign-off runs (record of commit
80ec5c5, both verdicts PASS), and ``make handoff-sdc-check`` passes with all
8 sessions within 1.0 ps of the sign-off.

A first clean run of commit 0ea3109 (signoff-36 and signoff-37, both PASS
with the same figures) stopped its own checks after the first half, and ran
``make handoff`` at 4 threads against ``make signoff``'s 8. The flow's stamps
hold the thread count, so the hand-off laid both levels out again and refused
the new GDS that no sign-off run had read. Commit 80ec5c5 runs every own check
whatever the one before gives, and the run above keeps 8 threads throughout.

Not run or open
---------------

- The first global route overflows by 20 tracks, and the block idle misses
  its bar by 0.04 mW; both stand on the pending list.
- No attempt was made on the idle. Its cause in the clock tree is reasoned
  from the buffer counts, not traced.
- The choice between the forms rests on one trial placement each, and the
  feeders' paths moved by 20 to 40 ps between placements of one netlist.
- The first round of trials used tile views from the flow's extraction and
  is kept only as a record of that scatter.
- The idle of the chosen form was measured on the trial layout power-12
  only, which had more SLVT cells than the final layout.
