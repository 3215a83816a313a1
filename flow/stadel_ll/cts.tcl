# Stadel-LL top clock tree

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stadel_ll/config.tcl
source $::env(FLOW_DIR)/stadel_ll/query.tcl

read_db $::env(STAGE_INPUT)
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_wire_values
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
estimate_parasitics -placement

set block [ord::get_db_block]

# Read the skew schedule
# A group whose means name its own tree hangs on a net of its own at each
# column, driven by a copy of the column's tap inverter beside it and built
# as a tree of its own. On the tap net itself the group's root would be one
# more sink of the column's tree.
set schedule_file $::env(CLOCK_SCHEDULE)
set schedule [open $schedule_file r]
set header [gets $schedule]
if {![string match "level,group,pins,offset_ps,means,reason*" $header]} {
  error "cts: $schedule_file does not start with the schedule's header"
}
set schedule_rows {}
while {[gets $schedule line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign [split $line ,] level group pattern offset means
  if {$level eq $design} {
    lappend schedule_rows [list $group $pattern $offset [string match "own tree*" $means]]
  }
}
close $schedule

proc scheduled_group {pin_name} {
  foreach row $::schedule_rows {
    foreach pattern [lindex $row 1] {
      if {[string match $pattern $pin_name]} {
        return [lindex $row 0]
      }
    }
  }
  return ""
}

proc cell_names {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Build the CORE_CLK trunk
# A balanced binary trunk of SLVT inverters runs along the middle of the
# north band from the root mux to a tap above each port column: one inverter
# at the centre, then four, two and one to each half, quarter and column, so
# that every column sees the same cells and the same wire lengths, and the
# balance holds at every corner. The eight stages keep the clock's polarity.
# An inverter stage costs about a third of a buffer's delay on these loads.
# Each sink then hangs on the tap of its nearest column, and the tree builder
# builds the columns below the taps.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set trunk_master [$db findMaster $clock_trunk_cell]
if {$trunk_master eq "NULL"} {
  error "cts: no trunk cell $clock_trunk_cell"
}

# Find the M7 straps
# A trunk cell under a pair of M7 straps leaves its gcell no vertical track
# and two horizontal ones, against five for a wide-rule wire, so the global
# route gave up the rule on the six nets that met there (run
# stadel_ll_trunk_first). Each trunk cell keeps a gcell clear of them.
set strap_spans {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$box getDY] > 10 * [$box getDX]} {
        lappend strap_spans [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set strap_clearance [expr {round(1.0 * $dbu)}]

# Merge spans that leave no room for a cell between them
set merged {}
foreach span [lsort -integer -index 0 -unique $strap_spans] {
  lassign $span low high
  if {[llength $merged] > 0} {
    lassign [lindex $merged end] last_low last_high
    if {$low - $last_high < 2 * $strap_clearance + [$trunk_master getWidth]} {
      lset merged end [list $last_low [expr {max($high, $last_high)}]]
      continue
    }
  }
  lappend merged $span
}
set strap_spans $merged
puts "cts: [llength $strap_spans] M7 strap spans found"

proc clear_of_straps {left width} {
  global strap_spans strap_clearance
  foreach span $strap_spans {
    lassign $span low high
    if {$left + $width + $strap_clearance > $low && $left - $strap_clearance < $high} {
      set to_left [expr {$low - $strap_clearance - $width}]
      set to_right [expr {$high + $strap_clearance}]
      if {$left - $to_left <= $to_right - $left} {
        return $to_left
      }
      return $to_right
    }
  }
  return $left
}

proc trunk_stage {name x y input} {
  global block dbu trunk_master
  set inst [odb::dbInst_create $block $trunk_master $name]
  set left [expr {round($x * $dbu) - [$trunk_master getWidth] / 2}]
  set left [clear_of_straps $left [$trunk_master getWidth]]
  $inst setLocation $left [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block ${name}_clock]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

proc trunk_run {name from to y input segments} {
  set net $input
  for {set step 1} {$step <= $segments} {incr step} {
    set x [expr {$from + ($to - $from) * $step / double($segments)}]
    set net [trunk_stage ${name}_$step $x $y $net]
  }
  return $net
}

set root_mux [$block findInst u_core_clock_mux.u_mux]

# Take the SLVT flavour of the root mux, whose RVT cell costs 25 ps
set fast_mux [$db findMaster [string map {_R _SL} [[$root_mux getMaster] getName]]]
if {$fast_mux eq "NULL"} {
  error "cts: no SLVT flavour of the root mux"
}
$root_mux swapMaster $fast_mux
set root_net [[$root_mux findITerm Y] getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend sinks $iterm
  }
}
foreach iterm $sinks {
  $iterm disconnect
}

foreach inst [instances_of $partition_master] {
  set box [$inst getBBox]
  set column([port_of $inst]) [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
set core [$block getCoreArea]
set band_rows [expr {round($north_band / 2.0 / $row_height)}]
set trunk_y [expr {[$core yMax] / double($dbu) - $band_rows * $row_height}]
set centre [expr {($column(3) + $column(4)) / 2.0}]
set half_stages 4
set quarter_stages 2
set column_stages 1
set trunk_root [trunk_stage trunk_root $centre $trunk_y $root_net]
foreach half {0 1} {
  set half_x [expr {($column([expr {4 * $half + 1}]) + $column([expr {4 * $half + 2}])) / 2.0}]
  set half_net [trunk_run trunk_h$half $centre $half_x $trunk_y $trunk_root $half_stages]
  foreach quarter {0 1} {
    set first [expr {4 * $half + 2 * $quarter}]
    set quarter_x [expr {($column($first) + $column([expr {$first + 1}])) / 2.0}]
    set quarter_net [trunk_run trunk_q$half$quarter $half_x $quarter_x $trunk_y $half_net $quarter_stages]
    foreach port [list $first [expr {$first + 1}]] {
      set tap($port) [trunk_run trunk_tap$port $quarter_x $column($port) $trunk_y $quarter_net $column_stages]
    }
  }
}
set stages [expr {1 + $half_stages + $quarter_stages + $column_stages}]
if {$stages % 2 != 0} {
  error "cts: the trunk has $stages stages, which would invert the clock"
}
set own_tree_groups {}
foreach row $schedule_rows {
  if {[lindex $row 3]} {
    lappend own_tree_groups [lindex $row 0]
  }
}
foreach iterm $sinks {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set nearest 0
  for {set port 1} {$port < $port_count} {incr port} {
    if {abs($x - $column($port)) < abs($x - $column($nearest))} {
      set nearest $port
    }
  }
  set group [scheduled_group "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$group ni $own_tree_groups} {
    $iterm connect $tap($nearest)
    continue
  }
  if {![info exists group_net($group,$nearest)]} {
    set root [odb::dbInst_create $block $trunk_master schedule_${group}_root$nearest]
    set tap_cell [$block findInst trunk_tap${nearest}_1]
    $root setLocation {*}[$tap_cell getLocation]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect [[$tap_cell findITerm A] getNet]
    set group_net($group,$nearest) [odb::dbNet_create $block schedule_${group}_root${nearest}_clock]
    $group_net($group,$nearest) setSigType CLOCK
    [$root findITerm Y] connect $group_net($group,$nearest)
    $root setDoNotTouch 1
  }
  $iterm connect $group_net($group,$nearest)
}
foreach inst [$block getInsts] {
  if {[string match trunk_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
puts "cts: CORE_CLK trunk built, [llength $sinks] sinks hung on 8 column taps"

# List the nets that the tree builder builds
# These are the column taps, the nets behind the top's clock gates, the
# ring, receive and scan clock roots.
set tree_nets {}
for {set port 0} {$port < $port_count} {incr port} {
  lappend tree_nets [$tap($port) getName]
}
foreach key [array names group_net] {
  lappend tree_nets [$group_net($key) getName]
}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {[llength [$gated getITerms]] > 2} {
      lappend tree_nets [$gated getName]
    }
  }
}
set muxes [list u_ring_clock_mux.u_mux]
for {set port 0} {$port < $port_count} {incr port} {
  lappend muxes [format {g_rx_clock\[%d\].u_rx_clock_mux.u_mux} $port]
}
foreach name $muxes {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    error "cts: no clock mux $name"
  }
  lappend tree_nets [[[$mux findITerm Y] getNet] getName]
}
lappend tree_nets [[[$root_mux findITerm B1] getNet] getName]
set clock_tree_extra [concat $clock_tree_extra [list -clk_nets $tree_nets]]
puts "cts: [llength $tree_nets] nets for the tree builder"
estimate_parasitics -placement

# Build the trees
if {![info exists ::env(CLOCK_TREE_HOOK)] || ![file exists $::env(CLOCK_TREE_HOOK)]} {
  error "cts: CLOCK_TREE_HOOK does not name the tree build"
}
set before_tree [cell_names]
source $::env(CLOCK_TREE_HOOK)
set tree_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $before_tree [$inst getName]]} {
    incr tree_cells
  }
}
puts "cts: $tree_cells clock tree cells"

# Give the trunk its rule
# A trunk net reaches no register or macro clock pin. It is routed at the
# level's trunk width (the minimum, see the level's settings) with double
# spacing.
create_ndr -name clock_trunk -width [list $clock_trunk_ndr_layers $clock_trunk_width] \
  -spacing [list $clock_trunk_ndr_layers *2]
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([[$iterm getInst] isBlock] || [[[$iterm getInst] getMaster] isSequential] || [[$iterm getMTerm] getSigType] eq "CLOCK" && ![string match clkbuf* [[$iterm getInst] getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "cts: $trunk_nets trunk nets on the trunk rule"

# Read the constraints again on the built tree
# The port budgets count from the mean clock arrival at the registers, which
# the constraints can only find once the tree exists.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
time_outputs_as_signoff
puts [format "cts: after the tree, setup worst %.1f ps, hold worst %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Schedule groups early
# Each row of the schedule for this level names a group of clock sinks and
# its planned offset from the mean arrival at the top's unscheduled
# registers. The clock gate or buffer that drives each sink moves up the
# tree to the net whose arrival brings the sink nearest its offset, or, for
# a group on its own tree, delay buffers go in at that tree's root.
proc rise_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc net_driver {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
}

proc clock_input {pin} {
  set inputs [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input"]
  if {[llength $inputs] == 1} {
    return $inputs
  }
  return [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction==input && is_clock==1"] 0]
}

proc reference_arrival {} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock CORE_CLK] {
    set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || ![$master isSequential] || [scheduled_group [get_full_name $pin]] ne ""} {
      continue
    }
    set total [expr {$total + [rise_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "cts: no unscheduled CORE_CLK register to measure the schedule from"
  }
  return [expr {$total / $count}]
}

# Move a clock input up the tree to the net that arrives nearest a target
# A net behind an odd number of inverters carries the inverted clock, so
# only nets of the clock's own polarity are taken.
proc move_up {gate_input target} {
  set best_driver [net_driver $gate_input]
  set best_error [expr {abs([rise_arrival $gate_input] - $target)}]
  set input $gate_input
  set inverted 0
  while {1} {
    set driver [net_driver $input]
    if {$driver eq "" || [get_property $driver is_port]} {
      break
    }
    set driver_cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match ICG* $driver_cell]} {
      break
    }
    if {[string match INV* $driver_cell]} {
      set inverted [expr {!$inverted}]
    }
    set input [clock_input $driver]
    if {$input eq ""} {
      break
    }
    set arrival [rise_arrival $input]
    if {!$inverted && abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_driver [net_driver $input]
    }
    if {$arrival < $target} {
      break
    }
  }
  set gate_term [sta::sta_to_db_pin $gate_input]
  set best_net [[sta::sta_to_db_pin $best_driver] getNet]
  if {$best_net eq [$gate_term getNet]} {
    return 0
  }
  $gate_term disconnect
  $gate_term connect $best_net
  return 1
}

# Registers behind a clock gate, through the buffers of its tree
proc gated_registers {gate} {
  set found {}
  set nets [get_nets -of_objects [get_pins -of_objects $gate -filter "direction==output"]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      } elseif {[get_property $load is_register_clock]} {
        lappend found $load
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [rise_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance the gated branches
# The tree builder builds the tree behind each clock gate on its own, so
# those registers come late. Each gate moves up its column's tree by the
# difference between its registers and the other registers.
set gated {}
set gates {}
foreach cell [get_cells -hierarchical -filter "ref_name=~ICG*"] {
  set registers [gated_registers $cell]
  if {[llength $registers] > 1} {
    lappend gates $cell $registers
    lappend gated {*}$registers
  }
}
set gated_names [dict create]
foreach pin $gated {
  dict set gated_names [get_full_name $pin] 1
}
set free {}
foreach pin [all_registers -clock_pins -clock CORE_CLK] {
  set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
  if {![$master isBlock] && [$master isSequential] && ![dict exists $gated_names [get_full_name $pin]] \
      && [scheduled_group [get_full_name $pin]] eq ""} {
    lappend free $pin
  }
}
set free_mean [mean_arrival $free]
set balanced 0
foreach {cell registers} $gates {
  set late [expr {[mean_arrival $registers] - $free_mean}]
  set gate_input [clock_input [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]]
  if {$late > 10.0 && [move_up $gate_input [expr {[rise_arrival $gate_input] - $late}]]} {
    incr balanced
  }
}
estimate_parasitics -placement
set spread {}
foreach {cell registers} $gates {
  lappend spread [format %.1f [expr {[mean_arrival $registers] - $free_mean}]]
}
puts "cts: [expr {[llength $gates] / 2}] gated branches, $balanced moved up the tree, now [lsort -real $spread] ps from the other registers"

set reference [reference_arrival]
puts [format "cts: unscheduled registers' mean CORE_CLK arrival %.1f ps" $reference]
set scheduled 0
foreach row $schedule_rows {
  lassign $row group pattern offset own_tree
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] == 0} {
    error "cts: schedule group $group matches no pin ($pattern)"
  }

  # Delay each own tree to its offset
  # The tree builder gives a tree of its own no balance with the column,
  # so it comes early. Buffers at the root of each column's group net bring
  # its sinks' mean to the planned offset.
  set added 0
  if {$own_tree} {
    foreach key [array names group_net $group,*] {
      set net_name [$group_net($key) getName]
      set members [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
      set group_sinks {}
      foreach pin $pins {
        set driver [net_driver $pin]
        set walk $pin
        while {$driver ne "" && ![get_property $driver is_port]} {
          if {[get_full_name [get_nets -of_objects $walk]] eq $net_name} {
            lappend group_sinks $pin
            break
          }
          set walk [clock_input $driver]
          if {$walk eq ""} {
            break
          }
          set driver [net_driver $walk]
        }
      }
      if {![llength $group_sinks]} {
        error "cts: no sink of group $group below $net_name"
      }
      for {set step 0} {$step < 12} {incr step} {
        set early [expr {$reference + $offset - [mean_arrival $group_sinks]}]
        if {$early < $clock_group_step / 2.0} {
          break
        }
        set loads [get_pins -of_objects [get_nets $net_name] -filter "direction==input"]
        insert_buffer -buffer_cell $clock_group_delay_cell -load_pins $loads \
          -buffer_name schedule_${group}_delay -net_name schedule_${group}_delay_clock
        set inserted [[sta::sta_to_db_pin [net_driver [lindex $loads 0]]] getInst]
        [[$inserted findITerm Y] getNet] setSigType CLOCK
        set net_name [[[$inserted findITerm Y] getNet] getName]
        estimate_parasitics -placement
        incr added
      }
    }
  }

  # Move the drivers up in passes
  # A driver that moves up gets a longer input wire from its new net, which
  # makes its sinks later than planned, so each pass starts from the wires
  # of the last one.
  set moved 0
  set drivers [dict create]
  for {set pass 1} {!$own_tree && $pass <= 3} {incr pass} {
    set drivers [dict create]
    foreach sink $pins {
      set driver [net_driver $sink]
      set name [get_full_name $driver]
      if {![dict exists $drivers $name]} {
        dict set drivers $name $sink
      }
    }
    set moved_now 0
    dict for {name sink} $drivers {
      set gate_input [clock_input [net_driver $sink]]
      if {$gate_input eq ""} {
        error "cts: the driver of [get_full_name $sink] has no clock input"
      }
      set behind [expr {[rise_arrival $sink] - [rise_arrival $gate_input]}]
      set target [expr {$reference + $offset - $behind}]
      if {[move_up $gate_input $target]} {
        incr moved_now
      }
    }
    estimate_parasitics -placement
    incr moved $moved_now
    if {$moved_now == 0} {
      break
    }
  }
  set achieved {}
  foreach pin $pins {
    lappend achieved [expr {[rise_arrival $pin] - $reference}]
  }
  set achieved [lsort -real $achieved]
  puts [format "cts: schedule group %s, %d delay buffers, %d moves up the tree, offsets %.1f to %.1f ps (mean %.1f) against %s ps" \
    $group $added $moved [lindex $achieved 0] [lindex $achieved end] \
    [expr {[tcl::mathop::+ {*}$achieved] / [llength $achieved]}] $offset]
  incr scheduled
}
puts "cts: $scheduled groups scheduled"

# Bring late partition clock pins up their column's tree
# Each partition adds its own insertion (176.5 ps at SS) to the arrival at
# its clock pin, so the latest column sets the top's CORE_CLK insertion. On
# the layout of run stadel_ll_defects the pins of columns 0 and 1 arrived at
# 547.9 and 531.0 ps at SS against 509.9 to 524.0 ps for the others. A pin
# that arrives more than partition_pin_window after the median of the eight
# moves up its column's tree to the net that arrives nearest that median.
set partition_pins {}
foreach inst [instances_of $partition_master] {
  lappend partition_pins [get_pins [$inst getName]/CORE_CLK]
}
set pin_arrivals [lsort -real [lmap pin $partition_pins {rise_arrival $pin}]]
set middle [expr {[llength $pin_arrivals] / 2}]
set pin_median [expr {([lindex $pin_arrivals [expr {$middle - 1}]] + [lindex $pin_arrivals $middle]) / 2.0}]
set pins_moved {}
foreach pin $partition_pins {
  if {[rise_arrival $pin] - $pin_median > $partition_pin_window && [move_up $pin $pin_median]} {
    lappend pins_moved [get_full_name $pin]
  }
}
estimate_parasitics -placement
puts [format "cts: partition clock pins %s ps, median %.1f ps; moved up the tree: %s" \
  [join [lmap pin $partition_pins {format %.1f [rise_arrival $pin]}] { }] $pin_median \
  [expr {[llength $pins_moved] ? [join $pins_moved {, }] : "none"}]]

# Repair setup
repair_timing -setup -max_utilization $repair_max_utilization
puts [format "cts: after setup repair, setup worst %.1f ps, total %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]

# Legalize
detailed_placement
check_placement -verbose

write_db $::env(STAGE_OUTPUT)
puts "cts: written"
