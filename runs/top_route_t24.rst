..  --------------------------------------------------------------------------
..  top_route_t24.rst : south-edge corridors, T22's ECO and run T24
..  --------------------------------------------------------------------------

======================================================
Top runs T22 ECO and T24: corridors past the south row
======================================================

1. Cause of the violations on the south row's north edge
========================================================

T22's detailed route (``runs/top_route_t22.rst``, section 6) kept 224
violations on M5 to M7 along the south partitions' north edge (y 122.04
um) from its fifth round to its last. The shapes of T22's routed database
were read around one group of them (x 402.2 to 403.2 um, y 121.9 to
122.6 um, over ``u_part6``) with a short script outside the repository.
They show the cause.

* Every net in the group comes up over the partition on M7 from a
  descriptor port on the die's south edge (the wires start at y 4.9 to
  6.7 um) and ends on M7 between y 122.04 and 122.08 um.
* Over the south row the grid leaves out the M7 straps that cross a
  bundle of the partition's south-edge pins (design review R21), so these
  wires use the straps' tracks there. The straps start again 72 nm north
  of the partition's edge (the VSS strap at x 402.408 to 402.952 um from
  y 122.112 um), so each such wire must leave M7 within that 72 nm.
* The only M6 track in that gap lies at y 122.064 um, 8 nm from the M6
  blockage over the partition (design review R25), which is a spacing
  violation on its own. The vias from it down to M5 reach 3 nm into the
  partition's M5 obstruction, and the M5 tracks between the partition's
  ingress data pins, which stand on every second track there, are the
  only way on down.

The table below counts the shapes of T22's route behind this. The
violations were matched to nets by the names in the router's report.

==============================================================  =====
Figure (T22, route stage, round 16)                             Count
==============================================================  =====
M7 wires from over the south row that end within 120 nm of       72
the north edge
M7 wires that cross the edge and go on more than 1 um           2,129
Violations within 0.4 um of the edge                            224
Violations within 0.4 um of the edge that name one of the 72    220
nets
==============================================================  =====

The violations come from the 72 wires trapped under the straps' ends and
not from the ingress pins as such. Design review R31 had named the pins;
they only narrow the way down.

2. Fix
======

The grid script now extends each left-out strap's gap 3.24 um past the
south row's north edge: over the rows' 1.08 um halo, the port repeaters'
row and seven rows more (commit 164cf7c). A corridor wire can then stay on
M7 up to its repeater in the spine and leave it on any of some fifty M6
tracks over the rows. The floorplan of the committed flow then reports 29
left-out straps as before, and its M7 landings and bump feed points equal
those of T22, so the partition's feed points are unchanged.

3. Run T24: the committed flow up to global route
=================================================

T24 ran the committed flow with the extended corridors from the
floorplan on (commit 164cf7c; floorplan and placement with seven threads,
clock tree and global route with eight), from T22's synthesis netlist,
which equals the committed one. Floorplan, placement and clock tree took
28 minutes and the global route 35 minutes. The placement and the clock
tree give the same figures as T22's, since neither reads the M7 straps.
The flow's figures at global route are listed in the table below with
T22's.

=====================================  =============  =============
Figure at global route                 T22            T24
=====================================  =============  =============
Setup WNS at SS (ps)                   -29.6          -29.5
Setup TNS at SS (ps)                   -2,304.7       -2,256.3
Hold at SS (ps)                        -20.3          -18.2
Hold at FF (ps)                        -17.7          -16.2
Clock skew at SS / FF (ps)             68.0 / 36.9    64.9 / 43.8
Port skew at SS / FF (ps)              -37.5 / -21.2  -38.0 / -21.4
Overflowed edges                       0              0
Cell area (um2)                        6,261.4        6,258.8
=====================================  =============  =============
