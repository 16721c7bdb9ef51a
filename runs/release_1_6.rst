Release 1.6
===========

Release 1.6 splits the top's record merge by tile column, registers the
output handshake behind a skid register, and changes the top's clock script
and the placement of the record groups. The tile, its layout and views, the
outline, the tile placement, the pins, the layer reserves and the power grid
are release 1.5's.

Release 1.6 is commit 334ecf9. It was built from a clean checkout of that
commit with an empty build folder and ``THREADS=8``: ``make signoff``, then
``signoff run signoff/<level>.toml --release`` at both levels, ``make
tile-compare`` against release 1.5's build, ``make handoff`` and ``make
handoff-sdc-check``, ``make top-unit-power``, ``make feeder-paths
slot-region own-selection own-grt-overflow top-crossings`` and ``make
clock-trace boundary-paths unit-picture hold-classes`` (runs signoff-42 and
signoff-43). Later commits change documents and run records only.

Both levels sign off: ``make signoff`` gives ``SIGNOFF PASS`` for
``thin_tile`` and ``merlot_aoi`` (runs signoff-42 and signoff-43), every own
check passes, and it exits 0 with an empty pending list. The top's first
global route has no overflow. The top meets its goals with setup at SS of
+45.6 ps against +30.7 ps and the block's power of 31.01 mW against 31.4 mW,
and the project's power check reads 3.649 mW idle against 3.81 mW and 32.71
mW at full load against 33.1 mW. A second placement of the same netlist,
drawn with global placement's seed (trial merge-11), also routes without
overflow and meets all three (+43.5 ps, 31.18 mW, 3.680 mW). The clean
run's figures repeat those of trial merge-10 in every figure compared.

The merge
---------

Each tile column (tiles ``k`` and ``k + 4``, whose record pins face each
other across the spine) has a record group, ``record_column``, with the two
tiles' relays and waiting slots behind one column clock gate. The column puts
its picked record onto a 42-bit bus, an OR from column 0 east to the output
register. The arbiter at the east end is release 1.0's flat round-robin. It
reads the eight waiting flags and sends each column its tiles' picks and
grants. ``load`` is the skid register's empty state, so ``m_axis_tready``
reaches only the output and skid registers and their gates. The skid adds 46
registers, and the top has 3,276 after synthesis (3,230 in release 1.5).

The first trial layout (merge-1) showed that synthesis had merged the
columns' selects into one tree at the east end, so every waiting record
still crossed the spine on its own: 112 to 170 waiting-record wires at the
busiest cuts. The column's bus is now a kept net (commit d8457da), and the
records cross the slot region as the one bus.

Placement
---------

Each tile's relay, waiting slot and their gates are held in a band along the
spine's edge under the tile's record pins, as wide as the pins (21.2 um), by
query-based regions in the floorplan script. The band's flip-flops fill 70% of
it. The regions are released after global placement, so that repair can use
the bands' free rows. Column 1's group stays at its pins: the overflow it
was feared to cause did not appear at x = 106 to 122 um, and a trial with its
band moved west to end at x = 106 um (merge-2) gave 2 tracks elsewhere.

Trial layouts
-------------

Each trial is a layout of the top made by the flow to the end on release
1.5's tile views, at 4 threads, read by sign-off's power, IR, slack and goals
checks (``--only power,ir,slack,goals``), with the first global route's
overflow (own check grt_overflow) and ``make clock-trace``. Power is the
block's sign-off figure (goal 31.4 mW). Seed 2 is global placement's
``-random_seed 2``.

========  ==============================================  ====  ===========  ========  ======  =======
Trial     Flow                                            Seed  Overflow     Setup SS  Power   Buffers
                                                                (tracks)     (ps)      (mW)    at idle
========  ==============================================  ====  ===========  ========  ======  =======
merge-1   record groups in bands at half density          1     1 (M4)       +40.8     31.094  50
merge-2   merge-1, column 1's band ends at x = 106 um     1     2 (M4, M6)   +71.9     31.375  60
merge-3   merge-1, a delay buffer before each tile's      1     2 (M4, M6)   +59.1     31.125  58
          clock pin
merge-4   merge-3 with the kept bus                       1     1 (M2)       +61.3     31.247  89
merge-5   merge-4                                         2     0            +65.1     31.250  77
merge-6   merge-4, fill slot's clock delayed              1     2 (M6)       +70.5     31.120  90
merge-7   merge-6                                         2     1 (M4)       +67.6     31.116  78
merge-8   merge-6, bands filled to 70%                    1     1 (M2)       +86.3     31.111  74
merge-9   merge-8                                         2     0            +58.6     31.025  80
merge-10  merge-8, bands released after global            1     0            +45.6     31.006  54
          placement (kept)
merge-11  merge-10                                        2     0            +43.5     31.183  94
========  ==============================================  ====  ===========  ========  ======  =======

The project's power check on the kept flow's two placements reads 3.649 and
3.680 mW idle against the bar of 3.81 mW, and 32.71 and 32.89 mW at full load
against 33.1 mW (merge-10, merge-11). Its first run on both was stopped by
hand before the idle run had ended, and it was run again on the same
layouts.

What the trials show:

- With the bus kept, no record wire but the bus crosses the slot region. The
  overflow left is a track here and there, on a ridge just beyond the bands
  of columns 1 and 2 (x = 92.9 um, y = 65.5 um in merge-4; x = 92.9 um,
  y = 68.4 um in merge-8; x = 100.9 um in merge-7; x = 155 um in merge-6).
  The bands kept every other cell out, among them the hold buffers of the
  tiles' ``rec_*`` into the relay entries, which then sat in the rows beyond
  them. Released after global placement, the bands no longer crowd those
  rows, and both placements route without overflow (merge-10, merge-11).
- The relay entries beside the record pins capture ``rec_*`` with little
  wire. At FF the tile drives them about 145 ps after its clock pin and the
  entries are clocked about 120 ps after that pin, behind two gates, and
  before repair the paths held 3 to 12 ps (merge-3's log). Hold repair with
  its 15 ps margin put about 2,000 buffer stages on them in merge-1. A delay
  buffer in front of each tile's clock pin raised those paths to 20 to 30 ps
  and their buffers fell to 357 to 615 chains.
- The row copy from the fill slot to the read slot: on merge-5, the second
  placement of the flow of the time, the fill branch arrived 20 to 27 ps
  ahead of the read branch at FF, and the copy took 272 hold buffers (425 on
  merge-4). The clock script now delays the fill slot's gate until the fill
  flops lag the read flops, as estimated after the tree. The copy's buffers
  fell to 120 and 18 on merge-10 and merge-11, and the block's power on the
  two placements of each flow from 31.25 to 31.12 mW (merge-4 to merge-7).
- Setup no longer sets the floor of the trials: the worst paths run from a
  tile into the read slot's gate and within a feeder, at +43.5 ps or more on
  the kept flow.

Crossings
---------

Horizontal guide wires across cuts of the spine on the first global route,
counted by the origin of each net (a register, a tile pin or the trees'
classes), release 1.5's clean build against the kept flow's two placements:

=======================  ===========  ===========  ===========
Cut, class               Release 1.5  merge-10     merge-11
=======================  ===========  ===========  ===========
x = 107.2 um, all        733          518          548
  records, but the bus   161          32           38
  trees (select,         278          184          205
  partial, slot bit)
  fill slot links        71           66           67
x = 118.0 um, all        716          485          473
  records, but the bus   171          2 or fewer   2 or fewer
  trees                  260          210          201
  fill slot links        61           67           66
=======================  ===========  ===========  ===========

Records here are the nets of the tiles' ``rec_data``, the relay entries and
the waiting slots. In release 1.5 they ran from the western tiles to the
relays at the east end. In release 1.6 they stay inside each group's band,
and the cut at x = 107.2 um, which lies over column 1's band, sees that
group's own wiring. The bus's 42 nets are driven by its OR gates and are
counted among the others. The busiest cuts lost 215 to 245 wires of about
720, against the plan's estimate of 70 to 120. The records account for about
130 to 170 of them. The rest is spread over the trees and the feeders'
fields, whose registers the new placement put elsewhere, so that part of the
gain is the placement's and not the merge's. Other cuts are now the busiest:
568 wires at x = 151.1 um on merge-10 and 573 at x = 159.0 um on merge-11,
where column 2's group lies (``make top-crossings``), against 769 at
x = 107.2 um in release 1.5.

.. image:: release_1_6_congestion_merge10.png
   :width: 600
   :alt: horizontal wires per gcell edge on the first global route of merge-10, no gcell over capacity

.. image:: release_1_6_congestion_merge11.png
   :width: 600
   :alt: horizontal wires per gcell edge on the first global route of merge-11, no gcell over capacity

Hold buffers by class
---------------------

``make hold-classes`` counts the hold buffer chains by the group that
launches and the group that captures, with their power in sign-off's run.
On the second placement of the kept flow (merge-11):

======================  ======================  =======  ========
Launch                  Capture                 Buffers  Power
                                                         (mW)
======================  ======================  =======  ========
tile (``rec_*``)        relay entries           592      0.002
read slot (scan links)  fill slot               335      0.001
port                    logic                   272      0.001
logic                   fill slot               207      0.018
configuration           fill slot               162      0.000
feeders                 fill slot               116      0.017
configuration           row slots' other flops  102      0.000
feeders                 row slots' other flops  82       0.018
fill slot (row copy)    read slot               18       0.004
all                                             2,775    0.081
======================  ======================  =======  ========

Logic is a cell without a unit's name (synthesis names only flip-flops and
gates). The largest class by count is the tiles' ``rec_*`` into the relay
entries. Its cause is the short wire from the pins and the entries' late
clock behind two gates, and the tiles' delay buffers took it from about 2,000
stages to 592. These buffers switch only with records and draw 0.002 mW. The
largest class by power in release 1.5, the row copy (0.06 to 0.11 mW on the
trials of the flow before the fix), is down to 18 buffers and 0.004 mW,
since the fill slot's gate is now delayed after the tree. The paths into the
fill slot take buffers in its place (about 500 stages, 0.035 mW), which
switch once per beat written. On merge-10 the hold buffers draw 0.103 mW and
the row copy keeps 120 of them (0.023 mW), so the fix bounds the copy's
buffers on both placements without removing them. The scan links between the
two slots need buffers in one direction or the other whatever their skew,
since a link has no logic.

Sign-off
--------

From ``make signoff``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS grt_overflow
    PASS power_ratio: idle 3.649 mW / workload 32.707 mW = 11.2% (at most 15%, workload at most 33.1 mW, idle at most 3.81 mW)
    PASS flat_slack: setup func SS wns 31.6 tns 0.0 ps, setup shift SS wns 339.3 tns 0.0 ps, hold func FF wns 11.2 tns 0.0 ps, hold shift FF wns 11.2 tns 0.0 ps

From the release runs, ``signoff run signoff/<level>.toml --release``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The top's goals, from its run::

    bench_pixels_per_cycle 25.6 (at least 25.6)
    die_area_um2 33241 (at most 33241)
    power_mw 31.006 (at most 31.4)
    setup_slack_func_SS_ns 0.045553 (at least 0.0307)

The record check compares the run with the figures that trial merge-10 wrote
with ``--record`` (commit 334ecf9) and passes. That run's own levels check
failed, because it read release 1.5's tile run, made on the RTL before the
merge changed; the clean run signs the tile off on the new RTL.

Timing by mode and corner, from the sign-off's reports, worst slack in ps:

==========  ======  ============  ===========  ============  ===========
Level       Mode    Setup at SS   Hold at SS   Setup at FF   Hold at FF
==========  ======  ============  ===========  ============  ===========
thin_tile   func    +31.6         +38.3        +151.6        +14.9
thin_tile   shift   +4,142.7      +38.3        +4,262.7      +14.9
merlot_aoi  func    +45.6         +26.5        +238.1        +11.2
merlot_aoi  shift   +339.3        +26.5        +368.8        +11.2
==========  ======  ============  ===========  ============  ===========

The top's worst setup path at SS runs from tile 3 into the read slot's gate
through ``strip_ready`` (+45.6 ps). From ``m_axis_tready`` the worst path has
+133.6 ps (trial merge-10, the same layout), where release 1.5's worst path
started (+35.7 ps). Column 0's waiting flag reaches the output register
through the arbiter's pick and the bus with +66.5 ps, the longest of the new
paths, and column 0's record reaches it with +283.7 ps. The feeders' worst
paths, flat at SS, are +60.4 to +82.0 ps (``make feeder-paths``; release
1.5: +74.7 to +93.7 ps). Hold at FF fell from +13.7 to +11.2 ps.

Worst slack through the tiles' pins, flat on the clean run's netlists and
parasitics (``make boundary-paths``), in ps, release 1.5 / release 1.6:

======================  ================  ===============  ===============  =============
Paths, func mode        Setup at SS       Hold at SS       Setup at FF      Hold at FF
======================  ================  ===============  ===============  =============
strip_* into tiles      171.1 / 301.3     120.0 / 103.8    500.8 / 568.5    53.9 / 46.1
strip_ready out         76.4 / 50.5       152.0 / 149.1    442.4 / 422.7    66.7 / 64.6
cfg_* into tiles        489.6 / 545.3     130.3 / 110.4    678.7 / 701.5    53.6 / 47.2
rec_* out               176.3 / 352.6     102.1 / 117.5    526.1 / 605.0    36.7 / 39.0
rec_ready into tiles    83.0 / 120.9      131.4 / 125.3    443.4 / 472.7    62.2 / 57.4
scan into tiles         103.2 / 116.5     62.5 / 45.7      257.6 / 276.7    26.1 / 14.9
scan out                489.9 / 489.8     120.3 / 124.2    689.8 / 693.6    52.9 / 48.6
======================  ================  ===============  ===============  =============

In shift mode the setup figures are those of the 5 ns scan clock and the hold
figures those above but for the scan inputs of the tiles (16.4 ps at FF,
48.7 ps at SS). The delayed tile clocks cost the paths into the tiles 5 to 20
ps of hold and ``strip_ready`` 26 ps of setup at SS, and give the paths out
of the tiles' queues more of both.

========================================  ====================  ====================
Figure, merlot_aoi                        Release 1.5           Release 1.6
========================================  ====================  ====================
registers after synthesis                 3,230                 3,276
cells after synthesis                     11,296                11,698
cells after layout                        18,139                19,152
cell area                                 2,650 um2             2,749 um2
wire length                               142,095 um            127,242 um
SLVT share of cells                       9.6%                  12.0%
scan chains of the top                    8 x 3,608 or 3,607    8 x 3,614 or 3,613
peak horizontal wires across the spine    769 at x = 107.2 um   568 at x = 151.1 um
worst feeder path, flat at SS             +74.7 ps              +60.4 ps
clock skew across the hierarchy, SS, FF   30.0 ps, 28.5 ps      56.9 ps, 35.9 ps
top's clock buffers that run at idle      69                    54
hold buffers, their power                 1,788 (not measured)  2,918, 0.103 mW
========================================  ====================  ====================

The skew across the hierarchy rose with the delay buffers in front of the
tiles' clock pins: the tiles' registers now arrive 23 to 29 ps after the
top's on average at SS (``make clock-skew``), within the limit of 100 ps.

Power
-----

The top's own cells at full load by unit (``make top-unit-power``):

==============================================  ============  ============
Unit, mW                                        Release 1.5   Release 1.6
==============================================  ============  ============
reset sync, ingest, configuration               0.324         0.325
row slots (fill, read, other)                   1.067         1.158
selection trees with their terms                0.853         0.921
feeders' other logic                            1.131         1.038
record merge                                    0.164         0.097
clock tree above the gates (69 and 54 cells)    0.574         0.487
**top**                                         4.114         4.028
==============================================  ============  ============

The record merge's clock pins fell from 0.087 to 0.026 mW, since every
register of a group sits behind its column gate. The fill slot rose from
0.802 to 0.898 mW with the hold buffers of the paths into it.

Static drop
-----------

Sign-off's IR check reads the top at peak at 0.56% on VDD and 0.77% on VSS
(3.94 and 5.40 mV; release 1.5: 0.66% and 0.67%), within the top's 1.0%. At
1.25 times peak, both levels added (``make handoff-ir``, scaled by 1.0426 for
the hottest tile in the block's run):

==========  ======  ======  ==========================
Level       VDD     VSS     Share at 1.25 times peak
==========  ======  ======  ==========================
tile        0.33%   0.34%   1.75%
top         0.73%   1.01%   1.25%
together    1.06%   1.35%   3%
==========  ======  ======  ==========================

The top's worst point on both rails is the clock tree's first-level buffer
``clkbuf_1_0__f_clk`` at x = 91.2 um, y = 75 um.

Proofs and checks
-----------------

- ``make formal`` (commit 7635fc5, full run 10.7 min; CI on 334ecf9): the top
  against releases 1.5 (16,793 points), 1.4, 1.3 and 1.2 with the record
  merge and the tile black boxes, none unproven. The release 1.5 proof pairs
  every register by name, the term registers among them, and needs no
  invariant. The new merge is proved by induction from reset, with every
  input free and the domain reset free to assert in any cycle: each tile's
  records leave in the order taken with their tile number and data, none is
  repeated, made up or held past the 26th cycle of ``m_axis_tready`` high,
  at most five of a tile are in flight, a waiting record sees at most seven
  grants of other tiles, and a stalled output holds. Five covers reach the
  bounds. A skid that never fills and a column that selects by the other
  tile's pick fail on the record check at steps 6 and 4. Shift mode is not
  covered, and record bits 47:42 are shown to leave as zero only.
- Bench at RTL and on the netlists (sign-off's bench and gatesim): 15 of 15
  and 24 of 24, with the exact-7 wait check and the merge's assertion. The
  new case ``merge_stall``, chained behind ``dense``, stalls
  ``m_axis_tready`` in every phase of a backlogged merge and in the first
  cycle after each of its three resets. It fails on a skid that never loads,
  one whose data are never captured, one whose flag survives reset and an
  output register that reloads from the bus after a stall. The existing
  runs with random ready catch the same four copies.
- Mutants and coverage at the top on the new RTL: see run record Mutants,
  section Release 1.6.
- ``make tile-compare`` against release 1.5's build: the netlist and DEF equal
  byte for byte and every layer's XOR of the GDS empty (TILE COMPARE PASS).
- ``make handoff`` and ``make handoff-sdc-check`` pass (8 sessions within
  1.0 ps of the sign-off).

Not run or not judged: the record merge in shift mode in the proofs, the
layout of a third placement, and the crossings of the clean build by origin
(the counts above are those of the trials).

