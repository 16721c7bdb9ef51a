The top's register count at synthesis
=====================================

The top's synthesis came to 3,244 registers in the first runs and to 3,094 at
release 1.0. The top was synthesized with ``make top-synth`` at the commits
around the two candidate causes, in a separate checkout with 4 threads. Every
run read the tile's release 1.0 views (LEF and Liberty), so only the top's
RTL, constraints and flow changed between runs.

=========  ==========  =====  ================================================
Commit     Registers   Cells  Change
=========  ==========  =====  ================================================
a256faf    3,244       8,591  last commit before the merge change
3063a2a    3,094       8,361  the merge stores only the 42 defined record bits
dc35a39    3,094       8,361  case analysis on the tiles' reserved bits
c583221    3,094       8,361  that case analysis dropped
f02ae2b    3,094       8,479  synthesis reads the constraints' own folder
bd2c132    3,094       8,361  port budgets' reference in the constraints
9b993ac    3,094       8,361  release 1.0
=========  ==========  =====  ================================================

The cell counts are those of the synthesis results and include the eight tile
instances. Sign-off's count at release 1.0 is 8 lower (8,353). The first
synthesis in run record Stage count (8,582 cells) was taken at an earlier
commit and was not repeated here. At f02ae2b the cell count differs while the
registers do not. That commit sits between the two definitions of the port
budgets, and its cells were not traced further.

Cause
-----

The drop of 150 registers comes with commit 3063a2a, which changes only
``record_merge``. Its register lists before and after differ in exactly these
registers, all of them bits 47:42 of a record:

=======================================  =========  ==========
Registers                                Instances  Registers
=======================================  =========  ==========
relay entries (``g_entry[*].record``)    16         96
waiting slots (``g_tile[*].waiting``)    8          48
merged output record (``out_record_n``)  1          6
=======================================  =========  ==========

The tile ties the reserved field 47:42 low, and before 3063a2a the merge
stored it in every relay entry, waiting slot and in the output register. The
merge now stores bits 41:0 and sends bits 47:42 as 0. The constraint change
bd2c132 left the count as it was (3,094 registers and 8,361 cells, the same
as at c583221).

Run record Top sign-off (third run) gives this cause and count correctly. The
specification's section Levels is wrong: it ties the smaller synthesis to the
constraint change bd2c132 and says that its cause was not traced.
