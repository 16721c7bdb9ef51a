Release 1.0
===========

Release 1.0 is commit 9b993ac. It was built from a clean checkout with an
empty build folder and ``THREADS=8``, in this order: ``make signoff`` (with
``SIGNOFF_ARGS=--record``), ``signoff run --release`` at both levels, ``make
handoff`` and ``make handoff-sdc-check``. Everything passed. The whole
sequence took 68 minutes, ``make signoff`` 46 of them. The only file changed in
the checkout by the runs is ``runs/signoff.csv``, which ``--record`` rewrote
with the figures below and which was then committed.

Sign-off
--------

From ``make signoff`` (runs signoff-15 and signoff-16)::

    SIGNOFF PASS thin_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlot_aoi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

From the release runs, ``signoff run signoff/<level>.toml --release``::

    SIGNOFF PASS thin_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS merlot_aoi: 30 passed; not applicable: frozen, antenna, rebuilt, faults

=========================  ===============  ===============
Figure                     thin_tile        merlot_aoi
=========================  ===============  ===============
setup slack, SS            +42.5 ps         +50.0 ps
hold slack, FF             +17.4 ps         +13.1 ps
clock skew                 9.7 ps           27.5 ps
power (sign-off, TT)       7.07 mW          59.9 mW
static drop at peak        0.46%            0.81%
cells at synthesis         8,553            8,353
die area                   2,781.3 um2      33,240.9 um2
=========================  ===============  ===============

Own checks
----------

From ``make signoff``, on the sign-off runs' databases::

    PASS scan_shift: thin_tile ok: 4 chains of 800, 800, 800, 800; merlot_aoi ok: 8 chains of 3587, 3587, 3587, 3586, 3587, 3587, 3587, 3586
    PASS xstate: no unknown control output after reset (thin_tile rtl ok, merlot_aoi rtl ok, thin_tile netlist ok, merlot_aoi netlist ok)
    PASS slvt_share: thin_tile 0.2% (25 of 10350 cells), merlot_aoi 8.1% (1228 of 15110 cells, 8 blocks apart); limit 32%
    PASS flat_slack: setup func SS wns 43.6 tns 0.0 ps, setup shift SS wns 326.3 tns 0.0 ps, hold func FF wns 13.1 tns 0.0 ps, hold shift FF wns 13.1 tns 0.0 ps
    PASS flat_skew: func SS across 42.8 ps, worst tile g_strip[0].u_tile 7.9 ps, func FF across 45.4 ps, worst tile g_strip[0].u_tile 12.2 ps
    PASS view_correlation: every class within 5 ps of flat timing on the optimistic side, both modes, SS and FF
    PASS line_toggles: 0.402 a cycle over 11424 line registers in 1905 cycles (at least 0.3)
    PASS power_ratio: idle 3.898 mW / workload 60.992 mW = 6.4% (at most 15%)
    PASS ir_maps: tile + top, VDD 3.08 + 5.21 = 8.29 mV, VSS 3.23 + 5.64 = 8.87 mV (at most 15.12 mV, 2.4% of 0.63 V)

``make clock-skew`` read all 28,694 registers of both levels within 27.5 ps
at SS (313.1 to 340.6 ps) and 29.1 ps at FF (169.8 to 199.0 ps).

From ``make handoff`` and ``make handoff-sdc-check``::

    VDD both levels: 3.96 + 6.71 = 10.67 mV, 1.52% (at most 3%)
    VSS both levels: 4.16 + 7.26 = 11.42 mV, 1.63% (at most 3%)
    PASS ir_handoff
    merlot_aoi: PASS power_ratio: idle 3.925 mW / workload 61.031 mW = 6.4% (at most 15%)
    thin_tile: PASS power_ratio: idle 0.379 mW / workload 7.084 mW = 5.3% (at most 15%)
    PASS handoff_sdc: 8 sessions within 1.0 ps of the sign-off

The power ratio of the own check (3.898 / 60.992 mW) and that of the hand-off
report (3.925 / 61.031 mW) come from the same activity and differ by under 1%.
The two sessions were not compared further.

Hand-off
--------

``make handoff`` wrote ``build/handoff/`` and its ``record.txt``, which names
the check behind each file (read by a sign-off run, made from the layout that
a run read, or made by a hand-off target):

=====================  ====================================================
Folder                 Files
=====================  ====================================================
``gds/``               ``thin_tile.gds``, ``merlot_aoi.gds``
``lef/``               ``thin_tile.lef``, ``merlot_aoi.lef``
``lib/``               ``thin_tile_SS.lib``, ``_TT.lib``, ``_FF.lib``, and
                       the same for ``merlot_aoi``
``netlist/``           ``thin_tile.v``, ``merlot_aoi.v``
``spef/``              ``thin_tile_SS.spef``, ``_TT.spef``, ``_FF.spef``,
                       and the same for ``merlot_aoi``
``sdc/``               ``thin_tile_func.sdc``, ``thin_tile_shift.sdc``,
                       ``merlot_aoi_func.sdc``, ``merlot_aoi_shift.sdc``
``ir/``                VDD and VSS maps (CSV and PNG) of both levels at
                       1.25 times peak, ``summary.txt``
``power/``             full-load and idle reports of both levels,
                       ``ratio.txt``
=====================  ====================================================

Every file's status in ``record.txt`` is ``ok``. The record names the commit as
9b993ac "with local changes", which is ``runs/signoff.csv`` as rewritten by
``--record``.

Open
----

One item stands in ``signoff/pending``, the project's own: the top reaches
detailed routing with 30 tracks of global-route overflow, which the detailed
router clears (run record Top congestion). One mutant of the tile's draw
survives without a test or proof (run record Mutants). Both are listed in the
README.

An earlier clean run of commit 5e7a653 (signoff-13 and signoff-14) gave the
same verdicts and figures. A ``make handoff`` started afterwards in that
checkout with ``THREADS=4`` rebuilt both levels, because the flow's stage
records hold the thread count, and wrote a tile GDS whose bytes differ from the
one that sign-off had read. That hand-off was stopped and not used, and the
whole sequence was run again on commit 9b993ac with one thread count
throughout.
