Release 1.7.1
=============

Release 1.7.1 holds each relay's ``rec_ready`` low while the domain reset
is asserted (``rec_ready = ~&entry_valid & rst_n`` in ``record_column``). It
is a metal-only ECO on release 1.7's routed and filled top. The RTL change is
``eco/rtl.patch``, which make applies to a copy of the sources under
``build/eco/src``, and the tile is release 1.7's.

Release 1.7.1 was built by the same clean run as release 1.7 (commit
4c2027e): ``make signoff`` goes on from release 1.7 to ``make signoff-eco``,
which synthesizes the patched RTL, makes the ECO's layout, signs off the
configuration ``merlot_aoi_eco`` and runs every own check on the ECO's
hierarchy (release 1.7's tile with the ECO's top). ``make handoff`` gives
release 1.7.1's views from the ECO's database.

The ECO signs off: ``SIGNOFF PASS merlot_aoi_eco: 30 passed`` (run
signoff-48, with frozen, equiv and levels among them), ``signoff run
signoff/merlot_aoi_eco.toml --release`` passes (31 passed), and every own check passes
on the ECO's hierarchy. The top's figures barely move: setup at SS +34.1 ps,
hold at FF +12.4 ps, the block's power 31.095 mW (release 1.7: +34.1 ps,
+12.4 ps, 31.094 mW). The new paths keep +93.0 ps flat at SS, but against
the tile's 200 ps budget the path into tile 5 misses by 4.2 ps, which is
listed below.

The ECO
-------

The stage runs after release 1.7's routed and filled database
(``6_1_fill.odb``), outside the flow's repair stage (``eco/layout.mk``,
``eco/ready_reset.tcl``). For each tile it takes the AND2 spare nearest the
tile's ``rec_ready`` pin, cuts its inputs from the group's tie, and connects
the ready term and the nearest true copy of the domain reset, which is the
column's band buffer's net (run record Release 1.7). Its output drives the
tile's pin. The ready term keeps its other loads.

=====  ===============  ==============  ============  ===============  =================
Tile   Spare            From the pin    Term's other  Reset net        Reset net to the
                        (um)            loads                          AND's input (um)
=====  ===============  ==============  ============  ===============  =================
0      spare_g16_and2   12.83           1             reset_band_0     8.16
1      spare_g19_and2   8.62            1             reset_band_1     14.53
2      spare_g22_and2   4.03            2             reset_band_2     8.92
3      spare_g25_and2   8.84            2             reset_band_3     14.59
4      spare_g02_and2   4.58            2             reset_band_0     8.00
5      spare_g05_and2   8.30            1             reset_band_1     24.56
6      spare_g08_and2   12.52           2             reset_band_2     12.43
7      spare_g12_and2   9.32            2             reset_band_3     5.03
=====  ===============  ==============  ============  ===============  =================

Every tile found an AND2, so no NAND2 and inverter pair was needed. The
reset net is named by its driver, the column's band buffer (its net is
``reset_band_net_<column>``). The last column is the distance from the
AND's reset input to the nearest wire or pin of that net in release 1.7.

No cell was added, moved, resized or removed, fill included. The changed
nets are 28: the eight new nets from the ANDs to the tiles' pins
(``eco_rec_ready_0`` to ``_7``), the eight ready terms and the eight spares'
tie-low nets, which lost a pin and are routed again, and the four band
buffers' nets, which gain the ANDs' inputs.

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
M1     65,738    65,744    63       69
V1     65,632    65,638    63       69
M2     228,124   228,105   356      337
V2     80,913    80,921    124      132
M3     168,787   168,950   254      417
V3     25,061    25,158    19       116
M4     56,339    56,667    50       378
V4     11,313    11,410    10       107
M5     27,755    27,929    35       209
V5     4,633     4,642     6        15
M6     12,624    12,648    10       34
V6     5,187     5,193     0        6
M7     9,799     9,808     0        9
V7     3,844     3,844     0        0
M8     4,680     4,680     0        0
V8     792       792       0        0
M9     828       828       0        0
=====  ========  ========  =======  =====

Shapes are wire segments and vias of signal nets in the DEF.

M6 loses the branches of ready terms that reached their pins through it,
and M7 gains 9 shapes of the new routes. The kept layers in ``[frozen]`` are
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

    PASS  frozen       11 of 11 items passed, 43 s
    base_layers 0 changes, placement 0 changes, pins 0 changes, pin_order 0 changes,
    outline 0 changes, ports 0 changes, clock_tree 0 changes,
    layer/V7 0 changes, layer/M8 0 changes, layer/V8 0 changes, layer/M9 0 changes
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 28

Equivalence proves every output, all 3,276 registers' next states, clocks
and resets, and the tiles' 408 inputs equal to the patched RTL's synthesis.

Timing of the new paths
-----------------------

The new paths run from the domain reset's register through the trunk and
the band buffer to the AND, and from the ready term through the AND, into
the tile through ``rec_ready``. Worst slack through the tiles' ``rec_ready``
pins, flat on the sign-off runs' netlists and parasitics (``make
boundary-paths`` of release 1.7 and ``make eco-boundary-paths``), in ps:

=====  ======  =====================  ==================
Mode   Corner  Setup, release 1.7 /   Hold, release 1.7 /
               release 1.7.1          release 1.7.1
=====  ======  =====================  ==================
func   SS      +133.0 / +93.0         +122.7 / +148.5
func   FF      +471.4 / +450.5        +56.1 / +68.8
shift  SS      +4,244.1 / +4,204.1    +122.7 / +148.5
shift  FF      +4,582.5 / +4,561.6    +56.1 / +68.8
=====  ======  =====================  ==================

Every other group of pins moves by 0.9 ps or less. Against the tile's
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
1      +116.2        181.6       +18.4
2      +100.0        198.6       +1.4
3      +120.3        176.9       +23.1
4      +132.0        166.8       +33.2
5      +93.0         204.3       -4.2
6      +101.4        194.1       +5.9
7      +124.7        172.1       +27.9
=====  ============  ==========  =====================

The domain reset leaves the band buffers 492.8 to 498.8 ps after the clock
edge, and the pins now see the ANDs' outputs 539.2 to 572.0 ps after it,
32.5 to 52.3 ps later than the ready terms reached them in release 1.7 (tile
5 from 526.2 to 572.0 ps). That is the AND's delay with the detour of the
ready term and of the reset to the spare, 4.0 to 12.8 um from the pin. Flat, which is how sign-off times the hierarchy, every new path
meets setup with more than +93 ps and hold with +68.8 ps at FF. Against the
tile's budget, which the tile's own sign-off assumes for ``rec_ready``,
tile 5's pin misses by 4.2 ps and tiles 2 and 6 keep 1.4 and 5.9 ps. The
estimate on release 1.7 with 20 ps for the AND had read 21.5, 19.2 and
36.6 ps. No other spare was tried to mend tile 5's path.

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

- Against the tile's 200 ps budget for ``rec_ready``, tile 5's new path
  misses by 4.2 ps, and tiles 2 and 6 keep 1.4 and 5.9 ps. Flat, every new
  path keeps at least +93.0 ps. No other spare was tried for tile 5.
- The route was not held below M7, so M7 counts among the changed layers.
- The NAND2 and inverter pair that the script takes where no AND2 is near
  was run only on a development copy of release 1.6 with groups added to it,
  not on release 1.7, where every tile found an AND2.
- The merge proof holds ``scan_en`` low, so shift mode is not proved.
