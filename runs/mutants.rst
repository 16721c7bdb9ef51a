Mutants
=======

Sign-off's mutants check, run by the landing check at both levels, draws 30
mutants over all modules and 20 in control logic at each level, and passes
both bars. At commit 001a2cd it left three survivors, each argued to be
invisible under the interface's input rules. Two of them, in the strip feeder,
are now proved equivalent under those rules by ``make formal``. The third, in
thinning stage 3, has no test that kills it and no proof, and stays open.

=====  =======  =======  ====================================================  ==========
Level  Draw     Number   Mutant                                                Result
=====  =======  =======  ====================================================  ==========
top    control  105      ``strip_feeder.sv:140``, ``g_strip[4]``:              proved
                         ``start_pre`` stuck at 1 where it sets ``pre_done``
top    control  108      ``strip_feeder.sv:119``, ``g_strip[0]``: ``row_end``  proved
                         without reset (``rst_n`` stuck at 1)
tile   all      10       ``thin_stage.sv:129``, ``g_stage[3]``: ``left_edge``  open
                         stuck at 0 in ``west_was``
=====  =======  =======  ====================================================  ==========

Release 1.1's tile (configuration ``thin_tile_eco``, on the patched RTL) draws
30 mutants and 20 in control logic and leaves one survivor, the same stage 3
west edge mask. Its draw held one mutant on the end-of-frame record, which was
caught (run signoff-17). The mutants of the new field are listed in run record
End-of-frame pass count ECO.

Release 1.2's tile (rings, write index and word and entry gates) draws other
mutants, since the lines' text changed. In sign-off's draw at commit 64e97a1
(run signoff-23) the tile's check passes with 28 of 30 caught and 20 of 20 in
control logic. Every drawn mutant on the write index (its bits, its decode) and
on the word and entry gates' enables was caught. The survivors are the stage 3
west edge mask above and a new one:

=====  =======  =======  ====================================================  ==========
Level  Draw     Number   Mutant                                                Result
=====  =======  =======  ====================================================  ==========
tile   all      23       ``thin_stage.sv:139``, ``g_stage[4]``: bit 1 of       proved for
                         ``east`` stuck at 1 in ``&east``                      legal lines
=====  =======  =======  ====================================================  ==========

Stage 4 stores codes in 3 bits, and the codes that enter its line are 0, 1 to 3
or 15 (``000`` to ``011`` and ``111``). With bit 1 stuck at 1, ``&east`` is
also true for ``101``, which no such code gives, so the mutant differs only
while the line holds a value left from power-up. ``make formal-mutant-east``
(part of ``make formal``) proves, by induction in 2 s, that stage 4 and its
mutant give equal outputs and keep equal, legal lines and rings on every
cycle from any equal start whose stored words are all legal, with legal input
codes and every other input free. Its bad input, the same miter with the word
at the east position free at the start, fails on the outputs at step 1. That
stage 3 hands only legal codes to stage 4 is not part of the proof, and
neither is a start from power-up: that the values left there never reach a
port rests on the first-row masks and the record qualifiers, as the run
reset_random shows for the unmutated design. No test kills the mutant. The
same mutant was not drawn in release 1.1.

Release 1.3's top (the feeders' selection trees, unit ``group_select``)
draws other mutants again. In sign-off's draw on commit 5eac34e (the
landing check's function run of the development build) the top's check
passes, with three survivors:

=====  =======  ======  ========================================================  ============
Level  Draw     Number  Mutant                                                    Result
=====  =======  ======  ========================================================  ============
top    all      4       ``group_select.sv:20``, ``g_strip[4]``: bit 0 of the      killed by
                        lower arm of node ``tree[1056]`` inverted                 the tree
                                                                                  proof
top    control  102     ``ring_index.sv:36``, ``g_strip[7].u_tile``: word 7's     proved once
                        gate enable without ``advance``                           filled
top    control  107     ``strip_feeder.sv:146``, ``g_strip[4]``:                  proved
                        ``start_pre`` stuck at 1 where it sets ``pre_done``
=====  =======  ======  ========================================================  ============

Node ``tree[1056]`` is the level-1 node over groups 16 and 17, which feeder 4
never reads in the bench, since its strip starts at group 64. ``make
formal-tree-survivor`` applies the mutation to the whole unit, and the tree
proof against the part-select then fails at select 16, as it must.

Mutant 102 is the weakness listed for release 1.2: the word gates sit behind
the root gate, whose enable is ``advance | ~rst_n``, so the ``advance`` term
matters only in a reset cycle with the write index at 7, where word 7 is
written once more. ``make formal-mutant-advance`` proves a ring with the
mutant equal to the original on its read data in every cycle outside reset in
which every word has been written since the last reset (k-induction, 15 words
of 2 bits, free start, every input free). Its bad inputs fail on the read
data: the same miter compared from reset on (step 8), and a ring whose word 7
is written at every advance (step 2). That the words left from before a reset
never reach a port is argued, as for release 1.2's ring proofs, and the other
eight rings are argued from the shared word clocks and selects.

Mutant 107 is the feeder survivor proved below; it carries to the new RTL,
whose sequencing is unchanged, and ``make formal-feeder`` gives its verdicts
on it.

The gated selection trees (each feeder's tree cut at level 4, with the subtree
terms of ``subtree_terms`` registered in the row slot and beside the feeder's
position) change the selection lines' text again. Sign-off's draw on commit
2ac1a3d, with the bench's 12 runs, was taken with ``signoff run
signoff/merlot_aoi.toml --only mutants,coverage --out build/mutants/top -j 4``.
Both checks pass:

========  ==========================================================  =====
Check     Result                                                      Time
========  ==========================================================  =====
mutants   all 30 of 30 caught (4 others proved equivalent), control   506 s
          18 of 20 caught (bars 85 % and 70 %)
coverage  lines 626 of 626, branches 224 of 224                       61 s
========  ==========================================================  =====

The survivors are the two of release 1.3, under the same numbers:

=====  =======  ======  ========================================================  ============
Level  Draw     Number  Mutant                                                    Result
=====  =======  ======  ========================================================  ============
top    control  102     ``ring_index.sv:36``, ``g_strip[7].u_tile``: word 7's     proved once
                        gate enable without ``advance``                           filled
top    control  107     ``strip_feeder.sv:169``, ``g_strip[4]``:                  proved
                        ``start_pre`` stuck at 1 where it sets ``pre_done``
=====  =======  ======  ========================================================  ============

Mutant 107 moved from line 146 with the term logic above it, and is the text
that ``make formal-feeder`` mutates. No bench that keeps the interface's input
rules can kill either, and their proofs settle both on the current RTL:

==================================  =============================
Target                              Result
==================================  =============================
``formal-feeder-pre_done``          PASS, proved
``formal-feeder-pre_done_free``     FAIL at step 245, as required
``formal-feeder-pre_done_lost``     FAIL at step 243, as required
``formal-mutant-advance``           proved
``formal-mutant-advance-unfilled``  FAIL at step 8, as required
``formal-mutant-advance-bad``       FAIL at step 2, as required
==================================  =============================

Two drawn mutants fall in the new logic. Mutant 8 (``group_select.sv:40``,
``g_strip[4]``) holds bit 3 of ``tree[1219]``, the level 1 node over indices
96 and 97 in subtree 6, at 1, and the run random, which draws each feeder's
offset at random, caught it. Mutant 14 (``subtree_terms.sv:10``,
``g_strip[2].u_feeder.u_terms``) holds index bit 7 at 0 in one comparator of
the terms of ``select + 1``, and sign-off took it as equivalent. The listing
names the comparator's pin but not its subtree, so ``make formal-term-bit``
takes each of the nine in turn:

- Subtree s from 0 to 7: its term also holds for the indices of subtree
  s + 8. The tree proof passes, so the pixels are unchanged, and the
  isolation proof fails for that subtree alone (8 of 9 still). In the top,
  feeder 2 reads at most ``offset + 19``, so only subtree 0 (offset 109 or
  more) and subtree 1 (offset 125 or more) ever see the extra indices.
- Subtree 8: its term never holds, and the tree proof fails at select 133.
  Feeder 2 then reads index 128 (image columns 504 to 507) at selects 129
  to 143. A case that gives feeder 2 an offset of 113 to 127, with copper in
  columns 504 to 507, puts that copper into the center columns where
  background belongs, and would kill this form. No case was run against it,
  since sign-off runs none on a mutant that it takes as equivalent.

``make formal-term-bit-bad`` runs both expectations on the unit as it is and
passes only when both fail (9 of 9 subtrees still, tree proved). The targets
were also run at ``FORMAL_SPLIT=3`` (17 comparators, subtree 16 failing the
tree proof at select 130).

``make formal -j4`` on commit abf42fd, with its work folder in
``build/mutants/formal``, took 4 min 59 s and gave every verdict as expected.
Not run: gate-level simulation of any mutant, the other sign-off checks, and a
bench run on any form of mutant 14.

The row slot without the term register of subtree 8 (commit 4c8f5c0) was
drawn again on commit a4118e0, with ``signoff run signoff/merlot_aoi.toml
--only bench,mutants,coverage -j 4`` and its output in a work folder outside
the checkout. The draw is that of commit 2ac1a3d, mutant for mutant, with the
same verdicts. Only the run that first catches a mutant moved for some, since
the bench's list now runs case offsets. The three checks pass:

========  ==========================================================  =====
Check     Result                                                      Time
========  ==========================================================  =====
bench     12 runs (13 cases) pass, 15 of 15 items                     102 s
mutants   all 30 of 30 caught (4 others proved equivalent), control   500 s
          18 of 20 caught (bars 85 % and 70 %)
coverage  lines 626 of 626, branches 224 of 224                       85 s
========  ==========================================================  =====

::

    PASS  mutants      2 of 2 items passed, 500 s
            note: survivor 102 (control): rtl/tile/ring_index.sv:36: g_strip[7].u_tile.u_ctrl.advance
                  stuck at 1 in 'advance & read_select[w]', in the logic of
                  g_strip[7].u_tile.u_ring_index.g_word[7].u_clock_gate.enable
            note: survivor 107 (control): rtl/top/strip_feeder.sv:169: g_strip[4].u_feeder.start_pre
                  stuck at 1 in 'pre_done <= 1'b1;', in the logic of g_strip[4].u_feeder.pre_done

The survivors are 102 and 107 at the same lines, and ``make formal -j4`` on
commit a4118e0 settles them as before:

==================================  =============================
Target                              Result
==================================  =============================
``formal-feeder-pre_done``          PASS, proved
``formal-feeder-pre_done_free``     FAIL at step 243, as required
``formal-feeder-pre_done_lost``     FAIL at step 242, as required
``formal-mutant-advance``           proved
``formal-mutant-advance-unfilled``  FAIL at step 8, as required
``formal-mutant-advance-bad``       FAIL at step 2, as required
==================================  =============================

The step at which PDR reports a counterexample is not the shortest one and
moves between runs (245 and 243 before). Two drawn mutants lie in the row
assembler, 5 (``fill_busy`` inverted) and 100 (``pre_flush_n`` inverted), and
both were caught. None lies on the changed lines: the register that went can
no longer be drawn, and the constant term of subtree 8 holds no operator.
Mutant 14 is again taken as equivalent, and the nine ``formal-term-bit``
verdicts and ``formal-term-bit-bad`` are unchanged. Not run: gate-level
simulation of any mutant and the other sign-off checks.

Strip feeder proofs
-------------------

Each proof is a miter of the feeder and a copy with the mutation applied, which
``tests/formal/mutate.py`` writes from the RTL at build time, so the RTL itself
is not touched. Both copies sit behind the real reset synchronizer, stream
ingest and row assembler, and read the same slot. The stream input, the other
seven feeders' ``sent`` and the tile's ``strip_ready`` are free inputs, so any
packet sequence, malformed ones included, is covered. The slot's pixels, start
of frame flag, counts and configuration reach both feeders as free inputs,
since a feeder only passes them on. The input rules are those of the interface
specification (Reset) and of mode func in the specification (Clocks, modes and
reset): ``rst_n`` is low for
the first 8 edges, every later reset lasts at least 8 edges, and ``scan_en`` is
0. The two feeders start from independent states, and all 44 output bits of
both are compared in every cycle after the first reset, later resets included.
The kit's clock gates become ideal enables (``tests/formal/ungate.py``), since
the gate's latch holds its enable through the high phase of the clock. The
solver is ABC's PDR, which either finds a counterexample or converges on an
inductive invariant, and each task has a 900 s limit.

With ``pre_done`` set on every boundary, the mutant differs from the original
only from a row boundary to the end of that row, and from the flush rows after
an end-of-frame row to the end of the next image row. ``pre_done`` is read at
a row boundary alone, and at the boundary after those flush rows the slot holds
the row after an end-of-frame row. The stream ingest flags a start of frame as
truncating only while a frame is open, so that row never asks for a pre-flush,
and both feeders make the same choice.

``row_end`` without reset still takes ``beat == 18`` in reset, because every
clock gate is forced open then. ``beat`` is 0 after the first reset edge, so
from the second edge on ``row_end`` is 0 as in the original. A reset of one
cycle leaves it set, and in the counterexample the mutant then raises ``sent``
where the original does not.

``make formal -j 3`` at commit 71b617d, with its work folder outside the
checkout, took 2 min 10 s. A bad input must fail with a counterexample.

=================  =============================================  =========================  =======
Task               Input                                          Result                     Time
=================  =============================================  =========================  =======
``pre_done``       mutant 105, the rules above                    PASS, proved               74 s
``row_end``        mutant 108, the rules above                    PASS, proved               54 s
``pre_done_free``  mutant 105, the slot's pre-flush flag free     FAIL at step 242, as       104 s
                                                                  required
``row_end_short``  mutant 108, resets of any length               FAIL at step 50, as        9 s
                                                                  required
``pre_done_lost``  a mutant that never sets ``pre_done``          FAIL at step 247, as       82 s
                                                                  required
=================  =============================================  =========================  =======

::

    pre_done: summary: engine_0 (abc pdr) returned PASS
    pre_done: DONE (PASS, rc=0)
    row_end: summary: engine_0 (abc pdr) returned PASS
    row_end: DONE (PASS, rc=0)
    row_end_short: summary: engine_0 (abc pdr) returned FAIL
    row_end_short: summary:   failed assertion ... feeder_miter.sv:241.7-241.34 step 50
    row_end_short: DONE (FAIL, rc=0)

The proof times vary from run to run: ``pre_done`` took 233 s in the run before
this one, and the whole target 3 min 56 s. ``make formal`` is
therefore not part of ``make ci``.

West edge mask of stage 3
-------------------------

With the mutation, the west neighbor of strip column 0 in pass 3 reads as
copper that is still foreground whenever strip column 79 of the row above is
still foreground after pass 3. The pass then decides strip column 0 on a
neighbor that lies outside the strip.

The change is expected to stay in column 0. At column 0 the three western
neighbors are outside the strip, so a pixel there whose east neighbor is
copper is removed in pass 1 unless that neighbor is its only one, and no pixel
becomes copper again. Working through the removal conditions of pass 3 with
this, a decision at column 0 changes only where no pixel of column 1 in the
rows above, beside and below is still foreground, so no pixel of column 1 is
decided on a changed neighbor. Records come from center columns 8 to 71, whose
windows read column 7 at the least. That a change passed on to the column 0
pixels above and below keeps the same property was not worked through in full,
and the whole is an argument on the thinning rules, not a proof on the RTL.

What was run, outside the repository:

- The tile's bench on a copy of the RTL with the mutation, and on the original
  RTL, with a case of 40 frames of 6 to 29 rows (offset 20, pass counts 3, 5
  and 7) holding random copper and vertical lines in strip columns 0 to 12,
  horizontal lines from column 0, a vertical line at strip column 79, and four
  resets in frames of solid copper. The mutated term was on with copper at
  strip column 0 in 200 groups, and stage 3 changed the code of strip column 0
  in 45. The same 45 codes, and no others, differed at the outputs of stages 4
  to 7. The bench passed on both, with every record
  equal to the model's.
- The reference model with the mutation added, on 300,000 random patches of 3
  to 16 rows in strip columns 0 to 15, pass counts 3 to 7, with the condition
  on column 79 set at random for each row. 59,962 patches changed 101,264
  codes, all in strip column 0.

A proof on the RTL would have to carry this pattern through the line buffers
of stages 3 to 7 and the classifier, and none was attempted. The mutant stays
open, and no test kills it.

Sign-off
--------

``signoff run signoff/NAME.toml --only lock,design,bench,mutants -j 3``, at
commit 001a2cd before and at commit 71b617d after. The proofs change neither
the benches nor the draw, so the verdicts are the same.

==========  =======  ================================================================
Level       Commit   Mutants check
==========  =======  ================================================================
merlot_aoi  001a2cd  PASS, all 30 of 30 caught (2 others proved equivalent), control
                     18 of 20 caught, survivors 105 and 108
merlot_aoi  71b617d  the same
thin_tile   001a2cd  PASS, all 29 of 30 caught (2 others proved equivalent), control
                     20 of 20 caught, survivor 10
thin_tile   71b617d  the same
==========  =======  ================================================================

::

    PASS  mutants      2 of 2 items passed, 570 s
            note: survivor 105 (control): rtl/top/strip_feeder.sv:140: g_strip[4].u_feeder.start_pre
                  stuck at 1 in 'pre_done <= 1'b1;', in the logic of g_strip[4].u_feeder.pre_done
            note: survivor 108 (control): rtl/top/strip_feeder.sv:119: g_strip[0].u_feeder.rst_n
                  stuck at 1 in 'if (!rst_n) begin', in the logic of g_strip[0].u_feeder.row_end
    SIGNOFF PARTIAL merlot_aoi (not signed off): 4 passed; ...
    PASS  mutants      2 of 2 items passed, 123 s
            note: survivor 10 (all): rtl/tile/thin_stage.sv:129: g_stage[3].u_stage.left_edge stuck
                  at 0 in '~left_edge', in the logic of g_stage[3].u_stage.west_was
    SIGNOFF PARTIAL thin_tile (not signed off): 4 passed; ...

Not run: ``make ci``, and gate-level simulation of any mutant. The feeder
proofs rest on the cycle model of the clock gates described above.

Release 1.6
-----------

The top's draw on the release's RTL (sign-off's run with ``--record`` on
trial layout merge-10, commit 7635fc5, whose RTL is the release's) passes
both bars: 29 of 30 caught over all modules, with 4 others proved
equivalent, and 17 of 20 in control logic. The survivors 101, 105 and 108
are those of earlier releases, each settled by its proof in ``make formal``
(``formal-mutant-advance`` and the feeder proofs). Survivor 13 is new:

=====  =======  =======  ====================================================  ==========
Level  Draw     Number   Mutant                                                Result
=====  =======  =======  ====================================================  ==========
top    all      13       ``record_merge.sv:139``: ``~rst_n`` stuck at 0 in     proved for
                         the output register's gate enable                     valid records
=====  =======  =======  ====================================================  ==========

Without the domain reset in its enable, the output register keeps its last
record through a reset, where it would load the empty bus, so
``m_axis_tdata`` differs only while ``m_axis_tvalid`` is low, which the
interface leaves open. The bench compares records only when they are valid.
``make formal-merge-out-reset`` runs the merge proof on the mutant's copy and
proves it (6 s): every record leaves in order with its tile and data, and a
stalled output holds. No test kills the mutant, since none may read
``m_axis_tdata`` while it is not valid.

Releases 1.7 and 1.7.1
----------------------

Release 1.7 changes no RTL, and its draws at both levels leave the survivors
of release 1.6: the tile's survivors 13 and 23 and the top's 13, 101, 105
and 108, each settled as above (clean run of 4c2027e, signoff-46 and
signoff-47). The ECO's configuration draws on the patched copy of the RTL,
where ``rec_ready`` of each relay is ANDed with the domain reset, and leaves
the same four survivors at the top (signoff-48 and signoff-51, and CI's
function run of the configuration). None of them lies in the new term.
