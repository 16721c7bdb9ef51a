Release 1.1
===========

Release 1.1 is commit e2e3a6a. It adds the frame's pass count to bits 39:36 of
the tile's end-of-frame record as a functional ECO on release 1.0's routed
tile (run record End-of-frame pass count ECO). It was built from a clean
checkout of commit 0c01dab with an empty build folder and ``THREADS=8``, in
this order: ``make signoff``, which builds and signs off release 1.0 and then
the ECO, and ``signoff run --release`` on both ECO configurations. The first
``make handoff`` failed (below), and after its fix the checkout was brought to
e2e3a6a, which changes only the hand-off's IR script and ``tools/README.rst``
against 0c01dab, and ``make handoff`` and ``make handoff-sdc-check`` ran in the
same build folder. Everything then passed. ``make signoff`` took 98 minutes.
CI's ``.ci/run`` on a clean clone of 0c01dab, run beside it, passed in 12
minutes (14 passed, 0 failed).

Sign-off
--------

From ``make signoff`` (runs signoff-19 to signoff-22)::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS thin_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi_eco: 31 passed; not applicable: antenna, rebuilt, faults

From the release runs, ``signoff run signoff/<configuration>.toml --release``::

    SIGNOFF PASS thin_tile_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi_eco: 31 passed; not applicable: antenna, rebuilt, faults

The runs of release 1.0's configurations repeat signoff-15 and signoff-16 in
every figure below.

=========================  ===========  ===========  ===============  ===============
Figure                     thin_tile    merlot_aoi   thin_tile_eco    merlot_aoi_eco
=========================  ===========  ===========  ===============  ===============
setup slack, SS            +42.5 ps     +50.0 ps     +37.0 ps         +50.0 ps
hold slack, FF             +17.4 ps     +13.1 ps     +17.4 ps         +13.1 ps
clock skew                 9.7 ps       27.5 ps      9.8 ps           27.5 ps
power (sign-off, TT)       7.07 mW      59.9 mW      7.07 mW          59.9 mW
static drop at peak        0.46%        0.81%        0.46%            0.81%
cells added, removed,      (no start)   (no start)   101, 0, 0, 0     0, 0, 0
resized, moved
nets routed again                                    186
mutants caught             29 of 30     all          29 of 30         all
=========================  ===========  ===========  ===============  ===============

The ECO's goals (cells added at most 101, removed, resized and moved 0, nets
routed again at most 190 at the tile; nothing added, removed or resized at the
top) all pass, and so do the [frozen] checks (tile: ports, pins, pin order,
outline, placement and clock tree unchanged; top: ports, netlist and clock
tree unchanged, with ``make eco-top`` holding its DEF and netlist byte-equal
to release 1.0's).

Own checks
----------

From ``make signoff``, on release 1.0's sign-off runs::

    PASS scan_shift: thin_tile ok: 4 chains of 800, 800, 800, 800; merlot_aoi ok: 8 chains of 3587, 3587, 3587, 3586, 3587, 3587, 3587, 3586 (294 s)
    PASS xstate: no unknown control output after reset (thin_tile rtl ok, merlot_aoi rtl ok, thin_tile netlist ok, merlot_aoi netlist ok)
    PASS slvt_share: thin_tile 0.2% (25 of 10350 cells), merlot_aoi 8.1% (1228 of 15110 cells, 8 blocks apart); limit 32%
    PASS flat_slack: setup func SS wns 43.6 tns 0.0 ps, setup shift SS wns 326.3 tns 0.0 ps, hold func FF wns 13.1 tns 0.0 ps, hold shift FF wns 13.1 tns 0.0 ps
    PASS flat_skew: func SS across 28.4 ps, worst tile g_strip[1].u_tile 8.0 ps, func FF across 32.2 ps, worst tile g_strip[2].u_tile 12.1 ps
    PASS view_correlation: every class within 5 ps of flat timing on the optimistic side, both modes, SS and FF
    PASS line_toggles: 0.402 a cycle over 11424 line registers in 1905 cycles (at least 0.3)
    PASS power_ratio: idle 3.925 mW / workload 61.031 mW = 6.4% (at most 15%)
    PASS ir_maps: tile + top, VDD 3.08 + 5.21 = 8.29 mV, VSS 3.23 + 5.64 = 8.87 mV (at most 15.12 mV, 2.4% of 0.63 V)

and on the ECO's, with the patched RTL and bench::

    FRAME ORDER PASS
    PASS scan_shift: thin_tile ok: 4 chains of 800, 800, 800, 800; merlot_aoi ok: 8 chains of 3587, 3587, 3587, 3586, 3587, 3587, 3587, 3586 (303 s)
    PASS xstate: no unknown control output after reset (thin_tile rtl ok, merlot_aoi rtl ok, thin_tile netlist ok, merlot_aoi netlist ok)
    PASS slvt_share: thin_tile 0.2% (25 of 10451 cells), merlot_aoi 8.1% (1228 of 15110 cells, 8 blocks apart); limit 32%
    PASS flat_slack: setup func SS wns 37.0 tns 0.0 ps, setup shift SS wns 326.3 tns 0.0 ps, hold func FF wns 13.1 tns 0.0 ps, hold shift FF wns 13.1 tns 0.0 ps
    PASS flat_skew: func SS across 28.4 ps, worst tile g_strip[1].u_tile 8.0 ps, func FF across 32.1 ps, worst tile g_strip[3].u_tile 12.2 ps
    PASS view_correlation: every class within 5 ps of flat timing on the optimistic side, both modes, SS and FF
    PASS line_toggles: 0.402 a cycle over 11424 line registers in 1905 cycles (at least 0.3)
    PASS power_ratio: idle 3.925 mW / workload 61.036 mW = 6.4% (at most 15%)
    PASS ir_maps: tile + top, VDD 3.08 + 5.21 = 8.29 mV, VSS 3.23 + 5.64 = 8.87 mV (at most 15.12 mV, 2.4% of 0.63 V)

The frame order check's two bad inputs were caught in that run::

    bad,short_flush,test=pass_change      CAUGHT  merlot_tb.dut.g_strip[0].u_tile.u_queue.u_frame_order: first row of a frame taken before the end-of-frame record of the frame before it was written
    bad,short_case,test=tile_pass_change  CAUGHT  thin_tile_tb.dut.u_queue.u_frame_order: first row of a frame taken before the end-of-frame record of the frame before it was written

``make eco-own-checks-bad``, run afterwards on the same ECO layouts (the
development build of commit e2e3a6a, whose ECO DEF is byte-equal to the clean
run's), saw every own check fail on its bad input: the broken scan chains, the
RTL without its reset, the tile swapped to SLVT, the 20% faster clock, the
delayed clock pin, the 10% faster views, the idle activity for the workload's
and back, and the deeper drop.

``make clock-skew`` read all 28,694 registers of both levels within 27.5 ps
at SS and 29.1 ps at FF for release 1.0, and within 27.5 ps (313.1 to
340.6 ps) and 29.0 ps (170.0 to 199.0 ps) for release 1.1. The own check
``flat_skew`` now reads the tiles' parasitics again after its second read of
the top's, so its release 1.0 figures here (28.4 and 32.2 ps) differ from
those of release 1.0's run (42.8 and 45.4 ps); the power session has the same
fix (run record Clock skew across the hierarchy).

Hand-off
--------

The first ``make handoff`` at 0c01dab wrote every view but failed in its IR
maps::

    FAIL ir_handoff: /work/final3/build/eco/signoff_runs/thin_tile/report.json is a run of thin_tile_eco, not of thin_tile

The script took a run by its configuration's name. It now takes it by the
design that the run judged (commit e2e3a6a), and the second ``make handoff``
and ``make handoff-sdc-check`` passed::

    hand-off of thin_tile and merlot_aoi, commit e2e3a6a
    VDD both levels: 3.96 + 6.71 = 10.67 mV, 1.52% (at most 3%)
    VSS both levels: 4.16 + 7.27 = 11.42 mV, 1.63% (at most 3%)
    PASS ir_handoff: maps and worst drops in /work/final3/build/handoff/ir
    merlot_aoi: PASS power_ratio: idle 3.925 mW / workload 61.036 mW = 6.4% (at most 15%)
    thin_tile: PASS power_ratio: idle 0.379 mW / workload 7.085 mW = 5.3% (at most 15%)
    PASS handoff_sdc: 8 sessions within 1.0 ps of the sign-off

All 36 files of ``build/handoff/record.txt`` have the status ``ok``: the tile's
views from the ECO's layout and its run signoff-21, and the block's with the
ECO's tile from signoff-22. The hand-off constraints give the ECO's sign-off
slack exactly in every session (tile func SS setup +36.976 ps, FF hold
+17.379 ps; block func SS setup +49.953 ps, FF hold +13.141 ps). The
integration notes (Release 1.1) list the views that differ from release 1.0's.

Open
----

The item in ``signoff/pending`` stays as in release 1.0: the top reaches
detailed routing with 30 tracks of global-route overflow, which the detailed
router clears, and the top's layout is release 1.0's. The tile's stage 3
mutant survives without a test or proof, as in release 1.0. The frame order
check runs on the RTL only, and the new field's bit 3 stuck at 0 has no
killing input under the interface. All are listed in the README.
