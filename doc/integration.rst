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

Only ``mcw_top`` is handed off. The partitions are inside its views.

3. Views
========

The Makefile builds the hand-off views of ``mcw_top`` from a clean checkout.
They are listed in the table below.

==========  ================================================================
View        Contents
==========  ================================================================
GDS         layout of the top with the eight partitions and the 64 macros
LEF         outline, pins, bump pads, the keep-out hole and obstructions
Liberty     timing model, one file per corner (SS for setup, SS and FF
            for hold)
Netlist     the top's final netlist with the partitions as instances
SPEF        extracted parasitics, one file per corner
SDC         one file per mode, ``func`` and ``shift``
==========  ================================================================

The timing of the Liberty models through the macros rests on the
typical-only SRAM views with a 10% derate, so every arc that passes a macro
is an estimate.

4. Surroundings
===============

4.1 Bumps and supply
--------------------

The block takes its supply through bumps on its own die area, in the
pattern of the specification, section 7. The chip's bump plan must carry
that pattern at each instance, VDD and VSS alternating on a 50 um pitch, with
the bumps over the PLL keep-out left out. The grid ends on M9 under the
pads, and the block draws an estimated 255 mW at virus power.

4.2 PLL keep-out
----------------

The top leaves a 40 x 40 um hole centered at 75% of its width and in the
middle of its spine. It contains no cells, no core bumps, no core straps
below M9 and no signal routing on M1 to M8. The pipeline's PLL is placed in
that hole by chip integration and is fed from its own supply, which the
block does not provide. The block's M9 straps cross the hole.

4.3 Port timing
---------------

The block's port budgets in ``func`` are outside delays counted from the mean
clock arrival at the port registers (interface specification, section 4).
Every input is assumed driven by ``BUFx2_ASAP7_75t_R`` and every output
loaded with 4 fF. In ``shift`` every port is held to 40% of the 8.0 ns
period. Ingress ports are on the north edge, descriptor, read and watermark
ports on the south edge, and the register, clock, reset and test ports on
the west edge.

4.4 Readers
-----------

The 32 egress readers must keep the reader contract of the interface
specification, section 6.1, including its rule for a core reset. The egress
ports have no backpressure, so a reader must take one descriptor per cycle.
A reader that breaks the contract can let the block free a buffer that it
still has to read, because the block frees buffers by the readers'
watermarks alone.

5. Clocks and resets
====================

The clock periods, the reset lengths and the first accepting cycle of each
port are given in the interface specification, sections 2 and 3. The
further requirements on the chip are listed in the table below.

============================  ==========================================================
Input                         Requirement
============================  ==========================================================
``core_clk``                  enters at the west edge at the height of the spine
``mgmt_clk``                  asynchronous to ``core_clk``, running while
                              ``core_rst_n`` is low
``core_rst_n``                may be asserted asynchronously, released in any cycle
``mgmt_rst_n``                may be asserted asynchronously, released in any cycle
``reg_req``                   driven by a master in the management reset domain, low
                              while ``mgmt_rst_n`` is low
``scan_en``, ``test_mode``    0 in ``func``, 1 in ``shift`` for the 37 chains
============================  ==========================================================

Both resets are synchronized inside the block. After a core reset the group
tables must be written again before ingress is enabled. The memory BIST of
each partition is run from the register port (interface specification,
section 8).

6. Status
=========

Nothing is signed off. The block is at the trial netlist stage, and RTL
freeze has not been declared. No level has passed timing, IR, DRC or LVS,
and the outline is not yet part of the specification's limits. Views built
at this stage are for floorplanning and early timing only. Sizes, power and
bump counts in these notes are estimates and will change with the final
databases.
