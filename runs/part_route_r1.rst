..  --------------------------------------------------------------------------
..  part_route_r1.rst : first routed partition and its sign-off run
..  --------------------------------------------------------------------------

==============================================
Runs R1 and S1: partition clock tree to GDS
==============================================

1. Clock tree
=============

The partition was taken from placement (``DESC_DEPTH`` 27) through the clock
tree, routing and GDS at 8 threads. The SRAM clock pins were taken off the
net before the tree was built and hung back on it afterwards. Four ways of
hanging them were tried, as listed in the table below.

=====  ==================================================  ==============================
Try    Macro clock                                          Result
=====  ==================================================  ==============================
1      nearest tree leaf                                    leaves were clock-gated; dropped
2      nearest ungated leaf, 37 to 103 um away              macros 50 ps late, WNS -107 ps
3      BUFx4 at each macro fed from an ungated branch       4,139 hold buffers
4      BUFx8 at an ungated tap chosen by arrival, BUFx4     kept: 2,765 hold buffers
       at the macro, macro 30 ps ahead of the flops
=====  ==================================================  ==============================

2. Figures
==========

The figures of the routed partition (R1, flow's own timing with the
extracted SPEF per corner) and of the sign-off run on it (S1) are given in
the table below. Timing through the SRAMs rests on typical-only views and is
an estimate.

=========================  =================  =================
Figure                     R1                 S1
=========================  =================  =================
Cells, utilization         25,756, 53.08%     \-
Setup WNS at SS            +5.0 ps            +3.7 ps
Hold at FF                 +3.3 ps            +2.8 ps
Clock skew SS / FF         29.0 / 25.2 ps     \-
Insertion delay SS / FF    304 / 174 ps       \-
Global route overflow      0                  \-
Router violations          0                  0
IR drop, VDD at M6 pins    \-                 0.367% (limit 0.4%)
Power, workload            \-                 22.3 mW (estimate)
=========================  =================  =================

Detailed routing converged in 22.5 minutes (8,233, 1,217, 886, 15, 6, 6, 0
violations).

3. Sign-off S1
==============

``signoff run signoff/mcw_part.toml`` took 9 minutes 46 seconds and ended
SIGNOFF FAIL. Slack, clocks, routing, drc, lvs, placement, grid, power, ir,
equiv, rtl, gatesim and crossings passed. The failures and what followed are
listed below::

    FAIL  structure  unread_input: test_mode; drivers: scan_out[0..3]
    FAIL  electrical slew/func/SS: 9 pins over; worst _34627_/A 0.2561 ns (at most 0.25)
    FAIL  coverage   branches: 85.89 % (at least 90), 140 of 163 covered
    ERROR mutants    with no mutant on, run test=workload of mcw_tb does not pass
                     on the RTL as Yosys reads it
    ERROR record     runs/signoff.csv has no row for mcw_part

* ``scan_out`` had two drivers because the tie of the RTL's placeholder
  stayed on the port net when the chain was stitched. The stitch now removes
  it.
* ``test_mode`` has no use in the partition and is listed under
  ``[[allow]]`` with its reason.
* The slew misses went after the slew margin at global route was raised from
  10% to 20%.
* Coverage and mutants stay open (``signoff/pending``).

4. Not run
==========

The rebuild with these fixes reached routing but has not been through
sign-off. The IR figure above is at ideal M6 pins, without the drop along
the M6 straps between the top's M7 landings (design review, R13).
