# ----------------------------------------------------------------------------
# setup.tcl : top level settings by stage
# ----------------------------------------------------------------------------

set design     mcw_top
set build      $::env(TOP_BUILD)
set sdc_func   constraints/mcw_top_func.sdc
set sdc_shift  constraints/mcw_top_shift.sdc
set test_ports {scan_en test_mode}

source flow/common/kit.tcl
source flow/common/util.tcl
source flow/common/scan.tcl
source flow/mcw_top/scan.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Two rows of four partitions with the spine between them. The outline is a
# 5:2 rectangle with its long edges north and south, sized from the
# partition's own outline and these channels.
set aspect_ratio       2.5
set column_channel     12.0
set edge_channel_x     10.0
set edge_channel_y     8.0
set core_margin        1.08

# Partition origins sit on the site and M5 grids in x, so that their M5 pins
# meet the top's tracks, and on double rows in y, so that the rails beside
# them alternate as in the rows.
set partition_grid_x   0.432
set partition_grid_y   0.54

# PLL keep-out, centred at this fraction of the die width in the spine
set keepout_size       40.0
set keepout_x_fraction 0.75

# Rows stop this far from a partition, and taps stand this far apart, which
# keeps every cell within 30 um of a tap.
set partition_row_halo_x 1.0
set partition_row_halo_y 1.08
set tap_distance         25

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Bumps at a 50 um pitch from (25, 25) um, each with a 16 um pad
set bump_pitch         50.0
set bump_offset        25.0
set bump_pad           16.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# M8 and M9 carry only power. The tree's trunk, feeds and branches take M5
# to M7, and the estimates use M5's resistance. The global router routes
# leaf nets as signals, whatever this range says.
set min_routing_layer  M2
set max_routing_layer  M7
set min_clock_layer    M5
set supply_pin_layer   M9
set pin_length         0.4

# Congestion rounds of the global route, and search and repair rounds of
# the detailed route (counted from zero)
set global_route_rounds 10
set route_rounds        16

# Share of nets, by worst slack, that the global router takes as critical
# and keeps on the low-resistance upper layers. On T15's global routes the
# watermark broadcast to the far partition spent 665 ps in ten nets, nine
# of them mostly on M2 to M5, whose resistance per um is 1.5 to 3.7 times
# M7's. With the option (T18) the nets longer than 150 um kept 68% of
# their wire on M7 against 63%, but the broadcast's legs stayed low.
set critical_nets_pct   10

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.55
set setup_margin       0

# Sites of padding on each side of every cell in global placement. With one,
# the crossbar's multiplexers packed 16.6 signal pins per um2 into one spot
# under the grid's via stacks, and T18's detailed route kept most of its 657
# violations there; two lower the spot's densest bin by 15% at the same
# placement slack, and T21's global route reads -28.7 ps at SS.
set place_padding      2
set max_slvt_pct       35.0

# Spine guidance: the register port's management side from the west end of
# the spine to this x, the crossbar over this width from 10 um east of
# column 1, and the register port's core side over this width east of the
# crossbar, near the middle of the eight partitions' register pins.
set register_port_end   40.0
set crossbar_width      180.0
set register_core_width 60.0

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# As in the partition: LVT buffers, BUFx12 on the trunk, clusters of at most
# 16 flops within 25 um
set clock_buffers          {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer      BUFx12_ASAP7_75t_L
set clock_cluster_size     16
set clock_cluster_diameter 25

# The top's registers lead the partitions' registers by this much at SS.
# On T25's final database the worst path into the partitions missed setup
# by 14.1 ps (the watermark broadcast into u_part7) and the worst out of
# them by 6.5 ps (u_part7's descriptor into its skid buffer), with the top's
# registers 6.1 ps behind the partitions' mean. Half the difference puts
# the two level.
set register_tree_lead     0.0

# A register farther than this from its leaf cell gets a clock buffer of its
# own, which keeps the clock slew within 60 ps at TT. The buffer hangs
# from the leaf cell's input net, beside the leaf cell, not below it.
set clock_local_distance   30.0
set clock_local_buffer     BUFx4_ASAP7_75t_L

# Balance on the global routes: leaves within this tolerance of the target,
# a high percentile of the leaves' mean arrivals, and delay cells of 19 ps
# at SS (the library's figure at 20 ps of input slew and 1 fF, which put the
# earlier RVT cell at 29.9 ps where its routed chains read 25 to 28.7 ps).
# A leaf is delayed no further than its registers' launched paths allow
# with the margin kept.
set leaf_tolerance         10.0
set leaf_percentile        90.0
set leaf_launch_margin     20.0
set delay_cell_ps          19.0

# The core clock's period, and the delay cell that the routed stage puts on
# the clock pin of an early port register
set clock_period_ps        943
set port_delay_cell        HB1xp67_ASAP7_75t_R

# Hold margin for the difference between the flow's and sign-off's timing
set hold_margin        10

# Partition clock feeds: a buffer every 100 um, and delay cells of about
# 20 ps at SS. A feed takes another cell only while it is more than 20 ps
# ahead of the latest one, since a tighter bound makes each cell overshoot
# and the feeds chase each other upwards. The registers' mean is brought
# within 10 ps of the latest feed plus the partition's own mean insertion
# delay.
#
# The delay cell is an SLVT one, whose delay falls from SS to FF by about
# the same factor as the buffered wires and the partitions' own trees. The
# RVT cell fell by 2.0 to 2.1 on T25's routed wires against 1.6 to 1.75,
# so the top's registers, behind twelve of them, came 6 ps after the
# partitions' mean at SS but 30 ps before it at FF (design review R32).
set feed_buffer        BUFx12_ASAP7_75t_L
set feed_step          100.0
set clock_delay_cell   BUFx2_ASAP7_75t_SL
set feed_tolerance     20.0
set root_tolerance     10.0

# The partition's insertion delay at SS: the mean of its registers' clock
# arrivals, which its view step writes beside the slow view. The view's own
# clock tree arcs give the earliest and the latest register, and their
# midpoint stood 35 ps above the mean that flat timing read (T30). The
# partition's own final figure (305 ps) also counts the driving cell that
# its constraints put on the clock port, 47 ps more than inside the top
# (design review R32).
proc partition_insertion {} {
  set file [file rootname $::env(PART_LIB_SLOW)].clock
  if {![file exists $file]} {
    error "no $file beside the partition's slow view"
  }
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp {register_insertion_mean_ps ([0-9.]+)} $text -> value] || $value <= 0} {
    error "no register insertion delay in $file"
  }
  return $value
}

# ----------------------------------------------------------------------------
# Design load
# ----------------------------------------------------------------------------

# The global router halves M7 over a block whose abstract obstructs M6, the
# layer below: over the partitions it gave M7 4 of its 8 tracks in each
# cell, so the ports' straight wires over the south row detoured through the
# channels and the spine (T11: 738 overflowed edges, the north row's read
# data 149.6 ps late). The top reads the partition without its M6
# obstruction, and the floorplan blocks M6 over each partition by a routing
# blockage of the same rectangle, which the router leaves M7 whole beside.
proc partition_routing_abstract {} {
  global build
  set handle [open $::env(PART_LEF)]
  set text [read $handle]
  close $handle
  set start [string first "\n  OBS\n" $text]
  if {$start < 0} {
    error "no obstruction in $::env(PART_LEF)"
  }
  set head [string range $text 0 $start]
  set tail [string range $text [expr {$start + 1}] end]
  if {![regexp {\n    LAYER M6 ;\n((?:     RECT [^\n]*\n)+)} $tail whole rects]} {
    error "no M6 obstruction in $::env(PART_LEF)"
  }
  set ::partition_m6_obstructions [regexp -all -inline {[0-9.]+ [0-9.]+ [0-9.]+ [0-9.]+} $rects]
  set tail [string map [list $whole "\n"] $tail]
  file mkdir $build
  set abstract $build/mcw_part_routing.lef
  set handle [open $abstract w]
  puts -nonewline $handle "$head$tail"
  close $handle
  return $abstract
}

# The partition's views are written at each corner and join the kit's.
proc read_partition_views {} {
  read_lef [partition_routing_abstract]
  read_liberty -corner slow $::env(PART_LIB_SLOW)
  read_liberty -corner fast $::env(PART_LIB_FAST)
}

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis. These are the extraction rules' figures.
proc set_top_parasitics {} {
  set_kit_parasitics
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# With scan_en and test_mode free for hold repair, their fanout to every
# scan flop, clock gate and reset mux is timed at the functional period. It
# switches only in test and is timed at 8 ns in shift mode, so the flow
# repairs no setup from these two ports.
#
# The functional SDC gives scan_en no input delay, since it holds the port
# at 0, and freed here it would have no hold check. It takes the shift
# SDC's minimum delay, from the core registers' mean clock arrival, so that
# hold into late-clocked scan flops is repaired.
proc read_top_constraints {} {
  global sdc_func test_ports
  read_flow_constraints $sdc_func $test_ports
  set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports scan_en]
  set_false_path -setup -from [get_ports $test_ports]
}

proc read_top_stage {odb} {
  read_kit_lefs
  read_kit_libs
  read_partition_views
  read_db $odb
  read_top_constraints
  set_top_parasitics
  set_kit_dont_use
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Slew and capacitance repair
# The east partition's repeaters in the south channel are kept from timing
# repair, which removed 25 of them at placement (trial T29's first place)
# and left 217 um of M2 and 388 ps of slew at u_part7/gwm[2]. Slew repair
# stops (RSZ-3006) at a kept load, so it runs with them free. Removal of
# other buffers stays: without it, T29's ingress paths kept their repair
# buffer chains (-82.6 ps at global route).
proc repair_slew_and_capacitance {} {
  set repeaters [get_cells {east_channel_* east_leg_*}]
  unset_dont_touch $repeaters
  repair_design -slew_margin 10 -cap_margin 10
  set_dont_touch $repeaters
}

# Cells that repair adds join no group and may stand over a partition, where
# no row is. Before each legalization, a cell over a partition moves just
# past the partition's nearer edge of the two across the rows, and a cell in
# a region's box joins that region's group, since the legalizer keeps other
# cells out of a region. Repeaters moved into the column channels pulled
# their M7 corridor wires into the channels, which carry the south row's
# spine signals, and global routing overflowed there.
proc settle_new_cells {} {
  set block [ord::get_db_block]
  set gap [dbu 1.5]
  set partitions [lmap inst [find_instances mcw_part * 8] {$inst getBBox}]
  set moved 0
  set joined 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getGroup] ne "NULL" || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $partitions {
      if {$x < [$box xMin] || $x >= [$box xMax] || $y < [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set south [expr {$y - [$box yMin]}]
      set north [expr {[$box yMax] - $y}]
      if {$south <= $north} {
        set y [expr {[$box yMin] - $gap - [[$inst getMaster] getHeight]}]
      } else {
        set y [expr {[$box yMax] + $gap}]
      }
      $inst setLocation $x $y
      incr moved
      break
    }
    foreach region [$block getRegions] {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          [lindex [$region getGroups] 0] addInst $inst
          incr joined
        }
      }
    }
  }
  puts "place: $moved new cells moved off partitions, $joined joined a region"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

# Worst slack as sign-off times it, with the functional SDC as written
proc report_signoff_slack {file} {
  global sdc_func
  read_sdc $sdc_func
  set handle [open $file w]
  foreach corner {slow fast} {
    puts $handle [format "%-12s %.1f" wns_$corner [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%-12s %.1f" hold_$corner [sta::worst_slack -corner $corner -min]]
  }
  close $handle
  puts [exec cat $file]
}
