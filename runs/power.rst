Idle and full-load power
========================

``make handoff-power`` reports the standard-cell power of both levels at idle
and at full load, on the final netlists and typical parasitics of the sign-off
runs of release 1.0, commit 9b993ac (tile signoff-15, top signoff-16). The
activity comes from the simulator running the bench on those netlists. Every
report states its corner, scope, activity and window, and splits the total
into the report groups of sta (Clock, Sequential, Combinational).

==========  ==================================================================
Load        Activity
==========  ==================================================================
full load   bench run ``workload``: vertical lines and spaces of 4 pixels
            through all eight tiles, the whole run from reset through the
            frame and its flush, 0 to 1,693.3 ns (1,905 cycles)
idle        bench run ``idle``: clock running and no image streaming, from
            the end of reset to the end of the run, 11.3 to 3,036.6 ns
            (3,403 cycles)
==========  ==================================================================

The corner is the typical Liberty (0.7 V, 25 C) with the functional mode's
constraints. The top's report covers the whole block, that is the top's cells
and the eight tile instances. The tile's report covers the tile alone, with its
own parasitics and constraints and the activity of tile 0
(``g_strip[0].u_tile``) in the block's run, as the tile's sign-off run takes it.
All pins were annotated from the simulation (403,967 in the block, 43,432 in
the tile).

=============  ====================  ===========  ===========  ===========
Level          Group                 Full load    Idle         Idle share
=============  ====================  ===========  ===========  ===========
merlot_aoi     clock tree            12.158 mW    1.655 mW
merlot_aoi     registers             42.099 mW    2.222 mW
merlot_aoi     logic                 6.774 mW     0.048 mW
merlot_aoi     standard cells        61.031 mW    3.925 mW     6.4%
thin_tile      clock tree            1.411 mW     0.149 mW
thin_tile      registers             4.939 mW     0.228 mW
thin_tile      logic                 0.735 mW     0.002 mW
thin_tile      standard cells        7.084 mW     0.379 mW     5.3%
=============  ====================  ===========  ===========  ===========

The idle power is 6.4% of the full load for the block, within the
specification's 15%, and 5.3% for a tile. At idle the line buffers hold still,
so the clock tree and the registers' clock pins make up nearly all of it.

From the block's full-load report::

    Group                    Internal    Switching      Leakage        Total
                                Power        Power        Power        Power (Watts)
    ------------------------------------------------------------------------
    Sequential           3.893635e-02 3.153486e-03 9.302727e-06 4.209914e-02  69.0%
    Combinational        3.640740e-03 3.095511e-03 3.806510e-05 6.774316e-03  11.1%
    Clock                4.320296e-03 7.835723e-03 1.593543e-06 1.215761e-02  19.9%

Tiles at full load
------------------

In the block's full-load run the six inner tiles draw 7.264 to 7.266 mW and
tiles 0 and 7, whose strips lie at the image's west and east edges, 7.053 and
7.057 mW. The tile's sign-off run, and with it the top's, counts every tile at
tile 0's power (7.072 mW in sign-off), 3.0% below the hottest tile. The maps of
the static drop at 1.25 times peak are therefore scaled by 1.030 as well (run
record *Static drop at 1.25 times peak*). At idle all eight tiles draw
0.379 mW.

The tile alone draws 7.084 mW against 7.053 mW as an instance in the block,
because the ports see the constraints' drivers and loads instead of the top's
cells. Sign-off gives 7.072 mW for the tile and 59.89 mW for the block; its
split of the tile (clock 1.413 mW, sequential 4.965 mW, combinational
0.693 mW) is close to the one here.

The simulator's activity has no cell delays, so glitch power is left out, as
in sign-off. The full-load figure is the average over the whole sustained
run. A steady-state window of it was not measured.
