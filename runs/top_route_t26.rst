..  --------------------------------------------------------------------------
..  top_route_t26.rst : T25 sign-off, clock delay cells and run T26
..  --------------------------------------------------------------------------

=============================================================
Top runs TS5 and T26: clock delay cells and the grid's halo
=============================================================

1. The grid's halo on the die's outer edges
===========================================

TS4 found 113 ``M6 may not bend`` markers on the VDD M6 strap south of the
south row (design review R33). The grid of T25's floorplan was read with a
short script outside the repository, which lists every M5 strap end that
lies inside an M6 strap of its own net. It found 125 in the south channel
(VDD straps ending at y 7.464 and 7.488 um inside the strap from y 7.233
to 7.521 um) and 125 in the north channel (VSS straps beginning at y
287.892 and 287.916 um inside the strap from y 287.649 to 287.937 um). The
grid's halo around the partitions stops the M5 straps 0.612 um from the
partition there, so the via arrays in the south channel were sized to a
33 nm overlap and their M6 did not line up with the strap's edge.

On the die's outer edges the halo is now 0.27 um (commit 2d526d4): one
macro grid for each row, with 0.54 um on the spine's side and on the
channels, as before. The table below compares the two floorplans' grids,
read by the same script.

==========================================  ===============  ===============
Grid figure                                 T25 floorplan    T26 floorplan
==========================================  ===============  ===============
M5 strap ends inside an M6 strap of its net  250              0
South channel VDD M5 straps' north end       7.464, 7.488 um  7.521 um
North channel VSS M5 straps' south end       287.892, 287.916 287.649 um
VSS via arrays from M5 to M6                 2,104            2,229
Any other strap, via or end                  \-               unchanged
Bump and partition feed points               \-               unchanged
==========================================  ===============  ===============

The north channel's VSS straps had no via to that M6 strap before. The
DRC and LVS checks have not yet read a layout with this grid.

2. The clock's delay cells and the partitions' insertion
========================================================

Design review R32 found the top's registers level with the partitions' at
SS but up to 45 ps ahead of them at FF on T22. T25's final database was
read in the flow's timing (both corners, the final SPEF at each) with a
short script outside the repository, which takes each clock buffer's delay
at SS and FF. The delays by kind of cell are listed in the table below.

==============================  ====================  =====  ==========  ==========  =====
Cells (T25 final)               Cell                  Count  SS (ps)     FF (ps)     Ratio
==============================  ====================  =====  ==========  ==========  =====
Trunk                           BUFx12, LVT           5      34.5        19.7        1.75
Partition feeds                 BUFx12, LVT           44     32.4        18.5        1.75
Tree builder's buffers          BUFx12, BUFx8, LVT    233    29.6-38.1   16.9-21.3   1.75-1.93
Register tree delay (root)      BUFx2, RVT            12     28.7        13.9        2.07
Feed delay (tree stage)         BUFx2, RVT            53     26.7        13.1        2.04
Leaf and feed delay (routes)    BUFx2, RVT            91     35.8, 25.8  18.5, 12.8  1.93-2.02
==============================  ====================  =====  ==========  ==========  =====

From the trunk's end (222.6 ps at SS, 143.7 ps at FF) the top's registers'
mean came 687.4 ps later at SS and 373.4 ps later at FF, a ratio of 1.84,
and the partitions' pins 422.5 and 239.9 ps later (1.76). The partition's
own insertion in its timing views is 258.8 ps at SS and 163.0 ps at FF
(1.59), midway between the earliest and the latest register. The feeds with
many RVT cells came early at FF: ``u_part1`` 430.2 / 223.3 ps (1.93)
against ``u_part4``, whose long feed has few, 436.0 / 266.8 ps (1.63). The
RVT delay cells, which fall by more than twice from SS to FF, made both
differences.

The library gives a chain of delay cells (20 ps of input slew, 1 fF) the
ratios in the table below.

=========================  ========  ========  =====
Cell                       SS (ps)   FF (ps)   Ratio
=========================  ========  ========  =====
BUFx2, RVT                 29.9      17.1      1.75
BUFx2, LVT                 23.4      13.9      1.68
BUFx2, SLVT                19.4      12.0      1.62
BUFx4, SLVT                25.9      17.0      1.52
=========================  ========  ========  =====

The changes below were made together (commit 2d526d4).

* Every delay cell of the tree (root, feeds and leaves) is a BUFx2 in SLVT,
  which falls by about the ratio of the buffered wires and the partitions'
  own trees. The global-route stage counts it at 19 ps.
* The tree stage's target takes the partition's insertion from its slow
  timing view (258.8 ps), not from the partition's own final figure
  (305.2 ps), which counts the driving cell of the partition's constraints.
* The lead is derived again from T25's final database in the flow's
  timing: the worst path into the partitions missed setup by 14.1 ps
  (``u_watermark.gwm[2]`` into ``u_part7``), the worst out of them by
  6.5 ps (``u_part7/desc_valid`` into its skid buffer), with the top's
  registers 6.1 ps behind the partitions' mean (pins' mean 645.1 ps plus
  258.8 ps, against 910.0 ps). Half the difference puts them level, so the
  lead is 0.
* The detailed router's thread count is fixed at the eight with which T25
  routed (the makefile had twelve).

At FF, hold into the partitions (``ing_valid``, 34.4 ps short at
``u_part4``) and out of them (``u_part1/desc_data`` into its skid buffer,
+27.8 ps) in T25 bound how far the partitions and the top may part.
