RTL freeze
==========

The RTL is frozen at commit daea58e. After it, an RTL change needs a reason
from a sign-off report, a review finding or a failing test, written in its
commit message.

At the freeze the bench's twelve runs pass on the RTL at both levels, and
sign-off's coverage check passes at both levels (lines and branches at least
90%). The mutation check passes at both levels, with 5 survivors in the top's
draw and 6 in the tile's. Those survivors are answered by better tests, which
change no RTL.

The last change before the freeze came from gate-level simulation: the
merge's wait assertion fired at the first clock edge from random and all-ones
start states, before the domain reset had cleared its counters. It now rests
until the reset pin and the domain reset are both released.

Changes after the freeze
------------------------

========  ===============================================================
Commit    Reason
========  ===============================================================
3063a2a   The early sign-off run on the top's synthesized netlist found 96
          relay flip-flops without a timed path: record bits 47:42, which
          the tile drives as constants. The merge now stores bits 41:0
          only and sends the reserved bits as 0.
========  ===============================================================
