Flat timing across the hierarchy
================================

Both levels' final netlists and parasitics from their last whole sign-off runs
are timed in one session a mode and corner (own check ``flat_slack``, ``make
own-checks-b``). The top's own sign-off times each tile by its Liberty view,
and flat timing found what the views hide.

========================  ==============  ==============  ==============
Figure (ps)               top at 943c710  margins 40/15   margins 40/35
========================  ==============  ==============  ==============
setup func SS             -26.8           +1.6            -12.2
hold func FF              +1.6            +1.1            +13.2
hold shift FF             -1.6            -2.1            +11.7
setup shift SS            +155.3          +152.5          +211.9
skew across levels, SS    43.7            41.5            41.9
top sign-off verdict      PASS            PASS (record    PASS
                                          fail only)
========================  ==============  ==============  ==============

The setup misses end at ``scan_out[4]``, from the tile's last scan flip-flop
(``g_strip[4].u_tile/u_queue.entry[3][41]``), and once at a tile's record
queue from the merge's relay (-0.4 ps at 943c710). The tile's views understate
its clock-to-output and insertion delay by 20 to 30 ps, so the top was given a
setup repair margin of 40 ps. The hold misses are on inputs (``s_axis_tdata``,
``scan_in``) into the ingest and row registers in mode shift: flat timing
takes the port budgets from the mean clock arrival over both levels'
registers, about 30 ps ahead of the top's port registers, and a hold margin of
35 ps at the top cleared them. With the larger hold margin, repair of the
``scan_out[4]`` path came out 13.8 ps worse, and it misses by 12.2 ps. It
stands in ``signoff/pending``. A tighter output budget for that path in the
top's own constraints, or a buffer ahead of ``scan_out[4]``, is the next fix.
The top signs off (``SIGNOFF PASS``) on the last layout, whose figures are in
``runs/signoff.csv``.

After the closure
-----------------

The run record View correlation gives the cause: the tile's views carried no
wires. With views written from the extraction, the port budgets counted from
the top's own registers in flat timing as in the top's sign-off, and each top
chain ending in the top's own segment, flat timing on the clean run of commit
5e7a653 reads:

========================  ==============  ==============
Figure (ps)               margins 40/35   clean run of
                          (9aa562f)       5e7a653
========================  ==============  ==============
setup func SS             -12.2           +43.6
hold func FF              +13.2           +13.1
hold shift FF             +11.7           +13.1
setup shift SS            +211.9          +326.3
skew across levels, SS    41.9            42.8
top sign-off verdict      PASS            PASS
========================  ==============  ==============

The top's repair margins are now 20 ps for setup and 15 ps for hold. The top's
flow repairs on estimated wires, and with these margins sign-off came out at
+50.0 ps setup and +13.1 ps hold; the hold figure keeps more than the 5 ps by
which flat timing may read worse than the views, and the ECO stage repairs
on extracted wires to that 5 ps. A bad input that counts the budgets from the
top's earliest register instead of the mean was tried and did not fail (hold
+11.8 ps at FF), because the top's registers arrive within 23 ps of each other
at FF; it was dropped as a bad input. The corrected check fails as it must
with the functional clock 20% faster (``make own-flat-slack-bad``).
