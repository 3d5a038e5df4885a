..  --------------------------------------------------------------------------
..  top_place_t1.rst : first placement of the top
..  --------------------------------------------------------------------------

==================================
Runs T1 and T2: top placement
==================================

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

2. Run T2
=========

T2 placed the top against views of the routed partition (171.72 x 114.48
um), with the crossbar kept compact over the egress ports and the watermark
tree and epoch counter west of it, each in a hard region. That took TNS from
-77 ns to -3.7 ns. The figures are listed in the table below, in the flow's
own timing with ideal clocks and placement parasitics.

==========================  ================  ================
Figure                      SS                FF
==========================  ================  ================
WNS                         -365.1 ps         -46.5 ps
TNS                         -3,705 ps         -91 ps
Hold                        +38.3 ps          +13.3 ps
==========================  ================  ================

Of the failing endpoints, 22 are scan-chain paths between the west-edge
scan ports and partitions up to 700 um away, timed at 40% of 0.943 ns::

    u_part7/scan_out -> scan_out     -365 ps
    scan_in -> u_part3               -26 ps

The flow releases the case analysis on ``scan_en`` so that hold is repaired
on the shift paths, and these paths are then timed at the functional period.
The functional SDC of sign-off holds ``scan_en`` at 0. The one other failing
endpoint, from the epoch counter into the watermark tree, is at -0.1 ps.

3. Not checked
==============

T2 has not been timed with the sign-off functional SDC, so the claim that
the scan-port paths are blocked there is not yet measured. Clocks are ideal
and the top's own scan chains 32 to 36 are not stitched. The top stays open
at placement until a run with the functional SDC shows its WNS.
