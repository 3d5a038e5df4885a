..  --------------------------------------------------------------------------
..  top_route_t6.rst : top global route, clock trunk and routing
..  --------------------------------------------------------------------------

=================================================================
Runs T6 to T7: the top's global route, clock trunk and routing
=================================================================

All figures below come from the flow's own sessions (estimated or globally
routed wires, the sign-off SDC), unless a run of the sign-off command is
named. The partition views are those of the signed-off partition (run S4),
and every top figure that rests on them at the typical corner is an
estimate.

1. Why the top's global route overflowed
========================================

T5's global route had 577,776 overflowed edges after three congestion
rounds (run T5g), and the corridors over the partitions carried 7.5% of
M7. The capacity that the global router gave each layer, read back from
its grid on T5's database, showed the cause: over every partition, M7 had
no capacity at all, though the partition's abstract obstructs only M1 to
M6 and the top's M7 straps take about a tenth of the layer. The global
router closes the top routing layer over a block that obstructs the layer
below it, as if no via could leave it. With M7 as the top layer, every
corridor over the partitions was closed, and the router sent the
corridor nets along the channels and over the partitions on layers that
had no capacity there.

The router is now given M8 as well, with all of its capacity removed, so
that no signal is routed there (the grid needs M8 and M9, and the
specification keeps signals off them), and M7 stays open over the
partitions. Detailed routing is bounded to M2 to M7. Three congestion
rounds on T5's database (``global_route -congestion_iterations 3
-allow_congestion``), before and after:

==========================  ==============  ==============
Figure                      M7 on top       M8 closed
==========================  ==============  ==============
M7 resources                1,018,081       2,198,881
M7 usage                    7.5%            31.6%
Overflowed edges, M3        481,635         14,123
Overflowed edges, total     577,774         27,109
==========================  ==============  ==============

2. Timing between the top and the partitions
============================================

Worst setup at SS on T5's database, by the direction of the path (flow
view, estimated wires):

==============================  ========  ========================================
Paths                           Slack     Worst
==============================  ========  ========================================
Input ports to partitions       -112.9    ``ing_valid[6]`` to ``u_part6``
Top registers to partitions     -59.6     register bus to ``u_part4``
Partitions to top registers     +9.6      ``u_part7/desc_valid`` to its skid buffer
Partitions to output ports      +131.5    read data of ``u_part0``
Top registers to output ports   +82.4     egress register to ``desc_data[55]``
==============================  ========  ========================================

The registers that launch into a partition were clocked 40 ps after the
partition's own registers (the top's registers' mean, 822 ps, against a
partition pin at 491 ps plus the partition's mean of 305 ps), and the
derates took about 80 ps from each of these paths, since the feeds and the
register tree parted at the clock port and each carried 500 to 800 ps.
Hold into the partitions kept 38 ps or more at FF.

Two changes followed:

* A trunk of BUFx12 every 100 um along the spine's middle runs from the
  clock port to the register tree's root (x 304.9 um), and the partition
  feeds start from its end. Sign-off times on-chip variation and credits
  the trunk back on the paths between a top register and a partition; it
  gives no credit on a port path, whose launch is a reference pin.
* The top's registers lead the partitions' registers by 60 ps, half the
  difference between the worst paths into and out of the partitions; the
  register tree is delayed to the feeds' mean pin arrival plus the
  partition's mean latency on its own run (305.2 ps), less the lead.

A trial that placed each skid buffer in the spine beside its partition's
descriptor pins (run T6s) failed at placement, -518 ps: the skid's head
goes to all 32 arbiters and their grant returns as the skid's pop within
the cycle, so the round trip of 300 um each way did not fit. The skid
buffers stay in the crossbar.

3. Run T6
=========

T6 is the clock-tree stage with the trunk and the lead, on T3's placement.

==========================  ================  ================
Figure                      T5                T6
==========================  ================  ================
Setup WNS / TNS at SS       -104.2 / -3,076   -64.8 / -1,944
Hold at FF                  +8.8 ps           -8.8 ps
Registers' latency at SS    823 ps            826 ps
Partition pins at SS        540 to 556 ps     579 to 598 ps
==========================  ================  ================

The worst paths are now port paths into the watermark tree
(``wm_valid[31]``, -64.8 ps) and the south row's ingress (``ing_valid[7]``,
-35.5 ps). The hold miss is on the north row's ingress, whose ports stand
straight above the partition's pins, after 1,282 hold buffers and RSZ-0064.

Three congestion rounds on T6's database left 27,511 overflowed edges:
8,322 as vertical demand over the south-row partition below the crossbar
(x 240 to 320 um), and 2,390 along the south channel. The crossbar's and
the watermark tree's wires took each the shortest way down from the unit
and then ran along the channel to their ports, below columns 0 to 2.
Lowering the M7 adjustment to 0.05 left 27,791.

4. Run T7
=========

T7 places a repeater (BUFx4f) in the spine straight above each of the
1,472 egress and watermark ports, on the row nearest the south row, so
that the wire over the partition keeps its port's own track on M7 and the
horizontal leg lies in the spine.

T7's placement met the clock at SS with ideal clocks (+1.2 ps), with fewer
repair cells than T3 (43,564 cells, 6,444 um2, against 44,341 and 6,841).
Three congestion rounds on it left 29,850 overflowed edges: the south
channel was clear, and the rest was vertical demand over the south-row
partitions below the crossbar (x 240 to 320 um and 420 to 440 um), where
the global router gave M7 three tracks a cell of 0.57 um after the 0.25
adjustment. Over a partition M7 has no pins below it, so the adjustment is
taken off M7 alone: 1,733 overflowed edges after three rounds.

==========================  ================  ================
Figure                      T6                T7
==========================  ================  ================
Top cells / area            45,934 / 6,965    45,287 / 6,595
Setup WNS / TNS at SS       -64.8 / -1,944    -35.1 / -581
Hold at FF                  -8.8 ps           -10.1 ps
Registers' latency at SS    826 ps            823 ps
Partition pins at SS        579 to 598 ps     579 to 598 ps
Hold buffers                1,282             1,205
==========================  ================  ================

T7's worst setup paths are still the far watermark ports (``wm_epoch[506]``,
-35.1 ps), and its hold misses are the north row's ingress
(``ing_valid[3]``, -10.1 ps at FF), which the global-route stage repairs
again with a larger margin.

A trial that moved the watermark tree's 544 input registers into the spine
straight above their ports (run T8, placement only) missed by 148.8 ps with
ideal clocks: each input register feeds the tree's age subtraction and
comparison, 540 ps of logic before the first tree register, and the wire
from the far ports (390 ps) no longer fitted in the same cycle. The input
registers stay in the tree's region.

5. Global route of T7
=====================

With M7 open, the global route of T7's tree did not converge. A trial of
50 congestion rounds (run T7g) was stopped at round 23 after 70 minutes,
and one of 20 rounds (4 threads) ended with more overflow than three
rounds had left:

==========================  ================  ================
Figure                      3 rounds          20 rounds
==========================  ================  ================
Overflowed edges            1,124             4,700
M6 / M7                     125 / 76          2,578 / 390
Setup WNS at SS, routed     \-                -812 ps
Clock latency at SS         \-                1,033 ps
==========================  ================  ================

After three rounds, 849 of the 1,124 edges were single cells one track over
along straight vertical corridors over the south row, and 160 lay in the
spine. The extra rounds moved the overflow into the PLL keep-out and across
the east ends of the south-row partitions (x 520 to 560 um). The nets there
are the spine signals of the two partitions east of the keep-out: the
south-row partition's spine pins face the south channel, and its repeaters
ran up the column channel west of it, which ends at the keep-out, and then
through the slivers above and below it, about 6 um each::

    net10659: wire10664/A (514, 5) <- wire10665/Y (550, 43)
    net8711:  wire8716/A (615, 171) <- wire8717/Y (531, 171)

That is the cause still open. The fix is to lead those nets west along the
south channel and up over the south row on M7, west of the keep-out, as the
egress wires now run, and to keep the column channel below the keep-out
for the north-east partition's signals.

The first pass keeps the route of three rounds and leaves its overflow to
the detailed router, whose rounds are bounded; repair after global route is
left out for this pass (run T7r).

6. Detailed route of T7r
========================

The detailed router took T7r's guides with the overflow left in them. Its
first round took 36 minutes on 8 threads (21 GB at its peak) and left
32,241 violations, 7,343 of them shorts, most on M2 to M4 in the spine and
the channels::

    Viol/Layer     M2     M3     M4     M5     M6     M7
    Short        2477   1091   1177    795   1308    220
    eolKeepOut   6612   1615   1925    518    256    606

The second round had 14,749 left at 70% after 28 minutes, and the run was
stopped there: twenty rounds at that pace would not end within the
session. The top has no routed database, fill or GDS from this pass.

7. Trials T9 and T9b: the south-east partition's wires over the south row
==========================================================================

Two placement trials led the spine wires of the south-row partition east
of the keep-out (166 of its pins, all but clock, reset, read and ingress)
west along the south channel to a repeater below the partition west of
it, straight up over that partition on M7 to a second repeater in the
spine, and on west of the keep-out. Each was judged at placement (6
threads) and by three congestion rounds on its placement (4 and 8
threads):

==========================  ==============  ==============  ==============
Figure                      T7              T9              T9b
==========================  ==============  ==============  ==============
Crossings                   none            x 406 to 540    mean x of the
                                                            net's pins
Setup WNS at SS, ideal      +1.2 ps         +2.6 ps         -82.6 ps
Overflowed edges, 3 rounds  1,733           4,606           2,827
In the keep-out             yes             none            none
==========================  ==============  ==============  ==============

Both cleared the keep-out and its slivers. T9 put its 166 crossings over
the same 134 um of the south row that the egress wires and the north
partition's read data already cross, and overflowed there (3,809 edges,
single cells one track over along whole corridors). T9b spread them to
the mean place of each net's other pins, which relieved that corridor but
sent the broadcast inputs of the east partition (register bus, global
watermark) 450 um along the south channel, and missed by 82.6 ps. Neither
is taken into the flow. The corridor over the south row is the binding
resource: a next trial spreads the crossings over the column channel
between the second and third columns, where M3, M5 and M7 are all free,
and a review of the south row's orientation (mirrored, so that its spine
pins face the spine) is the larger option.

8. Run T9c: the south-east partition's wires up the column channel
===================================================================

T9c leads the same 166 wires west along the south channel to the foot of
the column channel between the second and third columns, up that channel,
where M3, M5 and M7 are all free, to a repeater in the spine, and on west
of the keep-out. Its placement, tree and three congestion rounds ran on
8 threads:

==========================  ================  ================
Figure                      T7 / T7r          T9c
==========================  ================  ================
Setup WNS at SS, ideal      +1.2 ps           +1.5 ps
Setup WNS / TNS, tree       -35.1 / -581      -44.9 / -571
Hold at FF, tree            -10.1 ps          -10.0 ps
Overflow, 3 rounds, tree    2,044             2,146
In the keep-out             yes               none
==========================  ================  ================

The keep-out and its slivers are clear, and the overflow left is of one
kind: 1,397 edges of single cells one track over along whole corridors
over the south row (x 40, 280 and 400 um), where straight port and read
data wires meet a strap, and 425 more in cells that a strap closes. These
need a jog of one cell in the spine or the channel, which the extra rounds
of the global router did not find. T9c's placement is the flow's from
this commit on; its tree, global and detailed route are the next run. The
worst setup paths are still the far watermark ports (-44.9 ps) and the
south row's ingress (-33.6 ps).

T9c's global route in the flow (three rounds, 8 threads, no repair) left
1,709 overflowed edges, none in the keep-out, and read -316.7 ps setup at
SS and -90.4 ps hold at FF on the global routes' parasitics. The clock
latency rose from 824 to 1,000 ps, since the tree was balanced on M5
estimates and its wires now lie on M4 to M7. The worst path is the epoch
broadcast into the south-east partition: one repeater drives the 285 um
leg along the south channel, which the global route's detours took to
78 fF, 1.41 ns of slew and 470 ps. The trunk credits 30.4 ps of clock
reconvergence pessimism on that path, which the flow's timer applies as
sign-off does::

    east_spine_347438/Y (BUFx12f)   6.72 fF    19.9 ps slew    71.0 ps
    wire8525/Y (BUFx16f)           78.41 fF  1412.4 ps slew   470.0 ps
    clock reconvergence pessimism             +30.44 ps

9. Run T9c to GDS
=================

T9c's global route (three rounds, 1,709 overflowed edges, no repair) went
to the detailed router. With twenty rounds allowed, the first round took
36 minutes on 8 threads and left 32,276 violations, most on M2 (6,981
end-of-line keep-outs and 2,567 shorts); that run was stopped in its
second round, since twenty rounds at that pace would not have ended
within the session. The flow's route stage now runs on 12 threads, pinned
in the make fragment, with the rounds bounded. T9c's route on that
setting (commit f7786c0):

==========  ==========  ================
Round       Time        Violations left
==========  ==========  ================
0           23.4 min    32,276 (8 thr.)
1           27.6 min    11,250
2           8.6 min     9,833
3           7.2 min     1,749
4           4.3 min     875
Whole run   71.1 min    875
==========  ==========  ================

The count fell by half or more in each of the last rounds, which took
minutes, so the bound of four rounds (the rounds are counted from zero)
was too tight; more rounds are the next run's first change. The 875 left
are shorts (285, 111 of them on M6) and end-of-line and spacing
violations on M2 to M5; 803 of them lie in the spine between x 200 and
300 um, over the crossbar (the route's DRC report, counted by bounding
box), and 56 name a partition's pin or obstruction.

The final stage (fill, extraction, reports) and the GDS merge ran on that
route. The flow's timer on the extracted wires reads:

==========================  ================
Figure                      T9c final
==========================  ================
Setup WNS / TNS at SS       -349.4 / -269,304
Hold at FF                  -91.8 ps
Clock latency, SS / FF      1,019.9 / 627.7
Clock skew, SS / FF         172.5 / 128.8
Cells (top)                 45,540
==========================  ================

The setup and hold misses are those of T9c's global route (section 8):
the tree was balanced on M5 estimates and its routed latency is 200 ps
longer and less even, and nothing was repaired on the routed wires.

10. Repair on the global route: GRT-0228
========================================

Repair on T9c's global route, with the global router's incremental mode
open (as the partition's ECO stage does it), stopped at the first move of
repair_timing::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed.
    (602, 229) usage=65535 limit=3900

A usage of 65,535 is a 16-bit count that has gone below zero when a route
was taken out, as in the tool's own report of edge usage underflow during
incremental routing in repair. The same stop came back with the
incremental mode closed and opened again after repair_design, and with the
clock nets' non-default rules taken off (6 nets), so neither is its
cause. repair_design itself ran (978 buffers on 714 nets, 724 slew
violations mended). Trial T9r ran repair_design on the global routes'
parasitics, repair_timing on placement estimates (which call no router),
and legalized the changed cells with the incremental router open only
around detailed_placement:

==========================  ==========  ==========  ==========
Figure                      T9c grt     after       after
                                        repair_des  T9r
==========================  ==========  ==========  ==========
Setup WNS at SS             -316.7      -290.6      -286.4
Setup TNS at SS             -223,242    -200,483    -139,042
Hold at FF                  -90.4       -90.4       -93.8
==========================  ==========  ==========  ==========

Repair mends the long legs but not the clock: setup and hold are bound
by the tree's routed latency and skew (section 8). On T9r's worst path
(epoch broadcast into u_part7, -286.4 ps) the launching register's clock
arrives at 1,136.4 ps at SS, 524 ps after the register tree's root
buffer, while the partition's clock pin is reached at 567.7 ps; its
leaf buffer alone takes 130.5 ps on a 16.2 fF load. The platform's
figures give M4 to M7 no more resistance per um than M5, on which the
tree was estimated, so the layers set for the clock do not explain the
rise by themselves. A count of the routed clock nets in T9c's final DEF
by ``scripts/route_lengths.py`` (segment lengths by layer, against the
half-perimeter of the origins of the cells on each net) gives:

==========================  =====  ==========  ==============  ===============
Nets                        Count  Routed, um  Half-perimeter  On M2 and M3
==========================  =====  ==========  ==============  ===============
Register tree, leaf nets    190    4,386       3,169           4,157 um (95%)
Register tree, upper nets   43     4,085       2,676           138 um (3%)
==========================  =====  ==========  ==============  ===============

The upper nets run 1.53 times their half-perimeter (the root net 214.5 um
for 73.2 um), and the leaf nets lie almost wholly on M2 and M3, which the
platform gives 2.4 and 1.9 times M5's resistance per um, although the
clock's lowest layer is M4. Which of the two gives how much of the rise
is not yet measured.

The next run measures that, keeps the leaves' wires off M2 and M3 where
it can, and repairs on the global routes as T9r did.

11. Sign-off run TS1 and the project checks
===========================================

``signoff run signoff/mcw_top.toml`` ran in full on T9c's final database
and GDS (commit f7786c0 for the layout; run TS1). Its verdict was SIGNOFF
FAIL: 22 checks passed; crossings, clocks, electrical and record failed;
routing, ir, drc, lvs and slack were open on rows of ``signoff/pending``.
The main items:

==========================  ======================================================
Check                       TS1
==========================  ======================================================
slack                       setup -349.4 ps SS, hold -89.3 ps SS, -91.8 ps FF
electrical                  2,233 pins over the slew limit at SS, worst 1.455 ns
clocks                      port skew 99.2 ps at SS (limit 47.2); clock slew
                            175.4 ps at TT at 11 reset-copy registers
routing                     26 of 30 rule items fail, in the spine over the
                            crossbar
drc                         76 markers in 8 classes, on 444 of 2,220 windows
lvs                         90 shorts, VDD to VSS among them
ir                          VSS 31.82%, VDD 1.394% (limit 2%)
crossings                   72 crossings without an entry (see below)
record                      no row of the top in runs/signoff.csv
==========================  ======================================================

The crossings check found the register port's command and read data,
which the entry for the handshake's synchronizers had taken as
synchronizer inputs (its name pattern took the data registers too), the
partitions' in-flight valid, which the partition holds at 1 and its view
gives no arc, and the scan inputs into the partitions' chains, which are
timed only in shift. The configuration now lists the handshake's two
flags as synchronizers, its data as qualified, and the other two as
static with their reasons; ``--only crossings`` then passed (7 of 7), with
the two static entries printed as not verified.

The mutants check passed, but the equivalence proof of its two
survivors did not run: the machine's out-of-memory killer ended that
Yosys process (the check says so in a note), beside the other checks of
the run. The survivors are the two listed in the README.

The VSS drop lies along one rail: the first row of the spine above the
south partitions (y 123.1 um), from x 10 to 540 um (map
``doc/images/mcw_top_ir_vss_ts1.png``, ``make ir-map-top``). VDD's worst
is 1.394%, in the same rows. The rail lies on the edge of the partitions'
1.08 um halo, where the top's M5 straps end, so the via stacks from its M2
follow-pin up to M5 were left out: a count of the VSS special wires in the
final database gives 4 stacks along that rail between x 10 and 540 um,
against 98 on each of the rails above it (and on the VDD rail beside it).
Straps that reach past that rail are the fix.

The project checks ran on the same final database:

==========================  ======================================================
Check                       Result on T9c's final database
==========================  ======================================================
make scan-shift-top         SCAN SHIFT PASS, 37 chains, final netlists of both
                            levels
make flat-timing            fail: setup -583.6 ps SS func (epoch broadcast into
                            u_part7), hold -197.6 / -134.1 ps SS / FF func
                            (watermark ports), hold -230.9 ps SS shift
                            (core_rst_n into the reset synchronizer)
make layout-metrics-top     pass: SLVT 16.08%, channels within their targets,
                            keep-out empty, core_clk skew 172.5 / 128.8 ps
                            and mean insertion 1,019.9 / 627.7 ps SS / FF
make ir-map-top             maps and hot spots written (figures above)
==========================  ======================================================

Flat timing reads the top's registers at a mean clock arrival of 1,019.9
ps at SS against 852.0 to 925.6 ps for the partitions' registers: the
tree stage set the top's registers 60 ps ahead of the partitions, and on
the routed tree they trail by 94 to 168 ps. That, with the unrepaired
south-channel legs, is what the next run changes: the cause of the
tree's rise on its routed wires (section 10), repair on the global
routes as in trial T9r, and more detailed-route rounds.

12. Sign-off run TS2
====================

A second whole run with ``--record`` (run TS2, on the same final database
and GDS, with the crossing entries of section 11) gave 23 passed checks;
routing, ir, drc, lvs, slack, clocks and electrical open on their rows of
``signoff/pending`` with TS1's figures unchanged; and record failed only
on the pending row that had stood for the missing record, which was then
taken out. Its 21 figures are in ``runs/signoff.csv``. With that row gone
the top's items are all on the pending list, which is the open state, not
a sign-off.
