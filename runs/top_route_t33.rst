..  --------------------------------------------------------------------------
..  top_route_t33.rst : partition feed points, IR ECO hold round, run T33
..  --------------------------------------------------------------------------

==========================================================
Feed points on the new partition, IR ECO E6 and run T33
==========================================================

1. Feed points of the partition
===============================

The partition's own IR check is fed at the top's M7 landings on the
partition's M6 pins, at the partition position with the fewest of them
(``flow/mcw_top/pdn.tcl`` writes ``build/mcw_top/part_sources.toml``, and
``signoff/mcw_part.sources.toml`` must equal it). T33's floorplan, the
first top floorplan on the new partition views, wrote 924 landings at
``u_part6`` against the committed 966, which came from P6's views: the
south row's corridor rule, which leaves out an M7 strap where more than six
partition pins lie within its reach, now leaves out the VSS straps at
x 102.872 and 113.672 um of the partition and keeps a VDD strap at
x 97.472 um. A query of E6's abstract finds south-edge pins of
``desc_data``, ``epoch`` and ``gwm`` within the rule's reach of the strap
at x 102.872 um (seven by the query's approximate strap edges) and of
``infl_epoch`` near the one at x 113.672 um. The sign-off run of the IR ECO
on E5 failed its ``rebuilt``
check on that difference, and the committed copy was renewed
(commit 046c63d).

PS12 (``signoff run signoff/mcw_part.toml``, three threads, 26 min) read
P9's final database with the renewed feed points and gives SIGNOFF PASS:
setup +14.437 ps, hold +10.000 ps, port skew 26.0 ps, power 22.20 mW and a
drop of 0.2526% (1.768 mV on VSS, estimate) against PS11r's 0.1887% at
P6's landings. The VSS drop peaks in a band under the two left-out straps
(``doc/images/mcw_part_ir_eco_before_vss.png``).

The hot spots of PS12's map (``make ir-map-part``, 2 um squares, local
maxima above 0.2% of the supply) are listed in the table below. The rail
current is the largest branch current on an M2 rail segment within 4 um of
the square, as in ``runs/part_ir_eco.rst``.

====  ====  ============  ================  =========  ========  ============  ================================
Spot  Net   Square (um)   Worst node (um)   Drop (mV)  Drop (%)  Rail current  Nearest cell
====  ====  ============  ================  =========  ========  ============  ================================
V1    VSS   102, 54       102.330, 54.540   1.768      0.253     11.3 uA       ``clkbuf_macro_u_free_b1_u_macro``
V2    VSS   112, 42       112.028, 42.768   1.736      0.248     none (macro)  ``u_free_b1.u_macro`` (its pin)
V3    VSS   102, 110      102.384, 111.240  1.666      0.238     15.8 uA       ``clkbuf_macro_u_epoch_table_u_macro``
V4    VSS   106, 56       106.218, 56.700   1.663      0.238     7.7 uA        ``clkbuf_4_15_0_core_clk_regs``
====  ====  ============  ================  =========  ========  ============  ================================

All four lie between x 100 and 114 um, under the two VSS straps that the
top's grid leaves out, and their cause is that feed: the current of the
control column's east half reaches the next VSS landings at x 92.072 and
124.472 um along the partition's M6 and M5. No VDD square reaches 0.2%
(worst 0.161%).

2. IR ECO E6 and sign-off run IS6
=================================

E5's straps (a pair beside ``clkbuf_macro_u_free_b1_u_macro``, commit
ae1c7c9) routed 43 nets again, and their new neighbours put 0.023 fF on
the macro clock net of ``u_cell_b0_lo``: its clock came 0.028 ps later and
the hold of ``u_ingress`` into its ``wd_in[35]`` fell from +10.000 ps to
+9.973 ps (IS5). A probe in ``sta`` on E5 with sign-off's FF parasitics,
and again with the flow's own extraction, read the same +9.973 ps and 1 of
170 endpoints under +10.05 ps, so the flow's extraction can judge the
goal.

Commit 046c63d adds a hold round to the ECO (``flow/mcw_part/ir_eco_hold.tcl``).
It reads the straps' database with its own extraction and the hold goal
from the ECO's sign-off configuration, and takes the driver of each
endpoint within 0.05 ps of the goal to the next slower threshold voltage of
the same cell while setup keeps 25 ps over its goal; a delay cell is the
fallback. A first version inserted a BUFx2 SLVT ahead of the driver
(trial E6a, 2 nets routed again, 0 violations), which grew the
partition's area in its Liberty views by 0.073 um2 and would have rebuilt
the top from its floorplan. The flavour swap changes no wire: E6 takes
``place2199`` from ``BUFx2_ASAP7_75t_L`` to ``_R``, the endpoint goes to
+13.8 ps with +146 ps of setup on the driver's loads, and the partition's
abstract and three Liberty views are byte for byte E5's, so the top's
layout stages keep their content keys. A second version ran the
incremental global route and pin access on the swapped database with no
other change and left 409 nets without wires; the router steps now run
only when delay cells are placed.

IS6 (``signoff run signoff/mcw_part_ir_eco.toml``, three threads, 21 min)
read E6 with goals from PS12 and gives SIGNOFF PASS: setup +14.589 ps
(goal +14.437), hold +10.075 ps (goal +10.000), drop 0.2521% (goal below
0.2525%, estimate), port skew 26.0 ps; frozen reads 1 cell resized and
45 nets rerouted. The maps before and after are
``doc/images/mcw_part_ir_eco_before_vdd.png`` and the three others, on a
fixed scale of 0 to 0.3%.

The straps stand at V1, which was the worst square of P9 at P6's landings,
and take 0.003 mV off it: V1 to V4 stay above 0.2%, so by the
specification's rule none of them is cleared. Their cause is the feed
above the partition, which partition straps do not change; the mend is in
the top's grid, keeping those two VSS straps over the south row (or moving
the partition pins that crowd them), which rebuilds the top from its
floorplan and was not run in this session.

3. Run T33
==========

T33 is the top's flow at commit 977ed4a on E5's views (``make
mcw_top-final``, eight threads). Its floorplan, placement and tree stage
ran in the previous session (``runs/part_route_p8.rst``, section 9); this
session resumed it from the tree stage's database by the content keys.
E6's views are byte for byte E5's, so ``make mcw_top-final`` at commit
1eb4cb7 reruns none of its stages. The stages are compared with T32 in the
table below (the flow's timing, in ps; setup at SS, hold at FF).

=====================  ============================  ============================
Stage                  T33                           T32
=====================  ============================  ============================
Tree                   -50.1 / -2.6, 1,329 hold      -48.7 / +2.4
                       buffers
Global route           -30.7 / -17.3, 0 overflow     -37.7 / -19.2, 0 overflow
                       (35 min)
Detailed route         0 violations (1 h 9 min,      0 (1 h 17 min, 21.3 GB)
                       21.2 GB)
ECO round 1            -29.3 / -22.2 on the route's  524 hold buffers, 173 slew
                       extraction; 1,184 hold        buffers, 1,473 nets routed
                       buffers, 2,725 nets routed    again, 0 (54 min, 45.0 GB)
                       again, 0 (57 min, 30.2 GB)
ECO round 2            -2.3 / -3.3 on round 1's      20 slew buffers, 1 hold
                       extraction; 12 hold buffers,  buffer, 52 nets routed
                       54 nets routed again, 0       again, 0 (42 min, 27.4 GB)
                       (46 min, 26.0 GB)
Final                  -0.2 / -2.0                   +1.0 / -6.1
Cells, cell area       48,372, 6,738 um2             47,404, 6,612 um2
=====================  ============================  ============================

The ECO's step for partition inputs left short of hold (commit a7f6a43)
put a delay cell ahead of the pin driver on six of the eight ``ing_valid``
inputs. On ``u_part0`` and ``u_part3`` the setup at SS was +1.6 and
+5.8 ps in the second round, under the 15 ps that the step asks for, and
both were left as they were; the flow's final timing reads -2.0 ps of hold
on ``ing_valid[3]`` and -0.9 ps on ``ing_valid[0]``.

4. Sign-off run TS13 on T33
===========================

TS13 (``signoff run signoff/mcw_top.toml -j 10``, at commit 1eb4cb7, whose
pending rows for the top are those of T32) read T33's final database and E6's
views, GDS and sign-off run. The results are listed in the table below.

=================================  ===========================================================
Check                              T33 (TS13)
=================================  ===========================================================
slack                              setup +0.8 ps at SS in func (``ing_valid[0]`` into
                                   ``u_part0``), passes at every corner; hold at FF -3.5 ps
                                   on ``ing_valid[3]`` into ``u_part3`` and -2.4 ps on
                                   ``ing_valid[0]`` into ``u_part0``, in func (2 of 8,976
                                   endpoints) and in shift (2 of 12,018); hold in shift at SS
                                   and TT passes, so two pending rows were left with nothing
                                   under them
electrical                         slew, capacitance and fanout pass; the two pending slew
                                   rows were left with nothing under them
DRC, LVS                           pass
placement, macros, grid, power     pass
parasitics, corners, clocks        pass
SDC, constraints, exceptions       pass
equivalence, RTL, structure        pass
bench, coverage, mutants,          pass
gate simulation, crossings
size, rebuilt, lock                pass
routing, IR, levels                pass (IR 1.455%, 10.19 mV, estimate; T32 1.27%; levels
                                   reads IS7's SIGNOFF PASS)
power                              pass (195.24 mW, estimate)
record                             fails on 8 of 23 figures: ``runs/signoff.csv`` holds an
                                   early top run's figures (setup -349.4 ps, hold -139.5 ps,
                                   1.596e6 um of wire, 24,016 endpoints), against T33's
=================================  ===========================================================

The pending rows were renewed from TS13 (commit 818e13e): the four rows
with nothing under them went, and the hold rows name T33's figures and the
three attempts. TS13 (2 h 4 min, ten threads; IR passed 1 h 58 min in and
routing last) gives SIGNOFF FAIL: 28 checks pass, and slack, electrical and
record fail, on the stale rows, the two hold misses and the stale record.
TS14 repeats the whole run at commit 8c0b838, with the renewed rows
(section 7).

5. Project checks on T33 (PC10) and the gate-level BIST (IB3)
=============================================================

The top's own checks read T33's final database and netlists with E6's, at
commit 1eb4cb7 (two threads each, beside TS13). The results are listed in
the table below.

==============================  ===============================================
Check                           Result on T33
==============================  ===============================================
``make flat-timing``            func at SS fails: setup -65.6 ps from
                                ``ing_data[1396]`` into ``u_part5``'s
                                ``u_ingress.g_entry[0].stored[116]``; func at FF,
                                shift at SS and shift at FF pass; hold +1.7 ps
                                at FF (``u_part3/u_regs.cell_event_reg``), +27.4
                                ps at SS; hold inside the partitions +11.9 ps at
                                FF and +29.9 ps at SS
``make scan-shift-top``         37 of 37 chains shift (SCAN SHIFT PASS; build
                                357 s)
``make layout-metrics-top``     every figure meets its target (SLVT 17.92%,
                                channels, keep-out), at commit 818e13e, which
                                points it at E6's views
``make check-top-floorplan``    all targets met
``make bist-gatesim`` (IB3)     BIST GATESIM PASS: all eight partitions pass
                                the March test; the run with one planted macro
                                fault fails on exactly that macro (build 351 s)
``make virus-activity``         VIRUS ACTIVITY PASS (build 503 s)
==============================  ===============================================

Flat timing gives the clock arrival of each level's registers. The top's
registers arrive at 827.0 ps at SS and 504.2 ps at FF, and the partitions'
at 832.9 to 858.1 ps (mean 843.2 ps) and 516.1 to 535.7 ps (mean
524.3 ps): the top leads by 16 ps at SS and 20 ps at FF, against 10 ps
allowed (T32: 6.0 and 15.9 ps). The setup miss is the partition views' lack
of an input slew, as on T32 (-59.0 ps there).

6. Hand-off H3
==============

``make handoff`` took E6 and T33 and wrote 24 files (``runs/handoff.rst``,
section 11).

7. Sign-off run TS14
====================

TS14 repeats TS13 at commit 8c0b838, with the renewed pending rows, into
``build/signoff/ts14`` (ten threads, 2 h 2 min). It was started beside
TS13's last checks, and the kernel stopped one of its Yosys processes for
memory (``Out of memory: Killed process 15529 (yosys.bin)``, 11.8 GB), in
the mutant check's optional step that tries survivors for unused
differences, which the check notes as not finished; the check passed. TS14
ends with::

    SIGNOFF FAIL mcw_top (not signed off): 29 passed; failed: record; open: slack; not applicable: frozen, antenna, faults

Electrical passes (19 of 19), slack is open on exactly the two hold rows
(31 of 33 items pass), and record fails on the same 8 figures as in TS13,
since ``runs/signoff.csv`` holds an early top run's figures. Without the
record, which the next top sign-off renews with ``--record``, the top's
verdict on T33 is OPEN.

8. Not run
==========

``make signoff`` was not run from a clean checkout: the partition's layout
is P9's of the previous session, rebuilt by content keys, and T33 was
resumed from its tree stage. The top's grid mend for the partition's VSS
feed and the partition views at a stated input slew (flat setup) need a
new top layout and were not started.

9. CI
=====

CI on a clean clone of commit 818e13e with an empty HOME passed (``make
test`` 17 min 51 s), beside sign-off run TS13's last checks. Its top
mutant check noted, as before, that the survivors were not tried for
equivalence within its time-out, and that the optional step for unused
differences stopped for memory (``yosys exited with -9``); the check
passed with survivor 22 set aside by rule.
