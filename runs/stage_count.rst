Stage count from the first synthesis
====================================

The tile was synthesized at the slow corner with the project's synthesis script
and only the ``STAGES`` parameter changed, on the RTL of commit 4429621.

======  =======  =========  =======================================
STAGES  Cells    Registers  Note
======  =======  =========  =======================================
6       7,864    2,761
7       8,553    3,200      chosen
8       8,912    3,472      rejected: the halo is used up
======  =======  =========  =======================================

The specification asked for the value whose count comes nearest 28,000 cells,
within 6 to 8. Every value is far below that estimate, and 8 would be nearest.
Eight passes are rejected because an 80-column strip keeps only eight halo
columns on each side. A conductor 16 pixels wide that runs off a strip loses
one column at each false end per pass, so after pass 8 its skeleton ends at
strip columns 8 and 71, which are center columns, and the classifier reports
endpoints at every strip seam. With 7 passes one halo column remains for the
classifier's window. The reference model shows the failure with
``STAGES = 8`` and a 16-pixel conductor, and the widths run's seam case covers
the chosen value. ``STAGES`` is therefore 7.

The tile is about 30% of the estimate because each stage reads the row above
from the next unit's input line instead of keeping its own output history,
and each line stores a code in as few bits as its pass allows (1 to 3 bits
instead of 4). No function was cut and nothing was padded. The top's own logic
synthesizes to 8,582 cells against the estimate of 11,000.
