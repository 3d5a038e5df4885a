..  --------------------------------------------------------------------------
..  integration.rst : notes for chip integration
..  --------------------------------------------------------------------------

==============================
Naknek-MCW integration notes
==============================

1. Block
========

Naknek-MCW is the multicast cell writer of one packet pipeline, and the
router places four instances of ``mcw_top``. The block is handed off as one
hard macro with bumps on its own die area. Its ports, registers and reader
contract are given in the interface specification. Its floorplan, clocking
and power grid are given in the specification.

2. Levels
=========

The levels of the block are listed in the table below.

============  =======================================================  =================
Level         Contents                                                 Layers
============  =======================================================  =================
``mcw_part``  writer partition, hardened once, placed eight times      M1 to M6
``mcw_top``   crossbar, watermark minimum, epoch counter, register     M1 to M7 signal,
              port and the eight partitions                            M8 and M9 power
============  =======================================================  =================

The chip places ``mcw_top`` alone. The views of ``mcw_part`` are handed off
beside it, because the top's netlist and SPEF hold the eight partitions
as instances (``u_part0`` to ``u_part7``), and a flat analysis or a
simulation of the top needs the partition's own netlist, parasitics and
timing.

3. Views
========

3.1 Files
---------

``make handoff`` writes the views of both levels into ``build/handoff``.
The partition is taken from the database of its IR hot-spot ECO
(``build/mcw_part_ir_eco/6_final``), which holds the signed-off partition
with a local power strap pair added, the nets under it routed again and
one buffer taken to a slower threshold voltage for hold.
The top is built on that database's views and taken from its final
database (``build/mcw_top/6_final``), which has no ECO database. The
files are listed in the table below, where ``LEVEL`` is ``mcw_top`` or
``mcw_part``.

====================================  ===================================================
File                                  Contents
====================================  ===================================================
``LEVEL.gds``                         layout, the kit cells' layouts merged in
``LEVEL.lef``                         abstract: outline, signal and supply pins,
                                      obstructions
``LEVEL_ss.lib``, ``_tt``, ``_ff``    timing model at SS, TT and FF
``LEVEL.v``                           final netlist, without fillers and taps
``LEVEL_ss.spef``, ``_tt``, ``_ff``   extracted parasitics of the level's own nets, one
                                      extraction under three names
``LEVEL_func.sdc``, ``_shift``        constraints of the modes ``func`` and ``shift``
``virus.saif``, ``mcw_part.saif``     switching activity of the power-virus run,
                                      for the top and for partition 0
``manifest.sha256``                   the SHA-256 digest of every file, with the
                                      source stages and the commit
====================================  ===================================================

The three corners of the Liberty models are those of the kit, listed in
the table below.

======  =========  ===========  ========================================
Corner  Supply     Temperature  Use
======  =========  ===========  ========================================
SS      0.63 V     100 C        setup and hold
TT      0.70 V     25 C         typical timing
FF      0.77 V     0 C          hold
======  =========  ===========  ========================================

The layout databases are taken as they stand, and ``make handoff`` never
reruns a layout stage. It writes the partition's SPEF and views into the
ECO's own folder and the top's views and GDS into ``build/handoff_top``,
and it only reads the top's build folder. The source of each level is a
make variable (``HANDOFF_PART_BUILD``, by default the ECO's folder, and
``HANDOFF_TOP_STAGE`` and ``HANDOFF_PART_STAGE``, both ``6_final`` by
default), so that a later ECO database can be handed off the same way. The
activity files are named by ``HANDOFF_VIRUS`` and the log of their run by
``HANDOFF_VIRUS_LOG``. A missing or empty input, an activity run whose log
reports a failure, a GDS older than its DEF or a failing step stops the
target, and the folder is replaced only when every file has been written. The receiving side checks
the files with ``sha256sum -c manifest.sha256``.

3.2 How each view is made
-------------------------

The GDS of each level is streamed by KLayout from the final DEF, with the
kit cells' layouts merged in. The top's GDS also merges the handed-off
partition GDS, that of the ECO, for each of its eight instances. The top
was placed with the closed partition's abstract, and the ECO keeps its
pins and outline, so the two abstracts are equal byte for byte.
``make handoff`` stops if the handed-off abstract differs from the one
that the top's flow reads. The kit's SRAM macros have no layout,
so the 64 macro cells are empty in both files, and a chip-level DRC or LVS
must treat them as black boxes.

The LEF abstract is written by OpenROAD's ``write_abstract_lef`` with every
occupied layer obstructed over the whole die. The top's abstract then opens
the PLL keep-out again on every layer but M9, because the PLL is placed in
that hole and only the block's M9 straps cross it. The top's signal pins
lie on the edges given in section 5, on M4 at the west edge and on M5 and
M7 at the north and south edges. The supply pins of the top are its M9
straps (``VDD`` and ``VSS``), and those of the partition are its M6 straps.

Each Liberty model is written by ``write_timing_model`` in an OpenROAD
session of its own, with only that corner's cell libraries, and at the top
the partition's model of the same corner. With several corners in one
session the fast model would take the slow clock-to-output and hide hold
misses at the chip. Each session reads the level's extracted SPEF and the
functional SDC with propagated clocks. The input driver is left out of the
SDC, because ``write_timing_model`` would count it into every arc, the
clock's included. The partition's SDC leaves it out when it is read for a
view, and the top's views read a build-time copy of the top's SDC without
that line. ``scan_en`` and ``test_mode`` are left free, so that the model
keeps the scan arcs. The top's functional SDC sets the scan ports false for
setup and the resets false for hold, so its models give the scan inputs
hold arcs only and the resets setup arcs only. Setup at the scan ports in
``shift`` is therefore timed with the shift SDC and not with the models.
The views carry no derate, because ``write_timing_model`` sets the SDC's
derates aside while it builds a model. A chip flow must apply 5% to the
block's arcs and 10% to arcs through a macro. The clock pins carry the
insertion delay of the level's tree as minimum and maximum clock tree paths.

The netlist is written by OpenROAD at the final stage, before extraction,
without fillers and tap cells and without supply pins. The top's netlist
instantiates ``mcw_part``, and the partition's netlist instantiates the
four macro types.

The SPEF of each level is extracted by OpenROAD from the handed-off
database with the kit's one set of extraction rules. The ECO script writes
no SPEF, so make runs the partition's own extraction script on the ECO's
database in a session of its own. The kit has no corner-specific rules,
so the SS, TT and FF files of a level are one extraction under three names,
and their digests in the manifest are equal. The top's SPEF holds the top's
own nets only. In a flat analysis each partition instance reads the
partition's SPEF with ``read_spef -path u_partN``.

The SDC files are the level's constraints as written, one file a mode. They
are in ps and fF, and they give the port budgets against the mean clock
arrival at the port registers through the sign-off procedures in
``/opt/signoff/sdc.tcl``, which they read. A chip flow without that file
must give the same budgets against its own clock reference.

The virus activity is written by ``make virus-activity`` as SAIF from a
gate-level run of the final netlists on the top's testbench workload, the
power virus, cut to the window in which the virus runs. In that window
every partition writes one cell and reads one cell each cycle with toggling
data and sends one descriptor each cycle to a port that changes every
cycle. ``virus.saif`` covers the whole block and ``mcw_part.saif`` the
partition ``u_part0``. They serve the chip's power and IR analysis at the
block's worst load.

3.3 Use of the views
--------------------

The use of each view at chip integration is given in the table below.

==========  ==================================================================
View        Use
==========  ==================================================================
GDS         chip assembly, DRC and LVS, with the macros as black boxes
LEF         placement of the block with no routing over it, and of the PLL
            in the opened keep-out
Liberty     chip timing with the block as one cell (SS and FF for sign-off)
Netlist     gate-level simulation, LVS, flat timing with the partitions'
            netlist
SPEF        flat timing and noise analysis with the netlists
SDC         the modes' clocks, port budgets and exceptions at the block edge
Activity    power and IR analysis at the virus load
==========  ==================================================================

4. Clocks and resets
====================

The clock and reset inputs, all on the west edge, are listed in the table
below with their periods and minimum reset lengths (interface
specification, section 2).

==============  ===================================  =================================
Input           Period or length                     Requirement
==============  ===================================  =================================
``core_clk``    0.943 ns in ``func``, 8.0 ns in      enters at the height of the spine
                ``shift``
``mgmt_clk``    10.0 ns in ``func``, 8.0 ns in       asynchronous to ``core_clk``,
                ``shift``                            running while ``core_rst_n`` is low
``core_rst_n``  at least 64 ``core_clk`` periods     active low, asserted
                                                     asynchronously, released in any
                                                     cycle
``mgmt_rst_n``  at least 4 ``mgmt_clk`` periods      active low, asserted
                                                     asynchronously, released in any
                                                     cycle
==============  ===================================  =================================

Both resets are synchronized in their own domain inside the block. Let edge
``R`` be the first rising edge of ``core_clk`` at which ``core_rst_n`` is
sampled high. The core is in reset up to and including edge ``R + 4``, and
cycle ``R + 5`` is the first in which any core port accepts a transfer.
``reg_req`` is first sampled at the third rising edge of ``mgmt_clk`` at
which ``mgmt_rst_n`` is high, and the register master must hold it low while
``mgmt_rst_n`` is low. After a core reset the group tables must be written
again before ingress is enabled, because the macros keep their contents.

The block's own tree sets the insertion delay that the chip's tree must
allow for. On the top's final database of run T26, which is not signed off,
the mean ``core_clk`` arrival at the top's registers is 851.6 ps at SS and
518.8 ps at FF, with a skew of 75.9 and 68.3 ps, and the partitions'
registers' means lie within 20 ps of it at both corners (flat timing). The
mean ``mgmt_clk`` arrival is 92.6 ps at SS and 51.9 ps at FF.

5. Port timing
==============

The port groups, their edges and their outside delay budgets in ``func``
are listed in the table below. Budgets count from the mean clock arrival at
the port registers (interface specification, section 4).

=======================  =====  =========================  ==============
Ports                    Edge   Direction                  Budget
=======================  =====  =========================  ==============
``ing_valid``,           north  in                         0.425 ns
``ing_group``,
``ing_data``
``ing_ready``            north  out                        0.425 ns
``desc_valid``,          south  out                        0.380 ns
``desc_data``
``rdreq_valid``,         south  in                         0.380 ns
``rdreq_buf``
``rdata_valid``,         south  out                        0.470 ns
``rdata_data``
``wm_valid``,            south  in                         0.470 ns
``wm_epoch``
``reg_*``                west   in and out, ``mgmt_clk``   4.0 ns
``scan_*``, ``test_*``   west   in and out                 40% of 8.0 ns
                                                           in ``shift``
=======================  =====  =========================  ==============

Every input is assumed driven by ``BUFx2_ASAP7_75t_R`` and every output
loaded with 4 fF. In ``shift`` every port is held to 40% of the 8.0 ns
period against its own clock. The 32 egress descriptor and watermark ports
lie on the south edge below columns 0 to 2. The resets are bounded to one
core period in ``func`` and have no hold check there, because they are
released through synchronizers.

6. Bumps and supply
===================

The block takes its supply through bumps on its own die area. Bumps sit at
a 50 um pitch from (25, 25) um, VDD where the column and row indices add to
an even number and VSS where they add to an odd one, each with a 16 x 16 um
pad. A bump is left out where its pad overlaps the PLL keep-out
(specification, section 7). The chip's bump plan must carry that pattern
at each instance.

The top's final database (run T9c, with the layout metrics of run TS1) is
738.99 x 295.38 um and holds 88 bumps, 44 on each rail. The bumps at
(575, 125) and (575, 175) um are left out, and no bump lies over the
keep-out. Each bump feeds the M9 strap of its own net under its pad. The
grid runs M9 straps under every bump column, M8 straps between them and M7
straps onto the partitions' M6 supply pins. M8 and M9 carry no signal.

The block draws 199.56 mW on the virus workload in run TS1, an estimate
that rests on the macros' power figures. The static drop at that power is
limited to 2.4% per rail, top and partition together, which holds 3% at 1.25
times the power (specification, section 6.6). Of that, 2.0% is the top's,
from the bumps to the partition pins. Run TS1 read 31.82% on VSS and 1.394%
on VDD at the top, so the top's grid does not yet meet its share.

7. PLL keep-out
===============

The top leaves a 40 x 40 um hole centered at 75% of its width and in the
middle of its spine. On the final database (layout metrics of run TS1) it
spans 534.243 to 574.243 um in x and 127.690 to 167.690 um in y. It
contains no cells, no bumps, no straps below M9 and no signal routing on M1
to M8. The pipeline's PLL is placed in that hole by chip integration and is
fed from its own supply, which the block does not provide. The block's M9
straps cross the hole, and the LEF obstructs only M9 there.

8. Scan and BIST
================

The block has full scan with 37 chains. Chain ``4p + c`` is chain ``c`` of
partition ``p`` (chains 0 to 31), chains 32 to 35 are the top's
``core_clk`` chains and chain 36 is its ``mgmt_clk`` chain. No chain mixes
clocks. The modes are set by two ports, as listed in the table below
(interface specification, section 3).

=========  ===========  =============  ===========================================
Mode       ``scan_en``  ``test_mode``  Use
=========  ===========  =============  ===========================================
``func``   0            0              normal operation
``shift``  1            1              scan shift at 125 MHz, both clocks at 8.0 ns
=========  ===========  =============  ===========================================

In ``shift`` the reset synchronizers are bypassed by ``test_mode`` and every
clock gate is enabled by ``scan_en``. The tester holds both resets high for
the whole of a load and unload, and the shift SDC sets them so. The shift
SDCs hold ``test_mode`` at 1 and leave ``scan_en`` free, because the timer
passes no clock edge through a clock gate whose test enable is held at 1.
Every register behind a clock gate is then timed, and both inputs of every
scan flop are timed at 8.0 ns. Shift
through all 37 chains passes on the final netlists of both levels (project
check of run TS1).

Each partition has a March C- BIST over its eight macros, run from the
register port (interface specification, section 8). Writing 1 to BIST_CTRL
at ``0x1003 + 0x100 p`` starts it. The partition first drains, then tests,
which takes at most 3,000 cycles. BIST_STATUS at ``0x1004 + 0x100 p`` shows
draining, running, done, pass and one fail bit per macro. After the BIST the
group table holds March data and must be written again before ingress is
enabled. The BIST passes on the handed-off netlists in gate simulation,
eight ECO partitions in the top's netlist of run T18 (run IB1).

9. Readers
==========

The 32 egress readers must keep the reader contract of the interface
specification, section 6.1, including its rule for a core reset. The egress
ports have no backpressure, so a reader must take one descriptor per cycle.
A reader that breaks the contract can let the block free a buffer that it
still has to read, because the block frees buffers by the readers'
watermarks alone.

10. Estimates
=============

The kit's SRAM views are typical only, so every arc of either level's
model whose path passes a macro is an estimate, and section 3.2 gives its
derate. So are the power of the virus run, the IR figures and the macro
power used for IR, which rest on the specification's figures of 3.0 mW per
256x128 macro, 1.2 mW per regfile and 0.8 mW per 256x32 macro.

11. Status
==========

The partition passes its whole sign-off in run PS12 on its closed
database P9, and its IR ECO E6 in run IS7, goals included. The top's final
database of run T33, built on E6's views, passes 28 checks of sign-off
run TS13 and fails slack, where hold at FF misses by 3.5 ps on two
ingress inputs, electrical, on stale pending rows only, and record, whose
top figures are an early run's;
the top is not signed off. The hand-off of run H3 took the partition
from E6 and the top from T33. Views
handed off so far are for floorplanning, bump planning and early chip
timing only. The record of the hand-off runs gives their inputs and times.
