Clock balance across the hierarchy
==================================

Sign-off's clock figures at the top count only the top's own registers, so the
skew between the top's registers and the tiles' registers was measured flat:
both levels' routed netlists in one timing session, each tile copy with the
tile's parasitics, and the clock arrival at every register taken midway
between early and late. ``make clock-skew`` runs this at SS and FF and fails
above 100 ps.

Cause
-----

The tree builder balances a tile's clock pin by the insertion delay in the
tile's timing view (``max_clock_tree_path``). At the slow corner the view gives
about 163 ps at the slew seen at the pin, while the tile's routed tree takes
about 182 ps from the pin to its registers. The tiles' registers were
therefore clocked late against the top's, on the layout of commit dc35a39
(RTL of commit 4429621):

=====================  ==========  ==========
Group (SS, ps)         Min         Max
=====================  ==========  ==========
top registers          293.9       312.0
tile registers         334.4       359.8
all registers          293.9       359.8
=====================  ==========  ==========

The tiles hang on leaf buffers below one net, ``clknet_1_0__f_clk``, which
also feeds the two branches to the top's registers.

Fix
---

After the tree is built, one buffer is inserted ahead of the top's two
branches (``merlot_aoi_post_cts.tcl``), before timing repair. Moving each tile
pin one level up the tree was tried first and dropped: the tree of that run
showed that all eight tiles would end on one net across the die, and the
script stopped on a buffer it had removed. Three trials were judged on the
routed layout, on the RTL of commit 3063a2a with the narrowed M7 straps; each
row is a run from the tree onwards. The first row reads sign-off's
parasitics, the trials the flow's.

=======================  ==========  ==========  ==========  ==========
Buffer ahead of the      Top mean    Tile means  Spread SS   Flow WNS /
top's branches           (SS, ps)    (SS, ps)    (ps)        hold (ps)
=======================  ==========  ==========  ==========  ==========
none (dc35a39)           301.0       338 to 353  65.9        107.2 / -2.5
two BUFx4f in series     383.6       330 to 344  73.5        21.1 / -12.6
one BUFx4f               360.8       330 to 344  49.7        25.0 / -4.7
one BUFx12f (kept)       329.4       330 to 344  28.9        60.6 / 2.3
=======================  ==========  ==========  ==========  ==========

A BUFx4f drives the long wire to both branches slowly, about 60 ps, so the
stronger cell was taken. At FF the kept layout spreads 23.0 ps over all
registers (top 172.6 to 192.8 ps, tiles 181.1 to 195.6 ps), against 34.8 ps
before. The flow's own hold figure is read with one parasitics file for both
corners and is not the sign-off figure.

Figures are from commit 152ff21 unless a row names another. On the signed-off
layout of commit 943c710, read with sign-off's parasitics by ``make
clock-skew``, all 28,694 registers arrive within 21.3 ps at SS (326.2 to
347.5 ps) and 21.1 ps at FF (176.1 to 197.2 ps). Sign-off's own figures for
the top's registers are 20.5 ps of skew and 11.1 ps of port skew, within its
clocks check.

With views written from extracted wires
---------------------------------------

The short insertion of the tile's views came from views written without wires
(run record View correlation). With the views fixed, the tree builder balances
the tiles by their true insertion, and the buffer ahead of the top's branches
was dropped (commit d56914d). In the clean run of commit 5e7a653 ``make
clock-skew`` reads all 28,694 registers within 27.5 ps at SS (313.1 to
340.6 ps) and 29.1 ps at FF (169.8 to 199.0 ps).
