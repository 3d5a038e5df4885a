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

3. Sign-off run TS5 and flat timing on T25's final database
===========================================================

T25's final database (commit db351fa) was streamed to GDS as the committed
rule does and read by sign-off run TS5 (every check but the function
checks, ``-D top_build`` on T25's folder, six jobs) and by the project's
flat timing (``make flat-timing``, four threads). The results are listed
in the table below against TS4 on T22.

===============  ==========================================  ==========================================
Check            TS4 (T22 final)                             TS5 (T25 final)
===============  ==========================================  ==========================================
setup, SS        -45.8 ps in the crossbar, -387.9 ps output  -22.5 ps, skid to skid in the crossbar,
                                                             83 endpoints; no output misses
hold, FF         -28.9 ps, ``ing_valid``                     -34.1 ps, ``ing_valid[4]`` into
                                                             ``u_part4``, 41 endpoints
hold, SS         -26.6 ps, watermark inputs                  -19.4 ps, ``wm_epoch[9]``, 12 endpoints
electrical       83 slew pins, 3 capacitance                 57 slew pins at SS (worst 392.9 ps,
                                                             ``u_part7/gwm[11]``), none over capacitance
lvs              66 shorts                                   1 short (VSS to ``net16102``, the ECO
                                                             route's last violation)
drc              249 markers in 11 classes                   149 markers in 2 classes: 113
                                                             ``M6.AUX.3`` (section 1), 36 ``M6.S.1``
                                                             (section 4)
routing          457 violations in 30 rule items             3 in 2 rule items: one M4 spacing at
                                                             (534.2, 152.9) um, ``net16102`` shorted
                                                             to VSS on M6 at (584.8, 177.6) um over
                                                             ``u_part3``
ir               1.27%, estimate                             1.275% VDD, 1.270% VSS, estimate
goals            fail: the bench's figures, not run          fail: the bench's figures, not run
===============  ==========================================  ==========================================

Every other check that TS5 ran passed: placement, grid, power, parasitics,
corners, clocks, SDC, constraints, exceptions, macros, size, RTL,
structure, equivalence, gate simulation, crossings and levels. The verdict
is SIGNOFF FAIL, from the goals check alone; the rest is open.

The setup miss lies inside the crossbar, from ``g_skid[4].head_data[25]``
to ``g_skid[7].head_data[27]``. The two hold misses are the ones that
section 2 traces to the clock. The watermark inputs' hold at SS needs
about 90 ps of path, because the 5% derates act on some 900 ps of clock to
both the reference register and the capturing one. At ``wm_epoch[51]`` the hold
repair's BUFx2 drives the 123 um wire over the south row at 251 ps of
slew, and the spine repeater behind it takes 199.5 ps, which makes the
setup miss there as well (TS5's setup report at SS). The 57 slew
pins lie on 33 nets, read in T25's final database:

* 14 wires from a port's BUFx2 to its spine repeater over the south row,
  122 to 126 um long, at 251 to 309 ps;
* 11 wires from a hold buffer (BUFx2) beside such a port buffer to the
  repeater, 117 to 139 um long, at 294 to 383 ps;
* 6 watermark broadcast wires to ``u_part7``'s pins on its south edge,
  each 144 to 146 um along the south channel from a BUFx16f, at 260 to
  393 ps;
* 2 others from a BUFx16f and a BUFx12f, 244 and 168 um routed, at 263
  and 251 ps.

The repair of the ECO stage did not act on them: it times a net that it
changes by its placement estimate, and these nets' drivers and wires stayed
as they were from the stage before to the final (392.9 ps at
``u_part7/gwm[11]`` in both).

Flat timing of T25 (``build/flat_timing/t25``) is listed in the table
below. Its means by level show the partitions 7.0 ps ahead of the top's
registers at SS and 23.6 ps behind them at FF, with ``u_part4`` 50.4 ps
behind at FF.

==========================  ===========================================  ===========================================
Figure                      SS                                           FF
==========================  ===========================================  ===========================================
Setup, func                 -93.9 ps, ``u_part7`` ``gwm_register[2]``   +149.5 ps
Hold, func                  -25.8 ps, ``reader_epoch[9]``                -17.6 ps, ``u_part4`` ``cell_event``
Hold, shift                 -16.7 ps                                     -14.3 ps
Partitions' own hold        +27.5 ps                                     +7.9 ps
Top registers' mean         910.0 ps                                     517.1 ps
Partitions' means           884.9 to 916.4 ps                            524.1 to 567.5 ps
==========================  ===========================================  ===========================================

The flat setup miss at ``u_part7`` is the slow watermark wire above: the
partition's timing view gives its inputs' setup as a single figure, not
by slew, so sign-off, timed by the view, reads that path 80 ps better than
flat timing does.

The top's virus IR map of TS5 (``make ir-map-top`` on TS5's results) has
its worst squares over the partitions' middles, where the top's M7 straps
are farthest from the bumps: VDD 1.275% at (643.6, 65.4) um over
``u_part7``, VSS 1.270% at (95.4, 65.0) um over ``u_part4``. The
specification's hot-spot threshold at the top, half of its 2.0% share, is
1.0%; nine of the ten worst VDD squares and six of the ten worst VSS
squares exceed it. The top is not closed, so no hot-spot ECO was made on
it.

4. The top's M5 and M6 straps over the partitions
=================================================

TS5 and TS4 report the same 36 ``M6.S.1`` markers, all inside the north
row's partitions. Read in T25's GDS at one of them (x 58.4 to 72.9 um, y
185.02 um), a VSS M6 strap of the top runs from x 1.32 to 737.75 um at y
185.049 to 185.337 um, over ``u_part0`` to ``u_part3``, and an M6 wire of
the partition runs 29 nm below it. The grids of T25's and T26's floorplans
hold 21 such straps, one every 5.4 um across the north row, where the
mirrored partitions' own VSS M6 pins fall on the top's VSS strap pattern,
and pdngen did not cut them at the partitions. The partition's pin has
gaps where its M6 wires pass, and the top's strap covers them. One M5 strap
of each net also runs 0.15 to 0.46 um inside the east edge of ``u_part1``
and ``u_part5``, and the channels' M6 straps beside it reach 0.27 um into
those partitions.

The grid script now puts an M5 and an M6 block over each partition for its
second build and takes them away with the corridor blocks (commit given in
section 5). Its floorplan (trial T28, floorplan stage only) was read with
the same script as in section 1; the table below compares the grids.

==============================================  ===============  ===============
Grid figure                                     T26 floorplan    T28 floorplan
==============================================  ===============  ===============
Top M5 and M6 shapes inside a partition         193              0
M5 to M6 via arrays inside a partition          84               0
M6 to M7 via arrays inside the north row        7,980            5,250
M7 landings on each partition's M6 pins         966 to 1,344     unchanged
M5 strap ends inside an M6 strap of its net     0                0
Bump and partition feed points                  \-               unchanged
==============================================  ===============  ===============

The M6 to M7 via arrays that went stood on the top's own M6 straps at the
places of the landings, which count each place once, so each landing keeps
its via. DRC, LVS and IR have not read a layout with this grid.

5. Trial T27: strong port buffers under the south row's wires
=============================================================

Trial T27 ran T28's floorplan (section 4) through placement, the tree and
global routing (six threads) with a change to the placement script: the
buffer of each input port that has a spine repeater is a BUFx6f, and the
wire from it to the repeater is kept from repair (``set_dont_touch``), so
that hold buffers go ahead of the port buffer or behind the repeater. Its
global-route stage is compared with T26's in the table below.

==============================  ===============  ===============
Figure (global-route stage)     T26              T27
==============================  ===============  ===============
Setup at SS                     -28.4 ps         -44.0 ps
Hold at SS / FF                 -18.7 / -20.2    -20.5 / -18.5
Slew pins over 250 ps           10               5
Spine repeaters' inputs among   4                0
them
Cells                           44,593           45,144
Cell area                       6,366 um2        6,446 um2
Overflow                        0                0
==============================  ===============  ===============

The spine repeaters' inputs leave the slew list. T27's worst setup path is
a single register-bus path into ``u_part4`` (``command_addr[7]``); its next
is within 1.1 ps of T26's worst. The watermark inputs still miss hold at
the global route in both (``wm_epoch`` into ``reader_epoch``, -20.5 ps at
SS in T27), as the stage repairs hold on placement estimates before its
second route. The change is committed with this record for the next
routed run; T27 was not routed.

6. Run T26
==========

T26 is the committed flow at commit 2d526d4 from the floorplan on (eight
threads at every stage), with T25's synthesis. Its placement equals T25's
(the grid change does not reach the rows). The stages' figures are listed
in the table below against T25's.

=======================================  =====================  =====================
Figure                                   T25                    T26
=======================================  =====================  =====================
Tree stage: delay cells, feeds / root    53 / 12, RVT           61 / 17, SLVT
Tree stage: registers' mean, SS / FF     889.3 / 510.0 ps       842.0 / 516.6 ps
Tree stage: setup SS, hold SS / FF       -62.7, +11.6 / -18.5   -45.7, +21.6 / +7.6
Global route: leaf delay cells           82                     130
Global route: registers' mean, SS / FF   891.2 / 500.0 ps       853.8 / 514.0 ps
Global route: setup SS, hold SS / FF     -28.8, -11.8 / -14.2   -28.4, -18.7 / -20.2
Global route overflow                    0                      0
Detailed route: rounds, violations       17, 4                  15, 0
Detailed route: time, peak memory        1 h 18 min, 22.7 GB    1 h 23 min, 20.4 GB
ECO: setup before repair                 -55.5 ps               -62.2 ps
ECO: hold buffers                        819                    434
ECO: nets routed again                   2,990                  2,031
=======================================  =====================  =====================

The registers' mean now falls from SS to FF by 1.63 to 1.66, where T25's
fell by 1.74 to 1.78. The tree stage's hold at FF rose from -18.5 to
+7.6 ps. At the global route the worst hold lies on the watermark inputs
in both runs (section 3). T26's detailed route reached no violation in
fifteen rounds: 23,114 / 7,529 / 7,363 / 1,073 / 395 / 281 / 236 / 222 /
157 / 134 / 68 / 54 / 13 / 13 / 0.

The ECO stage (commit 2d526d4's, unchanged since db351fa) and the final
stage followed. Their figures, by the flow's own timing with the SPEF of
each corner, are listed in the table below against T25's.

=======================================  =====================  =====================
Figure                                   T25                    T26
=======================================  =====================  =====================
ECO route: rounds, violations            14, 3                  10, 0
ECO route: time, peak memory             1 h 1 min, 42.8 GB     1 h 2 min, 38.2 GB
Final: setup at SS                       -22.7 ps               -20.8 ps
Final: worst setup path                  wm_epoch[51] into      skid to skid in the
                                         ``reader_epoch``       crossbar
Final: hold at SS / FF                   -18.5 / -35.2 ps       -7.5 / -14.3 ps
Final: worst hold path at FF             ``ing_valid[4]`` into  ``wm_epoch[13]`` into
                                         ``u_part4``            ``reader_epoch``
Final: slew pins over 250 ps             57 (worst 392.9 ps)    38 (worst 327.3 ps)
Final: registers' mean, SS / FF          910.0 / 517.1 ps       851.6 / 518.8 ps
Final: cell area                         6,526.5 um2            6,480.8 um2
=======================================  =====================  =====================

The ECO route went 8,076 / 906 / 608 / 103 / 43 / 5 / 5 / 3 / 3 / 0. The
hold misses on ``ing_valid`` are gone; what misses hold now are the
watermark inputs, which design review R35 addresses, and setup misses
only between skid buffers in the crossbar.

7. The clock at both corners on T26's final database
====================================================

T26's final database was read as in section 2. The table below compares
the delay cells and the two branches from the trunk's end.

========================================  =====================  =====================
Figure (final database)                   T25                    T26
========================================  =====================  =====================
Delay cells                               156 RVT, 1 HB1xp67     221 SLVT
Delay cell, mean SS / FF                  31.6 / 16.0 ps (1.97)  19.2 / 11.3 ps (1.70)
Trunk's end, SS / FF                      222.6 / 143.7 ps       214.3 / 136.7 ps
Top's registers from there                687.3 / 373.4 (1.84)   637.3 / 382.2 (1.67)
Partition pins from there (mean)          422.5 / 239.9 (1.76)   372.1 / 230.7 (1.61)
========================================  =====================  =====================

The project's flat timing (``make flat-timing`` on T26's folder, four
threads) gives the means by level in the table below. The top's registers
now lie within 10 ps of the partitions' mean at both corners, as the
specification asks (section 2.1).

================================  =====================  =====================
Mean arrival (ps)                 T25, SS / FF           T26, SS / FF
================================  =====================  =====================
Top's registers                   910.0 / 517.1          851.6 / 518.8
Partitions' registers             884.9-916.4 /          832.1-852.6 /
                                  524.1-567.5            511.0-538.8
Partitions' mean                  903.0 / 540.7          844.2 / 524.5
Top after the partitions' mean    +7.0 / -23.6           +7.4 / -5.7
Widest partition from the top     -25.1 / +50.4          -19.5 / +20.0
                                  (``u_part5`` /         (``u_part3`` /
                                  ``u_part4``)           ``u_part4``)
================================  =====================  =====================

Flat timing's other figures on T26 are listed in the table below.

==========================  ==========================================  ==========================================
Figure                      SS                                          FF
==========================  ==========================================  ==========================================
Setup, func                 -77.0 ps, ``u_part7`` ``gwm_register[1]``   +170.2 ps
Hold, func                  -18.4 ps, ``reader_epoch[4]``                -13.1 ps, ``reader_epoch[13]``
Hold, shift                 -10.6 ps                                     -7.4 ps
Partitions' own hold        +27.5 ps                                     +7.9 ps
==========================  ==========================================  ==========================================

The setup miss is the watermark wire to ``u_part7`` along the south
channel (section 3), at 327 ps of slew in T26. Every hold miss lies on the
watermark inputs (design review R35); no path into a partition misses.

8. Sign-off run TS6 on T26's final database
===========================================

T26's final database (commit 2d526d4) was streamed to GDS by the committed
rule and read by sign-off run TS6 with the same checks and settings as TS5.
The results are listed in the table below.

===============  ==========================================  ==========================================
Check            TS5 (T25 final)                             TS6 (T26 final)
===============  ==========================================  ==========================================
setup, SS        -22.5 ps, skid to skid, 83 endpoints        -20.8 ps, skid to skid, 39 endpoints
hold, FF         -34.1 ps, ``ing_valid[4]``, 41 endpoints    -17.7 ps, ``wm_epoch[13]``, 37 endpoints
hold, SS         -19.4 ps, ``wm_epoch[9]``, 12 endpoints     -12.3 ps, ``wm_epoch[4]``, 4 endpoints
electrical       57 slew pins at SS (worst 392.9 ps)         38 slew pins at SS (worst 327.3 ps,
                                                             ``u_part7/gwm[1]``)
routing          3 violations in 2 rule items                none (the only failing item is the
                                                             pending row that TS5 needed)
lvs              1 short                                     1 short
drc              113 ``M6.AUX.3``, 36 ``M6.S.1``             11 ``M6.AUX.3``, 36 ``M6.S.1``
ir               1.275% VDD, 1.270% VSS, estimate            1.275% VDD, 1.269% VSS, estimate
===============  ==========================================  ==========================================

The other checks of TS6 pass as in TS5, and the goals check fails only
because the bench was not in the run. The routing row of the pending list
is taken out with this record. No path into a partition misses hold any
more; every hold miss at every
corner lies on the watermark inputs (R35). The 113 ``M6 may not bend``
markers of the south channel are gone (R33). The 11 left lie in the north
row on the top's VSS M6 straps (y 190.45 and 201.25 um), and the 36
``M6.S.1`` markers are those of section 4 (R34); both go with the grid of
commit 3904771, which T26 does not have. The LVS short joins VSS with the
nets of ``u_part1/ing_data[85]`` (``net1318``), ``u_part2/ing_data[85]``
(``net1601``) and ``u_part1/scan_en``. TS5 found VSS joined with the same
two ``ing_data`` nets and another scan enable net, and TS4 with
``net1318`` among others, so the short does not follow the route. The check gives no place for it, and it has not been found in the
GDS.

9. Trial T27 through route, ECO and final
=========================================

T27's global route (section 5) went through the committed detailed-route,
ECO and final stages (commit c5dba65's flow, eight threads). Its route
ended with 2 violations after seventeen rounds (M3 spacing to a VSS via
stack of the grid in the spine, at (336.2, 142.5 to 143.1) um), and its
ECO route with none after seven rounds (7,977 / 803 / 588 / 116 / 85 / 2 /
0, 58 min, 36.7 GB peak). The final stage's figures, by the flow's own
timing, are listed in the table below against T26's.

=======================================  =====================  =====================
Figure (final, flow's timing)            T26                    T27
=======================================  =====================  =====================
ECO: slew violations found, hold buffers 315, 434                152, 334
Setup at SS                              -20.8 ps               -52.2 ps
Worst setup path                         skid to skid           skid to skid
Hold at SS / FF                          -7.5 / -14.3 ps        +24.0 / +1.1 ps
Slew pins over 250 ps                    38 (worst 327.3 ps)    15 (worst 347.8 ps)
Registers' mean, SS / FF                 851.6 / 518.8 ps       858.5 / 523.3 ps
Cell area                                6,480.8 um2            6,508.6 um2
=======================================  =====================  =====================

Hold is met at both corners in the flow's timing: the watermark inputs'
hold buffers no longer sit on the wires over the south row (design review
R35). The crossbar's skid-to-skid paths miss by 52.2 ps, 31.4 ps more
than in T26, on the same one-cycle path from a skid buffer's head through
the arbiters to another skid buffer (design review R26's registered grant
is not made). Nine of the 15 slew
pins are spine repeaters' inputs: six at the west end, where the port wire
runs 121 um up the channel west of ``u_part4`` on M3
(``spine_net_14517343``, 281.9 ps) and a BUFx6f does not help, and three
beside the channel between ``u_part4`` and ``u_part5``. The others are
two of ``u_part7``'s watermark pins (347.8 ps at ``gwm[11]``) and four
crossbar pins.

A partial sign-off run TS7 (lock, parasitics, corners, slack, clocks and
electrical only, six jobs) read T27's final database. In its slack check
32 of 33 items pass: hold is met in both modes at SS, TT and FF, and only
setup at SS misses, by 52.2 ps on 109 endpoints from
``g_skid[4].head_data[25]`` to ``g_skid[1].head_data[25]``. Its
electrical check finds the 15 slew pins at SS (worst 347.8 ps at
``u_part7/gwm[11]``), 6 at TT and 5 at FF. Parasitics and corners pass.
Its clocks check had not ended when these figures were taken, and its
verdict is not recorded. DRC, LVS, routing, IR and the rest were not run
on T27.
