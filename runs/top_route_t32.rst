..  --------------------------------------------------------------------------
..  top_route_t32.rst : partition rebuilt, shift timing, run T32
..  --------------------------------------------------------------------------

==========================================================
Partition P6, shift timing behind clock gates and run T32
==========================================================

1. Partition rebuilt from a clean build folder (P6a, P6)
========================================================

The build folder was empty at the start of these runs, so the partition
was rebuilt from synthesis with the flow of commit eaf3d9f, whose
partition scripts and constraints are those of PS5's layout (commit
bf761b9). OpenROAD reports version 26Q2 on this machine. The rebuild
(P6a, eight threads) did not reproduce PS5's database, as the table below
shows. Its global placement put part of ``u_free_list_b1``'s logic east of
its macro ``u_free_b1``, under slice B's west bank, while the macro's pins
face west. A BUFx16f at (124.5, 22.1) um drove eight ``wmask_in`` pins on
the macro's west edge at x 107.8 um around the macro: 61.8 fF, 178 ps of
wire and 408 ps of slew. The ECO's slew step sizes a driver up, and this
one was already the largest buffer.

Commit a48f3c2 adds a step to the partition's ECO: a driver at its
largest size drives its loads through a BUFx12f placed beside them, off the
macro. P6 reran the ECO and final stages on P6a's routed database with it
(two such buffers, 124 nets routed again). The final figures of both, in
the flow's own timing, are compared below.

==============================  ==========  ==========  ==========
Figure                          PS5         P6a         P6
==============================  ==========  ==========  ==========
Setup at SS                     +12.1 ps    -32.9 ps    +18.0 ps
Setup TNS at SS                 0.0         -260.2 ps   0.0
Hold at FF                      +5.4 ps     +2.4 ps     +2.2 ps
Slew pins over 250 ps           0           8           0
Cells                           \-          26,587      26,589
Utilization                     53.8%       53.8%       53.8%
==============================  ==========  ==========  ==========

PS5's column is its sign-off run. The partition's views were written from
P6 (``register_insertion_mean_ps`` 254.6, PS5's 253.8), and the top of
run T32 is placed and timed on them.

2. Sign-off run PS8 on P6
=========================

PS8 ran the partition's whole sign-off on P6 (commit a48f3c2, five
threads, 15 min 19 s). It gives SIGNOFF FAIL on two checks:

::

    FAIL  clocks       9 of 10 items passed, 597 s
            fail port_skew/func/SS/core_clk: 0.051045 ns (at most 0.04715),
            u_free_list_b1.queue_count[2]_reg/CLK at 0.3567, mean 0.3057;
            26 of 1805 port registers over
    FAIL  record       18 of 20 items passed, 0 s
            fail exceptions: 3, recorded as 4 (within 0.02)
            fail timed_endpoints: 19913, recorded as 16464 (within 329)

The other 28 checks pass: slack (setup +10.6 ps, hold +3.9 ps), electrical,
IR (0.2456%, estimate), DRC, LVS, routing, equivalence, gate simulation,
bench, coverage and mutants among them. The record's two figures move with
the shift SDC of section 3 (one case analysis fewer, and the registers
behind clock gates timed), and were recorded again in run PS8r. PS9
repeated the whole sign-off with the port skew in ``signoff/pending``
(rows of commit ef1f00e, five threads) and gives SIGNOFF OPEN, 29 checks passed
and clocks open, with PS8's figures.

The port skew miss has the placement of section 1 as its cause. The
register tree's leaf ``clkbuf_leaf_75`` stands at (134.2, 22.1) um, east
of ``u_free_b1``, and its parent at (105.8, 26.5) um, west of it. The leaf
stage takes 90 ps, and the 100 registers of ``u_free_list_b1`` on such
leaves are clocked up to 51 ps after the mean, against the 47.15 ps (5% of
the period) that port registers may stand from it. Guiding
``u_free_list_b1``'s logic to the macro's pin side, between the two
free-list macros, is the fix; it changes the partition's placement and
therefore its views, and was not made, since the top of
run T32 had been started on P6's views.

3. Shift mode behind the clock gates
====================================

With ``scan_en`` held at 1 by case analysis, OpenSTA passes no clock edge
through an ICG, and the shift SDCs timed none of the registers behind
``mcw_clock_gate``. Both shift SDCs now leave ``scan_en`` free (commit
40fd1ae); the top's also budgets it against both clocks (commit a48f3c2),
since the early sign-off found it without an input delay and the
partitions' ``scan_en`` pins unconstrained. ``make shift-gate-report``
(``scripts/shift_gate_report.tcl``) times one register behind each of the
partition's 30 clock gates with the shift SDC, on the final database and
its SPEF. It was run on P6 with the shift SDC of commit 31288ef (before)
and with the current one (after). Slack is in ps, setup at SS and hold at
FF.

::

    before  u_desc_queue.g_entry[0].u_gate.u_icg  g_entry[0].stored[0]_reg/D    no path   no path
    before  u_desc_queue.u_output_gate.u_icg      desc_data[0]_reg/SI           no path   no path
    before  u_ingress.g_entry[1].u_gate.u_icg     g_entry[1].stored[0]_reg/D    no path   no path
    before  gates 30  timed for setup 0  timed for hold 0
    after   u_desc_queue.g_entry[0].u_gate.u_icg  g_entry[0].stored[0]_reg/D     7489.5      64.4
    after   u_desc_queue.u_output_gate.u_icg      desc_data[0]_reg/SI            7807.9      14.8
    after   u_ingress.g_entry[1].u_gate.u_icg     g_entry[1].stored[0]_reg/D     4541.5      35.6
    after   gates 30  timed for setup 30  timed for hold 30

The smallest hold slack behind a gate is +10.6 ps (``g_entry[23]``'s scan
input). PS8 times shift with the new SDC and passes its slack check at
every corner; its timed endpoints rose from 16,464 to 19,913. The top has
no clock gate of its own.

4. make signoff
===============

``make signoff`` now builds the partition's IR ECO, runs its sign-off
configuration beside the partition's and the top's, and runs
``bist-gatesim`` (its clean and planted-fault runs) among the project
checks (commit 40fd1ae). The ECO reruns when the closed database or its
script changes. ``make signoff`` itself was not run from a clean
checkout; its parts were run one by one as listed in this record.

The IR ECO's script ended with a cell swap on one path of PS5's database
(``_35029_``), which the rebuilt partition does not have, and it stopped
there. The swap is removed (commit ca705b6), and the ECO's goals take
PS8's setup and hold.

5. IR ECO on P6 (E4, IS4)
=========================

E4 is ``make mcw_part-ir-eco mcw_part-ir-eco-spef`` on P6 (commit ca705b6,
six threads, 30 min). The script's strap pairs stand where PS5's hot spots
were; 92 nets under the new metal were routed again. Sign-off run IS4
(four threads) passes 28 checks and fails three:

::

    FAIL  clocks       9 of 10 items passed, 393 s
            fail port_skew/func/SS/core_clk: 0.051258 ns (at most 0.04715),
            u_free_list_b1.queue_count[2]_reg/CLK at 0.3566, mean 0.3054
    FAIL  goals        4 of 5 items passed, 0 s
            fail setup_slack_ns: 0.010231 (at least 0.010557)
    FAIL  record       18 of 20 items passed, 0 s

The drop falls from PS8's 0.2456% to 0.2207% (estimate), against IS3's
0.190% on PS5's database, since the hot spots of P6 were not mapped again
and the pairs stay at PS5's. The port skew is the closed database's
(section 2). Setup loses 0.3 ps on ``core_rst_n`` into
``u_free_list_b0.queue_count[0]``, because the new metal moves the
registers' mean arrival from which that budget counts. The shift report
of section 3 on E4 also times all 30 gated registers. The record's two
figures were recorded again (IS4r), as for PS8.

6. Trial P7: regions for the free lists
=======================================

P7 placed the partition with each free list's 148 registers in a region
16 um wide at its macro's pin edge (three threads, scratch build folder,
placement only). Its placement read -13.5 ps of setup with ideal clocks,
inside ``u_free_list_b1`` (``read_slot[5]`` to ``stage[7][3]``), against
P6's +0.4 ps. With regions 24 um wide the two regions overlapped and
detailed placement failed on 13 port buffers (DPL-0036). Neither went
further; the port skew of section 2 stays open.

7. Project checks on P6 (PC8)
=============================

PC8 ran the project's own partition checks on P6 at commit ca705b6, at two
threads beside the layout runs. Their results are listed in the table
below.

============================  ===============================================
Check                         Result on P6
============================  ===============================================
``make shift-gate-report``    30 of 30 gated registers timed, on P6 and E4
``make scan-shift-part``      4 of 4 chains shift (SCAN SHIFT PASS)
``make layout-metrics-part``  every figure meets its target
``make flat-timing-part``     func setup +10.6 ps at SS, hold +3.9 ps at FF;
                              shift setup +4,252 ps, hold +3.9 ps at FF
``make ir-map-part``          worst drop 0.229% VDD, 0.246% VSS, at
                              (19.4, 112.3) um, where E4's first pair stands
============================  ===============================================

The other project checks of ``make signoff`` read the top and are listed
with T32 below.

8. Run T32: second ECO round and channel repeaters
==================================================

T32 is the top's whole flow at commit a48f3c2 on P6's views, eight
threads, 10:03 to 14:01. Two changes against T31b (commit 3bccc10):

* The ECO runs twice. The first round's new cells are timed on placement
  estimates, and its final extraction read setup -1.6 ps and hold -8.2 ps
  on T31b. The second round (``5_4_eco2``) repairs on the first round's
  extraction, and the final stage reads it.
* An input port within 6 um of a vertical channel of the south row gets a
  second repeater halfway up that channel (127 ports: 28 at the west edge,
  99 at the channel between ``u_part4`` and ``u_part5``). On T31 ten spine
  repeater inputs read up to 286 ps of slew after 122 um of M3 there.

The stages are compared with T31 in the table below (the flow's timing;
slack in ps, setup at SS and hold at FF).

======================  ==================  ==================
Stage                   T31                 T32
======================  ==================  ==================
Placement               +1.4                +3.1 / -13.3
Clock tree              -50.3 / +7.6        -48.7 / +2.4
Global route            -30.8 / -17.0       -37.7 / -19.2
Global route overflow   0                   0
Detailed route          0 (1 h 10 min)      0 (1 h 17 min, 21.3 GB)
ECO round 1             2,118 hold buffers  524 hold buffers, 173 slew
                                            buffers, 1,473 nets routed
                                            again, 0 (54 min, 45.0 GB)
ECO round 2             \-                  20 slew buffers, 1 hold buffer,
                                            52 nets routed again, 0
                                            (42 min, 27.4 GB)
Final                   -61.5 / -10.8       +1.0 / -6.1
Slew pins, final        29                  1 (``u_part7/ing_data[2]``,
                                            267.6 ps)
Cells, cell area        50,021, 6,790 um2   47,404, 6,612 um2
======================  ==================  ==================

The first round's extraction read -19.0 ps of setup on two endpoints and
-2.6 ps of hold, which the second round repaired except for the hold at
four ingress inputs. Both rounds also routed again about 940 nets that
reach a scan flop's pin off its access point (design review R29). The
channel repeaters took the slew list from 23 pins (T31b) to one.

The remaining hold misses are ``ing_valid[4]``, ``[3]``, ``[7]`` and
``[0]`` into their partitions (-6.1, -5.1, -3.7 and -2.7 ps at FF in the
flow's timing), whose setup at SS has +43.1, +29.1, +42.5 and +16.5 ps to
spare. The repair's hold step leaves them in both rounds, so the window is
not what stops it; a delay cell ahead of each partition pin
(``insert_buffer -load_pins``) is the next step.

9. Sign-off runs TS12a to TS12c on T32
======================================

TS12a (lock, parasitics, corners, slack, clocks, electrical, SDC,
constraints, exceptions, levels; seven threads, 61 min) and TS12b
(placement, macros, grid, routing, antenna, power, IR, DRC, LVS, size,
equivalence, RTL, structure, crossings, gate simulation, rebuilt, frozen;
six threads) read T32's final database with the constraints of commit
a48f3c2. TS12a's shift mode read -730 ps of hold on 2,940 SE pins: the
shift SDC budgeted ``scan_en`` against ``mgmt_clk`` as well, and the
timer took it from the management tree's mean (about 91 ps) into
``core_clk`` flops clocked near 860 ps. Commit 48d1da6 budgets it against
``core_clk`` alone, and TS12c (slack, SDC, constraints, exceptions; three
threads) read the same database with it. The results are listed in the
table below.

=================================  ===========================================================
Check                              T32
=================================  ===========================================================
slack (TS12c)                      setup +1.0 ps at SS; hold -2.5 ps at FF in func (3
                                   endpoints, ``ing_valid[4]``, ``[3]``, ``[7]``); in shift
                                   -7.7 ps at SS, -14.9 ps at TT and -18.3 ps at FF from
                                   ``scan_en`` into ``u_watermark.reader_epoch[117]``'s SE (2, 2
                                   and 7 endpoints); the other 29 items pass
electrical (TS12a)                 1 slew pin at SS in func and shift, ``u_part7/ing_data[2]``
                                   at 267.6 ps; capacitance and fanout pass
exceptions (TS12a)                 2 of 25 exceptions give no reason and match no path: the
                                   shift SDC's read-data crossing (``set_max_delay`` and
                                   ``set_false_path`` to ``u_reg_mgmt.reg_rdata*``) at
                                   commit a48f3c2
levels (TS12a, TS12d)              fails on PS8's FAIL (TS12a), open on PS9 (TS12d)
exceptions, SDC, constraints       pass (TS12c, commit 48d1da6)
clocks, SDC, constraints           pass (TS12a)
DRC, LVS, routing                  pass (TS12b; DRC 56 min)
grid, power, IR                    pass (TS12b; power 196.3 mW, IR 1.27%, 8.92 mV; estimates)
placement, macros, size            pass (TS12b)
equivalence, RTL, structure        pass (TS12b)
crossings, gate simulation         pass (TS12b)
parasitics, corners, rebuilt       pass
=================================  ===========================================================

TS12d (lock, slack, electrical, levels; eight threads, 12 min) read the
same database with the pending rows keyed by item (commit 115750b) and
PS9 in place. Slack and electrical are open on exactly the rows' items,
and levels is open, since PS9 is (``mcw_part: build/signoff/ps9/report.json
says OPEN [open: listed at the block's level]``). No check of TS12a to
TS12d fails once TS12c's exceptions replace TS12a's.

The ``scan_en`` paths are new to sign-off: the flow frees ``scan_en`` for
hold repair, but its functional SDC holds it by case analysis and gives
it no input delay once freed, so the flow never timed them. The watermark
input registers are clocked late (their clock pins carry the ECO's port
delay cells), which is why they miss. Giving ``scan_en`` the shift budget
in the flow's constraints is the fix.

10. Flat timing, BIST and the top's project checks on T32
=========================================================

``make flat-timing`` read T32's final netlists and SPEF with P6's (two
threads; shift again with the SDC of commit 48d1da6). ``make
bist-gatesim`` read T32's and E4's final netlists (run IB2, build 298 s).
The results are compared with T31b in the table below.

=======================================  ================  ================
Figure                                   T31b              T32
=======================================  ================  ================
Flat setup at SS, func                   -70.9 ps          -59.0 ps
Flat hold at SS / FF, func               +17.5 / -1.2 ps   +23.3 / -0.1 ps
Flat hold at SS / FF, shift              +24.7 / +3.3 ps   -3.2 / -5.8 ps
Partitions' own hold at SS / FF          +27.5 / +7.8 ps   +27.6 / +6.3 ps
Top registers before partitions' mean    9.1 / 17.0 ps     6.0 / 15.9 ps
at SS / FF
Gate-level BIST, planted fault           \-                8 pass, fault seen
=======================================  ================  ================

The flat setup miss lies on ``ing_data`` into ``u_part6``'s ingress skid
entry, and the shift hold miss is the ``scan_en`` path of section 9, which
T31b's flat timing did not time: it released ``scan_en`` in shift, but
the SDC then gave that port no input delay. With the top's registers
6.0 ps before the partitions at SS and 15.9 ps at FF, a register tree
lead of -7.5 ps would put both within the specification's 10 ps.

``make scan-shift-top`` (37 of 37 chains), ``make layout-metrics-top``
(every figure meets its target) and ``make check-top-floorplan`` (every
target met) pass on T32 (run PC8).

11. Not run
===========

``make signoff`` was not run from a clean checkout; its parts ran one by
one as listed here. ``make handoff`` was not run on P6 or E4. The top's
bench, coverage and mutants checks ran in CI only. No hot-spot ECO was
made at the top, which is not closed.
