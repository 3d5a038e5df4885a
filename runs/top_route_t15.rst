..  --------------------------------------------------------------------------
..  top_route_t15.rst : M7 over the partitions and run T15
..  --------------------------------------------------------------------------

============================================
Run T15: M7 over the partitions, slew repair
============================================

1. The global router's M7 over the partitions
=============================================

T11's global route kept 738 overflowed edges, and its worst setup paths
ran through wires that left the straight M7 track over the south row. One
of the north row's read-data wires (``u_part1`` to ``rdata_data[403]``,
-149.6 ps) went up into the spine on M2 and M3, east to the column channel
and back west along the south edge, where a straight M7 wire of 118 um
would have served. The egress wires did the same: of the 987 spine
repeater nets with a long M7 segment, 695 crossed the middle of the south
row over a partition and 227 went down the column channels.

The router's congestion reports of T11 give the reason. Over the
partitions every M7 cell that appears in them has a capacity of 4 (1,001
of the first route's entries), although a 0.57 um cell holds 8 tracks of
the 0.064 um pitch, and the ports stand on every second track, 4.45 to a
cell. The router's own resource table, read on T11's placement with
sessions of their own (``global_route -verbose``, M7 grid straps taken out
in memory so that only the partitions count), is listed in the table
below.

======================================================  ===========  ===========
Partition abstract as read by the top                   M6           M7
======================================================  ===========  ===========
As written, M1 to M6 obstructed                         1,512,654    3,453,941
M6 obstruction left out                                 2,680,078    5,739,284
M6 obstruction left out, routing blockage on M6 in the  1,518,574    5,739,284
top over each partition
======================================================  ===========  ===========

Over a block whose abstract obstructs M6, the router thus gives M7 about
half its tracks, whatever the block holds on M7 (the partition holds
nothing there). With
the obstruction moved from the abstract to a routing blockage of the same
rectangle in the top, M6 stays closed over the partitions and M7 gets its
whole capacity. The flow now does this (commit 0b9f71f): the top reads a
copy of the partition's abstract without its M6 obstruction
(``mcw_part_routing.lef`` in the build folder, written by the setup
script) and the floorplan puts a routing blockage on M6 over each
partition. The partition's own views, GDS and sign-off are unchanged, and
sign-off reads the partition's abstract as written. T15's floorplan stage
wrote the same bumps, feed points and floorplan figures as T11's.

2. Trial T13: detailed route of T11's global route
===================================================

T13 ran the committed detailed-route stage (16 rounds, 8 threads) on
T11's global route, to measure the router on this design before the fixes
above. The first round took 35 min 41 s and left 31,802 violations (T9c:
32,276 after 36 minutes). The trial was stopped there, since T11's route
rests on the halved M7 and its threads served T15.

3. Closing the router's incremental mode
========================================

``global_route -end_incremental`` runs the congestion rounds again, 50
unless the call gives a number, which is why closing it after about a
thousand new cells ran for more than 30 minutes in trials T10b and T12 on
routes that kept overflow. The routed ECO stage now closes it with three
rounds (commit 0b9f71f).

4. Run T15: floorplan to global route
=====================================

T15 ran the flow of commit 0b9f71f from the floorplan to the end of the
global-route stage in a scratch build folder, the floorplan on 7 threads
and the other stages on 8. Its floorplan, placement and tree stages wrote
the same figures as T11's, since the M6 blockage changes no placement. The
global-route stage took 19 minutes. Its figures against T11's are listed
in the table below (SS setup, FF hold, ps).

=======================================  ============  ============
Figure at the end of the stage           T11           T15
=======================================  ============  ============
Overflowed edges, first route (3)        1,651         128
Overflowed edges, second route (10)      738           0
Overflowed edges, last route (10)        \-            0
Setup WNS at SS                          -149.6        -107.3
Setup TNS at SS                          -27,369       -12,973
Hold at FF                               -40.1         -10.7
Slew violations on the second route      1,024         70
Registers' mean arrival at SS            892.5         873.1
Skew at SS (all top registers)           108.0         76.6
Port skew at SS, FF                      +33.7, +31.9  +30.7, +15.9
Hold buffers added                       1,374         696
Cells                                    45,779        45,131
Routing demand                           22.1%         16.6%
=======================================  ============  ============

The first route's 128 overflowed edges were the feed of ``u_part3``'s
clock across the keep-out on M6 (70 cells) and a few cells beside the
column channel west of column 2; the ten rounds of the second route
cleared them. Slew repair on the second route's parasitics found 70
violations and inserted 114 buffers in 68 nets, after which the design was
routed again from the start without overflow.

The worst setup paths are the global watermark broadcast to the far
partitions, the register bus to ``u_part7`` and the crossbar's skid
buffers::

    -107.25  u_watermark.gwm[12]_reg -> u_part7/gwm[12]
    -105.37  u_watermark.gwm[1]_reg  -> u_part7/gwm[1]
    -104.79  u_watermark.gwm[12]_reg -> u_part3/gwm[12]
     -68.43  u_reg_core.rbus_req[7]_reg -> u_part7
     -67.18  u_crossbar.g_skid[7].u_skid.head_data[25]_reg -> g_skid[6]...

The watermark broadcast crosses about 600 um through nine repeaters
(750 ps of wire and buffers), and its launching registers hang on a leaf
that the clock balance delayed by two cells to the 90th percentile of the
leaves (939.8 ps against the registers' mean of 873.1 ps). The north
row's read data, T11's worst path, no longer appears among the violators.

With no overflow left, the detailed route of T15 was started on its
global route (8 threads), followed by extraction, the routed ECO stage and
the final stage.

5. Trial T16: leaves held back by their launched paths
======================================================

The clock balance delays each early leaf to the 90th percentile of the
leaves' mean arrivals. T16 ran T15's global-route stage from T15's tree
database (2 threads, scratch folder) with a leaf delayed no further than
the setup slack of the paths that its registers launch allows, less a
margin of 20 ps, read on the first route's parasitics. Its figures against
T15's are listed in the table below (SS setup, FF hold, ps).

=======================================  ============  ============
Figure at the end of the stage           T15           T16
=======================================  ============  ============
Leaf delay cells (leaves held back)      229 (0)       128 (82)
Overflowed edges (last route)            0             0
Setup WNS at SS                          -107.3        -82.6
Setup TNS at SS                          -12,973       -8,651
Hold at FF                               -10.7         -14.5
Skew at SS (all top registers)           76.6          103.3
Port skew at SS, FF                      +30.7, +15.9  +31.4, -20.7
Hold buffers added                       696           1,550
Cells                                    45,131        45,867
=======================================  ============  ============

The watermark broadcast left the list of violators. The worst paths are
now inside the crossbar, from one skid buffer's head through the arbiters
to another skid buffer's head: ``g_skid[0]`` launches at 979.7 ps and
``g_skid[4]`` captures at 774.7 ps, 205 ps earlier, since the capturing
leaf was held back for its own launched paths. A leaf's captured paths
must count as well, and the rule was changed so that a leaf whose launched
paths would keep less than the margin gets the delay that leaves its
launched and captured paths equal slack (trial T17). T16's hold buffers
doubled, so the rule costs area where it moves many leaves.

6. The routed ECO stage up to its repair
========================================

The ECO stage had never run. Its first part (extraction of the routed
database, the figures before repair and the port registers' delay cells)
ran on T9c's route, the last routed database, with the stage stopped just
before repair. Its figures on the extracted wires equalled those of
sign-off run TS1 on the same layout: setup -349.4 ps at SS and hold
-91.8 ps at FF. On T9c's tree it put delay cells on 591 early port
registers, and found 465 later than the mean by more than 47.2 ps. The
repair, the legalization and the reroute of the stage have not yet run.

7. Trial T17: launched against captured paths
=============================================

T17 ran as T16 (2 threads, from T15's tree database) with the rule that
gives a leaf whose launched paths would keep less than the margin the
delay that equalizes its launched and captured paths' slack. Its figures
against T16's are listed in the table below (SS setup, FF hold, ps).

=======================================  ============  ============
Figure at the end of the stage           T16           T17
=======================================  ============  ============
Leaf delay cells (leaves held back)      128 (82)      130 (80)
Overflowed edges (last route)            0             0
Setup WNS at SS                          -82.6         -90.7
Setup TNS at SS                          -8,651        -9,779
Hold at FF                               -14.5         -22.4
Skew at SS (all top registers)           103.3         111.0
Port skew at SS, FF                      +31.4, -20.7  -33.9, -24.3
Hold buffers added                       1,550         1,581
=======================================  ============  ============

T17 is worse than T16 in every figure, and its worst path is again the
watermark broadcast to ``u_part7`` (-90.7 ps), followed by the crossbar's
skid-to-skid paths. Each leaf is judged alone, on the first route's
slack, while its neighbours move too, so the finer rule gains nothing.
The flow keeps T16's rule. The crossbar's paths from a skid buffer's head
through the 32 arbiters to another skid buffer's head (about 780 ps of
logic and wire at SS) now bound the top's setup at about -80 ps on the
global routes whatever the leaves do.

8. Run T15: detailed route
==========================

T15's global route, without overflow, was routed by the committed
detailed-route stage (16 rounds, 8 threads). It took 2 h 22 min, of which
the first two rounds took about 35 minutes each. The violations after
each round are listed in the table below.

=======  ==========  =======  ==========  =======  ==========
Round    Violations  Round    Violations  Round    Violations
=======  ==========  =======  ==========  =======  ==========
0        23,457      6        529         12       187
1        8,895       7        440         13       187
2        8,173       8        405         14       187
3        1,853       9        323         15       186
4        848         10       252
5        623         11       196
=======  ==========  =======  ==========  =======  ==========

The 186 left stand on the spine's south edge, above the south row's pins
(y 120 to 160 um), with VSS (70 of the 252 read after round 10) and the
M6 blockages over the partitions (29) among their sources: wires on M6
just above a partition's edge kept less than the spacing that the
router counts from a blockage of the partition's width. The floorplan now
gives those blockages M6's least width for spacing (commit 482c32c), as
the abstract's obstruction had; the routed ECO stage of T15 read the
route with the same change made to its blockages.

On the extracted routed wires, before the ECO stage's repair, T15 reads
setup -149.7 ps at SS and hold -24.5 ps at FF, against -107.3 ps and
-10.7 ps on its global routes, with 313 slew violations. The worst paths
are those of the global route (watermark broadcast to ``u_part7``,
-149.7 ps; crossbar skid to skid, -125.4 ps). The port registers lie
within +30.9 ps (SS) and -21.1 ps (FF) of the registers' mean, inside
sign-off's 47.2 ps, and one of them got a delay cell.

9. Run T15: routed ECO stage
============================

The ECO stage (8 threads) read T15's route and its extracted parasitics.
Its repair on the extracted wires is listed in the table below, with the
figures that repair itself read; the nets it changed carry no extracted
parasitics there (EST-0027), so its closing figures are optimistic until
the final stage extracts the new wires.

==================================  ======================================
Step                                Result
==================================  ======================================
Port registers delayed              1 (8 later than the mean by 47.2 ps)
repair_design                       313 slew violations, 438 buffers in
                                    304 nets, 68 cells resized
repair_timing, setup                817 endpoints; 1,017 cells resized (840
                                    of them to a faster threshold
                                    voltage), 6 cloned, 70 pin swaps;
                                    -149.7 to -25.9 ps as repair read it
repair_timing, hold                 475 endpoints, 709 hold buffers; -5.7 ps
                                    left at ``u_part3/ing_valid``
Nets to route again                 4,101
==================================  ======================================

Closing the router's incremental mode with three congestion rounds took a
few minutes. The detailed route then stopped about ten minutes in::

    [ERROR DRT-1231] Pin u_watermark.level1_age\[9\]_reg/SE does not have access point

The pin belongs to the scan enable, a net that the repair had not touched,
beside new cells. The stage now also routes again the signal nets of every
cell within 0.5 um and a row of a changed cell, and if the router still
stops on a pin without access, that pin's net loses its wires and the
route is run again, at most three times (commit 4600aa3). The stage was
then run again from the same route, on 14 threads.

The second run (14 threads, commit 4600aa3) repeated the repair exactly,
routed again the nets of 9,375 cells beside changed cells (11,511 more
nets, 15,612 in all) and stopped in the same place, on the same pin::

    [ERROR DRT-1231] Pin u_watermark.level1_age\[9\]_reg/SE does not have access point
    Error: eco.tcl, 269 DRT-1231

Routing the neighbours' nets again does not give that pin an access
point, so the pin is not blocked by an old wire. The retry did not act
either: the error that the script catches carries only the code
``DRT-1231``, not the text with the pin's name, so the script stopped on
its first attempt. T15 therefore has no ECO database and no final stage
yet. Next, the stage reads the pin's name from the router's report, and
the cause is read at the pin itself: whether repair changed that register
or a cell beside it (a threshold-voltage swap gives the router a cell
pattern that the route before had not had).

10. The pin without access
==========================

A third run of the ECO stage's first part (14 threads) wrote its database
just before the detailed route, and the pin was read there. The register
``u_watermark.level1_age[9]_reg`` is unchanged (``SDFHx1_ASAP7_75t_L``, in
place, orientation MX), its scan enable ``net17730`` has the same 13 pins
as on T15's route and keeps its wires, and no new or moved cell stands
within 0.6 um in its row; only its D net was routed again. The router's
pin access alone (``pin_access``) on that database, with the same layers,
finds an access point for every pin and ends without an error. The stop
therefore comes from the detailed router's pin access on the routed
database, with its existing wires, and not from the pin's shape or a new
neighbour. The next attempts are the router's own ECO order on this
database (its wires kept as guides, or every wire rerouted from the
guides as in the partition's notes, about two hours on 8 threads here),
and a retry that reads the pin's name from the router's report rather
than from the caught error.

With the scan-enable net's wires taken out of that database, a detailed
route of one round went through its first round (30,466 violations, the
whole stage's destroyed nets included) without DRT-1231. The stage's retry
now reads the pin's name from the router's messages, captured while the
route runs (``utl::teeStringBegin``), and finds the pin by the name as the
router prints it, which was checked on that database. The neighbours'
nets are no longer routed again, since the stop did not come from a
neighbour. A fourth run of the stage on T15 (14 threads) was started with
this change.

The fourth run repeated the repair, stopped again with DRT-1231 on the
same pin about ten minutes into its detailed route, and the retry acted
as meant::

    [ERROR DRT-1231] Pin u_watermark.level1_age\[9\]_reg/SE does not have access point
    eco: u_watermark.level1_age\[9\]_reg/SE has no access point, its net is routed again

The second attempt of its detailed route was past half of its first round
without a stop when this record was written; its end, the final stage
and a sign-off run of T15 are still to come.
