..  --------------------------------------------------------------------------
..  part_route_p8.rst : partition floorplan mend, runs P8 and P9
..  --------------------------------------------------------------------------

===================================================
Runs P8 and P9: free lists backed onto their banks
===================================================

1. Cause
========

P6's placement (``runs/top_route_t32.rst``, section 1) put 90 of
``u_free_list_b1``'s 148 registers east of their macro ``u_free_b1``, under
slice B's west bank and in slice B's channel, and 94 of
``u_free_list_b0``'s west of ``u_free_b0``. Both macros stood at the core's
south edge, below the banks, so rows ran behind each of them under the
bank. The macros' pins face the control column, and the logic behind them
reached their pins and its clock only around them. The placer sees no
detour in the wire length, and the control column's south end was full of
the descriptor queue, so the free lists spread into those rows.

The counts of registers by area in P6's placement are given in the table
below (the area behind ``u_free_b1`` is x 116.2 to 132.9 um under the bank,
slice B's channel x 132.9 to 152.9 um, both below y 28.85 um).

==================  ===================  ============  ==============
Unit                Behind its macro     Its slice's    Control column
                                         channel
==================  ===================  ============  ==============
``u_free_list_b0``  50                   44            42
``u_free_list_b1``  38                   52            14
``u_inflight``      158 (behind b1)      69            197
==================  ===================  ============  ==============

2. Mend
=======

Commit 029d669 places each free-list macro at its bank's south end, flush
with the bank's lower edge (y 28.85 to 56.85 um), so that every small macro
of the control column backs onto a cell bank and no row lies behind one.
The south strip below the banks is then open along the whole core. The
floorplan check (``scripts/check_floorplan.tcl``) holds each control-column
macro against its bank's back: it fails on P6's placement for both free
lists, passes on P8's, and fails on the faulty case, in which
``u_free_b1`` is moved back down to the core's edge.

P8 ran the partition's flow from the floorplan at eight threads. Its
placement holds both free lists in the control column, between their
macros, and the descriptor queue, in-flight epochs, registers and
replicator along the south strip. The stages are compared with P6 in the
table below (flow timing, setup at SS and hold at FF, in ps).

======================  ==================  ==================
Stage                   P6                  P8
======================  ==================  ==================
Placement, setup        +0.4                +13.3
Clock tree              +2.9 / +8.7         +0.8 / +8.7
Clock skew at SS        94.6                43.2
Global route            -53.7 / +11.9       -0.4 / +12.9
Clock skew at SS, grt   122.7               32.5
Cells after grt         26,581              25,208
======================  ==================  ==================

3. ECO route
============

P8's ECO route stopped with DRT-1231 on
``u_free_list_b1.stage[1][0]_reg/D``, a net that the ECO had not touched.
With the net routed again (commit b8b208b) the route ran through and kept
150 violations for forty rounds, all spacing between gated-clock wires and
the rails in the descriptor queue's area, away from every edit:

::

    37  srcs: net:VSS net:clknet_0_u_desc_queue.g_entry[N].u_gate.gated_clock
    30  srcs: net:VDD net:clknet_0_u_desc_queue.g_entry[N].u_gate.gated_clock
    17  srcs: net:u_desc_queue.g_entry[N].u_gate.gated_clock net:VDD
    16  srcs: net:u_desc_queue.g_entry[N].u_gate.gated_clock net:VSS

A probe read P8's routed database back and ran one round of the detailed
router with no edit: it found 148 violations. With the tree builder's
double-spacing rules taken off the 69 clock nets first, it found none. The
router keeps those rules while it routes, but judges the wires read back
by them against the rails. The ECO takes the rules off before its pin
access, which loads the router's copy of the design (commit 064df6f); the
wires keep their shapes, and sign-off judges the kit's own spacing. The
ECO route then ended at 0 violations in three rounds.

4. Sign-off run PS10 on P8
==========================

PS10 (commit 064df6f, six threads, 12 min) passes every check but slack
and record:

::

    FAIL  slack        34 of 36 items passed, 51 s
            fail hold/func/FF: -0.003401 ns (at least 0), u_ingress.g_entry[0].stored[18]_reg/QN
            to u_cell_b0_lo.u_macro/wd_in[18]; 8 of 7890 endpoints miss, by 0.0107 ns in all
    FAIL  clocks       10 of 11 items passed, 444 s
            fail pending/port_skew/func/SS/core_clk: nothing fails under the pending row
            mcw_part:clocks:port_skew/func/SS/core_clk: remove the row
    FAIL  record       18 of 20 items passed, 0 s
            fail cell_area_um2: 3203.9, recorded as 3347.6 (within 67)
            fail wire_length_um: 1.441e+05, recorded as 1.659e+05 (within 3.32e+03)

The port skew is 25.7 ps (P6: 51.0 ps, limit 47.15 ps), and the clocks
check fails only on its pending row, which no longer has a miss under it.
The drop is 0.201% on VDD and 0.178% on VSS (estimate; P6 0.2456%).
Setup is +19.2 ps in the flow's final timing.

The hold miss comes from the ECO. It moved each macro's clock buffer 4 um
off the row end beside the macro (an IR measure since run S3) and then
repaired hold on the extraction from before the move, so the macro's
clock net kept its old, shorter wire in the repair. Commit 12f4a92 moves
the buffers in the tree stage, once they are legalized and before the
tree stage's repair, so that the route and the ECO's extraction carry the
moved wire.

5. Run P9
=========

P9 reran the partition's flow from the tree stage with commit 12f4a92
(eight threads, 33 min). The tree stage moved the eight macro clock
buffers, and the ECO found five cells to size up for setup and routed 311
nets again. Its route ended at 0 violations in four rounds. The final
figures of P8 and P9 are compared below (flow timing, in ps).

==============================  ==========  ==========
Figure                          P8          P9
==============================  ==========  ==========
Setup at SS, before the ECO     -3.6        +1.9
Hold at FF, before the ECO      +6.4        +1.9
Setup at SS, final              +19.2       +16.0
Hold at FF, final               -3.4        +8.1
Clock skew at SS, final         44.9        45.6
Cells                           25,213      25,371
Utilization                     53.00%      53.06%
==============================  ==========  ==========

6. Sign-off runs PS11 and PS11r on P9
=====================================

PS11 (commit 12f4a92, six threads, 15 min) passes every check but record,
whose cell area and wire length moved with the new floorplan (3,347.6 to
3,215.0 um2, 165,905 to 144,358 um). PS11r repeated the whole run with
``--record`` (five threads, 15 min) and gives SIGNOFF PASS:

::

    PASS  slack        36 of 36 items passed, 580 s
    PASS  clocks       10 of 10 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF PASS mcw_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

The figures of the three sign-off runs are compared below.

=========================  ==================  ==================  ==================
Figure                     PS8 (P6)            PS10 (P8)           PS11r (P9)
=========================  ==================  ==================  ==================
Setup at SS                +10.6 ps            +17.4 ps            +14.4 ps
Hold at FF                 +3.9 ps             -3.4 ps             +10.0 ps
Port skew                  51.0 ps             25.7 ps             26.0 ps
Drop (estimate)            0.2456%             0.2007%             0.1887%
Cell area                  3,344.6 um2         3,203.9 um2         3,215.0 um2
Power (estimate)           22.35 mW            22.19 mW            22.20 mW
Verdict                    FAIL (clocks)       FAIL (slack)        PASS
=========================  ==================  ==================  ==================

7. IR ECO E5 and sign-off run IS5
=================================

P9's map (``make ir-map-part``, PS11r's IR data) has its worst drop,
0.189% on VDD, at ``clkbuf_macro_u_free_b1_u_macro``, the clock buffer
that the tree stage moves 4 um west of the rows' end beside
``u_free_b1``. No square reaches 0.2%, half the partition's share, so by
the rule of ``runs/part_ir_eco.rst`` P9 has no hot spot; the ECO treats
that square as one. P6's spots beside ``u_cell_b0_lo`` (now 0.130%) and at
``u_free_b1``'s former place are gone, and their strap pairs with them;
the script that placed them stands at commit ca705b6.

The ECO (commit ae1c7c9) finds the buffer by name and copies the strap
pair west of it a quarter of the strap pitch east, over 4 um on either
side of the buffer. At half the pitch the VDD strap fell on the buffer's
clock wires and kept none of its 18 via stacks. E5 is ``make
mcw_part-ir-eco mcw_part-ir-eco-spef`` on P9 (six threads, 17 min): 38 and
42 vias on VSS and VDD, 43 nets routed again, 0 violations.

IS5 (``--record``, five threads, 15 min) passes every check but goals:

::

    FAIL  goals        4 of 6 items passed, 0 s
            fail hold_slack_ns: 0.009973 (at least 0.01)
            fail pending/setup_slack_ns: nothing fails under the pending row
            mcw_part_ir_eco:goals:setup_slack_ns: remove the row

The drop falls from 0.1887% to 0.1657% (estimate), setup is +14.589 ps
against the goal of +14.437 ps, and port skew is 26.0 ps. The worst hold
path is the closed database's, from ``u_ingress`` into ``u_cell_b0_lo``'s
``wd_in``, and the macro's clock arrives 0.027 ps later: the load of
``clkbuf_macro_drive_u_cell_b0_lo_u_macro`` reads 18.571 fF against
18.548 fF after the reroute. The miss is listed in ``signoff/pending`` and
the setup row is removed. IS5b repeated the run with that row (three
threads, beside CI's trial) and gives SIGNOFF OPEN: 30 checks pass and
goals is open.

The maps before and after (``doc/images/mcw_part_ir_eco_before_vdd.png``
and the others, a fixed scale of 0 to 0.2%) were drawn by ``make
ir-map-part`` and ``make ir-map-part-ir-eco``.

8. Project checks on P9 (PC9)
=============================

PC9 ran the partition's own checks on P9's final database at two threads.
The results are listed in the table below.

==============================  =============================================
Check                           Result on P9
==============================  =============================================
``make scan-shift-part``        4 of 4 chains shift (SCAN SHIFT PASS)
``make flat-timing-part``       func setup +14.5 ps at SS, hold +10.0 ps at
                                FF; every session passes
``make layout-metrics-part``    every figure meets its target (SLVT 6.27%,
                                utilization 53.06%, skew 45.6 ps at SS)
``make check-part-floorplan``   49 of 49 pass, both free lists backed onto
                                their banks
==============================  =============================================

9. Not run
==========

The top was not run on the new partition, so its sign-off, flat timing,
the gate-level BIST of all eight partitions and ``make handoff`` were not
run on P9 or E5. The flow changes of commit a7f6a43 for the top's two
hold misses were tried only in single sessions on T32's databases, as the
record of that commit gives. ``make signoff`` was not run from a clean
checkout.

Run T33, the top's flow on E5's views at commit 977ed4a (eight threads),
was started at the end of the session. Its placement read +0.9 ps of
setup and -8.1 ps of hold (T32: +3.1 and -13.3 ps), and its tree stage
-50.1 ps and -2.6 ps (T32: -48.7 and +2.4 ps) with 1,329 hold buffers
inserted for 878 endpoints, among them the SE pins that ``scan_en`` now
reaches with a hold check. Its global route was running when the session
ended, so no later stage of T33 exists.

10. CI
======

CI on a clean clone of commit ae1c7c9 with an empty HOME passed in
20 min 22 s, beside sign-off run IS5b. In its top mutant check the
optional step that tries survivors for differences that no output uses
was killed for memory (``yosys exited with -9``), which the check notes;
the check passed with survivor 22 set aside by rule, as before.
