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
