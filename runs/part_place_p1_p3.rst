..  --------------------------------------------------------------------------
..  part_place_p1_p3.rst : first placements of the partition
..  --------------------------------------------------------------------------

======================================
Runs P1 to P3: partition placement
======================================

1. Runs
=======

All three runs took the full-size ``mcw_part`` from RTL to placement on the
bit-sliced floorplan at 0.943 ns, with scan flops swapped in, 8 threads. P1
and P2 missed setup at SS by more than the 47 ps allowed at placement. P3
met it. The figures are listed in the table below.

=====  ======  ======  ======  =========  ==========  ==========
Run    Cells   Flops   Util.   WNS (ps)   TNS (ps)    Hold (ps)
=====  ======  ======  ======  =========  ==========  ==========
P1     21,768  3,307   51.5%   -155.6     -2583.4     -1.4
P2     22,538  3,565   51.0%   -188.2     -2606.8     2.8
P3     22,404  3,570   51.1%   -1.1       -15.4       2.1
=====  ======  ======  ======  =========  ==========  ==========

2. Cause
========

In P1 and P2 the worst paths ran from the ingress and spine ports into the
partition's event counters. The 32-bit increment of the cell counter was
fed straight from ``ing_valid`` and the ready handshake, after 525 ps of
outside delay::

    525.00  525.00 ^ input external delay
      5.49  530.49 ^ ing_valid (in)
     ...
     31.35  961.03 v _20636_/Y (OR3x1_ASAP7_75t_SL)
   1041.91 ^ u_regs.cell_count[27]_reg/D (SDFHx1_ASAP7_75t_L)
   -155.58   slack (VIOLATED)

P2 added the read-data register at the partition edge (read latency of three
edges), which keeps the macros' 218 ps clock-to-output off the 470 ps
``rdata_`` budget. The same counter paths stayed worst, with
``desc_ready`` to the descriptor counter at -188 ps.

3. Fix
======

The counters now count registered events (one cycle later), so the port
paths end in a single flop. In P3 the worst path in the flow's view is
``scan_en`` into a descriptor-queue flop at -1.1 ps. The flow releases the
case analysis on ``scan_en`` so that hold is repaired on the shift paths,
and in the functional SDC used at sign-off that path is constant. Timed with
the functional SDC, P3 has a WNS of +7.8 ps.

4. Not checked
==============

The clock tree, routing, extraction and the fast corner after the tree were
not run in these runs. Hold is with ideal clocks.
