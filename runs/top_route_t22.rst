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

========================================  ===================  ================  ====================
Pin                                       M2 shape of the pin  Access point      Wire end on the pin
========================================  ===================  ================  ====================
``u_watermark.reader_epoch[416]_reg``     167,557 to 168,575   168,561 (M1)      167,580 and 167,589
``u_reg_core.partition_rdata[28]_reg``    400,135 to 401,153   400,149 (M1)      400,140
========================================  ===================  ================  ====================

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

===============================  ============  ============
Figure                           T21           T22
===============================  ============  ============
Tree: setup WNS                  -52.7         -62.8
Tree: hold at FF                 -11.6         -19.6
Tree: skew at SS / FF            129.6/100.0   63.8/49.3
Global route: setup WNS          -28.7         -29.6
Global route: setup TNS          -2,179        -2,305
Global route: hold at FF         -9.8          -17.7
Global route: skew at SS / FF    72.9/58.3     68.0/36.9
Global route: port skew SS / FF  -36.4/-20.9   -37.5/-21.2
Global route: overflow           0             0
===============================  ============  ============

Repairing the long clock wires after the far registers' buffers halves
the tree's skew. The global route's setup and overflow are those of T21;
its hold at FF reads 7.9 ps worse, which the ECO stage's hold repair
covers. The densest pin bin of the crossbar's spot keeps T21's 910 pins.

4. Trial T23: placement density 0.45
====================================

In T18's placement the spine's bins of 20 by 10 um above y 160 um held
cells on 1 to 32% of their area, and the crossbar's bins between y 120
and 150 um on 43 to 58%, so the spot can spread north. T23 places with a
target density of 0.45 instead of 0.55, with the same padding (a copy of
the placement script, four threads), and runs the committed tree and
global route. Its densest crossbar bin holds 829 pins and the spot's bin
at (336, 144) um 743 (T22: 890), for 3% more cell area after repair. At
global route it reads setup -32.3 ps at SS, hold -12.0 ps at FF, skew
72.4 ps at SS, no overflow, and port skew -44.9 ps at SS, 2.3 ps inside
the 47.2 ps that sign-off allows. The box of the output-inverter cluster
of section 6 (x 377 to 383.5 um, y 125 to 133 um) holds 839 signal pins
in T23 against 975 in T22, and the 8 um bin over the descriptor ports'
repeaters 950 against 1,004. T23 has not been routed.

5. Run T18: final database and sign-off run TS3
===============================================

T18's ECO database of section 2 went through the committed final stage
(seven threads) and was read by ``signoff run`` with every layout and
timing check except DRC, LVS and the function and logic checks (run TS3,
``--only placement,macros,grid,routing,power,ir,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions``,
commit 0cd8f0c, with the ECO stage's route cut to four rounds as in
section 2). TS3 is the first sign-off
read of the new flow. Its results are listed in the table below with
those of TS1 (T9c's database).

===============  =========================================  =========================================
Check            TS1                                        TS3
===============  =========================================  =========================================
placement        pass                                       pass
grid             pass                                       pass
macros           pass                                       fail: the partition's LEF in the
                                                            database has no M6 obstruction
power            pass                                       pass
ir               VSS 31.82%, VDD 1.394%                     VDD 1.28%, VSS 1.27% (pass)
parasitics       pass                                       pass
corners          pass                                       pass
slack            setup -349.4 ps SS, hold -91.8 ps FF       setup -101.6 ps SS (225 endpoints),
                                                            output setup -290.0 ps SS (4),
                                                            hold -25.4 ps SS, -25.2 ps FF (30)
electrical       2,233 slew pins at SS                      129 slew pins at SS, 2 capacitance
clocks           port skew 99.2 ps at SS, clock slew 175.4   pass
sdc              pass                                       pass
constrained      pass                                       pass
exceptions       pass                                       pass
routing          875 route violations                       994 violations, in 32 of 36 items
                                                            (end-of-line keep-out on M2 to M6,
                                                            cut spacing, 5 cut shorts)
===============  =========================================  =========================================

The IR and clocks checks failed only on their pending rows, which no
failure stood under any more; both rows are removed, so both checks pass
on this database.

The worst setup path is the crossbar's skid head to an arbiter's output
register (``g_skid[4].head_data[25]`` to ``g_port[27].out_data[3]``), as
on T18's routed wires before the ECO (-63.4 ps). The output miss is the
crossbar's descriptor output ``desc_data[710]`` from
``g_port[25].out_data[10]``, and every hold miss is a watermark input into
``u_watermark.reader_epoch``, the path through the south row's spine
repeaters. The worst slew pins are ECO repeaters (``wire20321/A``,
1.067 ns) and a crossbar gate on 59.1 fF. The repair of the ECO stage
had timed every net that it made as a wire of no length (EST-0027, the
kit's libraries give no wire load); the flow's own final report reads
-186.9 ps on a port path where a new hold buffer drives 38.8 fF at
318 ps of slew. Placement estimates made before the extracted wires are
read give such nets their wires and keep the extracted figures of the
rest: a test on T18's routed database timed a buffer inserted on the
watermark port wire with 28 fF of estimated wire, where it had 1 fF
without them, and left the other nets' figures unchanged. The ECO stage
with that change (commit 2a6e51c) was run on T18's route (run T18b, six
threads); its slew repair went as before (446 buffers), and its first
setup repair stopped with GRT-0703 ("no segment was found in the routing
that connects to the pin position"), four and a half minutes into the
run. The change was
taken out again (commit d6407c4). Run T18c repeated it with buffer
removal left out of the setup repair (``-skip_buffer_removal``, twelve
threads, stopped after legalization): the repair ran through, inserted
479 hold buffers instead of 1,177, and left setup at 0.0 ps and hold at
-12.8 ps on the mixed parasitics, with 3 pins over the slew limit (two
of them the far registers' clock buffers that the tree stage now
repairs). The stage carries both changes (commit 1f3a8d9); no ECO with
them has been routed or read by sign-off.

The macros check compares the partition's LEF named in the sign-off
configuration (``build/mcw_part/views/mcw_part.lef``) with the one that
the top's database was built from, which leaves out the partition's M6
obstruction and blocks M6 over each partition by routing blockages
instead (design review R25). The two differ in that obstruction only.
The configuration now names the top's copy, with its reason (commit
d7e4e75); ``--only macros`` on the same database then passed 7 of 8
items, the eighth being the pending row that the change made void. The
merged GDS still carries the partition's own M6, which the DRC deck
reads.

The IR maps of the new grid, drawn by ``make ir-map-top`` from TS3's
results on a scale of 0 to 2% (``doc/images/mcw_top_ir_vdd_t18.png``,
``doc/images/mcw_top_ir_vss_t18.png``), show no rail standing out; the
worst squares, 1.27 to 1.28%, lie inside the south partitions' outlines at
(94, 64), (460, 64) and (643, 65) um, and the next along the south ports'
input buffers. TS1's maps
(``doc/images/mcw_top_ir_vss_ts1.png``) run to their own worst of 31.82%.

The project's checks on T18's final database give the results in the
table below.

=======================  =====================================================
Check                    Result on T18's final database
=======================  =====================================================
``layout-metrics-top``   every figure meets its target; skew 169.0 ps at SS
``flat-timing``, func    SS: setup -313.9 ps (``desc_data[710]``), hold
                         -43.3 ps (``reader_epoch[105]``); FF: hold -13.7 ps;
                         the partitions' own hold +27.5 ps at SS, +7.9 ps at FF
``flat-timing``, shift   SS: hold -36.8 ps (``reader_epoch[105]``)
=======================  =====================================================

In flat timing the partitions' registers arrive at 828 to 840 ps at SS and
the top's at a mean of 857.5 ps (TS1: the top trailing by 94 to 168 ps).
The partitions' own hold paths read +7.9 ps at FF inside the hierarchy,
against +5.4 ps alone.

6. Run T22: detailed route
==========================

T22's global route went through the committed detailed-route stage
(rounds 0 to 16, eight threads) in 1 h 59 min (T18: 4 h 25 min). The
violations after each round read are listed in the table below with
T18's.

=======  ==========  ==========
Round    T18         T22
=======  ==========  ==========
0        26,418      24,683
1        12,929      9,297
2        11,885      9,048
3        4,100       2,039
5        2,100       957
8        1,455       815
10       1,182       668
12       947         484
14       838         383
16       657         371
=======  ==========  ==========

The crossbar's multiplexer spot of design review R28 (x 330 to 346 um,
y 133 to 147 um) holds 11 of the 371 (T18: 456 of 657), so the padding
cleared it. The rest fall into two groups, read from the stage's
violation report.

* 129 lie in a cluster of 221 inverters at x 378 to 382 um, y 125 to
  132 um: each inverts an arbiter's ``out_data`` register output (the
  SDFH gives only QN) on its way to a descriptor port's repeater in the
  spine's bottom row, and the placer packs them against that row, 975
  signal pins on 52 um2. T18's route met the same cluster (221
  violations at round 5) and cleared it by round 15; T22 went from 538
  at round 5 to 129.
* 224 lie on the south partitions' north edge (y 122.04 to 122.3 um) on
  M5 to M7: M5 shorts against the partition at its edge, M6 and M7
  spacing and end-of-line rules between the landings of neighbouring
  nets, mostly over ``u_part6`` and ``u_part7`` and beside the spine
  repeaters. Their count held from round 5 (237) to round 16 (224), and
  T18's route left 167 of the same kind, so the router does not clear
  them. Over ``u_part6`` they lie at the partition's ingress data pins:
  256 M5 pins 24 nm wide on every second M5 track (96 nm apart) along
  the north edge, read from the partition's abstract and the routed
  database, whose nets turn up to M6 and M7 at the edge where the M6
  blockage over the partition (design review R25) ends, so neighbouring
  landings fall within the spacing rules. Spreading those pins, or
  taking the nets north on M5 before they turn up, is the next step; it
  has not been tried.

T22 has not been through the ECO stage or sign-off.
