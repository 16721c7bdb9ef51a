Tile sign-off
=============

The tile was signed off on its routed layout from ``make tile-gds tile-views``,
with a goal that holds its clock skew to the specification's 80 ps.

First run
---------

On commit 20a8569 (RTL of commit 4429621) the run failed, but every layout and
timing check passed on its own figures. The failures were pending rows written
before the layout existed, one structure item and gate-level simulation::

    FAIL  slack        30 of 31 items passed, 32 s
            fail pending/*: nothing fails under the pending row thin_tile:slack: remove the row
    OPEN  structure    5 of 6 items passed, 20 s
            fail constant_output: 6 constant outputs not listed under [[allow]] what = "constant_output": rec_data[42], ...
    OPEN  gatesim      0 of 24 items passed, 231 s
            fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: record_merge.sv:180:
            Assertion failed in merlot_tb.dut.u_record_merge.g_wait_check[5]
    SIGNOFF FAIL thin_tile (not signed off): 6 passed; failed: size, equiv, rtl, ...

The six constant outputs are the record's reserved bits 47:42, which the
interface fixes at zero; they are now listed under ``[[allow]]``. The gate-level
runs failed at time 0 in the top's RTL, which the tile's bench wraps around the
tile's netlist: from a random or all-ones start the merge's wait counter held
up to 15 while the synchronized reset was already high. That was reported as
an RTL cause, kept as a pending row, and mended in the RTL by commit daea58e.
The stale pending rows were removed.

Second run
----------

On commit a1d75ca the verdict was ``SIGNOFF OPEN``, with only gatesim open, and
the figures were recorded in ``runs/signoff.csv``.

=============================  ==========  ==========
Figure                         First run   Second run
=============================  ==========  ==========
setup slack (SS), ps           42.5        42.5
hold slack (FF), ps            17.3        17.3
clock skew, ps                 9.7         9.7
clock latency (SS), ps         203.5       203.5
drop, worst rail               0.46%       0.46%
power, mW                      7.07        7.07
placed cells                   10,350      10,350
router and DRC violations      0 and 0     0 and 0
verdict                        FAIL        OPEN
=============================  ==========  ==========

Final run
---------

``make signoff`` on commit 943c710, with the top's RTL of commit 3063a2a
around it, rebuilt
the tile's layout with the same figures and signed it off::

    PASS  gatesim      24 of 24 items passed, 297 s
    SIGNOFF PASS thin_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Every figure of the table above stands, and the pending list holds no tile
row.

The drop is within the tile's 1.4% and comes from the flow's own activity at
TT, fed over the tile's M6 pins. The routed layout is ``thin_tile_routed.png``
(commit a1d75ca); the layout did not change in the later runs.
