Hand-off SDC check
==================

The hand-off SDC of each level and mode is one file that stands alone. ``make
handoff-sdc-check`` reads it in a bare OpenSTA session (``sta -no_init``) with
the hand-off netlist, the hand-off SPEF of the corner, the kit's standard-cell
Liberty of the corner and, at the top, the tile's hand-off Liberty, and
compares the worst setup and hold slack with the sign-off run's. The bound is
1 ps. The session sets ``clock_tree_built``, propagates the clocks and reads
the SPEF again after the SDC, as the sign-off's session does.

Runs
----

No whole sign-off run of the current layouts existed, so both levels were
rebuilt from commit d56914d and signed off for slack alone, each into a folder
of its own:

.. code-block:: sh

   signoff run signoff/thin_tile.toml --only slack --out /var/cache/merlot-handoff/so_tile -j 3
   signoff run signoff/merlot_aoi.toml --only slack --out /var/cache/merlot-handoff/so_top -j 3
   make handoff SIGNOFF_OUT=<runs> HANDOFF_DIR=<hand-off> THREADS=3
   make handoff-sdc-check SIGNOFF_OUT=<runs> HANDOFF_DIR=<hand-off> THREADS=3

``<runs>`` is a folder that holds the two runs as ``thin_tile/`` and
``merlot_aoi/``. Both runs passed the slack check (``SIGNOFF PARTIAL``, tile
setup +42.5 ps and hold +17.4 ps, top +47.9 ps and +13.2 ps). ``make handoff``
refused both GDS files, which a run of the slack check does not read, and
failed on the partial verdicts and on the missing ``handoff-ir`` and
``handoff-power`` targets, as it must. Every other view passed its check and
was written. A third run, ``signoff run signoff/thin_tile.toml --only
drc,macros``, lists ``build/flow/thin_tile/final.gds`` among its inputs, and
with it in place of the tile's first run the tile's GDS was taken.

Slack in ps, sign-off against the hand-off session:

==========  =====  ======  ===============  ===============  =====  ==============  ==============  =====
Level       Mode   Corner  Setup, sign-off  Setup, hand-off  Diff   Hold, sign-off  Hold, hand-off  Diff
==========  =====  ======  ===============  ===============  =====  ==============  ==============  =====
thin_tile   func   SS      42.463           42.463           0.000  35.438          35.438          0.000
thin_tile   func   FF      136.186          136.186          0.000  17.376          17.376          0.000
thin_tile   shift  SS      4153.573         4153.573         0.000  35.438          35.438          0.000
thin_tile   shift  FF      4247.296         4247.296         0.000  17.376          17.376          0.000
merlot_aoi  func   SS      47.881           47.881           0.000  33.533          33.533          0.000
merlot_aoi  func   FF      214.378          214.378          0.000  13.169          13.169          0.000
merlot_aoi  shift  SS      326.848          326.848          0.000  33.533          33.533          0.000
merlot_aoi  shift  FF      362.891          362.891          0.000  13.169          13.169          0.000
==========  =====  ======  ===============  ===============  =====  ==============  ==============  =====

The sign-off figures are ``setup_slack_<mode>_<corner>_ns`` and
``hold_slack_<mode>_<corner>_ns`` in the run's ``report.json``. The check also
takes the smallest slack in ``timing/<mode>/<corner>/setup.rpt`` and
``hold.rpt``, printed to 0.1 ps, and fails if the two disagree.

The reference pin of the port budgets, which the SDC chooses at each corner, is
the same in both modes:

==========  ======  ====================================================  =============
Level       Corner  Reference pin                                         Clock arrival
==========  ======  ====================================================  =============
thin_tile   SS      ``g_stage[7].u_stage.line[50]$_DFF_P_/CLK``           222.1 ps
thin_tile   FF      ``g_stage[4].u_stage.line[93]$_DFF_P_/CLK``           117.6 ps
merlot_aoi  SS      ``g_strip[4].u_feeder.long_rows_n[5]$_DFFE_PP_/CLK``  351.1 ps
merlot_aoi  FF      ``u_record_merge.g_tile[1].waiting[39]$_DFF_P_/CLK``  201.2 ps
==========  ======  ====================================================  =============

Mode shift
----------

With the kit's Liberty read as it is, every shift session differed from the
sign-off. Under ``set_case_analysis 1`` on ``scan_en`` the timer passes no
clock edge through the clock gate's clock-to-output arc whose condition is
``(ENA) + (!ENA * SE)``, so no register behind a gate is clocked. The sign-off
session reads its own copy of the kit's sequential Liberty, in which that
condition is removed from each of the ten gate cells, and it clocks every
register.

The check makes the same copy. For each gate cell it drops the condition of
any clock-to-output arc that holds whenever the test enable is 1. Its SS copies
were compared with the sign-off run's and differ only by the blank line that
the sign-off leaves where the condition stood. With them all eight sessions
agree, as tabled above. With the kit's Liberty read as it is, they gave:

==============  =======================  =======================  ==========
Shift, ps       Setup, kit Liberty       Hold, kit Liberty        Unclocked
==============  =======================  =======================  ==========
thin_tile SS    4151.543 (-2.030)        42.533 (+7.095)          3,038
thin_tile FF    4247.296 (0.000)         14.910 (-2.466)          3,038
merlot_aoi SS   326.848 (0.000)          33.533 (0.000)           2,810
merlot_aoi FF   362.891 (0.000)          10.570 (-2.599)          2,810
==============  =======================  =======================  ==========

The differences in parentheses are against the sign-off. A tile has 3,200
registers and the top 3,102 of its own. At the top at SS the worst slack
equalled the sign-off's, because the worst paths end at ungated registers, so
equal figures alone can hide registers that are not timed. The check therefore
also fails on any register without a clock edge, which a sign-off that passes
never has.

The own flat check takes another way, and moves the constant from ``scan_en``
to the flip-flops' scan enables after reading the SDC. That clocks every
register as well, but the SDC has by then chosen its reference among the
ungated registers alone, and the budgets move. In the tile at SS this gave
setup 4151.543 ps (-2.030) and hold 42.037 ps (+6.599).

Failing case
------------

``make handoff-sdc-check-bad`` copies the hand-off SDC and raises the tile's
far budget from 450 to 455 ps in ``thin_tile_func.sdc``. The check failed on
both corners of that mode and passed the other six sessions::

   FAIL handoff_sdc: thin_tile func SS: setup slack 37.463 ps against the sign-off's 42.463 ps (-5.000 ps, bound 1.0 ps)
   FAIL handoff_sdc: thin_tile func FF: setup slack 131.186 ps against the sign-off's 136.186 ps (-5.000 ps, bound 1.0 ps)

By hand, a hand-off without ``merlot_aoi_FF.spef``, a ``report.json`` without
``hold_slack_shift_SS_ns`` and a ``setup.rpt`` without a slack line each
failed the sessions that need them, with the missing file or figure named.

Not checked
-----------

- The TT corner, which the check does not time.
- The top's GDS against a run that reads it, and ``make handoff`` with
  ``handoff-ir`` and ``handoff-power`` in place.
- The final whole runs of ``make signoff``. The check must be run again on
  them, and this table replaced.
- At FF the Makefile's list of kit libraries holds two versions of
  ``SIMPLE_RVT`` (211120 and 250407), and the sign-off reads the first alone.
  The figures agree to 0.001 ps all the same.

Release run
-----------

On the clean run of release 1.0 (commit 9b993ac, whole sign-off runs
signoff-15 and signoff-16, ``make handoff`` and ``make handoff-sdc-check``
with ``THREADS=8``), every session again equals the sign-off's figures, with
no register left unclocked::

    level       mode   corner setup sign-off  hand-off    diff hold sign-off  hand-off    diff unclocked
    thin_tile   func   SS             42.463    42.463  +0.000        35.438    35.438  +0.000         0
    thin_tile   func   FF            136.186   136.186  +0.000        17.376    17.376  +0.000         0
    thin_tile   shift  SS           4153.573  4153.573  +0.000        35.438    35.438  +0.000         0
    thin_tile   shift  FF           4247.296  4247.296  +0.000        17.376    17.376  +0.000         0
    merlot_aoi  func   SS             49.953    49.953  +0.000        37.269    37.269  +0.000         0
    merlot_aoi  func   FF            219.223   219.223  +0.000        13.141    13.141  +0.000         0
    merlot_aoi  shift  SS            326.291   326.291  +0.000        37.269    37.269  +0.000         0
    merlot_aoi  shift  FF            362.768   362.768  +0.000        13.141    13.141  +0.000         0
    PASS handoff_sdc: 8 sessions within 1.0 ps of the sign-off

The top's reference pins at that layout are
``u_row_assembler.offset_n[1]$_DFF_P_/CLK`` at SS (349.1 ps) and
``u_row_assembler.pass_count_n[2]$_DFF_P_/CLK`` at FF (199.8 ps); the tile's
are those in the table above. The TT corner is not checked.
