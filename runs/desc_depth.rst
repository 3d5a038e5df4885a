..  --------------------------------------------------------------------------
..  desc_depth.rst : descriptor queue depth from the first synthesis
..  --------------------------------------------------------------------------

==================================
Descriptor queue depth
==================================

1. Runs
=======

The partition was synthesized by ``flow/synth.tcl`` at SS with scan-ready
flops, at four queue depths, from the same RTL otherwise. The cell counts of
the synthesis report are listed in the table below. Macros are counted as
cells. The slope is about 69 cells per queue entry (30 flops and the read
and write select).

============  ======  ================
DESC_DEPTH    Cells   From 21,000
============  ======  ================
24            20,852  -148
27            21,006  +6
32            21,366  +366
40            21,963  +963
============  ======  ================

2. Decision
===========

``DESC_DEPTH`` is 27, which is nearest to the planned 21,000 cells and lies
within the accepted 16 to 48. The queue keeps the stated rates at any depth
in that range, because the replicator issues one descriptor per cycle and
the top's skid buffer takes one per cycle.
