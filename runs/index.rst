..  --------------------------------------------------------------------------
..  index.rst : table of layout runs
..  --------------------------------------------------------------------------

==========
Runs table
==========

1. Table
========

Every layout run that decided something is listed in the table below. Slack
is in ps at SS (setup) and FF (hold) with ideal clocks before the clock tree,
area is the standard-cell area without taps and macros, and a dash marks a
figure that the stage does not give. An overflow at a placement or
clock-tree stage comes from a trial of three congestion rounds on that
database. DRC counts the detailed router's violations at a route or final
stage, and the deck's markers in the rule classes that stock blocks do not
break at a sign-off run. Figures resting on the typical-only SRAM views
are estimates.

=====  ========  ==========  =======  ========  ========  ========  ===  ======  =====================
Run    Level     Stage       WNS      TNS       Hold      Overflow  DRC  Area    Record
=====  ========  ==========  =======  ========  ========  ========  ===  ======  =====================
P1     mcw_part  placement   -155.6   -2583.4   -1.4      \-        \-   2906    part_place_p1_p3.rst
P2     mcw_part  placement   -188.2   -2606.8   2.8       \-        \-   2999    part_place_p1_p3.rst
P3     mcw_part  placement   -1.1     -15.4     2.1       \-        \-   3018    part_place_p1_p3.rst
R1     mcw_part  routed      +5.0     0.0       3.3       0         0    3304    part_route_r1.rst
S1     mcw_part  sign-off    +3.7     0.0       2.8       0         0    3304    part_route_r1.rst
T1     mcw_top   placement   -429.2   -85423.1  -163.5    \-        \-   6565    top_place_t1.rst
T2     mcw_top   placement   -365.1   -3705.4   13.3      \-        \-   \-      top_place_t1.rst
P4     mcw_part  placement   +0.4     0.0       2.0       \-        \-   2906    part_route_r2.rst
R2     mcw_part  routed      +14.1    0.0       6.3       0         0    3346    part_route_r2.rst
S2     mcw_part  sign-off    -0.8     -0.8      \-        0         0    3346    part_route_r2.rst
S3     mcw_part  sign-off    -1.7     -1.7      5.5       0         0    3347    part_route_r2.rst
R3     mcw_part  routed ECO  \-       \-        \-        0         0    3348    part_route_r2.rst
S4     mcw_part  sign-off    +12.1    0.0       5.4       0         0    3348    part_route_r2.rst
T3     mcw_top   placement   +3.2     0.0       2.4       \-        \-   6841    top_place_t3.rst
T4     mcw_top   clock tree  -102.6   -11265.8  -43.9     437262    \-   6953    top_place_t3.rst
T5     mcw_top   clock tree  -104.2   -3075.8   8.8       \-        \-   \-      top_place_t3.rst
T5g    mcw_top   global rt.  \-       \-        \-        577776    \-   \-      top_place_t3.rst
T6s    mcw_top   placement   -518.4   -91776.2  -16.2     \-        \-   6990    top_route_t6.rst
T6     mcw_top   clock tree  -64.8    -1943.5   -8.8      27511     \-   6965    top_route_t6.rst
T7     mcw_top   clock tree  -35.1    -581.1    -10.1     1124      \-   6595    top_route_t6.rst
T8     mcw_top   placement   -148.8   \-        -16.2     \-        \-   \-      top_route_t6.rst
T7g    mcw_top   global rt.  -812.4   -239220   -149.4    4700      \-   \-      top_route_t6.rst
T7r    mcw_top   global rt.  -261.3   -204140   -99.4     2044      \-   \-      top_route_t6.rst
T7r    mcw_top   route, 1st  \-       \-        \-        \-        32k  \-      top_route_t6.rst
T9     mcw_top   placement   +2.6     \-        -16.2     4606      \-   \-      top_route_t6.rst
T9b    mcw_top   placement   -82.6    \-        -16.2     2827      \-   \-      top_route_t6.rst
T9c    mcw_top   placement   +1.5     \-        -16.2     1415      \-   \-      top_route_t6.rst
T9c    mcw_top   clock tree  -44.9    -570.7    -10.0     2146      \-   6642    top_route_t6.rst
T9c    mcw_top   global rt.  -316.7   -223242   -90.4     1709      \-   \-      top_route_t6.rst
T9c    mcw_top   route       \-       \-        \-        \-        875  \-      top_route_t6.rst
T9c    mcw_top   final       -349.4   -269304   -91.8     \-        875  6642    top_route_t6.rst
T9r    mcw_top   global rt.  -286.4   -139042   -93.8     \-        \-   6581    top_route_t6.rst
TS1    mcw_top   sign-off    -349.4   -237500   -91.8     \-        76   6642    top_route_t6.rst
TS2    mcw_top   sign-off    -349.4   -237500   -91.8     \-        76   6642    top_route_t6.rst
T10a   mcw_top   global rt.  -322.0   \-        -54.7     1550      \-   \-      top_route_t10.rst
P5     mcw_part  final       +19.0    0.0       +1.6      0         0    3476    top_route_t10.rst
PS5    mcw_part  sign-off    +12.1    0.0       5.4       0         0    3348    top_route_t10.rst
T10    mcw_top   clock tree  -36.4    -622.7    -14.3     \-        \-   6680    top_route_t10.rst
T10    mcw_top   global rt.  -370.7   -106060   -18.5     1509      \-   6941    top_route_t10.rst
T11    mcw_top   global rt.  -149.6   -27369    -40.1     738       \-   6514    top_route_t10.rst
T13    mcw_top   route, 1st  \-       \-        \-        \-        32k  \-      top_route_t15.rst
T15    mcw_top   global rt.  -107.3   -12973    -10.7     0         \-   6475    top_route_t15.rst
T16    mcw_top   global rt.  -82.6    -8651     -14.5     0         \-   \-      top_route_t15.rst
T17    mcw_top   global rt.  -90.7    -9779     -22.4     0         \-   \-      top_route_t15.rst
T18    mcw_top   global rt.  -33.8    -2306     -4.4      0         \-   6401    top_route_t18.rst
T18    mcw_top   route       \-       \-        \-        \-        657  \-      top_route_t18.rst
T19    mcw_top   global rt.  -114.1   -9714     -13.7     0         \-   \-      top_route_t18.rst
T20    mcw_top   global rt.  -34.3    -2127     -4.7      0         \-   \-      top_route_t18.rst
T21    mcw_top   placement   +0.2     0.0       -16.1     \-        \-   6228    top_route_t18.rst
T21    mcw_top   global rt.  -28.7    -2179     -9.8      0         \-   6332    top_route_t18.rst
T18    mcw_top   routed ECO  \-       \-        \-        \-        960  \-      top_route_t22.rst
TS3    mcw_top   sign-off    -101.6   -6605     -25.2     \-        \-   6523    top_route_t22.rst
T18c   mcw_top   ECO repair  0.0      \-        -12.8     \-        \-   \-      top_route_t22.rst
T22    mcw_top   clock tree  -62.8    -220.0    -19.6     \-        \-   6216    top_route_t22.rst
T22    mcw_top   global rt.  -29.6    -2305     -17.7     0         \-   6261    top_route_t22.rst
T22    mcw_top   route       \-       \-        \-        \-        371  \-      top_route_t22.rst
T23    mcw_top   placement   +0.7     0.0       -16.1     \-        \-   6242    top_route_t22.rst
T23    mcw_top   global rt.  -32.3    -2370     -12.0     0         \-   6467    top_route_t22.rst
IS1    mcw_part  IR ECO      +10.1    \-        \-        0         0    3348    part_ir_eco.rst
IS3    mcw_part  IR ECO      +13.8    0.0       6.0       0         0    3348    part_ir_eco.rst
IC1    mcw_part  checks      +15.5    \-        6.0       \-        \-   \-      part_ir_eco.rst
IV1    mcw_part  views       \-       \-        \-        \-        \-   \-      part_ir_eco.rst
IB1    both      gate sim.   \-       \-        \-        \-        \-   \-      bist_gatesim.rst
IX1    mcw_part  extraction  \-       \-        \-        \-        \-   \-      handoff.rst
IV2    mcw_part  views       \-       \-        \-        \-        \-   \-      handoff.rst
IA1    both      activity    \-       \-        \-        \-        \-   \-      bist_gatesim.rst
H2     both      hand-off    \-       \-        \-        \-        \-   \-      handoff.rst
T22    mcw_top   routed ECO  -23.9    \-        -28.7     \-        371  \-      top_route_t24.rst
T22    mcw_top   final       -386.4   -2822     -32.0     \-        \-   6426    top_route_t24.rst
TS4    mcw_top   sign-off    -387.9   \-        -28.9     \-        \-   6426    top_route_t24.rst
T24    mcw_top   global rt.  -29.5    -2256     -16.2     0         \-   6259    top_route_t24.rst
T24    mcw_top   route       \-       \-        \-        \-        \-   \-      top_route_t24.rst
T25    mcw_top   placement   +0.2     0.0       -16.1     \-        \-   6240    top_route_t24.rst
T25    mcw_top   global rt.  -28.8    -2238     -14.2     0         \-   6362    top_route_t24.rst
T25    mcw_top   route       \-       \-        \-        \-        4    \-      top_route_t24.rst
T25    mcw_top   routed ECO  -6.0     \-        -35.5     \-        3    \-      top_route_t24.rst
T25    mcw_top   final       -22.7    -743.5    -35.2     \-        \-   6527    top_route_t24.rst
TS5    mcw_top   sign-off    -22.5    -717.4    -34.1     \-        149  6527    top_route_t26.rst
T26    mcw_top   placement   +0.2     0.0       -16.1     \-        \-   6240    top_route_t26.rst
T26    mcw_top   global rt.  -28.4    -2387     -20.2     0         \-   6366    top_route_t26.rst
T28    mcw_top   floorplan   \-       \-        \-        \-        \-   \-      top_route_t26.rst
T27    mcw_top   global rt.  -44.0    -2466     -18.5     0         \-   6446    top_route_t26.rst
T26    mcw_top   route       \-       \-        \-        \-        0    \-      top_route_t26.rst
T26    mcw_top   routed ECO  \-       \-        \-        \-        0    \-      top_route_t26.rst
T26    mcw_top   final       -20.8    -337.1    -14.3     \-        \-   6481    top_route_t26.rst
TS6    mcw_top   sign-off    -20.8    -337.1    -17.7     \-        47   6481    top_route_t26.rst
T27    mcw_top   route       \-       \-        \-        \-        2    \-      top_route_t26.rst
T27    mcw_top   routed ECO  \-       \-        \-        \-        0    \-      top_route_t26.rst
T27    mcw_top   final       -52.2    -2033     1.1       \-        \-   6509    top_route_t26.rst
TS7    mcw_top   sign-off    -52.2    -1954     \-        \-        \-   6509    top_route_t26.rst
TS8    mcw_top   sign-off    \-       \-        \-        \-        \-   6509    top_route_t29.rst
T29    mcw_top   placement   +1.9     0.0       \-        \-        \-   6377    top_route_t29.rst
T30    mcw_top   placement   +1.4     0.0       \-        \-        \-   6375    top_route_t29.rst
T29    mcw_top   global rt.  -65.8    -3193     -20.1     0         \-   6592    top_route_t29.rst
T30    mcw_top   global rt.  -30.4    -2357     -13.4     0         \-   6406    top_route_t29.rst
T30    mcw_top   route       \-       \-        \-        \-        2    \-      top_route_t29.rst
T30    mcw_top   routed ECO  \-       \-        \-        \-        2    \-      top_route_t29.rst
T30    mcw_top   final       -48.5    -930.2    -4.1      \-        \-   6494    top_route_t29.rst
TS9    mcw_top   sign-off    -48.5    -710.4    -3.0      \-        0    6494    top_route_t29.rst
PS6    mcw_part  sign-off    +12.1    0.0       5.4       0         0    3348    top_route_t29.rst
PS7    mcw_part  sign-off    +12.1    0.0       5.4       0         0    3348    top_route_t31.rst
T31    mcw_top   placement   +1.4     0.0       \-        \-        \-   6400    top_route_t31.rst
T31    mcw_top   clock tree  -50.3    -186.6    7.6       \-        \-   6404    top_route_t31.rst
T31    mcw_top   global rt.  -30.8    -1807     -17.0     0         \-   6500    top_route_t31.rst
T31    mcw_top   route       \-       \-        \-        \-        0    \-      top_route_t31.rst
T31    mcw_top   routed ECO  \-       \-        \-        \-        0    \-      top_route_t31.rst
T31    mcw_top   final       -61.5    -280.6    -10.8     \-        \-   6790    top_route_t31.rst
TS10   mcw_top   sign-off    -61.5    -287.2    -8.1      \-        0    6790    top_route_t31.rst
T31b   mcw_top   routed ECO  \-       \-        \-        \-        0    \-      top_route_t31.rst
T31b   mcw_top   final       -1.6     -1.7      -11.2     \-        \-   6606    top_route_t31.rst
TS11   mcw_top   sign-off    -1.6     -1.7      -8.2      \-        \-   6606    top_route_t31.rst
P6a    mcw_part  final       -32.9    -260.2    2.4       \-        \-   3344    top_route_t32.rst
P6     mcw_part  final       +18.0    0.0       2.2       \-        \-   3345    top_route_t32.rst
PS8    mcw_part  sign-off    +10.6    0.0       3.9       0         0    3345    top_route_t32.rst
PS9    mcw_part  sign-off    +10.6    0.0       3.9       0         0    3345    top_route_t32.rst
IS4    mcw_part  IR ECO      +10.2    0.0       4.6       0         0    3345    top_route_t32.rst
P7     mcw_part  placement   -13.5    -41.7     \-        \-        \-   2943    top_route_t32.rst
T32    mcw_top   placement   +3.1     0.0       -13.3     \-        \-   6414    top_route_t32.rst
T32    mcw_top   clock tree  -48.7    -175.6    2.4       \-        \-   6435    top_route_t32.rst
T32    mcw_top   global rt.  -37.7    -1857     -19.2     0         \-   6527    top_route_t32.rst
T32    mcw_top   route       \-       \-        \-        \-        0    \-      top_route_t32.rst
T32    mcw_top   routed ECO  \-       \-        \-        \-        0    \-      top_route_t32.rst
T32    mcw_top   ECO 2       \-       \-        \-        \-        0    \-      top_route_t32.rst
T32    mcw_top   final       +1.0     0.0       -6.1      \-        \-   6612    top_route_t32.rst
TS12   mcw_top   sign-off    +1.0     0.0       -2.5      \-        0    6612    top_route_t32.rst
P8     mcw_part  placement   +13.3    0.0       2.0       \-        \-   2853    part_route_p8.rst
P8     mcw_part  global rt.  -0.4     -3.4      12.9      0         \-   3203    part_route_p8.rst
P8     mcw_part  final       +19.2    0.0       -3.4      \-        0    3204    part_route_p8.rst
PS10   mcw_part  sign-off    +17.4    0.0       -3.4      0         0    3204    part_route_p8.rst
P9     mcw_part  final       +16.0    0.0       8.1       \-        0    3215    part_route_p8.rst
PS11   mcw_part  sign-off    +14.4    0.0       10.0      0         0    3215    part_route_p8.rst
PS11r  mcw_part  sign-off    +14.4    0.0       10.0      0         0    3215    part_route_p8.rst
IS5    mcw_part  IR ECO      +14.6    0.0       9.97      0         0    3215    part_route_p8.rst
T33    mcw_top   placement   +0.9     0.0       -8.1      \-        \-   6411    part_route_p8.rst
T33    mcw_top   clock tree  -50.1    -190.2    -2.6      \-        \-   6526    part_route_p8.rst
PS12   mcw_part  sign-off    +14.4    0.0       10.0      0         0    3215    top_route_t33.rst
E6     mcw_part  IR ECO      \-       \-        10.1      \-        0    3215    top_route_t33.rst
IS6    mcw_part  IR ECO      +14.6    0.0       10.1      0         0    3215    top_route_t33.rst
T33    mcw_top   global rt.  -30.7    -1461.3   -17.3     0         \-   6621    top_route_t33.rst
T33    mcw_top   route       \-       \-        \-        \-        0    \-      top_route_t33.rst
T33    mcw_top   routed ECO  -2.3     -9.1      -3.3      \-        0    6735    top_route_t33.rst
T33    mcw_top   ECO 2       \-       \-        \-        \-        0    \-      top_route_t33.rst
T33    mcw_top   final       -0.2     -0.2      -2.0      \-        \-   6738    top_route_t33.rst
TS13   mcw_top   sign-off    +0.8     0.0       -3.5      0         0    6738    top_route_t33.rst
TS14   mcw_top   sign-off    +0.8     0.0       -3.5      0         0    6738    top_route_t33.rst
=====  ========  ==========  =======  ========  ========  ========  ===  ======  =====================

2. Cell counts
==============

The cell counts after the first synthesis are given in the table below. They
set the descriptor queue depth (record ``desc_depth.rst``).

========  ===========  ======  =====  ==========
Level     DESC_DEPTH   Cells   Flops  Plan
========  ===========  ======  =====  ==========
mcw_part  27           21,006  3,420  21,000
========  ===========  ======  =====  ==========
