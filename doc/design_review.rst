..  --------------------------------------------------------------------------
..  design_review.rst : review findings, fixes and covers
..  --------------------------------------------------------------------------

=========================
Naknek-MCW design review
=========================

1. Findings
===========

The plan was reviewed by reading it against the requirements, and concrete
cases were worked through it step by step. Each failing case found, its
severity, its fix and the test or run that covers it are listed in the table
below. Sections named are those of the specification unless the interface
specification is named.

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 28 20

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - R1
     - A partition drops a descriptor's epoch from its in-flight report when
       it hands the descriptor to the spine. Before the reader reflects it,
       the scanner frees the buffer and a new cell overwrites it.
     - serious
     - The handed-off epoch stays in the in-flight report for N = 24 cycles
       through a delay line (section 6.4).
     - ``model/murphi/mcw_pipe.m``, +test=collide (held buffers, slowest legal readers)
   * - R2
     - With the block idle, a cell is stamped just before the epoch steps,
       and ``gwm`` passes that stamp before the partition's report reaches
       the tree.
     - serious
     - The in-flight report is valid outside reset and BIST and is the
       current stamp when nothing older is held. Ages are clamped at zero.
     - ``model/murphi/mcw_pipe.m``, +test=epoch_k0 and +test=epoch_k6 (sparse traffic at k = 0 and 4)
   * - R3
     - After a core reset alone, a reader still reports an old high epoch,
       so every buffer stamped from 0 looks older and is freed.
     - serious
     - Readers void descriptors at a core reset, and the block ignores
       ``wm_valid[q]`` until it has sent port q a descriptor.
     - ``model/murphi/mcw_msg.m``, +test=core_reset
   * - R4
     - BIST starts with descriptors queued or held by readers, then resets
       the free lists, so new cells overwrite buffers that are still named.
       The group table holds March data afterwards.
     - serious
     - A BIST start drains the partition first, the scanner stops, and the
       ingress-enable bit holds ``ing_ready`` at 0 until the table is
       written again.
     - +test=bist on RTL and in gate simulation of the final partition netlist
   * - R5
     - The top leaves core reset before the partitions, so a read in the
       first cycle after reset is lost and a register write can be
       acknowledged and dropped.
     - serious
     - The top takes its core reset from a stage of the partitions' depth.
       The first accepting cycle of each port is specified.
     - +test=core_reset, +test=core_sweep, +test=mgmt_sweep
   * - R6
     - The kit's macro Liberty power is counted on top of the IR figures,
       so sign-off sizes the grid for about 49 mW of macros per partition
       instead of 16.4 mW.
     - serious
     - The flow and sign-off read Liberty copies with the macro internal and
       leakage power removed.
     - partition power report in runs/, planned
   * - R7
     - The 1,472 egress and watermark wires need 127% of the tracks in the
       two channels west of the keep-out.
     - serious
     - The buses run on M7 over the south row of columns 0 to 2, and the
       channels carry repeaters, clocks and resets.
     - top global-route congestion in runs/, planned
   * - R8
     - The watermark budget counted from the input register allows 8
       cycles from the pins, where the testbench sees the change.
     - minor
     - The 7 cycles are counted from the ``wm_`` pins (section 6.3).
     - +test=workload latency figure and assertion
   * - R9
     - With uniform random ports, head-of-line blocking gives about 0.89
       descriptors per partition per cycle.
     - minor
     - None in hardware. The rate is specified for heads that name
       different ports, and the workload uses such a pattern.
     - +test=workload, +test=random reports its rate
   * - R10
     - A stamp and a scan hit one epoch-table row in one cycle, the read
       returns undefined data, and the row's other buffers may be freed.
     - minor
     - The scanner skips that row's decision until the next sweep.
     - regfile model returning random data, ``model/murphi/mcw_pipe.m``, +test=epoch_k0
   * - R11
     - An unbounded step exponent (k = 9) uses all 512 buffers in one epoch
       and stalls ingress every epoch.
     - minor
     - k is limited to 0 to 6 in hardware.
     - +test=epoch_k6, register write of 7 and a run at k = 6
   * - R12
     - The regfiles of the control column reach 4.3 to 5.1 W/mm2, more than
       twice the cell banks.
     - minor
     - Straps over the control column are planned and it is a listed hot
       spot.
     - partition IR maps in runs/, planned
   * - R13
     - The drop along the partition's M6 straps between M7 landings is
       counted at neither level, since the shares of 0.4% and 2.0% assume
       ideal pins.
     - serious
     - The partition's IR run is fed only at the M7 landings of its top
       position with the fewest of them, written by the top's grid script
       (``signoff/mcw_part.sources.toml``, held equal to the built copy).
     - trials R13a to R13c (0.229% VDD, 0.246% VSS at the sparsest
       position, ``runs/top_route_t10.rst`` section 2); the partition's
       sign-off IR check
   * - R14
     - BIST starts while a cell is still in the ingress skid buffer,
       because ``ing_ready`` is registered and one more cell can arrive.
     - serious
     - BIST starts only after ``ing_ready`` has been 0 for a cycle and the
       skid buffer, write and lookup stages are empty (interface
       specification, section 8).
     - +test=bist
   * - R15
     - A short core reset lets the core see a register request again after
       it was acknowledged just before the reset, so the write is repeated.
     - serious
     - The management side latches the acknowledge and withdraws the
       request in the same cycle, and the core reset lasts at least 64
       cycles (interface specification, sections 2 and 7.2).
     - +test=core_reset (acknowledged write not repeated), +test=core_sweep
   * - R16
     - A register write that has reached a partition's group table when a
       core reset arrives loses its acknowledge, so the management side
       repeats it after the reset and the table holds two written entries.
       Found by the testbench, not by the review.
     - minor
     - The partition's answer and the top's answer register run through
       the reset, and an answer in flight raises the acknowledge (interface
       specification, section 7.2).
     - +test=core_sweep
   * - R17
     - The testbench failed when the RTL was simulated as Yosys reads it
       (buffers freed while descriptors were outstanding), while it passed
       on the RTL in Verilator and on the partition's netlists. Yosys wrote
       the epoch-table lane mask, a variable part-select, with a negative
       base that Verilator reads as bit 0, so only lane 0 of a row was
       stamped. Found by the sign-off command's mutant stage.
     - minor
     - The mask is written as one compare per lane (``mcw_part_steer``).
     - mutants at both levels (28 of 30 and 20 of 20 in the partition,
       28 of 30 and 19 of 20 at the top)
   * - R18
     - While a partition runs BIST its in-flight term was invalid, so the
       watermark could reach the counter and pass the stamp of the first
       cells written after the BIST, freeing them while their descriptors
       were queued. Found by the message model, not by the testbench.
     - serious
     - The term stays valid through the BIST with the stamp epoch
       (interface specification, sections 5.6 and 8).
     - ``model/murphi/mcw_msg.m``, +test=bist (all eight partitions in BIST
       with cells in flight at k = 0, ``gwm`` trails the counter as when
       idle, first cells after it held by port 31)
   * - R19
     - The top was planned at 16,000 cells and its synthesis gave 27,497
       (the netlist of run T9c), so the block holds 191,569 cells against a
       plan of about 184,000. The crossbar (13,616 cells) and the watermark
       tree (11,703) together exceed the whole plan for the top. Found after
       synthesis, not by the review.
     - minor
     - The plan is corrected to 27,500 cells for the top and 195,500 for the
       block from a count by unit, with each unit's size derived from its
       widths (section 6.7). No function is added or removed.
     - ``scripts/cell_count.py`` on the flow's netlist (make top-cell-count)
       and on a synthesis with every module kept (make
       top-cell-count-units), failing on
       ``tests/cases/mcw_top_bad_cell_count.v`` (make top-cell-count-bad)
   * - R20
     - The top's first spine row has its VSS rail on the edge of the grid's
       halo around the partitions, where the M5 straps ended, so the rail
       got 4 via stacks up to M5 where its neighbours had 98 and dropped
       31.82% (run TS1).
     - serious
     - The grid's halo is half a row, less than the rows' own halo, so that
       the straps cross the rails next to a partition.
     - via count of the floorplan database (137 on that rail, run T10),
       the top's sign-off IR check and IR maps
   * - R21
     - M7 straps over the south row crossed bundles of partition pins at a
       0.096 um pitch, whose wires run straight on M7 with no layer to jog
       on over a partition; cells beside a strap kept four tracks for five
       or six wires and the global route overflowed along whole corridors
       (run T9c).
     - serious
     - Straps with more than six such pins within 0.6 um are left out over
       the south row, and the egress ports take free tracks outside the pin
       groups and west of the keep-out.
     - the global route's congestion report of each run (T10a: M7 overflow
       from 1,164 corridor cells to 69 edges), partition IR trial R13c
   * - R22
     - The top's tree was balanced on estimated wires; its routes rose
       unevenly, so the top's registers trailed the partitions' by 94 to
       168 ps, port registers spread 99.2 ps from the mean against 47.2 ps,
       and reset copies far from their leaf read 175 ps of clock slew
       (runs T9c, TS1).
     - serious
     - Balance again on the global routes (leaf delay cells, feeds, register
       tree), a clock buffer beside any register 30 um or more from its
       leaf, early port registers delayed in the routed ECO, and the figures
       of specification section 2.1.
     - the flow's clock figures at each stage, the top's sign-off clocks
       check, flat timing's arrival by level
   * - R23
     - Nothing was repaired on the routed wires of the top, and the epoch
       broadcast into the south-east partition kept a 285 um leg at 1.41 ns
       of slew (run TS1).
     - serious
     - Repair on the global routes in the flow, and a scripted ECO stage on
       the extracted routed database (``flow/mcw_top/eco.tcl``).
     - the top's sign-off slack and electrical checks
   * - R24
     - In scan shift the resets' removal into the reset synchronizers
       failed by 139.5 ps (run TS1), although the synchronizers are bypassed
       by ``test_mode`` and the tester holds the resets released.
     - minor
     - The shift constraints hold both resets at 1 by case analysis, with
       the reason (specification, section 8).
     - the top's sign-off slack check in shift
   * - R25
     - The global router gave M7 over the partitions half its tracks,
       because the partition's abstract obstructs M6, the layer below, so
       the south row's straight port wires on every second M7 track
       detoured through the channels and the spine (trial T11: 738
       overflowed edges, the north row's read data 149.6 ps late).
     - serious
     - The top reads the abstract without its M6 obstruction and blocks M6
       over each partition by a routing blockage of least-width metal,
       which leaves M7 whole (``runs/top_route_t15.rst``, section 1).
     - the router's resource table, the top's global-route overflow (none in
       run T15) and sign-off's routing check
   * - R26
     - The crossbar's one-cycle path from each skid buffer's head through
       the 32 arbiters to another skid buffer's head takes about 780 ps of
       logic and wire at SS and binds the top's setup once the clock's
       leaves are balanced (-82.6 ps at global route in trial T16, -125.4 ps
       on T15's routed wires).
     - serious
     - The pop is decided again from each head's side. A head is popped
       when no rival head on its port comes first, from the rivals'
       five-bit compares and each head's own round-robin bit, while the 32
       arbiters keep their grants for their output registers. Cycle
       behaviour is unchanged, so the interface specification stands, and
       the former crossbar is kept as the proof's reference. The path from
       a head to a skid entry no longer passes the OR of the 32 grants
       (T27's worst path: 882 ps of logic and wire, 190 ps of it in that OR
       and 161 ps in the port's first-one select). A first form that also
       fed the arbiters' output registers from these pops lengthened those
       paths (-396 ps before repair at placement, against -201 ps in T27)
       and was dropped.
     - ``make proofs`` (register-matched equivalence with the former
       crossbar, 12,072 cells proved; a fixed-priority reference leaves 272
       cells unproven, the pops among them), run T29
   * - R27
     - The top's tree hung the clock buffer of each far register below its
       leaf cell, which made those registers the latest of the tree (up to
       980 ps against a target of 857 ps in T16, among them the crossbar's
       worst launch), and the balance counted its delay cells at 20 ps
       where they give 25 to 27 ps, so each chain overshot its target.
     - serious
     - The far register's buffer hangs from the leaf cell's input net, the
       balance counts 27 ps a cell, and the global router keeps the
       critical nets on the upper layers (``runs/top_route_t18.rst``,
       sections 1 to 4).
     - the flow's clock figures at global route (T18: crossbar registers
       792 to 843 ps), the top's sign-off clocks and slack checks
   * - R28
     - The crossbar's output multiplexers pack into one spot of the spine
       with the top's densest pins (16.6 signal pins per um2 in an 8 um
       bin) under the grid's via stacks, and with the critical nets taken
       to the upper layers the detailed route kept 657 violations after
       seventeen rounds, most of them there (run T18).
     - serious
     - The flow pads every cell by two sites at placement, which lowers
       the spot's densest bin by 15% at the same placement slack (trial
       T21); T22's route on it leaves 11 violations in the spot, against
       456 in T18's (``runs/top_route_t22.rst``, section 6).
     - the top's detailed-route violations, sign-off's routing, DRC and
       LVS checks
   * - R29
     - The ECO stage's detailed route stopped with DRT-1231 on the
       scan-enable pins of SDFH registers that it did not touch, and each
       stop cost every round already routed (T15, T18). The routed wires
       reach those pins on their M2 shape up to a micron from the access
       point, across a line of the global-route grid, and a routing window
       that holds the wire end but not the access point stops the router.
     - serious
     - The stage routes again, from their guides, the nets that
       ``flow/mcw_top/fragile_pins.py`` lists from the routed database (807
       on T18's) and those whose untouched pins' access points moved with
       the edits (``runs/top_route_t22.rst``, sections 1 and 2).
     - T18's ECO route: four rounds without a stop, where two earlier runs
       stopped
   * - R30
     - The ECO stage repairs on the extracted wires, and every net that its
       repair makes has none, so the resizer takes it for a wire of no
       length (EST-0027, the kit's libraries have no wire load). On T18 a
       new hold buffer was left driving a 39 fF port wire at 318 ps of
       slew, and the ECO's own final report read -186.9 ps.
     - serious
     - Placement estimates are made before the extracted wires are read,
       which gives those nets their wires, and buffer removal is left out
       of the setup repair, which stopped with GRT-0703 without that (runs
       T18b and T18c, ``runs/top_route_t22.rst``, section 5). Not yet
       routed.
     - the top's sign-off slack and electrical checks
   * - R31
     - With the crossbar's spot cleared, T22's route keeps 371 violations
       in two places: 129 in a cluster of 221 inverters between the
       arbiters' output registers and the descriptor ports' repeaters in
       the spine's bottom row, and 224 on M5 to M7 along the south
       partitions' north edge, which the router does not clear from round
       5 on. 220 of the 224 name one of 72 nets whose M7 wire over the
       south row runs on a left-out strap's track and must leave M7 in the
       72 nm before that strap starts again above the edge, where the one
       M6 track lies 8 nm from the partition's M6 blockage.
     - serious
     - The left-out straps' gaps go on 3.24 um past the south row's north
       edge, over the halo and the port repeaters' rows (commit 164cf7c,
       ``runs/top_route_t24.rst``, section 2). The crossbar's output
       inverters, piled against the crossbar region's east edge, move
       beside their registers after global placement (commit 271a082, run
       T25's placement: the densest 3 um square from 310 signal pins at 92%
       to 88 pins at 26%). T25's detailed route, with both, ends with 4
       violations after seventeen rounds (T22: 371), none on the edge or
       in the cluster.
     - the top's detailed-route violations, sign-off's routing, DRC and
       LVS checks
   * - R32
     - The top registers' clock scales between the corners more than the
       partitions' registers'. Flat timing of T22's final database puts
       the partitions' register means at 871.8 to 911.5 ps at SS and
       511.4 to 559.4 ps at FF, against the top registers' 906.9 ps and
       514.5 ps: from 35 ps early to 5 ps late at SS, but from 3 ps early
       to 45 ps late at FF. The top's register tree is mostly small delay
       cells (SS to FF ratio 1.76 against the partitions' 1.62 to 1.74). A
       port wired straight to a partition then has no window: on T22's
       routed wires ``ing_valid[3]`` into ``u_part3`` needs 42.5 ps from
       port to pin for hold at FF, where setup at SS allows 62.8 ps, which
       its buffer and wire give as about 29 ps at FF (T22's final: hold
       -32.0 ps at FF). The tree stage's target also counts the
       partition's own mean insertion as measured alone with a BUFx2
       driving its clock port (305.2 ps at SS), 47 ps more than the
       partitions show inside the top, and the specification's lead of the
       top's registers (60 ps ahead of the partitions' mean at SS, section
       2.1) is missed: flat timing reads them 12.5 ps behind at SS and
       20.5 ps ahead at FF.
     - serious
     - The tree's delay cells are SLVT buffers (BUFx2), which fall from SS
       to FF by about 1.6 as the buffered wires and the partitions' trees
       do, where the RVT cells fell by 2.0 to 2.1 on T25's routed wires.
       The target takes the partition's insertion from its timing view
       (258.8 ps at SS, midway between its earliest and latest register),
       and the lead, derived again from T25's worst paths into and out of
       the partitions (-14.1 and -6.5 ps with the top 6.1 ps behind), is 0
       (commit 2d526d4, ``runs/top_route_t26.rst``).
     - run T26's clock figures at both corners, sign-off's slack check at
       FF, flat timing's arrival by level
   * - R33
     - The M5 straps of the south channel end 33 nm inside the channel's
       last VDD M6 strap (y 7.233 to 7.521 um), since the grid's halo
       around the partitions stops them 0.612 um short of the south row,
       and the via arrays there are sized to the overlap. Their M6 does
       not line up with the strap's edge: 113 ``M6 may not bend`` markers
       in TS4 (also in TS1) and one LVS short to a clock wire there. In
       the north channel the VSS M5 straps begin inside its first VSS M6
       strap.
     - minor
     - On the die's outer edges the grid's halo is 0.27 um, so the M5
       straps cross those M6 straps whole (commit 2d526d4): on T26's
       floorplan no M5 strap ends inside an M6 strap of its net, 125 more
       VSS via arrays join the north channel, and nothing else in the grid
       changed (``runs/top_route_t26.rst``, section 1).
     - sign-off's DRC and LVS checks on run T26
   * - R34
     - The top's grid runs 21 VSS M6 straps across the whole north row,
       where the mirrored partitions' VSS M6 pins fall on the top's strap
       pattern, and covers the pins' gaps beside the partitions' M6 wires
       (36 ``M6.S.1`` markers in TS4 and TS5). One M5 strap of each net and
       the channels' M6 straps beside it reach up to 0.46 um into two
       partitions.
     - minor
     - The grid's second build has M5 and M6 blocks over the partitions:
       on trial T28's floorplan no top M5 or M6 shape lies inside a
       partition and the landings are unchanged
       (``runs/top_route_t26.rst``, section 4). Sign-off's LVS check on
       T27's GDS, which has this grid, finds no short, and its DRC check
       no marker in a class that stock blocks do not break (run TS8); the
       short of TS4 to TS6 that joined VSS with ``u_part1`` and
       ``u_part2`` ``ing_data[85]`` is gone with it.
     - sign-off's DRC and LVS checks, run TS8
   * - R35
     - An input port under a spine repeater has its buffer below the south
       row and its repeater above it, and nothing can stand between them.
       A BUFx2 there drove the 123 um wire at up to 309 ps of slew, and the
       hold repair put further BUFx2 cells on the same wire (up to 383 ps),
       where the repeater behind one took 199.5 ps and ``wm_epoch[51]``
       missed setup (TS5 on T25).
     - minor
     - The port buffer is a BUFx6f and its wire is kept from repair, so
       hold buffers go ahead of it or behind the repeater (commit c5dba65;
       trial T27's global route: no repeater input over the slew limit,
       ``runs/top_route_t26.rst``, section 5).
     - sign-off's electrical and slack checks on the next routed run
   * - R36
     - The east south-row partition's crossings run from a repeater at the
       foot of the column channel west of it along the south channel to
       its south-edge pins, up to 290 um on M2. With one repair buffer at
       its middle, the watermark pins of ``u_part7`` read up to 347.8 ps of
       slew against 250 ps (TS7 on T27), and flat timing read -77.0 ps there
       on T26, since the partition's view times those inputs without slew.
     - minor
     - The leg along the south channel is cut into pieces of at most 75 um
       by repeaters placed in the channel (commit 595a11d). As BUFx4f cells
       they added about 190 ps, and setup into ``u_part7`` missed by 48.5 ps
       (TS9 on T30); they are BUFx6f cells from commit fdad61e, which on
       T30's routes left no crossing into ``u_part7`` among the eight worst
       paths.
     - sign-off's electrical check and flat timing on run T29; sign-off's
       slack check on run T31
   * - R37
     - The partitions' clock feeds were delayed on the global routes until
       each partition pin's late arrival met the registers' mean less the
       partition's insertion delay. The registers' mean is read midway
       between early and late, as sign-off reads it, and the pins' late
       arrival stands about 33 ps after their midpoint at SS. Flat timing of
       T30 put the top's registers 31.1 ps after the partitions' mean at
       SS, against the specification's 10 ps (section 2.1).
     - minor
     - The feeds are balanced on the pins' midpoints, against the
       partition's mean register insertion at SS, which its view step now
       writes beside its slow view (253.8 ps, where the midpoint of the
       view's earliest and latest register gave 258.8 ps). The ECO stage
       balances the feeds again on the extracted wires (commit fdad61e).
     - flat timing's arrival by level on runs T31 and T31b: the top's
       registers 9.1 ps before the partitions' mean at SS (T30: 31.1 ps
       after it), and 17.0 ps before it at FF, which misses the
       specification's 10 ps (T31b)
   * - R38
     - The partition's abstract leaves a band of 1.08 um open on M1 to M6
       along its west and east edges, where it has no pin. The router ran
       120 um port wires up those bands on M3, which gave 13 spine repeater
       inputs up to 291.1 ps of slew, and one repair wire jogged on M6
       inside a band onto the partition's VDD pin, a short that the
       detailed route and its ECO route left after fourteen rounds each
       (TS9 on T30).
     - minor
     - The bands are blocked on M1 to M6 at the top (commit fdad61e); no
       top supply shape lies below M7 there.
     - sign-off's routing and LVS checks pass on runs T31 (TS10) and T31b
       (TS11). The electrical check on both still finds ten port wires of
       122 um on M3, now in the west edge channel one track outside the
       band
   * - R39
     - The free-list macros stood at the core's south edge, below the
       banks, with rows behind them under the banks. Rebuilt from a clean
       build folder (run P6a), the placement put 90 of
       ``u_free_list_b1``'s 148 registers there and in slice B's channel,
       across the macro from its pins. A BUFx16f drove eight mask pins
       round the macro at 408 ps of slew (setup -32.9 ps), and the clock
       leaf of those registers stood across the macro from its parent, so
       26 port registers were clocked up to 51.0 ps after the registers'
       mean, against 47.15 ps (PS8). ``u_free_list_b0`` stood behind its
       macro in the same way.
     - major
     - Each free list stands at its bank's south end, flush with the
       bank's lower edge, so that every small macro backs onto a cell bank
       and no row lies behind one (commit 029d669). The floorplan check
       holds each control-column macro against its bank.
     - run P8: both free lists in the control column; the floorplan check
       (fails on P6's placement); sign-off run PS11r on P9: port skew
       26.0 ps, SIGNOFF PASS
   * - R40
     - The partition's own IR check is fed at the top's M7 landings on the
       partition, and the top's grid leaves out an M7 strap over the south
       row where more than six partition pins lie within its reach. The
       partition's pin positions thus decide its feed: on the floorplan of
       R39 the top left out the VSS straps at x 102.872 and 113.672 um of
       the partition, and the partition's drop rose from 0.189% to 0.253%
       (PS12), with four VSS squares above the 0.2% of a hot spot under
       those straps, which partition straps do not clear (IS6).
     - minor
     - Open: keep those VSS straps over the south row, or move the pins
       that crowd them, which rebuilds the top from its floorplan.
     - the partition's sign-off at the new landings passes (PS12, limit
       0.4%); the hot spots are listed in ``signoff/pending``
   * - R41
     - The partition's IR ECO routes the nets under its new straps again,
       and their new neighbours move the load of untouched wires. In run E5
       the macro clock net of ``u_cell_b0_lo`` gained 0.023 fF, and the
       worst hold of the partition, held at exactly the tree's 10 ps margin,
       fell 0.027 ps below the closed database's (IS5).
     - minor
     - The ECO has a hold round on the straps' own extraction, which takes
       the driver of each endpoint left below the goal to a slower
       threshold voltage, with a delay cell as the fallback (commit
       046c63d). A flavour swap changes no wire and leaves the partition's
       views as they were.
     - run E6: one buffer from LVT to RVT, hold +10.075 ps, the views byte
       for byte E5's; sign-off runs IS6 and IS7 give SIGNOFF PASS
