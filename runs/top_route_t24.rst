..  --------------------------------------------------------------------------
..  top_route_t24.rst : south-edge corridors, T22's ECO and run T24
..  --------------------------------------------------------------------------

======================================================
Top runs T22 ECO and T24: corridors past the south row
======================================================

1. Cause of the violations on the south row's north edge
========================================================

T22's detailed route (``runs/top_route_t22.rst``, section 6) kept 224
violations on M5 to M7 along the south partitions' north edge (y 122.04
um) from its fifth round to its last. The shapes of T22's routed database
were read around one group of them (x 402.2 to 403.2 um, y 121.9 to
122.6 um, over ``u_part6``) with a short script outside the repository.
They show the cause.

* Every net in the group comes up over the partition on M7 from a
  descriptor port on the die's south edge (the wires start at y 4.9 to
  6.7 um) and ends on M7 between y 122.04 and 122.08 um.
* Over the south row the grid leaves out the M7 straps that cross a
  bundle of the partition's south-edge pins (design review R21), so these
  wires use the straps' tracks there. The straps start again 72 nm north
  of the partition's edge (the VSS strap at x 402.408 to 402.952 um from
  y 122.112 um), so each such wire must leave M7 within that 72 nm.
* The only M6 track in that gap lies at y 122.064 um, 8 nm from the M6
  blockage over the partition (design review R25), which is a spacing
  violation on its own. The vias from it down to M5 reach 3 nm into the
  partition's M5 obstruction, and the M5 tracks between the partition's
  ingress data pins, which stand on every second track there, are the
  only way on down.

The table below counts the shapes of T22's route behind this. The
violations were matched to nets by the names in the router's report.

==============================================================  =====
Figure (T22, route stage, round 16)                             Count
==============================================================  =====
M7 wires from over the south row that end within 120 nm of       72
the north edge
M7 wires that cross the edge and go on more than 1 um           2,129
Violations within 0.4 um of the edge                            224
Violations within 0.4 um of the edge that name one of the 72    220
nets
==============================================================  =====

The violations come from the 72 wires trapped under the straps' ends and
not from the ingress pins as such. Design review R31 had named the pins;
they only narrow the way down.

2. Fix
======

The grid script now extends each left-out strap's gap 3.24 um past the
south row's north edge: over the rows' 1.08 um halo, the port repeaters'
row and seven rows more (commit 164cf7c). A corridor wire can then stay on
M7 up to its repeater in the spine and leave it on any of some fifty M6
tracks over the rows. The floorplan of the committed flow then reports 29
left-out straps as before, and its M7 landings and bump feed points equal
those of T22, so the partition's feed points are unchanged.

3. Run T24: the committed flow up to global route
=================================================

T24 ran the committed flow with the extended corridors from the
floorplan on (commit 164cf7c; floorplan and placement with seven threads,
clock tree and global route with eight), from T22's synthesis netlist,
which equals the committed one. Floorplan, placement and clock tree took
28 minutes and the global route 35 minutes. The placement and the clock
tree give the same figures as T22's, since neither reads the M7 straps.
The flow's figures at global route are listed in the table below with
T22's.

=====================================  =============  =============
Figure at global route                 T22            T24
=====================================  =============  =============
Setup WNS at SS (ps)                   -29.6          -29.5
Setup TNS at SS (ps)                   -2,304.7       -2,256.3
Hold at SS (ps)                        -20.3          -18.2
Hold at FF (ps)                        -17.7          -16.2
Clock skew at SS / FF (ps)             68.0 / 36.9    64.9 / 43.8
Port skew at SS / FF (ps)              -37.5 / -21.2  -38.0 / -21.4
Overflowed edges                       0              0
Cell area (um2)                        6,261.4        6,258.8
=====================================  =============  =============

4. Run T22: the ECO stage and the final database
================================================

T22's route (``runs/top_route_t22.rst``, section 6) went through the
committed ECO and final stages (commit ab81de6, eight threads), the first
ECO run with placement estimates under the extracted wires and without
buffer removal in its setup repair (design review R30). The repair's
steps are listed in the table below.

=========================================  ==========================================
Step                                       Result
=========================================  ==========================================
Slew and capacitance repair                376 slew violations, 502 buffers on 371
                                           nets, 73 cells resized
Setup repair                               153 endpoints, -70.3 ps to -23.9 ps at SS
                                           (``u_part5/ing_valid``, 3 endpoints left)
Hold repair                                674 endpoints, 837 hold buffers, -37.9 ps to
                                           -28.7 ps (``u_part3/ing_valid``, stopped
                                           within its margin)
Legalization                               521 new cells moved off the partitions
Nets routed again                          2,902 (832 reached off their pins' access
                                           points, 22 with a moved access point)
Detailed route, rounds 0 to 16             8,908, 1,460, 1,187, 624 ... 459 (round 10)
                                           ... 371 violations, 2 h 13 min, 25.4 GB peak
=========================================  ==========================================

The route ran without a DRT-1231 stop. Its 371 violations lie 209 on the
south row's north edge (section 1), 102 in the crossbar's output-inverter
cluster (section 6) and 60 elsewhere, at most six in any 20 by 10 um
square.

The final stage's own figures are listed in the table below. They show
what the two clusters do to the wires through them.

=========================  ========================================================
Figure (final, T22)        Value
=========================  ========================================================
Setup at SS                -386.4 ps, ``desc_data[686]`` from
                           ``g_port[24].out_data[14]``, four descriptor outputs
                           below -180 ps; inside the top -45.8 ps (skid to skid)
Hold at FF                 -32.0 ps, ``ing_valid[3]`` into ``u_part3``
                           (section 5)
Slew                       83 pins over 250 ps, the worst 1,182 ps
Capacitance                3 pins, the worst 67.5 fF against 46.1 fF
Clock skew at SS / FF      71.7 / 67.0 ps
=========================  ========================================================

The worst output path runs through the inverter ``u_crossbar._21412_``
at (377.6, 125.8) um in the cluster, which drives a repair buffer 15 um
east of it: the routed net detours around the cluster and carries
67.2 fF, so the inverter's output slews at 1,078 ps and the path takes
392 ps in that one stage. The other worst slew pins lie on the same kind
of net. Design review R31 covers the cause.

5. The partitions' clock against the top's registers
====================================================

The hold miss of T22's ECO and final stages lies on ``ing_valid``, which
runs from its port through one input buffer straight to a partition pin.
Its budgets count from the top registers' mean clock arrival, and the
partition's timing view adds the partition's own insertion. The project's
flat timing was run on T22's final netlists and SPEF with the signed-off
partition (``make flat-timing CHECK_TOP=`` T22's folder, commit e03ca93,
four threads). Its mean clock arrivals by level are listed in the table
below.

==============================  ==============  ==============
Mean arrival (ps)               SS              FF
==============================  ==============  ==============
Top registers (2,985)           906.9           514.5
Partitions' registers (3,419    871.8 to 911.5  511.4 to 559.4
each)
Partitions after the top        -35.1 to +4.6   -3.1 to +44.9
``u_part3``                     895.5           544.3
==============================  ==============  ==============

The partitions' registers are about level with the top's at SS but up to
45 ps late at FF: the top's register tree is mostly small delay cells and
falls by a factor of 1.76 from SS to FF, where the partitions' clocks
fall by 1.62 to 1.74. With the 5% derates on about 900 ps of clock at SS,
the path from ``ing_valid[3]`` to ``u_part3`` on T22's routed wires may
take at most 62.8 ps at SS for setup and needs at least 42.5 ps at FF for
hold. Its buffer and wire take 30.3 ps at SS and 13.8 ps at FF, so any
added delay that holds setup gives at most about 29 ps at FF: the window
is closed, and the hold repair stopped there. ``u_part3`` is 11.4 ps
early at SS and 29.8 ps late at FF.

The tree stage aims the top registers' mean at the partition pins' mean
plus the partition's own mean insertion, 305.2 ps at SS from the
partition's final stage. That figure is measured on the partition alone,
whose constraints drive every input, the clock port too, from a BUFx2.
Inside the top, whose clock buffers drive the pins, the partitions'
registers come 258.0 ps after their pins at SS (``u_part5``: 871.8 ps
against a pin arrival of 613.8 ps), so the target is late by about 47 ps
at SS. The specification asks the top's registers to lead the partitions'
mean by 60 ps at SS (section 2.1); over the eight partitions' means (894.4
ps at SS, 535.0 ps at FF) flat timing reads the top 12.5 ps behind at SS
and 20.5 ps ahead at FF. This is design review R32; no run has tried a
fix.

Flat timing's other figures on T22 are listed in the table below; it fails
on the same paths as sign-off.

==========================  ======================================  ======================================
Figure                      SS                                      FF
==========================  ======================================  ======================================
Setup, func                 -399.9 ps, ``desc_data[686]``           +92.8 ps
Hold, func                  -37.2 ps, ``reader_epoch[114]``         -23.1 ps, ``u_part3`` ``cell_event``
Hold, shift                 -29.4 ps                                -18.8 ps
Partitions' own hold        +27.5 ps                                +7.9 ps
==========================  ======================================  ======================================

The final stage's clock latency report at FF
(``report_clock_latency -include_internal_latency``) adds 303.87 ps of
internal latency for the partitions, the slow view's
``max_clock_tree_path``, where the fast view gives 197.10 ps, although
the session reads each view for its own corner. The figures above and
the flow's clock figures come from the arrivals at the pins, not from
that report, and no flow step reads it; its FF skew is not to be used.

6. Cause of the output-inverter cluster, and run T25's placement
================================================================

The crossbar's arbiters register each descriptor bit in an SDFH cell,
whose only output is QN, so synthesis puts an inverter between each such
register and its port. The crossbar's cells are held in a region that
ends at x 382.67 um, with the register port's core side in the region
east of it, and the ports' repeaters stand at the ports' own x, up to
x 510 um. Global placement pulled the inverters of the ports east of the
crossbar against the region's east edge. The cells and signal pins of
T22's placement were counted in 3 um squares with a short script outside
the repository; the square at x 378 to 381 um, y 125 to 128 um held 134
crossbar cells, 111 of them inverters, at 92% of its area with 310
signal pins, and the square east of it 193.

The placement script now moves each crossbar cell whose single input
comes from a register and whose output drives only a port beside that
register, right after global placement (commit 271a082). Run T25 placed
T24's floorplan with it (four threads): 896 cells moved, and the figures
of the same squares are listed in the table below.

=======================================  ==========  ==========
Figure (placement)                       T24         T25
=======================================  ==========  ==========
Square x 378 to 381, y 125 to 128 um     310 pins,   88 pins,
                                         92%         26%
Densest 3 um square in x 360 to 432 um   310 pins    141 pins
Densest 8 um square of the top           1,006       925
Setup WNS at SS (ps)                     +0.2        +0.2
Hold at FF (ps)                          -16.1       -16.1
Cell area (um2)                          6,228.1     6,239.8
=======================================  ==========  ==========

The densest 8 um square of T25 is the crossbar's multiplexer spot of
design review R28, with the same count as in T24.

T25 went on through the committed tree and global-route stages (four
threads, beside sign-off run TS4) to a global route with no overflow,
whose figures are listed in the table below with T24's. The tree and
global-route stages added 948 more cells than T24's (103 um2), most of
them repeaters on the longer nets from the moved inverters to the ports'
repeaters.

=====================================  =============  =============
Figure at global route                 T24            T25
=====================================  =============  =============
Setup WNS at SS (ps)                   -29.5          -28.8
Setup TNS at SS (ps)                   -2,256.3       -2,238.3
Hold at SS (ps)                        -18.2          -11.8
Hold at FF (ps)                        -16.2          -14.2
Clock skew at SS / FF (ps)             64.9 / 43.8    67.9 / 40.3
Port skew at SS / FF (ps)              -38.0 / -21.4  -35.9 / -21.2
Overflowed edges                       0              0
Cells                                  44,199         45,147
Cell area (um2)                        6,258.8        6,361.7
=====================================  =============  =============

T24's detailed route was stopped in its second round, with 24,095
violations after the first (T22: 24,683), so that T25, which carries both
changes, could route on the same threads. T25's detailed route started
with eight threads.

7. Sign-off run TS4 on T22's final database
===========================================

T22's final database was streamed to GDS with the committed rule (which now
streams from a folder of its own, commit f59ec50) and read by ``signoff
run`` with every check except the function checks, which CI runs, and the
record (run TS4, commit ab81de6 for the database, the configuration read
with ``-D top_build`` on T22's folder, six jobs beside T24's and T25's
runs). It took 2 h 7 min. The results are listed in the table below with
those of TS3 on T18's final database.

===============  ==========================================  ==========================================
Check            TS3 (T18)                                   TS4 (T22)
===============  ==========================================  ==========================================
placement, grid  pass                                        pass
power, ir        pass, 1.28% VDD, 1.27% VSS                  pass, 1.27% on each rail
parasitics,      pass                                        pass
corners
clocks, sdc,     pass                                        pass
constrained,
exceptions
macros           fail (abstract named)                       pass
size, rtl,       not run                                     pass
equiv,
structure,
gatesim,
crossings
slack            setup -101.6 ps SS, output -290.0 ps,       setup -45.8 ps SS (93 endpoints), output
                 hold -25.2 ps FF                            -387.9 ps, hold -28.9 ps FF (61), -26.6
                                                             ps SS
electrical       129 slew pins, 2 capacitance                83 slew pins, 3 capacitance
routing          994 violations                              457 violations in 30 rule items
drc              not run                                     249 markers in 11 classes on 444 of
                                                             2,220 windows
lvs              not run                                     66 shorts, six items pass
goals            not run                                     fail: the bench's figures, not run
===============  ==========================================  ==========================================

Of the 457 routing violations, 209 lie on the south row's north edge and
102 in the output-inverter cluster (sections 1 and 6). The DRC markers
lie there too, except for 113 ``M6 may not bend`` markers at the grid's
M5 to M6 via arrays on the VDD strap south of the south row (y 7.23 um),
whose M6 does not line up with the strap's edge, a class that TS1 found
as well. One of the 66 shorts is VDD to a clock net at a point of that
strap's edge where the GDS has M6 that the database has not. Read in
T22's final database, that strap runs from y 7.233 to 7.521 um, the M5
straps of the south channel end at y 7.488 um inside it, and the M5 to M6
via arrays there are sized to the overlap (y 7.234 to 7.488 um); the two
markers at x 401.12 and 401.22 um stand at the edges of one such M5 strap
on the M6 strap's lower edge. The GDS has not been read there, and the
grid has not been changed. The worst
setup path inside the top runs from ``g_skid[4].head_data[26]`` to
``g_skid[1].head_data[25]``, and the output, slew and capacitance misses
are the detours of section 4.

8. Run T25: detailed route
==========================

T25's global route went through the committed detailed-route stage
(commit 271a082, eight threads, beside sign-off run TS4 and flat timing
for its first rounds). The violations after each round read are listed in
the table below with T22's.

=======  ==========  ==========
Round    T22         T25
=======  ==========  ==========
0        24,683      23,041
1        9,297       7,481
2        9,048       7,094
3        2,039       983
4        \-          427
5        957         276
6        \-          170
7        \-          111
8        815         89
10       668         27
12       484         16
14       383         4
16       371         4
=======  ==========  ==========

At round 5 none of T25's violations lies on the south row's north edge or
in the output-inverter cluster's square (T22 at round 5: 237 on the edge
and 538 in the cluster): 204 lie in the crossbar's multiplexer spot of
design review R28 (x 330 to 346 um, y 133 to 147 um), where T22 had 69,
since the moved inverters now stand beside their registers in the
crossbar, and 72 elsewhere.

The route ended after round 16 with 4 violations, in 1 h 18 min (T22:
371 in 1 h 59 min), at 22.7 GB of peak memory. Three lie on ``net2119``
at (267.3, 280.7) um over the north row, against VDD on M6 and M7 and
against the M6 blockage over the partition, where T22's route had the
same net against VDD; one is an M4 spacing to blockages at (534.2,
158.3) um in the spine.

T25's ECO stage (commit 7162984) stopped with EST-0104 ("inconsistent
parasitics state") at its first repair, one minute in: it had given one
port register a delay cell on its clock pin, which changed the netlist
under the placement estimates (T22's ECO had delayed none). The stage now
makes the estimates and reads the extracted wires again after such a cell
(commit db351fa); T25's ECO was started again with it, passed that repair
(382 slew violations, 503 buffers). Its steps and the final stage's
figures are listed in the table below (eight threads).

=========================================  ==========================================
Step or figure                             Result (T25)
=========================================  ==========================================
Setup repair                               164 endpoints, -55.5 ps to -6.0 ps at SS
                                           (``u_part5/ing_valid``, 3 left)
Hold repair                                669 endpoints, 819 hold buffers, -35.5 ps
                                           left (``u_part4/ing_valid``, R32)
Nets routed again                          2,990 (849 reached off their access points)
Detailed route                             8,386, 981, 627, 111, 86, 15 ... 3
                                           violations in 1 h 1 min, 42.8 GB peak
Final: setup at SS                         -22.7 ps (``wm_epoch[51]`` into
                                           ``reader_epoch``; crossbar skid to skid
                                           -22.5 ps)
Final: hold at FF / SS                     -35.2 ps (``ing_valid[4]`` into
                                           ``u_part4``) / -18.5 ps
Final: slew                                57 pins over 250 ps, the worst 392.9 ps
                                           at ``u_part7/gwm[11]``
=========================================  ==========================================

The three route violations left are one M4 spacing to blockages at
(534.2, 152.9) um and a short of ``net16102`` with VSS and the M6 blockage
at (584.7, 177.5) um. The ECO route's peak memory of 42.8 GB is close to
the machine's 47 GB, so it must run alone. T25's final database has not
been read by sign-off or flat timing.
