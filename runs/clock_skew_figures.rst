Clock skew across the hierarchy
===============================

The specification limits the clock skew across the hierarchy to 100 ps
(section Clocks, modes and reset). Release 1.0 gives two figures for it from
the same sign-off runs (signoff-15 for the tile, signoff-16 for the top): the
own check ``flat_skew`` reads 42.8 ps at SS and 45.4 ps at FF, and ``make
clock-skew`` reads 27.5 ps and 29.1 ps. Both time both levels flat in the
functional mode, on the runs' final netlists and SS and FF parasitics, with
the top's functional constraints and the kit's libraries. The own check's
copies of the netlists and parasitics are byte-equal to the runs' files.

What each figure measures
-------------------------

=========================  ==============================  ==============================
Item                       ``flat_skew``                   ``make clock-skew``
=========================  ==============================  ==============================
session                    bare timer                      bare session of the router
registers                  every edge-triggered register   every register on the rising
                           of both levels, 28,694          edge of ``clk``, 28,694
arrival                    late arrival only, with the     midpoint of the early and late
                           late derate of 1.05             arrivals, where the 5% derates
                                                           cancel
figure                     latest minus earliest arrival   latest minus earliest arrival
launch and capture pairs   not used                        not used
reconvergence pessimism    not removed (no pairs)          not removed (no pairs)
corners                    SS and FF, mode func            SS and FF, mode func
parasitics                 the top's read again after the  the top's, then each tile's
                           constraints (until the fix      copy, read once
                           below)
limit                      100 ps across, 80 ps in a tile  100 ps across
=========================  ==============================  ==============================

Both figures are global skew, the spread of the clock arrival over every
register, and so bound the skew of any pair of registers with a path between
them. Neither one looks at pairs or removes reconvergence pessimism. The
derates and reconvergence pessimism removal belong to the setup and hold
checks of sign-off and of ``flat_slack``.

Cause of the difference
-----------------------

The own check's session reads the top's parasitics a second time after the
constraints, so that the constraints' port loads count. That second read
drops the tile side of every net that crosses a tile boundary. The timer's
annotation report counts 767 drivers with partly annotated nets with it and none
without it. Each tile's clock input is one of these nets, and the wire from
the tile's pin to its root buffer (4.8 fF) goes missing. Every tile register
then arrives about 25 ps early at SS and 13 ps early at FF, while the top's
own registers do not move, so the spread across the levels grows.

Sessions on the release 1.0 sign-off files, in a folder of their own:

========================================  ==========  ==========
Session                                   SS, ps      FF, ps
========================================  ==========  ==========
``flat_skew`` as run (late, second read)  42.8        45.4
late, constraints read first, no second   28.4        32.2
read
midpoint (``make clock-skew``)            27.5        29.1
midpoint, derates removed                 27.5        not run
========================================  ==========  ==========

At SS, tile 0's registers arrive late at 327.8 to 335.7 ps with the second
read and at 352.5 to 360.5 ps without it. The input of its root buffer
arrives at 144.4 ps with the second read, equal to the top's driving buffer,
and at 160.1 ps without it.

The figure that answers the target
----------------------------------

The figure of ``make clock-skew`` answers the 100 ps target. It covers every
register of both levels with the parasitics fully annotated, and it takes the
nominal arrival, which is the balance of the tree that a skew target limits.
Its figures within a tile (9.7 ps) and over the top's own registers (27.5 ps
at SS) equal sign-off's clock skew figures of the two levels. The own check's
figure overstates the skew by the tile wire that its second read drops, and
it takes late arrivals only. With the constraints read first it gives 28.4 ps
and 32.2 ps, close to the nominal figure.

Both stay checked. ``make signoff`` runs ``make clock-skew``, which fails
above 100 ps, and the own checks, where ``flat_skew`` fails above 100 ps
across the levels or 80 ps inside a tile. On the tile netlist with four delay
cells ahead of one register's clock pin, ``flat_skew`` failed at 370.2 ps
(SS) and 191.1 ps (FF), and ``make clock-skew`` failed at 330.3 ps and
171.5 ps.

The same second read applied to ``flat_slack`` and to the power session of
the own checks. In the sessions above the worst slack figures are the same in
both orders (setup at SS +43.6 ps, hold at FF +13.1 ps), but the paths through
the tile ports were timed without the tile side of their wires.

Fix
---

The flat sessions and the power session now read each tile's parasitics again
after the second read of the top's. Run again on the same release 1.0 files
(``make own-flat-slack own-flat-skew``), the timer reports no partly annotated
driver, ``flat_skew`` reads 28.4 ps at SS and 32.2 ps at FF, and ``flat_slack``
is unchanged (setup func SS +43.6 ps, hold func FF +13.1 ps, setup shift SS
+326.3 ps, hold shift FF +13.1 ps). The effect on the power figures was not
measured apart from the clean runs of release 1.1, whose own checks run with the
fix.
