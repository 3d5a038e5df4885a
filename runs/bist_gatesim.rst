..  --------------------------------------------------------------------------
..  bist_gatesim.rst : memory BIST and virus activity on final netlists
..  --------------------------------------------------------------------------

=======================================================
Memory BIST and virus activity on the final netlists
=======================================================

1. Netlists and models
======================

Both targets simulate the top's final netlist of run T9c with eight
instances of the partition's final netlist, 258,000 cell instances in all,
in Verilator 5.046 without delays. The partition netlist is the one that
the partition flow rewrote at 19:34 UTC from its rebuild of 18:34 UTC,
which has no sign-off run. Each target copies the two netlists into its
own folder before it builds, and prints their MD5 digests, because the
layout flow rewrote the partition netlist during the first attempt of the
activity run. The digests of the copies that the runs below used are listed in the
table below.

===============  ================================
Netlist          MD5
===============  ================================
mcw_top.v        e888676b27b260da20164a6aad02e4ae
mcw_part.v       cc169787049fcf6f1194ac4f54296d05
===============  ================================

Cell functions come from the typical Liberty of the three Vt libraries,
read in place by ``yosys read_liberty``, the clock gate from the scan shift
model and the macros from the project's own models. The memories and every
register without reset start from random values.

2. Memory BIST (make bist-gatesim)
==================================

The testbench releases both resets, reads ID over the register port, reads
every BIST_STATUS as 0, writes 1 to the eight BIST_CTRL registers and polls
each partition's BIST_STATUS until it shows done. Every access is a
four-phase handshake on mgmt_clk at 10 ns, with core_clk at 0.943 ns. A
run passes when every partition reads 0x0000000C (done and pass) and was
seen running.

The faulty run plants one stuck bit through a testbench-side wrapper of
the 256x128 model, chosen by plusargs from
``tests/cases/bist_gatesim_fault.txt``: bit 45 of word 77 reads 1 in
``u_part3.u_cell_b1_hi.u_macro``, the macro of cell bits 255:128 of bank
1. The interface specification (section 7.3) gives that macro fail bit 11,
so partition 3 must read 0x00000804 and the others 0x0000000C. The results
are listed in the table below.

=======  =================  ===================  ===================  =========  =========
Run      Partition 3        Other partitions     Verdict              Simulated  Wall time
=======  =================  ===================  ===================  =========  =========
clean    0x0000000C         0x0000000C           BIST GATESIM PASS    4,073 ns   0.6 s
faulty   0x00000804         0x0000000C           fails as expected    4,073 ns   1.0 s
=======  =================  ===================  ===================  =========  =========

The target reported::

    BIST GATESIM PASS: clean run passes on all 8 partitions, faulty run fails on exactly the planted macro

The build took 268 s on 4 threads, with 2.5 GB peak memory in an earlier
build of the same sources. The eight BIST starts reached the partitions
between cycles 756 and 1,264, and the last partition read done at cycle
4,315. With a missing netlist the target stops with ``BIST GATESIM FAIL:
missing netlist``.

3. Virus activity (make virus-activity)
=======================================

The target runs the top testbench's workload run on the same netlists. A
wrapper starts a SAIF trace of the design's nets when the bench opens its
rate window and stops the simulation 0.1 ns after it closes, so only the
2,000 virus cycles are counted. The gate-level window is 17,477.14 to
19,363.14 ns, which matches the bench's FIGURE lines and the sign-off figures
bench_virus_start_ns and bench_virus_end_ns of the RTL run. The
bench measured 100% writes and 100% descriptors in the window.

Verilator's SAIF counts from time zero, so the script sets the duration to
the window, takes T0 as the rest of the window after T1, and removes the
start toggle of the 34,835 nets that stay high through the window. It then
writes each cell's pins with its nets' activity, because OpenSTA's
``read_saif`` takes each record as a pin of its scope. The files are listed
in the table below.

==================  ====================  ===========================================
File                Scope in read_saif    Pins annotated in OpenSTA
==================  ====================  ===========================================
virus.saif          mcw_tb/dut            870,039 of 870,805 (99.91%), on mcw_top
mcw_part.saif       mcw_tb/dut/u_part0    91,141 of 91,234 (99.90%), on mcw_part
==================  ====================  ===========================================

The toggle rates are the mean number of toggles per core_clk cycle over
the nets of each group in the window. Register nets leave a flip-flop's Q
or QN, clock nets reach a clock pin or come from the clock tree, and data
nets are all others. The rates are listed in the table below, with the
nets of the group and those that never toggled.

=========  =======================  ========================  ================
Scope      Registers                Data nets                 Clock nets
=========  =======================  ========================  ================
mcw_top    0.1448 (3,072, 1,042)    0.3439 (47,681, 14,601)   1.9481 (346, 0)
u_part0    0.0947 (3,419, 1,255)    0.2388 (23,787, 6,694)    1.1301 (393, 0)
u_part1-7  0.0934 to 0.0945         0.2331 to 0.2373          1.1301
=========  =======================  ========================  ================

The full top run needed no cut. The build took 521 s on 4 threads and the
run to the end of the window 44.5 s for 19.4 us of simulated time. The
bench was taken as committed at 54fddd5, because its working copy was
being edited at the time of the run.

4. Not covered
==============

* Both runs are zero-delay. They show the function of the final netlists,
  not their timing.
* The BIST run does not measure the March length, since it polls eight
  partitions in turn. The RTL bench's BIST run checks it.
* Only one fault was planted, a stuck-at-1 cell in one 256x128 macro. No
  fault was planted in the register files or the group table.
* A net that is high at the window start and toggles keeps one extra
  toggle of Verilator's count, at most one in 2,000 cycles.
* Verilator 5.046 stops with an internal error in V3Localize when the
  bench's design nets are traced, so the activity build runs with
  ``-fno-gate``.
* The rates rest on the project's behavioural macro models, and the macro
  power of the analyses remains the specification's estimate.

5. Memory BIST on the handed-off netlists, run IB1
==================================================

Run IB1 repeats ``make bist-gatesim`` on the netlists of hand-off run H2.
The partition netlist now defaults to the final netlist of the IR ECO
(``build/mcw_part_ir_eco/6_final.v``, version E3, signed off in run IS3),
which differs from the closed partition's only in the threshold voltage of
cell ``_35029_``. The top netlist is ``build/mcw_top/6_final.v``, written
by run T18. Sign-off run TS3 did not pass on that database, so the top
netlist is not signed off. The run used commit 0a4383b and 2 threads
(``GATESIM_JOBS=2``) beside other layout jobs. The digests of the copies
that the run used are listed in the table below.

===============  ================================  ====================================
Netlist          MD5                               Source
===============  ================================  ====================================
mcw_top.v        748f3c6a7a0111ee3b67f5d553d420b9  run T18, 45,941 cells
mcw_part.v       bdf899a2c664c90024b40a439656deda  IR ECO E3, 26,606 cells and macros
===============  ================================  ====================================

The testbench, the models and the planted fault are those of sections 1
and 2. The results are listed in the table below.

=======  =================  ===================  ===================  =========  =========
Run      Partition 3        Other partitions     Verdict              Simulated  Wall time
=======  =================  ===================  ===================  =========  =========
clean    0x0000000C         0x0000000C           BIST GATESIM PASS    4,073 ns   0.4 s
faulty   0x00000804         0x0000000C           fails as expected    4,073 ns   0.4 s
=======  =================  ===================  ===================  =========  =========

The faulty run printed::

    FAULT stuck-at-1 at word 77 bit 45 of bist_gatesim_tb.dut.u_part3.u_cell_b1_hi.u_macro
    part 3 BIST_STATUS 00000804 done 1 pass 0 fail 08, seen running 1, cycles 946 to 4061

and the target ended with::

    BIST GATESIM PASS: clean run passes on all 8 partitions, faulty run fails on exactly the planted macro

The build took 268 s on 2 threads with 2.45 GB of resident memory, and the
whole target 4 min 29 s. The BIST starts reached the partitions between
cycles 756 and 1,201, and the last partition read done at cycle 4,315, as
in the run of section 2.

6. Virus activity on the handed-off netlists, run IA1
=====================================================

Run IA1 repeats ``make virus-activity`` on the same two netlists, with
commit 3d75c01 and 2 threads, so that the activity handed off in run H2
belongs to the netlists handed off with it. It ended with::

    VIRUS ACTIVITY PASS
    virus-activity: OpenSTA read_saif of virus.saif on mcw_top annotates 870842 of 871609 pins (99.91%)
    virus-activity: OpenSTA read_saif of mcw_part.saif on mcw_part annotates 91141 of 91234 pins (99.90%)

The window is again 17,477.14 to 19,363.14 ns, with 100% writes and 100%
descriptors. The toggle rates are listed in the table below beside those
of section 3, in the same form.

=========  ==========  =======================  ========================  ================
Scope      Netlists    Registers                Data nets                 Clock nets
=========  ==========  =======================  ========================  ================
mcw_top    section 3   0.1448 (3,072, 1,042)    0.3439 (47,681, 14,601)   1.9481 (346, 0)
mcw_top    IA1         0.1448 (3,072, 1,042)    0.3394 (48,064, 14,605)   1.9506 (363, 0)
u_part0    section 3   0.0947 (3,419, 1,255)    0.2388 (23,787, 6,694)    1.1301 (393, 0)
u_part0    IA1         0.0947 (3,419, 1,255)    0.2388 (23,787, 6,694)    1.1301 (393, 0)
u_part1-7  IA1         0.0934 to 0.0945         0.2331 to 0.2373          1.1301
=========  ==========  =======================  ========================  ================

The partitions' rates are those of section 3, since the ECO's netlist has
the same nets. T18's top has 383 more data nets and 17 more clock nets
than T9c's. The build took 566 s on 2 threads with 2.87 GB of resident
memory, and the workload run to the window end 36.8 s.

7. Not covered by runs IB1 and IA1
==================================

* Both runs are zero-delay, as before. They show the function of the
  handed-off netlists, not their timing. Any timing through the SRAMs
  rests on the kit's typical-only SRAM views and is an estimate.
* The top netlist of run T18 is not signed off.
* The power and IR analyses were not run again on the new activity.
