Release 1.7.1
=============

Release 1.7.1 holds each relay's ``rec_ready`` low while the domain reset
is asserted (``rec_ready = ~&entry_valid & rst_n`` in ``record_column``). It
is a metal-only ECO on release 1.7's routed and filled top. The RTL change is
``eco/rtl.patch``, which make applies to a copy of the sources under
``build/eco/src``, and the tile is release 1.7's.

Release 1.7.1 is commit 61e1666. Its clean run (runs signoff-49 to
signoff-51) builds release 1.7 again, equal to commit 4c2027e's, and goes on
from it: ``make signoff`` goes on from release 1.7 to ``make signoff-eco``,
which synthesizes the patched RTL, makes the ECO's layout, signs off the
configuration ``merlot_aoi_eco`` and runs every own check on the ECO's
hierarchy (release 1.7's tile with the ECO's top). ``make handoff`` gives
release 1.7.1's views from the ECO's database.

The ECO signs off: ``SIGNOFF PASS merlot_aoi_eco: 30 passed`` (run
signoff-51, with frozen, equiv and levels among them), ``signoff run
signoff/merlot_aoi_eco.toml --release`` passes, and every own check passes
on the ECO's hierarchy. ``make handoff`` and ``make handoff-sdc-check``
pass after it (8 sessions within 1.0 ps of the sign-off). The top's figures
barely move: setup at SS +34.1 ps,
hold at FF +12.4 ps, the block's power 31.094 mW (release 1.7: +34.1 ps,
+12.4 ps, 31.094 mW). The new paths keep +100.2 ps flat at SS, and every
tile's pin keeps at least 1.4 ps of the tile's 200 ps budget.

The first ECO, on commit 4c2027e (run signoff-48), put an AND2 into every
tile's path. It signed off, but against the tile's budget its path into
tile 5 missed by 4.2 ps and the one into tile 6 kept 5.9 ps. Release 1.7.1
mends those two paths on other spares (section Mending two paths).

The ECO
-------

The stage runs after release 1.7's routed and filled database
(``6_1_fill.odb``), outside the flow's repair stage (``eco/layout.mk``,
``eco/ready_reset.tcl``). For each tile it takes the AND2 spare nearest the
tile's ``rec_ready`` pin, cuts its inputs from the group's tie, and connects
the ready term and the nearest true copy of the domain reset, which is the
column's band buffer's net (run record Release 1.7). Its output drives the
tile's pin. The ready term keeps its other loads. The tiles named in
``ECO_MEND_TILES`` (5 and 6) take an OAI21 and an inverter instead (section
Mending two paths).

=====  ================  ==============  ============  ===============  =================
Tile   Spares            From the pin    Term's other  Reset net        Reset net to the
                         (um)            loads                          gate's input (um)
=====  ================  ==============  ============  ===============  =================
0      spare_g16_and2    12.83           1             reset_band_0     8.16
1      spare_g19_and2    8.62            1             reset_band_1     14.53
2      spare_g22_and2    4.03            2             reset_band_2     8.92
3      spare_g25_and2    8.84            2             reset_band_3     14.59
4      spare_g02_and2    4.58            2             reset_band_0     8.00
5      spare_g06_oai21,  18.12           1             reset_band_1     9.04
       spare_g06_inv_a
6      spare_g09_oai21,  14.23           2             reset_band_2     8.11
       spare_g09_inv_a
7      spare_g12_and2    9.32            2             reset_band_3     5.03
=====  ================  ==============  ============  ===============  =================

Every other tile found an AND2, so no NAND2 and inverter pair was needed.
The reset net is named by its driver, the column's band buffer (its net is
``reset_band_net_<column>``). The last column is the distance from the
gate's reset input to the nearest wire or pin of that net in release 1.7.
The first ECO had put ``spare_g05_and2`` (8.30 um from the pin, 24.56 um
from the reset net) into tile 5's path and ``spare_g08_and2`` (12.52 um,
12.43 um) into tile 6's.

No cell was added, moved, resized or removed, fill included. The changed
nets are 36: the ten new nets (``eco_rec_ready_0`` to ``_7`` into the tiles'
pins, and ``eco_rec_ready_n_5`` and ``_6`` from the OAI21s to their
inverters); the eight ready terms and the ten spares' tie nets (eight
tie-low, two tie-high), which lost a pin and are routed again; and the four
band buffers' nets and the four inputs of the two mended terms' OR2s, which
gain the spares' inputs.

The changed nets alone are routed in a scratch session from the patched
DEF, with every other net held as a special net, and their wiring is
spliced into the patched DEF (``eco/route_nets.tcl``,
``eco/splice_nets.py``). The stock finish then writes the GDS and the final
DEF, which must equal the spliced DEF. Outside the changed nets the final
DEF must equal release 1.7's (``eco/def_difference.py``, which fails on a
copy with one cell moved, ``make eco-same-bad``), and the router's own check
may find no more violations than in release 1.7 (``make eco-drc``, which
fails on a copy with a short, ``make eco-drc-bad``).

Wiring by layer against release 1.7 (``make eco-layers``):

=====  ========  ========  =======  =====
Layer  Release   ECO       Removed  Added
       1.7
=====  ========  ========  =======  =====
M1     65,738    65,749    66       77
V1     65,632    65,643    66       77
M2     228,124   228,129   359      364
V2     80,913    80,931    123      141
M3     168,787   168,994   250      457
V3     25,061    25,174    18       131
M4     56,339    56,703    52       416
V4     11,313    11,415    11       113
M5     27,755    27,957    36       238
V5     4,633     4,650     6        23
M6     12,624    12,666    10       52
V6     5,187     5,197     0        10
M7     9,799     9,814     0        15
V7     3,844     3,844     0        0
M8     4,680     4,680     0        0
V8     792       792       0        0
M9     828       828       0        0
=====  ========  ========  =======  =====

Shapes are wire segments and vias of signal nets in the DEF.

M6 loses the branches of ready terms that reached their pins through it,
and M7 gains 15 shapes of the new routes. The kept layers in ``[frozen]`` are
therefore V7, M8, V8 and M9, the upper layers that the route leaves
unchanged. A route held below M7 (``ECO_TOP_LAYER``) might have left M7
unchanged too. That was not tried on the release's layout.

.. image:: release_1_7_1_eco.png
   :width: 600
   :alt: the ECO's changed nets and the spares that it used, on the top of release 1.7

Frozen
------

The configuration ``signoff/merlot_aoi_eco.toml`` includes the same locked
limits as the top's, with ``files.synth`` the synthesis of the patched RTL.
Its ``[frozen]`` table starts at release 1.7's final DEF and keeps
base_layers, placement, pins, pin order, outline, ports and clock tree, with
the layers V7, M8, V8 and M9, and its goals bar any added, removed, resized
or moved cell. From the run:

::

    PASS  frozen       11 of 11 items passed, 61 s
    base_layers 0 changes, placement 0 changes, pins 0 changes, pin_order 0 changes,
    outline 0 changes, ports 0 changes, clock_tree 0 changes,
    layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 36

Equivalence proves every output, all 3,276 registers' next states, clocks
and resets, and the tiles' 408 inputs equal to the patched RTL's synthesis.

Timing of the new paths
-----------------------

The new paths run from the domain reset's register through the trunk and
the band buffer to the AND (or the OAI21), and from the ready term through
the AND (or from the term's OR2 inputs through the OAI21 and its inverter),
into the tile through ``rec_ready``. Worst slack through the tiles' ``rec_ready``
pins, flat on the sign-off runs' netlists and parasitics (``make
boundary-paths`` of release 1.7 and ``make eco-boundary-paths``), in ps:

=====  ======  =====================  ==================
Mode   Corner  Setup, release 1.7 /   Hold, release 1.7 /
               release 1.7.1          release 1.7.1
=====  ======  =====================  ==================
func   SS      +133.0 / +100.2        +122.7 / +148.5
func   FF      +471.4 / +453.4        +56.1 / +68.8
shift  SS      +4,244.1 / +4,211.3    +122.7 / +148.5
shift  FF      +4,582.5 / +4,564.5    +56.1 / +68.8
=====  ======  =====================  ==================

Every other group of pins moves by 0.3 ps or less. Against the tile's
budget, the arrival at each pin counted from the mean clock arrival at the
tile's registers (``make reset-arrival`` on the ECO's runs, whose columns
flat_now and budget_now read the ECO's own paths), at SS in the functional
mode, in ps:

=====  ============  ==========  =====================
Tile   Flat setup    Arrival     Slack against the
                     after the   200 ps budget
                     tile clock
=====  ============  ==========  =====================
0      +121.6        185.2       +14.9
1      +120.2        177.7       +22.3
2      +100.2        198.6       +1.4
3      +120.3        176.9       +23.1
4      +132.1        166.8       +33.3
5      +111.5        185.3       +14.7
6      +113.7        183.1       +16.9
7      +124.6        172.2       +27.8
=====  ============  ==========  =====================

The pins now see the gates' outputs 539.2 to 566.5 ps after the clock
edge. Through the ANDs that is 32.5 to 51.7 ps later than the ready terms
reached the pins in release 1.7: the AND's delay with the detour of the
ready term and of the reset to the spare, 4.0 to 12.8 um from the pin.
Through the mended gates it is 26.8 ps later at tile 5 (526.2 to 553.0 ps)
and 39.7 ps at tile 6 (511.4 to 551.1 ps). Flat, which is how sign-off
times the hierarchy, every new path meets setup with at least +100.2 ps and
hold with +68.8 ps at FF. Against the tile's budget, which the tile's own
sign-off assumes for ``rec_ready``, every pin keeps at least 1.4 ps (tile
2, whose ready term reached its pin 160.7 ps after the tile's clock in
release 1.7 already).

Mending two paths
-----------------

On the first ECO (commit 4c2027e, run signoff-48; the same table from
``make reset-arrival`` on its runs) the path into tile 5 missed the budget
by 4.2 ps (arrival 204.3 ps, flat +93.0 ps) and the one into tile 6 kept
5.9 ps. Tile 5's path read, at SS in the functional mode: the register's
output buffer at 490.0 ps, the term's OR2 at 528.0 ps, the AND2 at 571.5
ps, the pin at 572.0 ps. The AND stood 8.30 um from the pin, nearest to it,
but 23.7 um from the OR2 and 24.56 um from the reset net, so the term's
wire doubled back.

The mend leaves the OR2 out of the pin's path. With the term's OR2 reading
``a`` and ``b``, the spare OAI21 computes ``~((a | b) & reset)`` and an
inverter of the same group gives ``rec_ready``; the OR2 keeps its other
loads. The script takes, for each tile in ``ECO_MEND_TILES``, the group
with a free OAI21 and inverter whose OAI21 lies nearest along the way from
the OR2 to the pin, and fails where the term's driver is not an OR2. Tile
5's gates in group 6 lie on that way (25.36 um from the OR2 to the pin
through them, 25.4 um direct) and 9.04 um from the reset net, and the pin
sees them at 553.0 ps, 19.0 ps before the AND's 572.0 ps.

Trials on release 1.7's routed top, timed flat with the flow's own
extraction of the ECO's top and the sign-off run's tile parasitics (a
quick reading, 1.7 ps below sign-off's on tile 2's unchanged path), in ps
of flat setup through each pin:

=====================  ======  ======  ======  ======  ====================================
Mended tiles           Run     Tile 2  Tile 5  Tile 6  Result
=====================  ======  ======  ======  ======  ====================================
none (first ECO)       signoff +100.0  +93.0   +101.4  sign-off's parasitics
                       -48
5                      t18-1   +98.3   +108.9  +101.7  tile 6 as on the first ECO
2, 5, 6                t18-2   +96.3   +109.2  +112.4  tile 2 lost 2.0 ps
5, 6                   t18-3   +100.2  +111.5  +113.7  sign-off's parasitics; kept
=====================  ======  ======  ======  ======  ====================================

Trial t18-3 is the kept set signed off on release 1.7's build of commit
4c2027e, before the clean run of 61e1666, which gave the same figures
(signoff-51).

Tiles 2 and 6 have OR2s that read register outputs directly (SDFHx1, a
weak driver). Tile 2's OAI21 would stand beside the pin, about 18 um from
the register ``g_column[2]...g_tile[0].entry_valid[0]``, whose output
already had four loads, and that wire slowed the output by more than the
OR2's delay that the mend saves (140 ps from clock to output at SS in
t18-2). Tile 6's OAI21 stands about 10 um from its registers, and the mend
gains 10.7 ps there. Tile 2 keeps its AND and the 1.4 ps of the budget
that its ready term leaves.

Proof
-----

The merge proof gains the property ``ready_in_reset``: ``rec_ready`` of every
tile is low in every cycle in which the merge's ``rst_n`` is low. ``make
formal-merge-eco`` proves it on the patched copy with every earlier property
of the merge, and all five covers are reached. ``make formal-merge-eco-bad``
runs it on release 1.7's RTL, where it fails in the base case at step 0 on
the new property alone, for all eight tiles, and the target passes only when
it fails that way. Like the rest of the merge proof it holds ``scan_en``
low, so shift mode is not proved. With sign-off's equivalence of the ECO's
netlist to the patched RTL (check equiv, 6 of 6 items), this covers the
netlist.

The bench runs unchanged on the patched RTL and on the ECO's netlists (sign-
off's bench and gatesim), and CI runs the ECO configuration's function
checks (lock, design, bench, mutants, coverage) on the patched copy. The
mutants drawn on the patched RTL leave the same four survivors as release
1.7's draw, each settled by its proof (run record Mutants).

Not run or not met
------------------

- Against the tile's 200 ps budget for ``rec_ready``, tile 2's path keeps
  1.4 ps, as its ready term left 39.2 ps of it in release 1.7 before the
  AND. Its mend on group 22's OAI21, beside the pin, lost 2 ps. An OAI21
  of a group nearer the register, with the inverter driving the long wire
  to the pin, was not tried, and neither was any other form.
- The mends' trials were timed with the flow's own extraction of the ECO's
  top; only the kept set (tiles 5 and 6) was timed by a sign-off run.
- The route was not held below M7, so M7 counts among the changed layers.
- The NAND2 and inverter pair that the script takes where no AND2 is near
  was run only on a development copy of release 1.6 with groups added to it,
  not on release 1.7, where every tile found an AND2.
- The script stops where a mended tile's ready term is not driven by an
  OR2. Every term of release 1.7 is, so that stop was never run.
- The merge proof holds ``scan_en`` low, so shift mode is not proved.
