..  --------------------------------------------------------------------------
..  top_place_t1.rst : first placement of the top
..  --------------------------------------------------------------------------

==============================
Run T1: top placement
==============================

1. Run
======

The top was synthesized with ``mcw_part`` as a black box and placed on its
floorplan: two rows of four partitions in R0, the spine between them, the
PLL keep-out at 75% of the die width and the power grid up to M9. The
partitions were read from abstract and timing views of a placed partition.
The figures are listed in the table below.

==========================  ==============
Figure                      T1
==========================  ==============
Top cells                   45,466
Top cell area               6,565 um2
Utilization with macros     75.4%
SLVT share                  19.2%
Setup WNS / TNS at SS       -429 / -85,423 ps
Hold at FF (ideal clocks)   -163.5 ps
==========================  ==============

2. Status
=========

The run misses the 47 ps allowed at placement by far. The placement report
of this run prints only the path-delay group, so the failing core-clock
paths were not read, and no cause has been established. The top stays open
at placement. The next run must report the worst core_clk paths by group
(crossbar, watermark tree, ingress and read-data feed-throughs) before any
change is made.
