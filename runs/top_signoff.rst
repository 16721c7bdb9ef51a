Top sign-off
============

The top was signed off on its routed layout with the tile as a hardened block,
after the tile's own whole run. Four whole runs decided something.

First run: constraints, structure and the scan comparison
---------------------------------------------------------

On commit 20a8569, with the bump array already given as power sources, every
layout and timing check passed on its figures, and five checks failed on the
design::

    OPEN  structure    fail constant_output: 13 constant outputs ...: m_axis_tdata[51], ...
    OPEN  crossings    fail unlisted/func: 96 crossings with no [[crossing]] entry:
                       g_strip[7].u_tile.rec_data[47] (asynchronous) to u_record_merge.g_tile[7].g_entry[1].record[47] (clk)
                       fail other/rst_n: rst_n: matches no crossing that an earlier entry has not taken
    OPEN  equiv        fail macros: 8 of 408 macro inputs differ from the synthesised netlist: g_strip[7].u_tile/scan_in[0], ...
    OPEN  constrained  fail endpoints/func: 96 endpoints are unconstrained: u_record_merge.g_tile[0].g_entry[0].record[42]$_DFF_P_/D, ...

The tile ties its reserved record bits 47:42 low, and its timing view gives
those pins no arcs, so the merge's slot registers for them had no clock at
their inputs. The top's constraints held the 48 pins at 0 by case analysis
(dc35a39), which also removed them from the crossings, until the merge
stopped storing those bits (3063a2a); the case analysis was then dropped
(c583221), and the last run below signed off the same without it.
Bits 63:51 of the stream are zero by the interface and are listed under
``[[allow]]``. Each top chain runs through the top's own segment ahead of the tile's chains, so a
tile's first scan input comes from a top flip-flop in the layout and from the
``scan_in`` port in the RTL; the comparison holds that pin at 0 in functional
mode, where the tile ignores it, as the tile's own run proves. The shift-mode
crossing entry for ``rst_n`` matched nothing, since shift mode is not
searched, and was removed.

Second run: DRC and the levels
------------------------------

On the layout of dc35a39 the only design failure was the deck::

    FAIL  drc          fail rule/M7.W.2: 81 of 'Max. horizontal width of M7 : 640nm' at (78.68, 68.39) ...
    FAIL  levels       fail thin_tile: build/signoff/thin_tile/report.json says OPEN, but changed since:
                       rtl/top/record_merge.sv, rtl/top/merlot_aoi.sv
    SIGNOFF FAIL merlot_aoi (not signed off): 27 passed; failed: drc, levels, record

The M7 straps were 1.088 um wide. They are now 0.544 um at 2.7 um pitch, the
same metal per rail (11ce616). The levels failure came from the RTL fix of the
merge assertion (daea58e), which needed a new tile run.

Third run: after the RTL fix
----------------------------

``make signoff`` on commit 4216edd (the tile passed)::

    FAIL  structure    fail constant_output: 6 constant outputs ...: m_axis_tdata[42], ...
    FAIL  electrical   fail port_buffers: 1 ports meet logic with no buffer or pad between: m_axis_tready
    SIGNOFF FAIL merlot_aoi (not signed off): 27 passed; failed: structure, electrical

The RTL change after the freeze (3063a2a) stores only the 42 defined record
bits in the merge and sends the reserved bits as 0, 150 registers fewer, so
bits 47:42 of the stream are constant too and are listed with the others. Timing-driven placement had removed the buffer that port
buffering put on ``m_axis_tready``. A placement hook puts a buffer back on any
port left without one and keeps every port buffer from later repair (60c8c1d,
943c710). The M9 pairs were also centred under the bump columns (6bf8857).

Figures
-------

==============================  ==========  ==========  ==========  ==========
Figure                          Run 1       Run 2       Run 3       Run 4
==============================  ==========  ==========  ==========  ==========
commit                          20a8569     dc35a39     4216edd     943c710
setup slack (SS), ps            n/r         58.1        30.4        33.1
hold slack (FF), ps             n/r         9.5         10.0        8.8
top register skew, ps           n/r         n/r         27.5        20.5
skew over both levels (SS), ps  n/r         65.9        29.8        21.3
skew over both levels (FF), ps  n/r         n/r         22.6        21.1
drop VDD / VSS                  0.61/0.69%  0.61/0.69%  0.56/0.63%  0.71/0.81%
power, mW                       n/r         59.8        59.8        60.1
DRC markers judged              n/r         81          0           0
verdict                         FAIL        FAIL        FAIL        PASS
==============================  ==========  ==========  ==========  ==========

"n/r" marks a figure that was not recorded before the next run replaced the
report. The power counts each tile at its own run's 7.07 mW. The routed layout
is ``merlot_aoi_routed.png`` (commit 943c710).

Fourth run
----------

``make signoff`` on commit 943c710 signed off both levels, and recorded their
figures in ``runs/signoff.csv``::

    SIGNOFF PASS thin_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS merlot_aoi: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The same call then stopped at the project's own checks, whose make target
``own-checks`` was not defined yet. A fresh clone of commit 4f97b2a, with no
build folder, gave the same verdicts and figures through ``make signoff``
(record check 19 of 19 and 20 of 20 items, flat skew 21.3 and 21.1 ps); its
lock check had nothing to compare, since the specification's locked limits
were not present beside the clone. A last run of the top on commit c583221, without the case analysis,
passed with every figure unchanged and one exception fewer, and its figures
were recorded. Setup slack at the top is 33 ps at SS and
hold slack 8.8 ps at FF, both in functional mode.

Drop
----

The top's budget is 1.0% of the supply on each rail at the workload's peak
power, 60.1 mW at TT (0.7 V) with each tile at its own run's 7.07 mW. The bump
array has a 50 um pitch over the whole die, five columns by three rows centred
on it, with VDD and VSS alternating along rows and columns (8 VDD and 7 VSS
bumps). Each bump is taken as a pad 20 um square. Micro-bumps at this pitch
are commonly 20 to 25 um across, and the smaller size covers less strap. A pad feeds every M9 strap of its net that lies
under it, at ten points 2 um apart along the strap, and a pad with no strap of
its net under it would feed the nearest one at its centre.
``flow/scripts/bumps.py`` writes these points from the routed DEF.

No grid change was needed for the budget. The three grids that were run are
below; the M7 change came from DRC and the M9 change from the grid's own
description, which puts a pair of straps under each bump column.

===================================================  ==========  ==========
Grid (M8 2.0 um at 6.25 um pitch in all three)       VDD         VSS
===================================================  ==========  ==========
M7 1.088 um at 5.4, M9 2.0 at 12.5 (two straps       0.61%       0.69%
under each pad)
M7 0.544 um at 2.7 (DRC), M9 as before               0.56%       0.63%
M7 0.544 at 2.7, M9 pair centred under each bump     0.71%       0.81%
column (one strap under each pad)
===================================================  ==========  ==========

The pad size matters, because M9 is thin (0.4 ohm a square in sign-off). On
the last grid the same layout was run with other feed models, power and ir
only:

=============================================  ==========  ==========
Feed model                                     VDD         VSS
=============================================  ==========  ==========
one point a bump, on the nearest strap         1.06%       1.16%
pad 10 um, five points on one strap            0.87%       0.88%
pad 20 um, ten points on one strap (signed)    0.71%       0.81%
=============================================  ==========  ==========

A single point a bump misses the budget by up to 0.16 points, so the margin
rests on the pad being at least about 10 um wide.

The worst drop stands at the tiles' supply nodes (5.66 mV on VSS in the last
run), where sign-off draws each tile's current. The tile's own drop, 0.46%,
comes on top of these.
