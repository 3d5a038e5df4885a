..  --------------------------------------------------------------------------
..  interface.rst : ports, registers and timing at the block edge
..  --------------------------------------------------------------------------

====================================
Naknek-MCW interface specification
====================================

1. Overview
===========

Naknek-MCW stores multicast cells for one packet pipeline. Each of its eight
partitions accepts one 256-bit cell per cycle, stores it in one of 512
buffers, and issues one descriptor per destination port. A buffer is freed
lazily when the global watermark has passed the epoch stamped on it. All
figures in this document are in core_clk cycles unless a unit is given. A
cycle ``n`` ends with rising edge ``n`` of core_clk, at which every register
samples its inputs.

A buffer is numbered ``{bank, index[7:0]}`` (9 bits). Epochs are 16-bit
numbers compared modulo 2^16. Epoch ``a`` is older than epoch ``b`` when
``(b - a) mod 2^16`` lies in ``[1, 2^15)``.

2. Clocks and resets
====================

The clock and reset inputs are listed in the table below.

============  ==========================================  =================
Port          Function                                    Figure
============  ==========================================  =================
core_clk      core clock                                  0.943 ns (func), 8.0 ns (shift)
mgmt_clk      register port clock, asynchronous           10.0 ns (func), 8.0 ns (shift)
core_rst_n    core reset, active low                      at least 64 core_clk periods
mgmt_rst_n    register port reset, active low             at least 4 mgmt_clk periods
============  ==========================================  =================

Both resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. The core reset then passes a pipeline of
three registers that also feeds every partition, so the top and all
partitions leave reset in the same cycle. The core logic enters reset at the
fourth rising edge of core_clk after core_rst_n falls and works normally
until then. Let edge ``R`` be the first rising edge of core_clk at which
core_rst_n is sampled high. The core logic is in reset up to and including
edge ``R + 4`` and operates normally from cycle ``R + 5``, which is the
first cycle in which any core port accepts a transfer.

While the core is in reset, ``ing_ready``, ``rdata_valid`` and
``desc_valid`` are 0, read requests are ignored, ``wm_valid`` is ignored, and
register requests are not acknowledged. A core reset clears every core
register, empties every queue and buffer, sets every free list full, clears
every in-use bit, sets the epoch counter to 0 and the step exponent to 4, and
clears every ingress-enable bit. It voids every descriptor issued before it
(section 6). The macros keep their contents, so the group tables must be
written again before ingress is enabled.

A management reset clears only the management side of the register port
(section 7.2). A register access that has not been acknowledged when
mgmt_rst_n is asserted is performed at most once. The master is in the
management reset domain and holds ``reg_req`` low while mgmt_rst_n is low.
``reg_req`` is first sampled at the third rising edge of mgmt_clk at which
mgmt_rst_n is high.

The minimum length of core_rst_n covers the synchronizer, the reset pipeline
and the round trip of the register handshake, so that a request which was
acknowledged just before the reset is withdrawn before the core leaves
reset. mgmt_clk must run while core_rst_n is low.

3. Modes
========

The modes are listed in the table below.

=======  =========  ===========  ==================================================
Mode     scan_en    test_mode    Use
=======  =========  ===========  ==================================================
func     0          0            normal operation
shift    1          1            scan shift at 125 MHz, both clocks at 8.0 ns
=======  =========  ===========  ==================================================

In ``shift`` the reset synchronizers are bypassed by ``test_mode`` and every
clock gate is enabled by ``scan_en``.

4. Top ports
============

Top ports are packed vectors. Partition ``p`` takes slice ``p`` of each
partition vector and egress port ``q`` takes slice ``q`` of each egress
vector. The ports are listed in the table below, with the outside delay
budgets in ``func``, counted from the mean clock arrival at the port
registers.

=============  ======  =====  ===============================================  ==========
Port           Width   Dir    Function                                         Budget
=============  ======  =====  ===============================================  ==========
ing_valid      8       in     cell offered to partition p                      0.425 ns
ing_ready      8       out    partition p accepts a cell (registered)          0.425 ns
ing_group      64      in     multicast group of the cell, 8 bits each         0.425 ns
ing_data       2048    in     cell, 256 bits each                              0.425 ns
rdreq_valid    8       in     read request to partition p                      0.380 ns
rdreq_buf      72      in     buffer to read, 9 bits each                      0.380 ns
rdata_valid    8       out    read data of partition p is valid                0.470 ns
rdata_data     2048    out    read data, 256 bits each                         0.470 ns
desc_valid     32      out    descriptor on egress port q                      0.380 ns
desc_data      896     out    descriptor, 28 bits each                         0.380 ns
wm_valid       32      in     reader q holds a descriptor                      0.470 ns
wm_epoch       512     in     oldest epoch held by reader q, 16 bits each      0.470 ns
reg_req        1       in     register request, four-phase, mgmt_clk           4.0 ns
reg_we         1       in     1 for a write                                    4.0 ns
reg_addr       16      in     register address                                 4.0 ns
reg_wdata      32      in     write data                                       4.0 ns
reg_ack        1       out    register acknowledge                             4.0 ns
reg_rdata      32      out    read data, valid while reg_ack is 1              4.0 ns
scan_en        1       in     scan enable                                      40% (shift)
test_mode      1       in     test mode                                        40% (shift)
scan_in        37      in     scan chain inputs                                40% (shift)
scan_out       37      out    scan chain outputs                               40% (shift)
=============  ======  =====  ===============================================  ==========

The descriptor on egress port ``q`` is ``desc_data[28q+27:28q] =
{partition[2:0], buffer[8:0], epoch[15:0]}``. The scan chains are numbered
as follows: chain ``4p + c`` is chain ``c`` of partition ``p`` (0 to 31),
chains 32 to 35 are the top's core_clk chains and chain 36 is the top's
mgmt_clk chain.

5. Partition data path
======================

5.1 Ingress
-----------

A cell is transferred at a rising edge at which ``ing_valid[p]`` and
``ing_ready[p]`` are both 1. ``ing_valid`` may fall at any edge without a
transfer. ``ing_ready`` is registered. It is 1 when the partition's
ingress-enable bit is set, no BIST is draining or running, and the two-entry
ingress skid buffer can take a cell. A cell that is transferred is never
dropped. Cells of one partition are written in the order in which
they were accepted.

5.2 Bank steering and write
---------------------------

A cell accepted at edge ``a`` is written in cycle ``a + 1``, or later while
it waits behind an earlier cell, for a free buffer in its bank, for room in
the replicator or for a group-table access. A waiting cell stays in the
skid buffer. In each cycle at most one cell is written. The read request
accepted at the previous edge selects the bank that is read in this cycle,
and the cell is written to the other bank. With no read in this cycle, the
cell is written to the bank with more free buffers, bank 0 on a tie. The
buffer is the chosen bank's free-list head. In the same cycle the cell is
written, the buffer's epoch entry is set to the partition's current epoch,
its in-use bit is set, and the group table is read at the cell's group.

The current epoch of a partition is the value on its ``epoch`` input
registered once in the partition. After a core reset, the free list of each
bank gives the indices 0 to 255 in increasing order before any freed buffer.
Freed buffers are then given in the order in which they were freed, and
buffers freed in one cycle in increasing index order.

5.3 Replication and descriptors
-------------------------------

The group table maps the cell's 8-bit group to a 32-bit port mask, bit ``q``
for egress port ``q``. The replicator issues one descriptor for each set bit
of the mask, in increasing port order, one per cycle, and cells in the order
in which they were written. A cell whose mask is 0 gives no descriptor. Its
buffer is freed by its epoch like any other.

The partition's descriptor output carries ``{buffer[8:0], epoch[15:0]}`` on
``desc_data`` and the port number on ``desc_port``. It holds up to
``DESC_DEPTH`` descriptors (27), its output register included. In the top
each partition's stream enters a two-entry skid buffer, and each egress
port's round-robin arbiter takes one descriptor per cycle from the heads
that name it. A head waits at most 8 cycles. Descriptors of one partition
reach each egress port in the order in which they left the partition.
``desc_valid[q]`` is a one-cycle pulse for each descriptor. Egress ports
have no backpressure.

When the eight skid heads name eight different ports in every cycle, each
partition issues one descriptor per cycle.

5.4 Read port
-------------

A read request is accepted at every rising edge at which ``rdreq_valid[p]``
is 1 and the core is out of reset and the partition is not running BIST.
The data of the buffer named by ``rdreq_buf`` is returned with
``rdata_valid[p]`` at 1 exactly three edges later: a request sampled at edge
``n`` gives data that is sampled by the reader at edge ``n + 3``. The bank is
read at edge ``n + 1`` and its data is registered at the partition edge at
edge ``n + 2``. A read of a
buffer that is in use returns the cell last written to it. A read of a free
buffer returns undefined data. A cell is never written to the bank that is
read in the same cycle, so a read and a write never meet on one macro.

5.5 Reclaim scanner
-------------------

The epoch table holds four 16-bit epochs in each row. Row ``r = {bank,
index[7:2]}`` holds buffers ``{bank, index[7:2], 0}`` to ``{bank,
index[7:2], 3}``. The scanner reads row ``n mod 128`` in the cycle that is
``n`` cycles after reset ends (cycle ``R + 5`` reads row 0) and decides on
it one cycle later, so every buffer is decided once every 128 cycles. The
scanner position is not changed by BIST. The decision frees every buffer of
the row whose in-use bit is set and whose epoch is older than ``gwm``, with
three exceptions:

* a buffer written between the row read and the decision is not freed;
* when a cell is written to a buffer of the row in the cycle of the row read,
  no buffer of that row is freed by this decision, because the epoch table's
  read of a row written in the same cycle is undefined;
* no buffer is freed while the partition runs BIST. Buffers are freed while
  it drains.

A freed buffer's in-use bit is cleared and its index is added to its bank's
free list. When a bank had no free buffer and a cell waits for that bank, a
buffer freed by the decision in cycle ``d`` is written by the waiting cell in
cycle ``d + 3``, and ``ing_ready`` rises in cycle ``d + 4`` if the skid buffer
was full.

5.6 In-flight epoch
-------------------

Each partition reports ``infl_valid`` and ``infl_epoch`` to the watermark
minimum. Outside reset, ``infl_valid`` is 1 and ``infl_epoch`` is
the oldest epoch among cells written and not yet fully replicated,
descriptors in the partition, and descriptors handed to the top in the last
``N = 24`` cycles. With none of these, it is the partition's current epoch.
The term stays valid while the BIST runs, so that the global watermark never
passes the epoch of the first cells written after it. The minimum hold is
derived in the specification, section 6.4.

6. Watermark and epoch
======================

6.1 Reader contract
-------------------

``wm_valid[q]`` is 1 when reader ``q`` holds a descriptor that it has not
finished reading, and ``wm_epoch[q]`` is then the oldest epoch among the
descriptors that it holds. A reader reflects a descriptor in its watermark
at most 4 cycles after the cycle in which ``desc_valid[q]`` presents it.
A reader finishes with a descriptor only after its read data has returned.
A core reset voids every descriptor issued before it. Readers drop them and
hold ``wm_valid`` at 0 until they receive a new descriptor. The block also
ignores ``wm_valid[q]`` from a core reset until it has sent port ``q`` a
descriptor.

6.2 Global watermark
--------------------

The global watermark ``gwm`` is computed from the 32 reader watermarks and
the 8 in-flight epochs. Each valid input ``x`` gives the age ``(E - x) mod
2^16`` against the broadcast epoch ``E``, taken as 0 when it is 2^15 or more.
``gwm = E - max(age)``, and ``gwm = E`` when no input is valid. A change on
the ``wm_`` pins in cycle ``c`` is used by every scanner decision from cycle
``c + 7`` on.

6.3 Epoch counter
-----------------

The epoch counter is 16 bits wide and starts at 0. It advances by one every
``2^k`` cycles, where ``k`` is the step exponent (0 to 6, reset value 4). It
does not advance while ``(E - gwm) mod 2^16`` is ``2^15 - 1024`` or more, so
that the oldest live epoch never leaves the comparison window. Every
partition receives the counter through pipelines of equal depth.

7. Register port
================

7.1 Protocol
------------

The register port is a four-phase handshake on mgmt_clk. The master sets
``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, holding
them stable while ``reg_req`` is 1. The block performs the access once and
raises ``reg_ack``, with ``reg_rdata`` valid while ``reg_ack`` is 1. The
master then lowers ``reg_req``, and the block lowers ``reg_ack``. The master
raises ``reg_req`` again only after ``reg_ack`` has fallen. An access to an
address with no register is acknowledged, reads 0 and writes nothing.

7.2 Behaviour across resets
---------------------------

The management side latches the acknowledge and withdraws its request to the
core in the same mgmt_clk cycle, so a core reset that follows an acknowledge
never repeats the access. An access that the core has performed when core_rst_n is
asserted is acknowledged, during the reset or after it. An access that it has
not performed is performed after the core leaves reset, on the reset state.
Every access is therefore performed exactly once. A partition access counts
as performed from the cycle in which it reaches the partition's registers or
group table. Register requests that reach the core while it is in reset
wait.

7.3 Register map
----------------

Addresses are word addresses. ``reg_addr[15:12]`` selects the top (0) or the
partitions (1). For a partition, ``reg_addr[11:8]`` is the partition number
(0 to 7) and ``reg_addr[7:0]`` the register. The top registers are listed in
the table below.

=========  ============  ======  =============  ==============================================
Address    Name          Access  Reset          Function
=========  ============  ======  =============  ==============================================
0x0000     ID            RO      0x4D435701     block identifier
0x0001     EPOCH_STEP    RW      4              [2:0] step exponent k; a write of 7 stores 6
0x0002     EPOCH         RO      0              [15:0] epoch counter
0x0003     GWM           RO      0              [15:0] global watermark
0x0004     STATUS        RO      0              [0] epoch counter held by the guard band
=========  ============  ======  =============  ==============================================

The registers of partition ``p`` are at ``0x1000 + 0x100 p`` plus the offset
given in the table below.

=======  ============  ======  =====  ==============================================================
Offset   Name          Access  Reset  Function
=======  ============  ======  =====  ==============================================================
0x00     CTRL          RW      0      [0] ingress enable
0x01     GROUP_ADDR    RW      0      [7:0] group table address
0x02     GROUP_DATA    RW      \-     [31:0] port mask at GROUP_ADDR; a write also increments GROUP_ADDR
0x03     BIST_CTRL     WO      0      [0] write 1 to start the BIST; reads 0
0x04     BIST_STATUS   RO      0      [0] draining, [1] running, [2] done, [3] pass, [15:8] fail per macro
0x05     CELLS         RO      0      cells accepted, modulo 2^32
0x06     DESCRIPTORS   RO      0      descriptors issued, modulo 2^32
0x07     FREED         RO      0      buffers freed, modulo 2^32
0x08     FREE_LEVEL    RO      256    [8:0] free buffers in bank 0, [24:16] in bank 1
=======  ============  ======  =====  ==============================================================

Bits outside the fields read 0, and writes to them are ignored.

A group-table access from the register port takes one cycle of the table,
in which no cell is written. A read of GROUP_DATA returns the entry at
GROUP_ADDR and does not increment it. While the BIST runs, GROUP_DATA reads
0 and a write to it has no effect. The fail bits of BIST_STATUS are, from
bit 8: cell bank 0 bits 127:0, cell bank 0 bits 255:128, cell bank 1 bits
127:0, cell bank 1 bits 255:128, epoch table, free list of bank 0, free list
of bank 1, group table.

8. Memory BIST
==============

Writing 1 to BIST_CTRL[0] starts the BIST of that partition, unless it is
already draining or running. The partition first drains. It clears its
ingress-enable bit, holds ``ing_ready`` at 0, keeps writing the cells already
accepted, keeps serving reads, and sets BIST_STATUS[0]. The BIST starts once
``ing_ready`` has been 0 for a cycle, the skid buffer, the write and lookup
stages, the replicator and the descriptor queue are empty, and no in-use bit
is set. Because no buffer is freed before every descriptor naming it has been
reflected by its reader, the last condition also means that the top's skid
buffer holds none of the partition's descriptors.

While the BIST runs, BIST_STATUS[1] is 1, the partition accepts no cell,
ignores read requests, issues no descriptor and frees no buffer. Its
in-flight term stays valid (section 5.6). CTRL[0] stays 0 from the write of
1 to BIST_CTRL[0] until the BIST ends, and writes to it have no effect in
that time. The BIST runs March C- on all eight macros at once and takes at
most 3,000 cycles. When it ends, BIST_STATUS shows done, pass (no fail bit
set) and the fail bits, the free lists and in-use bits are set as
after a core reset, and the ingress-enable bit stays 0. The group table holds
March data and must be written again. A BIST start clears the done, pass and
fail bits.

9. Order where requests meet
============================

The outcome of requests that meet on one resource is given in the table
below.

==============================================  ======================================================================
Requests that meet                              Outcome
==============================================  ======================================================================
read and cell write in one cycle                the cell goes to the other bank; both proceed
read of a free buffer                           undefined data, rdata_valid still 1
cell write and group-table register access      the register access takes the table; the cell waits one cycle
cell write and scanner row read on one row      both proceed; that row's decision frees nothing
cell write and free of one buffer               cannot occur; a buffer in use is not in the free list
several partitions' heads on one egress port    round robin, partition after the last one granted first, and the
                                                lowest-numbered partition first after a core reset
BIST start while draining or running            ignored
register write to EPOCH_STEP while counting     the step in progress keeps its interval, and later steps are 2^k apart
==============================================  ======================================================================
