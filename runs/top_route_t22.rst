..  --------------------------------------------------------------------------
..  top_route_t22.rst : ECO route stops and the padded top's route
..  --------------------------------------------------------------------------

==============================================
Top runs T18 ECO and T22: route stops, padding
==============================================

1. Cause of the ECO route's DRT-1231 stops
==========================================

The ECO stage's detailed route stopped with DRT-1231 ("pin does not have
access point") on the scan-enable pins of two SDFH registers that the ECO
did not touch (``runs/top_route_t18.rst``, section 7). Both pins and their
nets' wires were read from T18's routed database (``5_2_route.odb``, before
the ECO stage). The shapes of the scan-enable pin and the points where the
router's wires end on it are listed in the table below, in nm.

=====================================  ===============================  ==================  =====================
Pin                                    M2 shape of the pin (x)          Access point (x)    Wire end on the pin
=====================================  ===============================  ==================  =====================
``u_watermark.reader_epoch[416]_reg``  167,557 to 168,575               168,561 (M1)        167,580 and 167,589
``u_reg_core.partition_rdata[28]_reg`` 400,135 to 401,153               400,149 (M1)        400,140
=====================================  ===============================  ==================  =====================

The SDFH scan-enable pin joins its two M1 ends by an M2 shape across the
cell, and the router had reached both pins on that M2 shape from the west,
in the first case a micron from the pin's access point at its east end,
in the second 9 nm short of it, across a line of the global-route grid
(570 nm). The router's worker for a window takes a pin into a net
when a wire end lies on the pin inside the window, and then keeps only the
access points inside the window; with none left, it stops the whole
route (the router's source, the worker's net setup). Why the first route
never stopped on the same wires is not known; in the ECO's incremental
route the windows fall differently, and a window whose edge lies between
such a wire end and the pin's access point stops it.

Pin access itself does not change: computed again on T18's routed
database with no edit, no standard cell's preferred access point moved
(138,173 pins). After the ECO's edits, six untouched pins' access points
moved, none of them on the two registers.

2. Fix in the ECO stage
=======================

``flow/mcw_top/fragile_pins.py`` reads the routed database and lists every
net with a wire end on a pin's M2 shape in another global-route cell than
all of that pin's preferred access points. On T18's route it read 9,261
pins with M2 shapes (the SDFH D, SI and SE pins and a few others) and
listed 2,135 of them on 807 nets (1,637 SE, 261 SI, 224 D), both pins of
section 1 among them. The ECO stage removes those nets' wires, and those
of untouched pins whose access point moved after its edits, and routes
them again from their guides (commit 0cd8f0c). The list over-reaches,
since the database holds only each pin's preferred access points and not
the rest that the router may use.

T18's ECO stage was run again with this change, its route cut to three
rounds for time as before (a copy of the stage script, seven threads).
The repair was the same as in the earlier run (444 slew buffers, 265
cells resized, 1,177 hold buffers); 3,491 nets lost their wires for the
edits, 4 for moved access points and 799 from the list. The route ran its four rounds (0 to 3) without a stop, in 65 minutes;
the earlier runs had stopped 15 minutes into the first round. The
violations after each round are listed in the table below.

=======  ==========
Round    Violations
=======  ==========
0        11,982
1        2,239
2        1,876
3        960
=======  ==========

The rounds after the second took 3 to 5 minutes each, so the committed
stage's sixteen rounds cost about an hour more. T18's own route had
left 657, most of them in the crossbar's spot (design review R28); of the
960, 603 lie in that spot (x 330 to 346 um, y 133 to 147 um), read from
the stage's violation report.

3. Run T22: tree and global route of the padded placement
=========================================================

T22 takes T21's placement (two sites of padding on every cell, commit
4533644) through the committed tree and global-route stages (eight
threads). Its tree stage stopped twice before it ran through. The first
stop was EST-0104 ("inconsistent parasitics state"): the clock-net repair
that commit 6d7aebf moved after the far registers' buffers ran on an
estimate made before those buffers, and the estimate is now made again
between them (commit 31e0581). The second stop, in the same script, was
STA-0562 on a report command whose name and keyword the message printed
garbled (``report_clock_ -scet``); the same script and database ran
through when started again, so that stop is a fault of the tool that
does not repeat, and it is listed here as such.

The figures at the end of the tree stage and of the global route are
listed in the table below with T21's, which had the same placement and
the tree of commit 0d55fbe (ps, SS for setup and FF for hold unless
named).

===============================  ==========  ==========
Figure                           T21         T22
===============================  ==========  ==========
Tree: setup WNS                  -52.7       -62.8
Tree: hold at FF                 -11.6       -19.6
Tree: skew at SS / FF            129.6/100.0 63.8/49.3
Global route: setup WNS          -28.7       -29.6
Global route: setup TNS          -2,179      -2,305
Global route: hold at FF         -9.8        -17.7
Global route: skew at SS / FF    72.9/58.3   68.0/36.9
Global route: port skew SS / FF  -36.4/-20.9 -37.5/-21.2
Global route: overflow           0           0
===============================  ==========  ==========

Repairing the long clock wires after the far registers' buffers halves
the tree's skew. The global route's setup and overflow are those of T21;
its hold at FF reads 7.9 ps worse, which the ECO stage's hold repair
covers. The densest pin bin of the crossbar's spot keeps T21's 910 pins.

4. Trial T23: placement density 0.45
====================================

In T18's placement the spine's bins of 20 by 10 um above y 160 um held
cells on 1 to 32% of their area, and the crossbar's bins between y 120
and 150 um on 43 to 58%, so the spot can spread north. T23 places with a target density of 0.45 instead of 0.55, with
the same padding (a copy of the placement script, four threads), and runs
the committed tree and global route. Its densest crossbar bin holds 829
pins and the spot's bin at (336, 144) um 743 (T22: 890), for 3% more cell
area after repair. At global route it reads setup -32.3 ps at SS, hold
-12.0 ps at FF, skew 72.4 ps at SS, no overflow, and port skew -44.9 ps
at SS, 2.3 ps inside the 47.2 ps that sign-off allows. T23 has not been
routed.
