..  --------------------------------------------------------------------------
..  specification.rst : design, floorplan and clocking plan
..  --------------------------------------------------------------------------

==========================
Naknek-MCW specification
==========================

1. Design
=========

Naknek-MCW is the multicast cell writer of one packet pipeline of the
deep-buffer router, which carries four of them. It is built in ASAP7 for a
core clock of 1.06 GHz (0.943 ns) and holds about 195,500 cells and 64 SRAM
macros. The writer partition ``mcw_part`` is hardened once and placed eight
times. The top ``mcw_top`` holds the crossbar, the watermark minimum, the
epoch counter and the register port. Every unit and macro is at full size
from the first synthesis.

A partition accepts one 256-bit cell per cycle, writes it to the bank that
is not being read, stamps the buffer with the current epoch and issues one
descriptor per destination port. The reclaim scanner frees a buffer once the
global watermark has passed its epoch, so no descriptor carries a shared
count. Behaviour at the ports and registers is given in the interface
specification.

The rates hold for every descriptor queue depth from 16 to 48 entries. They
are listed in the table below.

==================================  ====================================================================
Rate                                Figure
==================================  ====================================================================
Cells accepted per partition        1 per cycle
Cell reads per partition            1 per cycle, latency as in the interface specification, section 5.4
Descriptors out of each partition   1 per cycle, when the eight skid heads name different ports
Reclaim scan                        4 buffers per cycle, 512 buffers in 128 cycles
Watermark change to every scanner   at most 7 cycles from the ``wm_`` pins
==================================  ====================================================================

RTL freeze is declared at commit f34747d. From then on an RTL change needs
a reason from a report, a review finding or a failing test. No level is
signed off yet, so every size, power and timing figure in this document is
a plan figure unless a run is named.

2. Clocks, modes and resets
===========================

2.1 Clocks and modes
--------------------

``core_clk`` enters at the west edge at the height of the spine. The top's
tree has three parts. A trunk of BUFx12 cells, one every 100 um, runs east
along the middle of the spine to the root of the top's register tree. From
the trunk's end a feed of the same cells runs to each partition's clock
pin in the middle of its south edge: straight up or down for the north
row, and down the plain channel west of the partition and along the south
edge channel for the south row. The register tree is built by the tree
builder in clusters of at most 16 registers within 25 um, and a register
more than 30 um from its leaf cell gets a clock buffer of its own. The
trunk, feeds and branches are routed on M5 to M7. The global router takes
leaf nets as signals whatever the clock's layer range says, so leaf nets
lie mostly on M2 and M3, and they are kept short instead.

The tree is balanced three times. After placement it is balanced on
estimated wires: the feeds are delayed to the latest partition pin, and the
register tree to the partitions' registers, whose arrival is the pins' mean
plus the partition's insertion delay. That delay is the mean of the
partition's registers' clock arrivals at SS, which the partition's view step
writes beside its slow view. On the global routes the tree is balanced
again, because the routed wires rose unevenly (run T9c): early leaves get
delay cells up to the 90th percentile of the leaves' mean arrivals, the
feeds are delayed to the pin arrival that the registers' mean asks, and the
register tree is delayed behind them where the pins are already later. The
routed stage delays any feed that is still early against the registers'
mean, and any port register that is still early by more than 80% of the
port skew limit. Every arrival, at a pin or a register, is read midway
between early and late, as sign-off reads the registers' mean (design
review R37).

Every delay cell of the tree is an SLVT buffer (BUFx2), whose delay falls
from SS to FF by about the same factor (1.6) as the buffered wires and the
partitions' own trees. With RVT delay cells, which fall by 2.0 to 2.1, the
registers and partitions that were level at SS came apart by up to 45 ps
at FF (design review R32).

The figures that the tree must reach are listed in the table below. The
top's registers are level with the partitions' registers, because on run
T25's final database, in the flow's timing, the worst path into the partitions missed setup by
14.1 ps and the worst path out of them by 6.5 ps with the top's registers
6.1 ps behind, and half the difference puts the two level. The same
rule gave a lead of 60 ps on run T5's database. The port skew target leaves
a fifth of the limit for the detailed route.

=================================================  ==================================
Figure                                             Target
=================================================  ==================================
Port skew, every port register from the mean       at most 37.7 ps on the global
                                                   routes, at most 47.2 ps at sign-off
                                                   at SS, TT and FF
Clock slew at every register                       at most 60 ps at TT
Top's registers' mean arrival against the          level, within 10 ps, at SS and
partitions' registers' mean                        at FF
Partition clock pins                               within 20 ps of each other at SS
Insertion delay of the top's registers             at most 1,000 ps at SS and 600 ps
                                                   at FF (the partitions' own mean
                                                   insertion, 254 ps at SS, included
                                                   in their pins' targets)
=================================================  ==================================

``mgmt_clk`` is asynchronous and reaches only the management side of the
register port. The request and the acknowledge cross through two-stage
synchronizers behind a wrapper. Address and data are held stable by the
handshake while they cross, and the constraints give that reason with their
exception. No other path crosses between the clocks.

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV
and an uncertainty of 28 ps for setup and 8 ps for hold on every clock. The
SRAM views are typical only, so the SRAM instances get a 10% derate and
every timing figure of a path through a macro is an estimate.

The modes ``func`` and ``shift`` are defined in the interface specification,
section 3. In ``shift`` both clocks run at 8.0 ns, every port is held to 40%
of that period, and no chain mixes clocks.

2.2 Resets
----------

Functional registers use a synchronous reset, because no ASAP7 scan flop has
an asynchronous one. Each reset is asserted asynchronously at a two-stage
synchronizer in the top and released through it. The core reset then passes
a pipeline of three registers, and the same depth feeds the top's own core
registers and all eight partitions, so every core register leaves reset in
the same cycle. The reset timing, the first accepting cycle of each port and
the minimum lengths are given in the interface specification, section 2.

The minimum core reset of 64 cycles covers the register handshake's round
trip. An acknowledge raised just before the reset reaches the management
side's latch within three ``mgmt_clk`` periods (30 ns). The request that is
withdrawn in the same cycle reaches the core's synchronizer within three
``core_clk`` periods. The sum is about 35 core cycles, or about 40 with the
reset synchronizer and pipeline, within the minimum of 64 cycles (60 ns).

3. Partition
============

3.1 Units
---------

A buffer is numbered ``{bank, index[7:0]}``, so 512 buffers sit in two banks
of 256. The units of a partition are listed in pipeline order in the table
below. Their behaviour at the ports is given in the interface specification,
section 5.

===  ====================  ==========================================================================
No.  Unit                  Function
===  ====================  ==========================================================================
1    Ingress               two-entry skid buffer with a registered ``ing_ready``
2    Bank steering, write  read request register picks the read bank, the other bank and its
                           free-list head take the cell, all in one cycle
3    Replicator            FIFO of ``{mask, buffer, epoch}``, one descriptor per set mask bit
4    Descriptor queue      ``DESC_DEPTH`` entries in flops (interface specification, section 5.3)
5    Reclaim scanner       one epoch-table row (four buffers) per cycle, decision one cycle later
6    Free lists            one ring per bank of eight 8-bit indices per word, head prefetched
7    Read port             both macros of the bank read, data registered at the edge
8    In-flight epoch       oldest unreflected epoch, delay line of ``N`` cycles (section 6.4)
9    Registers, BIST       core-clock register bus, group-table access, counters, March C-
===  ====================  ==========================================================================

``DESC_DEPTH`` is the size parameter. It is set at the first synthesis to
bring the partition nearest 21,000 cells. Up to four frees per cycle are
staged and written to the free list as whole words. A ring of 512 slots
holds at most 256 entries, so it cannot overflow.

3.2 Memories
------------

Each bank is two 256x128 macros side by side, one for cell bits 127:0 and
one for bits 255:128. The memories of one partition are listed in the table
below. Sizes are the kit's LEF figures. IR power is the specification's
figure for each instance and is an estimate.

===================  ======================  =============  ==============  =====  =============  ========
Function             Macro                   Words x bits   Ports           Count  Size (um)      IR power
===================  ======================  =============  ==============  =====  =============  ========
Cell banks           ``fakeram_256x128``     256 x 128      1RW             4      16.72 x 84.0   3.0 mW
Epoch table          ``fakeregfile_128x64``  128 x 64       1R1W, bit mask  1      8.36 x 33.6    1.2 mW
Free list, per bank  ``fakeregfile_64x64``   64 x 64        1R1W            2      8.36 x 28.0    1.2 mW
Group table          ``fakeram7_256x32``     256 x 32       1RW             1      8.36 x 42.0    0.8 mW
===================  ======================  =============  ==============  =====  =============  ========

A partition holds 8 macros of 6,718 um2 and 16.4 mW, so the block holds 64.
The project writes its own behavioral models of them, since the kit's
regfile models have other ports. The regfile models return random data on a
read of a row that is written in the same cycle.

The macros of a cell bank are enabled only in a cycle in which the bank is
read or written, to save power while the bank is idle.

3.3 Ports toward the spine
--------------------------

The ``ing_``, ``rdreq_`` and ``rdata_`` ports of a partition continue to the
top ports of the same names (interface specification, section 4). The ports
between a partition and the spine are listed in the table below, with the
direction seen from the partition.

==============  =====  ===  ==============================================================
Port            Width  Dir  Function
==============  =====  ===  ==============================================================
core_rst_n      1      in   core reset, active low
rbus_req        1      in   register access, a bit of its own for each partition
rbus_we         1      in   1 for a write
rbus_addr       8      in   register offset (interface specification, section 7.3)
rbus_wdata      32     in   write data
rbus_ack        1      out  register acknowledge
rbus_rdata      32     out  read data
desc_valid      1      out  descriptor offered
desc_ready      1      in   the spine's skid buffer can take a descriptor, registered
desc_port       5      out  egress port of the descriptor
desc_data       25     out  ``{buffer[8:0], epoch[15:0]}``
epoch           16     in   epoch counter from the top's broadcast register
gwm             16     in   global watermark (interface specification, section 6.2)
infl_valid      1      out  in-flight epoch valid (interface specification, section 5.6)
infl_epoch      16     out  oldest in-flight epoch, registered
==============  =====  ===  ==============================================================

The register bus takes one access for each cycle in which ``rbus_req`` is 1,
so the top sends a one-cycle strobe for each access, and ``rbus_we``,
``rbus_addr`` and ``rbus_wdata`` are sampled with it. ``rbus_ack`` is a
one-cycle pulse sampled three edges after the request, and ``rbus_rdata`` is
valid with it.

A descriptor moves at an edge at which ``desc_valid`` and ``desc_ready`` are
both 1. While ``desc_ready`` is 0, ``desc_valid``, ``desc_port`` and
``desc_data`` hold.

``core_rst_n`` is a synchronous reset. The partition works normally from the
first edge at which it is sampled high, which is the block's cycle ``R + 5``
(interface specification, section 2).

4. Top
======

The units of the top are listed in the table below.

===================  ==============================================================================
Unit                 Function
===================  ==============================================================================
Crossbar             two-entry skid buffer per partition, round robin and output register per port
Watermark minimum    ages of 32 readers and 8 in-flight epochs, maximum in three 4:1 levels
Epoch counter        16 bits, one step every ``2^k`` cycles, held by the guard band, with ten copies for the age subtractors
Register port        four-phase handshake on ``mgmt_clk``, core-clock register bus
Reset                synchronizers and the three-stage core reset pipeline
===================  ==============================================================================

The skid buffer makes ``desc_ready`` registered. A skid head waits at most 8
cycles for its arbiter, and the egress ports have no backpressure. Each
head's pop is decided from the head's side, from the port compares of the
other heads and the round-robin state of its own port, so that it does not
wait for the 32 arbiters' grants (design review R26); it equals the grant of
the head's own arbiter. The epoch
reaches every partition through pipelines of equal depth.

5. Floorplan
============

5.1 Partition
-------------

The partition is bit-sliced. Slice A (cell bits 127:0 of both banks) lies at
the west, slice B (bits 255:128) at the east, and the control column between
them. Each slice holds its two 256x128 macros with their pin edges facing
the slice's logic, so write data comes straight down from the north edge and
read data goes straight down to the south edge. The control column holds the
small macros, the replicator, the queue, the scanner and the free lists. Each
small macro backs onto a cell bank with its pins toward the column: the
group table and bank 0's free list onto slice A's east bank, the epoch table
and bank 1's free list onto slice B's west bank. The tables stand at the
banks' north ends and the free lists at their south ends, so that no row
lies behind a macro, where logic would reach the macro's pins and its clock
only around it. The outline is a 3:2 rectangle sized for 53% utilization (cells, taps and macros
over the core) on the final database, and it routes on M1 to M6.

The pin sides of the partition are listed in the table below.

================================================  ===========================================
Pins                                              Place
================================================  ===========================================
``ing_`` of slice A and slice B                   north edge, above their slice
``rdreq_``, ``rdata_`` of slice A and slice B     south edge, below their slice
``core_clk``, ``desc_``, ``infl_``, ``epoch``,    south edge, middle
``gwm``, ``rbus_``, reset and scan
Supply                                            M6 straps
================================================  ===========================================

No slice pin lies within 20 um of the partition's west or east edge. The
top's keep-out covers the east 12 um of column 2 and the west 16 um of
column 3 whatever the partition's width. The north row's read data and the
south row's ingress cross the spine vertically, so a pin in those strips
would have to cross the keep-out.

5.2 Top
-------

The top is a 5:2 rectangle with its long edges north and south. The eight
partitions stand in two rows of four, all in R0, with a horizontal spine
between the rows. Columns are numbered 0 to 3 from the west. Plain channels
between columns are 12 um wide. Edge channels are 10 um at west and east and
8 um at north and south. The top routes on M1 to M7, and M8 and M9 carry
only power. The register port sits at the west end of the spine, next to the
clock and reset ports.

Ingress enters the north row directly and reaches the south row over the
north row on M7 and through the spine. Read data of the south row leaves
straight to the south edge, and read data of the north row reaches the
south edge over the south row on M7. The crossbar and the watermark roots sit in the spine west of the keep-out.
All 32 egress descriptor and watermark ports are placed on the south edge
below columns 0 to 2. Their 1,472 wires run on M7 over the south row of
those columns, because the two plain channels west of the keep-out cannot
hold them (section 6.2). The channels carry repeaters, clocks, resets and the
south row's own spine signals. M7 over the partitions is shared between
these corridors and the straps that feed the partitions.

The PLL keep-out is 40 x 40 um. It is centered at 75% of the die width and
in the middle of the spine. No cells, core bumps or core straps below M9 lie
there, and no signal routing on M1 to M8 either, because the pipeline's PLL
is placed in that hole with its own supply. Traffic past it uses the
spine's slivers above and below it, or the south edge channel.

6. Sizes and margins
====================

6.1 Outline
-----------

The first estimates of the outlines are listed in the table below. They rest
on the LEF sizes of the macros and on the estimated cell count.

=================================================  ======================================
Quantity                                           Figure
=================================================  ======================================
Partition outline (3:2)                            169.3 x 112.9 um, 19,114 um2
Macro area in a partition                          6,718 um2, 35% of the outline
Cells and taps at 53% utilization                  about 3,400 um2 for 21,000 cells
Die width, 4 partitions, 3 channels, 2 edges       4 x 169.3 + 3 x 12 + 2 x 10 = 733.2 um
Die height (5:2)                                   293.3 um, 0.215 mm2 in all
Spine height                                       293.3 - 2 x 112.9 - 2 x 8 = 51.5 um
Keep-out, x and y                                  529.9 to 569.9 um, 126.6 to 166.6 um
Spine slivers beside the keep-out                  5.7 um above and below
=================================================  ======================================

6.2 Routing capacity
--------------------

The vertical routing layers of the top are M3 (36 nm pitch), M5 (48 nm) and
M7 (64 nm). The track counts that decide the routing plan are listed in the
table below.

=================================================  ==================================
Quantity                                           Figure
=================================================  ==================================
Vertical tracks in one 12 um channel               333 + 250 + 187 = 770
Two channels west of the keep-out, 75% usable      about 1,150
Egress wires (928 descriptor, 544 watermark)       1,472, or 127% of the channels
M7 tracks over the south row, columns 0 to 2       7,935
Signals there (egress and north-row reads)         1,472 + 3 x 267 = 2,273, or 29%
Signals over one north-row partition (ingress)     266, or 10%
Horizontal tracks in each spine sliver (M2 to M6)  about 250
=================================================  ==================================

The slivers carry the spine signals of column 3, about 160 wires plus the
register bus for its two partitions. The M7 tracks left over the south row
go to the straps that feed the partitions.

6.3 Watermark latency
---------------------

A change on the ``wm_`` pins must reach every scanner's decision in at most
7 cycles. The stages are listed in the table below, one cycle each.

=====  ===================================================================
Stage  Work
=====  ===================================================================
1      ``wm_`` input register in the spine
2      age against the broadcast epoch and the first 4:1 level
3      second 4:1 level
4      third 4:1 level, which takes the 40 inputs in 64 slots
5      broadcast register
6      the partition's ``gwm`` register
7      the scanner's decision
=====  ===================================================================

The budget has no spare stage. Stage 5 drives the longest wire of the tree,
up to about 500 um from the root west of the keep-out to column 3 of the
south row.

6.4 In-flight delay
-------------------

A descriptor that has left its partition must stay in that partition's
in-flight epoch until its reader's watermark can hold it. The latest case
is the second of two descriptors handed off on consecutive edges to one
port, where both lose every round of the P-way round robin (P = 8), and a
reader that reflects at the end of its window (interface specification,
section 6.1). The latest cycles of that descriptor, handed off at edge
``h``, are listed in the table below.

=======================================================  ========================
Step                                                     Latest cycle
=======================================================  ========================
Head before it granted                                   ``h + P - 1 = h + 7``
Granted                                                  ``h + 2P - 1 = h + 15``
Presented with ``desc_valid``                            ``h + 2P = h + 16``
Reflected on the ``wm_`` pins                            ``h + 2P + 4 = h + 20``
At the age stage, through the ``wm_`` input register     ``h + 2P + 5 = h + 21``
=======================================================  ========================

The in-flight term reaches the same age stage two cycles after it is
formed, through the partition's output register and the tree's input
register. The delay line holds a handed-off epoch in cycles ``h + 1`` to
``h + N``, so N must be at least ``2P + 2 = 18``. The pipeline model
(section 9) finds a counterexample with N = 17 and none with N = 18.
N = 24 (interface specification, section 5.6) leaves six cycles of margin.
A change to any of these stages changes the minimum by the same number of
cycles. Epochs leave a partition in order, so a delay line of the oldest
handed-off epoch serves.

6.5 Timing at the partition edge
--------------------------------

The budgets of the partition's ports that continue to top ports are the
top's budgets (interface specification, section 4) plus about 100 ps of
top-level wire, which covers the M7 runs over the other row. They are listed
in the table below, with the time left inside the partition after the 28 ps
setup uncertainty.

===========================  ==========  ==========  ================  ==========
Ports                        Top budget  Top wire    Partition budget  Inside
===========================  ==========  ==========  ================  ==========
``ing_`` in, ``ing_ready``   0.425 ns    0.100 ns    0.525 ns          0.390 ns
``rdreq_`` in                0.380 ns    0.100 ns    0.480 ns          0.435 ns
``rdata_`` out               0.470 ns    0.100 ns    0.570 ns          0.345 ns
===========================  ==========  ==========  ================  ==========

Signals between a partition and the spine meet a register in the top, and
the two levels split each such path at an outside delay of 0.500 ns. The top
uses its share for wires of up to about 500 um, and the partition keeps
0.415 ns between its pin and its register. The ``desc_ready`` input also
drives the queue's pop inside that share. Flat timing across both levels
checks the split.

6.6 Power and IR budget
-----------------------

The static drop is at most 3% per rail at 1.25 times the virus power, top
and partition together. Static drop scales with current, so sign-off at the
virus power itself is held to 3% / 1.25 = 2.4%. That figure is shared as
0.4% inside the partition, fed where the top's M7 straps land on its M6
supply pins, and 2.0% from the
bumps to the partition pins and the top's own cells. The top takes the
larger share because the current of all eight partitions crosses its M7 to
M9 grid. The shares use the whole 2.4%, so the factor 1.25 on power is the
margin.

The power estimates are listed in the table below. They rest on the typical
SRAM views and on the specification's macro figures.

=================================================  ==================================
Quantity                                           Figure (estimate)
=================================================  ==================================
Macros of one partition                            16.4 mW
Partition, first estimate                          30 mW, 1.6 W/mm2
Top's own logic                                    about 15 mW
Block                                              255 mW, 1.2 W/mm2 on average
Free list regfile                                  1.2 mW on 234 um2, 5.1 W/mm2
Epoch table regfile                                1.2 mW on 281 um2, 4.3 W/mm2
Group table                                        0.8 mW on 351 um2, 2.3 W/mm2
Cell bank macro                                    3.0 mW on 1,405 um2, 2.1 W/mm2
Current per VDD bump at 0.7 V                      about 8 mA
=================================================  ==================================

The kit's macro Liberty files carry placeholder clock and leakage power of
about 3 mW per clock pin at this rate. The flow and sign-off read build-time
copies with that power removed, so the macros count exactly the figures of
section 3.2.

6.7 Cell count of the top
-------------------------

The top was first planned at 16,000 cells, and the synthesis of the frozen
RTL gave 27,497 cells, 3,072 of them flops. The plan for the top is
therefore 27,500 cells, and the block's plan is 8 x 21,000 + 27,500 =
195,500 cells. The crossbar's per-head pops (design review R26) add logic,
and the top's synthesis now gives 28,163 cells with the same flops, so the
block holds 8 x 20,509 + 28,163 = 192,235 cells. No unit was cut or padded
to reach either figure.

The count is made on the flow's netlist of the current RTL (commit
59a1d01, whose crossbar reads each head's round-robin bit from a column of
its own), which run T31 placed, by ``make top-cell-count``. A new synthesis of the same RTL gives
the same netlist. The flow numbers the gates of each spine unit before it
flattens them, so every cell carries its unit's instance name and the count
by name is exact. The buffers that synthesis adds on output ports are
counted with the unit that drives them. The count by unit is given in the
table below.

=====================  ===================================================  =====  ======
Unit                   Contents                                             Flops  Cells
=====================  ===================================================  =====  ======
Crossbar               skid buffers, requests, arbiters, pops, registers    1,656  12,793
Crossbar port buffers  one per ``desc_`` output bit (896 + 32)              0      928
Watermark tree         input registers, 40 ages, three 4:1 levels, ``gwm``  986    12,264
Epoch counter          counter, ten copies, broadcast, prescaler            199    1,001
Register port          both clock domains and the partitions' bus           216    1,105
Register port buffers  one per ``reg_rdata`` bit                            0      32
Reset                  two synchronizers and the core reset pipeline        15     33
Constants              tie cells and buffers on ``scan_out[36:32]``         0      7
Total                                                                       3,072  28,163
=====================  ===================================================  =====  ======

Each unit's size follows from its widths, as listed in the table below. The
flops are exact. The split of the crossbar's and the tree's gates between
their sub-units comes from the synthesis with every module kept, described
below, since the flow's netlist names only the unit.

=========================================  ===============================================================  ======
Part                                       Derivation                                                       Cells
=========================================  ===============================================================  ======
Skid buffer flops                          8 partitions x (2 entries x 30 bits + 3 control)                 504
Arbiter and output register flops          32 ports x (28 data + 1 valid + 7 round-robin pointer)           1,152
Crossbar gates                             32 ports x 8 heads x 28 bits = 7,168 select terms at about       11,137
                                           1.2 cells each with the buffers that carry every head bit to
                                           32 ports (8,547), 8 skid buffers of about 250 cells for the
                                           entry select (1,992), and 256 five-bit port compares with the
                                           per-head pops of 56 rival compares and 8 round-robin bit
                                           selects (1,072)
Watermark input register flops             32 x (16 + 1 + 1 served) + 8 x (16 + 1)                          712
Watermark pipeline flops                   14 maxima x 15 bits, 3 x 16 epoch, 16 ``gwm``                    274
Watermark gates                            40 ages of 16 bits with the clamp at about 120 cells and the     11,278
                                           ``gwm`` subtractor (4,737), 14 four-input maxima of six 15-bit
                                           compares and a 15-bit select at 340 cells (4,760), in all
                                           9,497 when mapped apart
Epoch counter flops                        16 + 10 x 16 copies + 16 broadcast + 6 prescaler + 1 held        199
Epoch counter gates                        increment, guard subtractor and compare, loads of 192 flops      802
Register port flops                        core side 131 (command 49, answers 66, bus 8, state 8),          216
                                           management side 85 (held access 49, read data 32, handshake 4)
Register port gates                        decode, 8 x 32-bit answer select, load enables                   889
=========================================  ===============================================================  ======

The port buffers, the reset and the constants are counted directly in the
first table. The split of the crossbar's and the tree's gates in the
derivations was read on run T29's netlist, whose totals were 11,611 and
10,909 gates; the netlist of commit 59a1d01 maps the same logic to 11,137
and 11,278.

A second synthesis of the same RTL with every module of the top kept
(``make top-cell-count-units``) gives 30,737 cells with the same 3,072
flops. The difference of 2,574 cells comes from mapping, not from function.
Each kept arbiter maps to 391 gates a port, while the flow's netlist maps
the selects of all 32 ports together. The crossbar grows by 4,597 cells in
this way. The watermark tree comes out 1,937 cells smaller when its maxima
are mapped apart, although their constant inputs are then not removed, and
the epoch counter 118 cells smaller. The register port grows by 33 cells
and the reset shrinks by 1. The comparison is given in the table below.

=====================  ============  ==============
Unit                   Flow netlist  Modules kept
=====================  ============  ==============
Crossbar and buffers   13,721        18,318
Watermark tree         12,264        10,327
Epoch counter          1,001         883
Register port          1,137         1,170
Reset                  33            32
Constants              7             7
Total                  28,163        30,737
=====================  ============  ==============

The plan rests on the flow's netlist, because that netlist is the one that
is placed. The crossbar and the watermark tree hold 92% of the top's cells,
and both grow with the number of egress ports, so a change of the port count
scales the top almost in proportion.

7. Power grid and bumps
=======================

Bumps sit at a 50 um pitch from (25, 25) um on the die. A bump is VDD where
its column and row indices add to an even number and VSS where they add to
an odd one. A bump is left out where its 16 x 16 um pad overlaps the
keep-out. With the estimated outline there are 15 columns and 6 rows, and
the bumps at (525, 125) (VDD) and (575, 125) (VSS) are left out, which
leaves 44 VDD and 44 VSS bumps. The row at y = 175 um clears the keep-out by
0.4 um, so the floorplan script computes the bumps from the final outline.

The grid layers of the top are listed in the table below.

========  ==========  ==============================================================
Layer     Direction   Use
========  ==========  ==============================================================
M9        vertical    one VDD and one VSS strap under every bump column, within the
                      16 um pad width, crossing the keep-out
M8        horizontal  straps between the M9 pairs, stopped at the keep-out
M7        vertical    straps landing on the partitions' M6 supply pins, shared with
                      the signal corridors, and left out over the south row where
                      more than six partition pins lie within 0.6 um, and for
                      3.24 um past its north edge, so that a corridor wire leaves
                      M7 over the spine's rows
M1 to M6  as routed   straps and rails in the top's own cell areas only
========  ==========  ==============================================================

Each bump is given to sign-off as feed points on its own net's M9 strap
under its pad. The top's straps stop 0.54 um from a partition, half a row
inside the rows' own 1.08 um halo, so that they cross the rails of the rows
next to it. On the die's outer edges (south of the south row and north of
the north row) they stop 0.27 um from it, where the M5 straps cross the
channel's last M6 strap whole instead of ending inside it. The partition's own IR run is fed at the M7 landings of its
position with the fewest of them, which the top's grid script writes. The partition's grid runs rails on M1 and M2 and straps up to
M6, with extra straps over the control column's regfiles. Hot spots are
expected beside the keep-out, over those regfiles and over the cell banks.
They are cleared with local straps and vias and by spreading clustered clock
buffers, with timing held. An IR map is kept before and after every grid
change, with a record of each hot spot and its fix.

A hot spot of a level's IR map is a square of the 2 um drop map whose drop
is a local maximum among its eight neighbours and exceeds half of that
level's share of the drop limit at 1.25 times virus power. For the
partition, whose share is 0.4%, the threshold is 0.2% of the supply. A hot
spot is cleared when its own square falls below the threshold and the
level's worst drop falls below the drop before the change, with setup and
hold at least as good as in the signed-off database. The fix is an ECO on a
copy of the signed-off database with a sign-off configuration of its own,
which holds logic, pins and outline to that database. Each hot spot is
recorded with its place, its drop, the rail current near it and its cause,
together with the IR maps before and after the change on one colour scale.
A local strap or via stack added for a hot spot keeps clear of clock wires,
since a change beside the register tree moves the registers' mean clock
arrival, from which the port budgets are counted.

8. Test
=======

The block has full scan with synchronous-reset flops, and chains are
stitched by placement. Each partition has four chains and the top has four
``core_clk`` chains and one ``mgmt_clk`` chain, which gives the top 37 chains.
Their numbering is given in the interface specification, section 4. Reset
synchronizers stay off the chains and are bypassed by ``test_mode``. Clock
gates are integrated cells behind a wrapper, enabled by ``scan_en`` in
``shift``.

During a load and unload the tester holds ``core_rst_n`` and ``mgmt_rst_n``
high. With ``test_mode`` at 1 the resets pass around the synchronizers,
whose flops are off the chains, so their state is not used in ``shift``.
The shift constraints therefore hold both resets at 1 by case analysis, and
the recovery and removal of the synchronizers' first stages are timed in
``func`` only.

Each partition has a March C- BIST over its eight macros, started from the
register port (interface specification, section 8). March C- takes ten
operations per word, so the 256-word macros set the run length at 2,560
cycles, within the bound of 3,000. The testbench runs the BIST on the final
netlist.

9. Known risks
==============

The known risks and their handling are listed in the table below.

===  =========================================================  ==================================================
No.  Risk                                                       Handling
===  =========================================================  ==================================================
1    Bank steering is one cycle from the read request register  heads prefetched, macro pins facing their slice,
     through the free-list head to the pins of eight macros.    timed with the SRAM derate (estimate)
2    The watermark tree is fed from the south edge, passes the  roots west of the keep-out, seven stages
     keep-out and has 7 cycles to every scanner.                (section 6.3), latency measured by the workload
3    Egress buses share M7 over the south row with the straps   strap share planned from section 6.2, IR maps and
     that feed the partitions, under the worst hot spots.       congestion recorded for each run
4    The scanner reads state that the writer changes later,     two Murphi models before the RTL, with the skid
     the epoch wraps, and descriptors leave the in-flight       buffer, output register and reader window
     minimum only when a reader can hold them.
5    Drop along the partition's M6 straps between M7 landings   partition IR run fed only at the sparsest M7
     is counted at neither level.                               landings, 0.246% in run PS5
===  =========================================================  ==================================================

The models are ``model/murphi/mcw_msg.m`` for the messages and
``model/murphi/mcw_pipe.m`` for the pipeline cycle by cycle, both at the
smallest size at which requests collide, run by ``make model`` outside CI.
Every property holds at those sizes, and the in-flight hold of section 6.4
rests on the pipeline model's counterexample at N = 17.

10. Sign-off
============

The levels are ``mcw_part`` and ``mcw_top``, configured in
``signoff/mcw_part.toml`` and ``signoff/mcw_top.toml``. The specification's
limits are ``signoff/mcw_part.limits.toml`` and
``signoff/mcw_top.limits.toml``, joined at RTL freeze (commit f34747d).

The top testbench's workload run is the power virus. Every partition writes
one cell and reads one cell each cycle with toggling data, and partition
``p`` sends to port ``(cycle + 4p) mod 32`` so that heads never collide. Its
write rate, descriptor rate and watermark latency are bounded by the limits
of the top. Each target that the command does not measure is checked by a short script
of the project, and each miss stands in ``signoff/pending`` with its figure.
