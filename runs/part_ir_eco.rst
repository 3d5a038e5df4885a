..  --------------------------------------------------------------------------
..  part_ir_eco.rst : partition IR hot-spot ECO, runs E1 to IV1
..  --------------------------------------------------------------------------

===========================================
Runs E1 to IV1: IR hot-spot ECO of mcw_part
===========================================

1. Starting point
=================

The signed-off partition (sign-off run PS5, commit bf761b9) is the closed
database ``build/mcw_part/6_final.odb``. Its static drop under the virus
load was 0.229% on VDD and 0.246% on VSS, within the specification's 0.4%
share of the partition. The ECO adds local straps and vias over the hot
spots of that database, on a copy of it. Ports, the outline and the
placement stay as they were, and one cell takes another threshold voltage
flavour of the same layout (section 6). The closed database and its
sign-off record were only read.

A hot spot is a square of the 2 um drop map whose drop is a local maximum
(no neighbour higher, diagonal neighbours included) and above 50% of the
partition's share, that is above 0.2% of the 0.7 V supply.

2. What was run
===============

The runs are listed in the table below. Every layout step and sign-off run
used 6 threads, beside other layout jobs on the same machine. E1, E2 and
IS1 to IS3 are described in sections 6 and 7, and IC1 and IV1 in section 9.

====  ==========================================================================  =======
Run   Command                                                                     Commit
====  ==========================================================================  =======
Maps  ``make ir-map-part IR_MAP_OUTPUT=build/mcw_part_ir_eco/maps_before``        341dd31
      ``IR_SCALE_PCT=0.3 IR_HOT_SPOTS=4845``
E1    ``make mcw_part-ir-eco``, first version of the script                       aeb1217
IS1   ``signoff run signoff/mcw_part_ir_eco.toml -j 6 --record`` on E1            aeb1217
E2    ``make mcw_part-ir-eco``, straps clear of clock wires                       4b27d72
IS2   the same sign-off on E2, stopped after its timing checks                    4b27d72
E3    the script's last step (one cell swap) on E2's database                     05841a5
IS3   ``signoff run signoff/mcw_part_ir_eco.toml -j 6 --record`` on E3            05841a5
Maps  ``make ir-map-part-ir-eco IR_MAP_OUTPUT=build/mcw_part_ir_eco/maps_after``  05841a5
      ``IR_SCALE_PCT=0.3 IR_HOT_SPOTS=4845``
IC1   the project's checks on E3 (section 9)                                      cc54483
IV1   the partition views from E3 (section 9)                                     9bd7543
====  ==========================================================================  =======

``IR_HOT_SPOTS=4845`` makes ``scripts/ir_map.py`` list every square of
both nets, so that each hot spot's own square can be read after the fix
as well. The local maxima were picked from that listing.

3. Hot spots of the closed database
===================================

The map has three hot spots, listed in the table below with the worst M1
node in each square (run PS5). The rail current is the largest branch
current of the sign-off IR run on an M2 rail segment in the square or next
to it, and the density divides it by the 0.018 um rail width.

====  ====  ============  ================  =========  ========  ============  ==========
Spot  Net   Square (um)   Worst node (um)   Drop (mV)  Drop (%)  Rail current  Density
====  ====  ============  ================  =========  ========  ============  ==========
H1    VDD   18, 112       19.521, 112.590   1.605      0.229     15.2 uA       0.85 mA/um
H2    VSS   18, 112       19.413, 112.320   1.719      0.246     15.3 uA       0.85 mA/um
H3    VSS   106, 26       106.218, 26.460   1.495      0.214     14.6 uA       0.81 mA/um
====  ====  ============  ================  =========  ========  ============  ==========

A square is named by its south-west corner and is 2 um wide.

The kit's technology file gives no current-density limit, so the current
is given for comparison only. The next highest local maxima are 0.193% on
VDD in the square of H3 and 0.180% on VSS at (134, 112) um, by the clock
buffer of ``u_cell_b0_hi``. Neither is a hot spot.

4. Causes
=========

The grid feeds the M1 and M2 rails through via stacks at every M5 strap,
and the M5 pairs stand 2.16 um apart. At each spot the rails run past the
last via stack into a cluster of heavily loaded cells, so that the 0.018 um
rails carry the cluster's current alone.

At H1 and H2 the rows beside the west cell bank ``u_cell_b0_lo`` start at
x = 18.9 um, 1.86 um west of the first pair (VSS at 20.76 um, VDD at
20.952 um). Between x = 18.9 and 21.0 um, the top 2.9 um of those rows
hold 52 hold buffers and 21 input buffers (BUFx2) on the bank's pins and
the bank's clock buffer ``clkbuf_macro_u_cell_b0_lo_u_macro`` (BUFx8).
Along the top row the sign-off IR run reads 0.53 mV of VDD drop at the via
stack and 1.61 mV at x = 19.5 um, and on the VSS rail below it 0.79 mV and
1.72 mV, so about two thirds of the drop lies on the rails.

At H3 the rows west of the free-list register file ``u_free_b1`` end at
x = 106.758 um, 1.45 um past the last pair (VSS at 105.0 um, VDD at
105.192 um). Three BUFx12 buffers of the register tree
(``clkbuf_2_2_0_core_clk_regs``, ``clkbuf_2_3_0_core_clk_regs`` and
``clkbuf_4_11_0_core_clk_regs``) and the tree's ``clkload9`` stand at those
row ends, among 46 logic cells and 6 hold buffers. On the VSS rail at
y = 26.46 um the drop rises from 0.76 mV at the via stack to 1.50 mV at
the clock buffers.

5. Fix
======

``flow/mcw_part/ir_eco.tcl`` reads the closed database and adds one M5
strap pair at half the strap pitch over each spot's rail ends. Each pair is
a copy of the grid's own neighbouring pair, moved by 1.08 um: the two M5
straps, a via stack from M2 to M5 at every rail with its M3 fill, and the
M5 to M6 vias at every M6 strap. The copies use the grid's own vias, so
their cut pitch and enclosures are those of the signed-off grid (V5 among
them, where a via array of pdngen's own would need ``-cut_pitch``).

The new metal of E2 and E3 is listed in the table below.

======  ======================  ===============================================================
Spot    New pair                Extent
======  ======================  ===============================================================
H1, H2  VSS at x = 19.680 um,   y = 103.9 to 112.9 um beside the north end of ``u_cell_b0_lo``,
        VDD at x = 19.872 um    55 vias on each net, no stack left out
H3      VSS at x = 106.080 um,  VSS from y = 21.58 to 26.48 um with 29 vias, VDD from 19.15 to
        VDD at x = 106.272 um   29.99 um with 61 vias, 15 VSS and 2 VDD rail stacks left out
                                beside clock wires
======  ======================  ===============================================================

Every signal net with a wire or via within 0.05 um of the new metal on the
same layer loses its wires (86 nets in E2) and is routed again, with
``global_route -start_incremental`` before the edits and
``global_route -end_incremental -congestion_iterations 3 -allow_congestion``
and ``detailed_route`` after them. The database, DEF, netlist and GDS are
written to ``build/mcw_part_ir_eco``, and the GDS is streamed as the
partition's is.

6. Timing of the first versions, runs E1 to IS2
===============================================

The first version (E1) copied the pairs over rows 18.9 to 30.3 um at H3
with no regard to clock wires. It rerouted 107 nets, four of them clock
nets, among them ``clknet_0_core_clk_regs``, the root of the register tree,
whose sinks stand at H3. The router finished with no violation. Sign-off
run IS1 passed every check, and the drop fell to 0.178% on VDD and 0.180%
on VSS, but one of the ECO's own goals failed::

    FAIL  goals        4 of 5 items passed, 0 s
            fail setup_slack_ns: 0.010105 (at least 0.012111)
    SIGNOFF FAIL mcw_part_ir_eco (not signed off): 29 passed; failed: goals

The worst path is the same as in PS5, from ``desc_ready`` to
``u_desc_queue.count[3]_reg``, and its cells and wires are unchanged (data
delay from the port 0.3507 ns in both runs). The port budgets count from
the register whose clock arrival lies nearest the mean at every corner.
In PS5 that was ``u_inflight.line_epoch[6][1]_reg`` (0.3263 ns at SS), and
in IS1 it was ``u_ingress.g_entry[1].stored[94]_reg`` (0.3278 ns), so the
input's external delay started 1.5 ps later. The capture clock lost another
0.5 ps.

The second version (E2) reads the clock wires near each pair first. A
rail's via stack that would come within 0.1 um of a clock wire is left
out, the strap is cut where a clock wire crosses it, a strap piece without
a via up to M6 is left out with its stacks, and a clock net under the new
metal stops the run. E2 rerouted 86 signal nets and no clock net, with no
router violation. Sign-off run IS2 on E2 still read 10.2 ps on the same
path, with the same reference register, and was stopped once its slack
check had passed. No clock wire had moved, but the load of
``clkbuf_0_core_clk_regs`` read 10.599 fF against 10.601 fF in PS5, from
the coupling of the new metal and the rerouted nets beside the root's
wires. The two candidate registers lie 1.6 ps apart on either side of the
mean, so a change of the mean far below 1 ps is enough to swap them.

The third version (E3, the one signed off) keeps E2's metal and moves
``_35029_``, the first AND3 of that path (58.6 ps at SS), from
``AND3x1_ASAP7_75t_R`` to ``AND3x1_ASAP7_75t_SL``, which has the same
layout and pins and needs no new wire. E3 was made by running that step
of the script on E2's database in a session of its own, and the GDS was
streamed again from its DEF.

7. Results, runs E3 and IS3
===========================

Sign-off run IS3 on E3 passed every check and every goal, and recorded its
figures in ``runs/signoff.csv`` under ``mcw_part_ir_eco``::

    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS mcw_part_ir_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check found no change of logic, pins or outline, and counted
one resized cell, no cell added, removed or moved, and 191 rerouted nets.
The router was given 86 nets, and the other 105 are neighbours that its
repair rounds moved. The router left no violation, and the deck found
none on its 44 windows.
The figures of IS3 are listed in the table below beside those of PS5.
Timing through the SRAMs, the power and the drop rest on typical-only
SRAM views and are estimates.

===========================  =====================  ==================  =================
Figure                       PS5 (closed database)  IS3 (E3)            Goal of the ECO
===========================  =====================  ==================  =================
IR drop, VDD / VSS           0.229% / 0.246%        0.190% / 0.180%     below 0.2455%
Setup at SS, func            +12.1 ps               +13.8 ps            at least +12.1 ps
Setup at TT / FF, func       +116.1 / +173.8 ps     +117.0 / +172.5 ps  \-
Hold at FF, func and shift   +5.4 ps                +6.0 ps             at least +5.4 ps
Hold at SS / TT, func        +27.5 / +18.2 ps       +27.9 / +18.2 ps    \-
Clock skew, port skew at SS  80.2 / 45.2 ps         80.3 / 45.4 ps      \-
Power, virus workload        22.349 mW              22.349 mW           \-
Wire length                  165,905 um             165,912 um          \-
Verdict                      PASS                   PASS                \-
===========================  =====================  ==================  =================

The worst setup path of IS3 runs from ``rbus_addr[1]`` to
``u_regs.group_cycle_reg`` (+13.8 ps). The path from ``desc_ready`` that
bound PS5 is no longer among the five worst, which end at +19.4 ps. The worst hold path is
unchanged from PS5, from ``u_read.rdata_data[70]_reg`` to the scan input
of ``u_free_list_b0.stage[7][4]_reg``.

8. Drop of each hot spot
========================

Each hot spot's own square, read from the listing of
``scripts/ir_map.py`` on the same scale, is listed in the table below.
E1's figures come from run IS1, E3's from run IS3.

====  ===  ===========  ================  ================  ================
Spot  Net  Square (um)  PS5               E1                E3
====  ===  ===========  ================  ================  ================
H1    VDD  18, 112      1.605 mV, 0.229%  0.765 mV, 0.109%  0.765 mV, 0.109%
H2    VSS  18, 112      1.719 mV, 0.246%  0.812 mV, 0.116%  0.812 mV, 0.116%
H3    VSS  106, 26      1.495 mV, 0.214%  0.713 mV, 0.102%  0.778 mV, 0.111%
\-    VDD  106, 26      1.348 mV, 0.193%  0.657 mV, 0.094%  1.327 mV, 0.190%
====  ===  ===========  ================  ================  ================

The new stacks take the rail current 0.2 to 0.4 um from the cells instead
of 1.4 um, and the cells draw what they drew before (the largest M2 rail
segment at H1 carries 15.5 uA after the fix against 15.2 uA before). The
hot spots' drops fell by about half. At H3 the VDD stack of the rail at
y = 26.73 um is one of the two left out beside the clock buffers' wires,
so the VDD square there kept its drop (0.190%). It is now the worst square
of the partition, below the 0.2% of a hot spot, and the next are 0.180%
on VSS at (134, 112) um and 0.178% on VDD at (68, 26) um, both at clock
buffers of macros. No square is a hot spot after the fix.

The maps of the closed database are
``doc/images/mcw_part_ir_eco_before_vdd.png`` and
``doc/images/mcw_part_ir_eco_before_vss.png``, and those of IS3 are
``doc/images/mcw_part_ir_eco_after_vdd.png`` and
``doc/images/mcw_part_ir_eco_after_vss.png``, all from
``scripts/ir_map.py`` on one scale of 0 to 0.3%.

9. Checks and views of E3, runs IC1 and IV1
===========================================

The project's own checks (run IC1) and the partition views (run IV1) were
run on E3's database. The folder ``build/mcw_part_ir_eco`` now holds the
rebuild of section 10, whose database and netlist equal E3's byte for
byte. Both were copied to ``/var/cache/mcw-partchk`` with the partition's
chain file, since the ECO keeps every scan cell and chain. The ECO stage
writes no SPEF, so the partition's extraction script was run on the copy
as the partition's ECO stage runs it (``PART_BUILD`` set to the copy and
``EXTRACT_STAGE=6_final``). Its SPEF equals the SS parasitics of sign-off
run IS3 except for the date line. The same checks and views were run on a
copy of the closed database for comparison. Every run used 4 threads
beside other layout jobs, and no session took more than 1.4 GB of resident
memory.

The commands are listed in the table below, with
``CHK=/var/cache/mcw-partchk``. The IR map reads the IR results of IS3.
The views need ``PART_VIEW_BUILD``, which commit 9bd7543 adds to the
partition's make file with ``build/mcw_part`` as its default.

====  ==================================================================================================
Run   Command
====  ==================================================================================================
IC1   ``make scan-shift-part SCAN_SHIFT_PART=$CHK SCAN_SHIFT_PART_STAGE=6_final``
IC1   ``make flat-timing FLAT_DESIGN=mcw_part CHECK_PART=$CHK FLAT_OUTPUT=$CHK/flat_timing THREADS=4``
IC1   ``make layout-metrics-part CHECK_PART=$CHK THREADS=4``
IC1   ``make ir-map-part-ir-eco IR_MAP_OUTPUT=$CHK/ir_map IR_SCALE_PCT=0.3 IR_HOT_SPOTS=4845``
IV1   ``make mcw_part-views PART_VIEW_BUILD=$CHK THREADS=4``
====  ==================================================================================================

Every check of IC1 passed. The scan shift printed::

    chain  0  core_clk  length   854  delay   854  PASS  true
    chain  1  core_clk  length   855  delay   855  PASS  inverted
    chain  2  core_clk  length   855  delay   855  PASS  inverted
    chain  3  core_clk  length   855  delay   855  PASS  inverted
    SCAN SHIFT PASS: 4 chains

All four flat timing sessions passed, and the layout figures ended with::

    layout_metrics: every figure meets its target in /var/cache/mcw-partchk/6_final.odb

The figures of IC1 are listed in the table below beside those of the same
checks on the closed database. The PS5 drop comes from section 3. Timing
through the SRAMs and the drop rest on typical-only SRAM views and are
estimates.

=================================  ======================  ======================  =======
Check and figure                   PS5 (closed database)   IC1 (E3)                Verdict
=================================  ======================  ======================  =======
Scan shift, chains passed          4 of 4                  4 of 4                  PASS
Flat timing, setup func SS / FF    +12.1 / +173.8 ps       +15.5 / +173.5 ps       PASS
Flat timing, hold func SS / FF     +27.5 / +5.4 ps         +27.9 / +6.0 ps         PASS
Flat timing, setup shift SS / FF   +4,248.0 / +4,451.3 ps  +4,247.8 / +4,451.5 ps  PASS
Flat timing, hold shift SS / FF    +27.5 / +5.4 ps         +27.9 / +6.0 ps         PASS
Unannotated drivers, unclocked     0, 0                    0, 0                    PASS
SLVT share of cells (at most 35%)  8.11%                   8.11%                   PASS
Utilization (53% within 1%)        53.82%                  53.82%                  PASS
Clock skew SS / FF                 80.2 / 63.1 ps          80.3 / 62.9 ps          \-
Mean clock arrival SS / FF         305.2 / 174.9 ps        305.0 / 174.6 ps        \-
Worst IR drop VDD / VSS            0.229% / 0.246%         0.190% / 0.180%         \-
=================================  ======================  ======================  =======

At SS in the functional mode the worst path of E3 runs from
``rbus_addr[1]`` to ``u_regs.group_cycle_reg``, as in IS3, and that of the
closed database from ``desc_ready`` to ``u_desc_queue.count[3]_reg``.
Flat timing reads 1.7 ps more slack on E3's path than IS3 did. The input
delay counts from the register nearest the mean clock arrival, and flat
timing took ``u_inflight.line_epoch[7][19]_reg`` (326.1 ps at SS) where
the sign-off's port budget took ``u_ingress.g_entry[1].stored[94]_reg``
(327.9 ps). The worst hold path at FF ends at
``u_free_list_b0.stage[7][4]_reg`` in both databases. The hot-spot listing
of the IR map equals the one read in section 8 byte for byte.

IV1 wrote the abstract and one Liberty view at each of SS, TT and FF, each
in a session of its own. The views of the closed database were written
again from its copy with the same scripts and equal those in
``build/mcw_part/views`` byte for byte, so every difference below comes
from the ECO. The two sets were compared table by table with a short
script outside the repository.

The abstract LEF of E3 equals that of the closed database byte for byte.
Its supply pins are the M6 straps, and each layer from M1 to M6 is one
obstruction over the core, so the new M5 straps and vias do not appear in
it.

Each Liberty view holds 1,056 arcs with the same tables and indices in both
sets. The arcs that moved by more than 1 ps at any corner are listed in the
table below, each with the largest change of any entry (rise or fall) in
ps. A positive change of a setup constraint means that the top must bring
the input that much earlier.

=============  =====  =======  =======  =======
Port           Arc    SS       TT       FF
=============  =====  =======  =======  =======
desc_ready     setup  -22.433  -11.718  -7.145
ing_data[18]   setup  +1.085   +0.676   +0.450
ing_data[51]   setup  +1.109   +0.688   +0.470
ing_data[57]   setup  +1.112   +0.682   +0.465
ing_data[75]   setup  +1.930   +1.242   +0.887
ing_data[75]   hold   -1.556   -1.004   -0.718
ing_data[76]   setup  +2.910   +1.825   +1.202
ing_data[76]   hold   -2.499   -1.579   -1.035
ing_data[87]   setup  +1.345   +0.869   +0.608
ing_data[88]   setup  +1.470   +0.931   +0.639
ing_data[88]   hold   -1.053   -0.681   -0.461
ing_data[95]   setup  +1.277   +0.818   +0.564
ing_data[117]  setup  +1.557   +0.974   +0.645
ing_data[117]  hold   -1.157   -0.726   -0.480
rbus_we        setup  +1.294   +1.117   +1.214
rbus_we        hold   -1.363   -1.172   -1.160
=============  =====  =======  =======  =======

The rise setup constraint of ``desc_ready`` fell by 22.4 ps at SS because
E3's swapped cell ``_35029_`` lies on that input's worst path (section 6).
Its fall constraint rose by 1.04 ps. The other fifteen arcs belong to
ports whose own nets or neighbouring nets were rerouted, and
``ing_data[76]`` is one of the 86 nets given to the router. Their setup
constraints rose by at most 2.9 ps and their hold constraints fell by
about as much, so the top has up to 2.9 ps less setup margin at those
pins. Sign-off run IS3 read these ports within the partition's budgets.
The clock tree arcs moved by at most 0.27 ps and the output delays by at
most 0.97 ps (``desc_valid`` at SS). The input capacitance of 57 ports
changed by at most 0.084 fF (``ing_data[97]``), and the area is unchanged.

10. What was not run
====================

* E3 was made from E2's database by the script's last step alone.
  ``make mcw_part-ir-eco`` was then run again from the closed database in
  an empty build folder on commit a0a5b74 (6 threads): its DEF and
  netlist equal E3's byte for byte. Its GDS differs from E3's in its bytes
  and was not compared by shape, and sign-off did not run on it. The first
  version gave the same DEF with the default malloc arenas and with two of
  them, so the router's result did not depend on that setting.
* The detailed router's resident memory peaked at 11.6 GiB (12.5 GB) in
  E2 and at 12.0 GiB (12.9 GB) in E1, so the bound of 12 GB held only in
  binary units. Two malloc arenas lowered it by 0.4 GiB.
* IS2 was stopped after its timing checks, so E2 has no IR, DRC or mutants
  figures of its own. E3 has the same metal.
* The VDD square at H3 was not cleared, for the reason given in section 8,
  and a strap that keeps clear of the clock wires at the buffers' own rail
  was not tried.
* The top was not rebuilt on E3's views, so the input constraints that
  moved (section 9) were not timed at the top.
* The ECO stage writes no SPEF. IC1 and IV1 read one extracted from a copy
  of E3's database, and ``make handoff`` still takes the closed database,
  its SPEF, GDS and views from ``build/mcw_part``.
* The faulty-input runs of the checks were not repeated for IC1, since
  their cases do not depend on the ECO.
* The IR figures are static, at the virus power, from the typical SRAM
  views and the specification's macro figures, and are estimates.

11. Later runs
==============

Make now extracts E3's database and writes its views in the ECO's own
folder (runs IX1 and IV2), and both equal those of runs IC1 and IV1.
Hand-off run H2 takes the partition from that folder. The record of the
hand-off runs gives both, in sections 6 to 9.
