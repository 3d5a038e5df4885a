..  --------------------------------------------------------------------------
..  top_route_t10.rst : top grid, corridors and clock balance of run T10
..  --------------------------------------------------------------------------

=====================================================
Run T10: top grid, south-row corridors, clock balance
=====================================================

1. The spine's first VSS rail
=============================

Run TS1 read a VSS drop of 31.82% along the spine's first row above the
south partitions. The rows stop 1.08 um from a partition, and the top
grid's macro halo around the partitions was also 1.08 um, so the M5 straps
ended exactly on the first rail of the spine (y 123.12 um) and on the last
one below the north row. pdngen made no via where a strap covered half the
rail's width. The halo is now 0.54 um, half a row, so that the straps cross
those rails.

The via stacks from M2 to M5 on the rails next to the south row, counted in
the floorplan database of each grid, are listed in the table below (trial
T10f, floorplan only).

=============================  ===========  ===========
Rail                           TS1 grid     T10 grid
=============================  ===========  ===========
VSS, y 123.12 um (spine)       4            137
VDD, y 123.39 um (spine)       98           137
VDD, y 171.99 um (spine top)   not counted  137
VSS, y 172.26 um (spine top)   not counted  137
=============================  ===========  ===========

The IR maps of the new grid come from the routed database of T10, which
had not been built when this record was written.

2. Crowded M7 straps over the south row
=======================================

T9c's global route left 1,634 congestion items, 1,164 of them vertical cells
with a capacity of 4 and a usage of 5, in six whole-height corridors over
the south row (x 46.7, 101.5, 259.4, 275.9, 286.1 and 399.6 um) and one of
capacity 0 at x 294.7 um. Each lies where an M7 strap crosses a bundle of
partition pins. The partition's south-edge pins stand at a 0.096 um pitch,
up to six in a routing cell of 0.57 um, and their wires run straight over
the south row on M7: up to the spine from the south row's own spine pins
(x 54.5 to 107.2 um in the partition) and down to the ports from the north
row's read pins (x 26.9 to 39.1 and 135.5 to 147.7 um). No layer over a
partition takes a jog, since the partition fills M1 to M6 and M8 carries
no signal. Five nets met four free tracks beside a strap, and the router
found no jog for the fifth in its congestion rounds::

    violation type: Vertical congestion
        srcs: net:spine_net_7666658 net:spine_net_7696661 net:net9668 ...
        comment: capacity:4 usage:5 overflow:1
        bbox = (101.4600, 7.9800) - (102.0300, 8.5500) on Layer -

More congestion rounds did not help: ten rounds on T9c's tree (trial
T10g, 4 threads) left 3,166 overflowed edges against 1,709 after three,
1,907 of them on M6 in the spine.

The straps over the south row are now left out where more than six of
those pins lie within 0.6 um of the strap. The grid is built, the crowded
straps are found, and the grid is built again with M7 blocked there. The
egress ports take M7 tracks that are free of straps and outside the pin
groups, spread evenly. The trials on the partition's own drop, each fed
only at the M7 landings of one partition position (design review, R13),
are listed in the table below. The partition database is that of run S4.

=======  ==========================================  ========  =======  =======
Trial    Straps over the south row                   Landings  VDD      VSS
=======  ==========================================  ========  =======  =======
R13a     all (a north-row position, u_part0)          1,302     0.231%   0.218%
R13b     none over any pin group (u_part6)            630       0.546%   0.545%
R13c     none where more than six pins are near       966       0.229%   0.246%
=======  ==========================================  ========  =======  =======

R13b put its worst drop at the free-list regfile's clock buffer (68.9,
26.7 um), in the 26 um group without landings. R13c leaves out 29 straps
over the four south partitions and keeps the partition within its 0.4%.
Its feed points, written by the grid script for the position with the
fewest landings (u_part6), are the partition's ``power.sources`` in
sign-off (``signoff/mcw_part.sources.toml``).

3. Partition hold margin (trial P5)
===================================

The partition kept +5.4 ps of hold at FF in run S4, and flat timing reads a
block's hold 4 to 6 ps worse than the block alone. Trial P5 raised the
hold margin of the partition's global-route repair from 14 to 20 ps and
that of its routed ECO from 10 to 12 ps (a margin of 16 ps in the ECO first
stopped with RSZ-0060, since it wanted more than 2% of the cells in hold
buffers). Its results against S4, from the flow's final reports, are
listed in the table below.

==================================  ===========  ===========
Figure                              S4           P5
==================================  ===========  ===========
Setup WNS at SS                     +12.1 ps     +19.0 ps
Hold at FF, register to register    +5.4 ps      +9.7 ps
Hold at FF, from core_rst_n         above 5.4    +1.6 ps
Cell area                           3,347.6 um2  3,476.2 um2
Utilization                         53.82%       54.51%
==================================  ===========  ===========

The global-route repair found 2,941 endpoints within the wider margin and
could not reach it ("Unable to repair all hold checks within margin",
RSZ-0064); its buffers and the setup repair after them added 2.2% of cell
area. P5 breaks the outline's utilization of 53% within one point, so it
was not taken. With S4 at 53.82%, the outline leaves about 0.2 points for
hold buffers, and the partition's own hold margin stays at S4's figure.
Flat timing reads the partition's own paths inside the hierarchy instead
(section 7).

4. Partition sign-off PS5
=========================

The partition was rebuilt from its global route with S4's settings after
trial P5 and gave the same database (setup +12.1 ps, hold +5.4 ps at FF,
53.82%). Its whole sign-off run PS5 (commit bf761b9, with the grid of
section 2 built) read the new feed points and the bench's new runs::

    PASS  ir           drop/VDD 0.22929 % (at most 0.4), drop/VSS 0.24557 % (at most 0.4)
    PASS  rebuilt      signoff/mcw_part.sources.toml equals build/mcw_top/part_sources.toml
    PASS  mutants      96.667 % (at least 85), 29 of 30 caught; control 20 of 20
    SIGNOFF PASS mcw_part: 30 passed; not applicable: frozen, antenna, levels, faults

The survivor left is mutant 13, an idle SRAM enable whose only effect is
on read data that the interface specification calls undefined
(``runs/mutants_s5.rst``).

5. Run T10: tree, global route and repair
=========================================

T10 ran the flow of commit fc49221 except the order of the egress ports,
which stood each reader's together and ended 10 um west of the keep-out:
the grid of sections 1 and 2, the tree stage with a clock buffer
beside each register more than 30 um from its leaf, and the new
global-route stage: a first route of three congestion rounds, the clock
balance on its parasitics, repair, and a second route of ten rounds. The
tree stage's database was made by the clock script before the procedures
of the global-route stage were added to it; those are not called at the
tree stage. Its figures are listed in the table below (SS setup, FF hold,
ps).

=======================================  ===========  ===========  ===========
Figure                                   Tree         First route  Second route
=======================================  ===========  ===========  ===========
Setup WNS                                -36.4        -357.8       -370.7
Setup TNS                                -623         -129,228     -106,060
Hold at FF                               -14.3        -42.0        -18.5
Registers' mean arrival at SS            819.3        929.3        1,010.2
Skew at SS (all top registers)           123.2        136.2        176.8
Overflowed edges                         \-           1,387        1,509
Cells                                    46,158       46,158       49,744
=======================================  ===========  ===========  ===========

The clock balance put 446 delay cells in front of early leaves (target
972.0 ps, the 90th percentile of 208 leaves; 19 leaves later) and 44 on
the partition feeds, for a pin arrival of 729.8 ps against the registers'
predicted mean of 975.0 ps less the partitions' own 305.2 ps and the 60 ps
lead. Repair then added 3,272 hold buffers on placement estimates. The
skew did not hold: the repair and the second route moved the leaves again,
and the reset copies' buffers stand at about 1,077 ps.

The stage met three faults of the tools, each worked round in the script
with its reason: insert_buffer crashed in the detailed placer's
legalization once the global route stood (the delay cells are made in the
database, supply pins included); closing the router's incremental mode
after those cells ran more than 15 minutes without an end (trial T10b; the
design is routed again from the start instead); and repair_design on the
global routes' parasitics stopped with EST-0104 (inconsistent parasitics
state) after cells without routes were added (repair reads placement
estimates).

The worst paths on the second route are the egress and watermark ports::

    -370.72  u_crossbar.g_port[7].u_arbiter.out_data[14]_reg -> desc_data[210]
             INVx1 24.7 fF 400 ps slew; spine repeater 52.0 fF; port buffer 417 ps
    -309.92  wm_epoch[505] -> u_watermark.reader_epoch[505]_reg
    -280.95  u_crossbar.g_port[7].u_arbiter.out_data[11]_reg -> desc_data[207]

Each reader's descriptor and watermark ports stood together, spread from
x 10 to 546 um, so the far readers' watermark wires ran up to 300 um west
along the spine to the watermark tree (x 40 to 203 um), and the far
descriptor outputs up to 160 um east of the crossbar; the estimates that
repair read did not show the routed detours. The overflow left lies in the
column channels and the sliver below the keep-out (x 525 to 568 um, 715
cells; x 357 to 385 um, 217; x 175 to 200 um, 134), where wires that fill a
channel jog into cells over the partitions without horizontal capacity.

No detailed route was started, since the global route kept 1,509
overflowed edges and -370.7 ps. The fixes that followed: the watermark
ports now stand in the west of the egress span below the watermark tree and
the descriptor ports east of them below the crossbar, and the egress span
ends 10 um west of the keep-out. Trial T11 judges them at global route.
Repair on the global routes' parasitics, in the order that the partition
uses (repair_design right after a route, then legalization in the
incremental mode), is the next change at this stage; the routed ECO stage
(``flow/mcw_top/eco.tcl``) is written and has not yet run.

6. Trial T11: egress ports split
================================

T11 ran the flow of commit fc49221 from the floorplan to the end of the
global-route stage (8 threads, scratch build folder), with the watermark
ports in the west of the egress span below the watermark tree and the
descriptor ports east of them below the crossbar. Its figures against
T10's are listed in the table below (SS setup, FF hold, ps).

=======================================  ===========  ===========
Figure at the end of the stage           T10          T11
=======================================  ===========  ===========
Setup WNS at SS                          -370.7       -149.6
Setup TNS at SS                          -106,060     -27,369
Hold at FF                               -18.5        -40.1
Overflowed edges (ten rounds)            1,509        738
Registers' mean arrival at SS            1,010.2      892.5
Skew at SS (all top registers)           176.8        108.0
Hold buffers added                       3,272        1,374
Cells                                    49,744       45,779
Routing demand                           25.5%        22.1%
=======================================  ===========  ===========

Before repair, on the first route, T11 read -135.7 ps (T10: -357.8 ps).
The egress and watermark ports no longer lead the list. The worst paths
are now the north row's read data down to the south edge, the register bus
to the far partition and the partitions' register read data::

    -149.62  u_part1 -> rdata_data[403]
    -136.16  u_reg_core.command_addr[0]_reg -> u_part7
    -133.70  u_reg_core.rbus_req[7]_reg -> u_part7
    -128.71  u_part4 -> u_reg_core.partition_rdata[25]_reg

Hold at FF is led by the partitions' outputs into the crossbar's skid
buffers and by the arbiters' own registers (-40.1 ps), repaired on
placement estimates and read on the routes. The overflow left is 473
edges on M6 in the spine and the rest spread over M2 to M7; the first
route of three rounds had again shown whole-height cells of capacity 4 on
M7 over the south row (x 46.7, 126.0, 144.2, 290.1 and 320.3 um), where
the strap has been left out and no other shape was found in the database,
and the ten rounds of the second route cleared them, as in T10.

Port skew on T11's global routes, read after the stage from its database
with the registers that the ports' inputs fan out to and the outputs fan
in from (1,474 of them), is +33.7 ps at SS and +31.9 ps at FF at its
worst (u_crossbar.g_port[10].u_arbiter.out_data[27]_reg), within the
specification's 37.7 ps on the global routes; TS1 read 99.2 ps at SS on
T9c's routed wires.

T11 is the committed flow up to the global route. The next run adds
repair on the global routes' parasitics in the partition's order, and then
the detailed route and the routed ECO stage. Its database is in the build
cache only.

7. Hold inside the partitions in flat timing
============================================

Flat timing now reports the worst hold path from and to the registers of
one partition. On T9c's top netlist and SPEF with the signed-off
partition (PS5, final netlist MD5 cc169787...), in func at FF, it read::

    inner_hold_slack_ps          7.8
    inner_hold_endpoint          u_part6/u_free_list_b0.stage[7][4]_reg/SI

against +5.4 ps for the partition alone, so the partition's own paths keep
their hold inside the hierarchy on that top's clock. With trial P5's
partition it read +12.1 ps. The same session read -134.1 ps of hold and
-164.6 ps of setup at the top's own paths, which are T9c's. It has not
run on a top of the new flow, and the new figure has not yet been seen to
fail on a bad input.

8. Trial T12: repair on the global routes' parasitics
=====================================================

T12 ran T11's global-route stage from T11's tree database with repair on
the global routes' parasitics added after the second route, in the order
that the partition uses: repair_design, then legalization with the router
in its incremental mode, then repair_timing and a second legalization. The
second route repeated T11's exactly (-149.6 ps, 738 edges). On its
parasitics repair_design ran 40 minutes::

    [INFO RSZ-0034] Found 1024 slew violations.
    [INFO RSZ-0038] Inserted 1258 buffers in 1021 nets.

Legalization then moved the new cells within 0% of the wire length, but
closing the incremental mode had not ended after 30 minutes, as in trial
T10b, and the trial was stopped. The router's incremental mode, closed on
this design after a thousand new cells, takes up its congestion rounds
again; the next trial routes the repaired design again from the start, as
the stage does after the clock balance, and then repairs timing on those
routes.
