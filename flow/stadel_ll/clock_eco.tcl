# Clock schedule repair on sign-off parasitics
#
# The routed top is timed on the parasitics that the sign-off command
# extracts, and clock sinks that ended off their plan there are moved by
# buffers and connections on the clock nets only, in this order:
#
# - A clock gate that the tree stage hung on a column's tap net (the net
#   from the trunk's last inverter to the column's first tree buffer) is fed
#   through a buffer of its own beside the tap inverter. Its long branch
#   made the whole of column 0 late: the column's first buffer reached its
#   input 28.5 ps after the tap, against 12 to 15 ps in the other columns
#   (run stadel_ll_third_eco).
# - A partition clock pin later than the earliest of the eight by more than
#   partition_pin_window moves up its column's tree to the net of the
#   clock's own polarity that arrives nearest the earliest pin, as at the
#   tree stage. The partition adds its own insertion behind the pin, so the
#   latest pin sets the top's CORE_CLK insertion.
# - A bank clock that comes early by more than clock_trim_window gets delay
#   buffers in front of its gate's clock input, the first beside the tree
#   buffer that drives the gate, so that the gate's wire hangs on the delay
#   buffers rather than on the tree; their number is the delay wanted over
#   clock_group_step. A bank clock that comes late by more than the window
#   has its gate fed through a buffer from the net above its tree buffer,
#   where that brings it nearer its plan. Moving the gate itself up the
#   tree loaded the net above and made the column's other bank clock 10 ps
#   later in a trial.
# - A leaf of the crossbar capture group's trees whose sinks come early by
#   more than the window gets a delay buffer at the leaf buffer's input, as
#   far as the hold of its sinks at FF and the setup of the paths that they
#   launch at SS allow.
#
# Each edit is judged on the placement estimates of the clock wires: the
# change that it makes there is added to the arrival that sign-off's
# parasitics gave before it. The estimates of the long tap and gate wires
# are rough, so a repair round on the next extraction follows (eco.tcl),
# and the threshold swaps after it (vt_trim.tcl). Only the new cells move;
# the nets on them and the nets that lost or gained a pin are routed again,
# globally and in detail, around the others.

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

set stage_output $::env(STAGE_OUTPUT)
set stage_name [file rootname $stage_output]
set report_tag [file tail $stage_name]
set spef $::env(ECO_SPEF)
if {![file readable $spef]} {
  error "clock eco: cannot read $spef"
}
read_db $::env(STAGE_INPUT)
foreach corner $::env(FLOW_CORNER) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_values
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
file mkdir $build/reports
set eco_summary [open $build/reports/$report_tag.rpt w]

proc note {text} {
  global eco_summary
  puts $eco_summary $text
  flush $eco_summary
  puts "clock eco: $text"
}

# Read the schedule of this level
set schedule_rows {}
set stream [open $::env(CLOCK_SCHEDULE) r]
gets $stream
while {[gets $stream line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields 0] eq $design} {
    lappend schedule_rows [list [lindex $fields 1] [lindex $fields 2] [lindex $fields 3] \
      [string match "own tree*" [lindex $fields 4]]]
  }
}
close $stream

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

proc late_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early_arrival {pin} {
  return [get_property $pin arrival_min_rise]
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

proc db_pin {pin} {
  return [sta::sta_to_db_pin $pin]
}

# Mean late arrival at the level's own unscheduled flops
# The flops inside the partitions and the latches are left out, as in the
# project's schedule check.
proc reference_arrival {} {
  set latches [dict create]
  foreach pin [all_registers -level_sensitive -clock_pins] {
    dict set latches [get_full_name $pin] 1
  }
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock CORE_CLK] {
    set name [get_full_name $pin]
    set master [[[db_pin $pin] getInst] getMaster]
    if {[$master isBlock] || [dict exists $latches $name] || [scheduled_group $name] ne ""} {
      continue
    }
    set total [expr {$total + [late_arrival $pin]}]
    incr count
  }
  if {$count == 0} {
    error "clock eco: no unscheduled CORE_CLK flop to measure the schedule from"
  }
  return [expr {$total / $count}]
}

# Arrivals of a list of pins: late at SS and early at FF
proc arrivals_of {pins} {
  set values [dict create]
  foreach pin $pins {
    dict set values [get_full_name $pin] [list [late_arrival $pin] [early_arrival $pin]]
  }
  return $values
}

# The sinks followed through the edits
set group_pins [dict create]
foreach row $schedule_rows {
  lassign $row group pattern
  set pins {}
  foreach one $pattern {
    lappend pins {*}[get_pins -hierarchical $one]
  }
  if {[llength $pins] == 0} {
    error "clock eco: schedule group $group matches no pin ($pattern)"
  }
  dict set group_pins $group $pins
}
set followed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend followed [get_pins [$inst getName]/CORE_CLK]
  }
}
dict for {group pins} $group_pins {
  lappend followed {*}$pins
}

# Slacks at the scheduled sinks on sign-off's parasitics
# For a register, the hold slack at its data input (FF) and the setup slack
# of the paths that it launches (SS); for a bank, the same at its inputs and
# outputs.
proc sink_slacks {pin} {
  set cell [get_cells -of_objects $pin]
  set hold ""
  foreach input [get_pins -of_objects $cell -filter "direction==input && is_clock==0"] {
    set slack [get_property $input slack_min]
    if {$slack ne "" && ($hold eq "" || $slack < $hold)} {
      set hold $slack
    }
  }
  set setup ""
  foreach output [get_pins -of_objects $cell -filter "direction==output"] {
    set slack [get_property $output slack_max]
    if {$slack ne "" && ($setup eq "" || $slack < $setup)} {
      set setup $slack
    }
  }
  return [list $setup $hold]
}

time_outputs_as_signoff
set signoff_reference [reference_arrival]
set signoff_arrivals [arrivals_of $followed]
set signoff_slacks [dict create]
dict for {group pins} $group_pins {
  foreach pin $pins {
    dict set signoff_slacks [get_full_name $pin] [sink_slacks $pin]
  }
}
note [format "on sign-off parasitics: unscheduled flops' mean CORE_CLK arrival %.1f ps at SS" $signoff_reference]

# Take the fillers out and let the router follow the edits
remove_fillers
global_route -start_incremental

# Switch to estimates and keep their starting arrivals
estimate_parasitics -placement
set estimate_reference [reference_arrival]
set estimate_arrivals [arrivals_of $followed]

# Predicted arrival: sign-off's, plus what the edits changed on the estimates
proc predicted {pin {side 0}} {
  set name [get_full_name $pin]
  set now [expr {$side == 0 ? [late_arrival $pin] : [early_arrival $pin]}]
  return [expr {[lindex [dict get $::signoff_arrivals $name] $side] + $now \
    - [lindex [dict get $::estimate_arrivals $name] $side]}]
}

proc predicted_reference {} {
  return [expr {$::signoff_reference + [reference_arrival] - $::estimate_reference}]
}

# Cells and nets that the edits touch
set new_cells {}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched_nets [$net getName] $net
  }
}

# Place a new cell beside a pin; the placer legalizes it later
proc place_beside {inst pin} {
  lassign [[db_pin $pin] getAvgXY] found x y
  if {!$found} {
    set location [[[db_pin $pin] getInst] getLocation]
    lassign $location x y
  }
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# Insert a clock buffer in front of some loads, beside the first of them
proc insert_clock_buffer {cell loads name} {
  # A load on a cell that is held against repair is freed for the edit
  set held {}
  foreach load $loads {
    set load_inst [[db_pin $load] getInst]
    if {[$load_inst isDoNotTouch]} {
      $load_inst setDoNotTouch 0
      lappend held $load_inst
    }
  }
  insert_buffer -buffer_cell $cell -load_pins $loads -buffer_name $name -net_name ${name}_clock
  foreach load_inst $held {
    $load_inst setDoNotTouch 1
  }
  set inst [[db_pin [net_driver [lindex $loads 0]]] getInst]
  set output [[$inst findITerm Y] getNet]
  $output setSigType CLOCK
  place_beside $inst [lindex $loads 0]
  lappend ::new_cells $inst
  touch $output
  touch [[$inst findITerm A] getNet]
  estimate_parasitics -placement
  return $inst
}

# Feed a clock input through a new buffer from another net, with the buffer
# beside a given cell; the buffer's output net takes the clock input alone
proc feed_through_buffer {cell input net beside} {
  set inst [insert_clock_buffer $cell [list $input] schedule_feed]
  set term [$inst findITerm A]
  touch [$term getNet]
  $term disconnect
  $term connect $net
  touch $net
  place_beside $inst $beside
  estimate_parasitics -placement
  return $inst
}

# Clock gates on a column's tap net
# The tap net runs from the trunk's last inverter to the column's first
# tree buffer. A clock gate that the tree stage hung on it there pulls a
# long branch off the trunk's end, which makes the whole column late; it is
# fed through a buffer of its own beside the tap inverter.
set fed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_trunk_cell} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set gates {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal] && [string match ICG* [[[$term getInst] getMaster] getName]]} {
      lappend gates $term
    }
  }
  if {[llength $gates] == 0 || [llength [$output getITerms]] < 3} {
    continue
  }
  foreach term $gates {
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    set driver [get_pins [$inst getName]/Y]
    feed_through_buffer $clock_feed_cell $pin $output $driver
    lappend fed [get_full_name $pin]
  }
}
note "clock gates fed from a tap net through a buffer of their own: [expr {[llength $fed] ? [join $fed {, }] : "none"}]"

# Partition clock pins
# A pin later than the earliest of the eight by more than
# partition_pin_window moves up its column's tree to the net of the clock's
# own polarity whose arrival comes nearest the earliest pin's, as at the
# tree stage. The partition adds its own insertion behind the pin, so the
# latest pin sets the top's CORE_CLK insertion.
proc move_up {pin target} {
  set best_driver [net_driver $pin]
  set best_error [expr {abs([late_arrival $pin] - $target)}]
  set input $pin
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
    set arrival [late_arrival $input]
    if {!$inverted && abs($arrival - $target) < $best_error} {
      set best_error [expr {abs($arrival - $target)}]
      set best_driver [net_driver $input]
    }
    if {$arrival < $target} {
      break
    }
  }
  set best_net [[db_pin $best_driver] getNet]
  set term [db_pin $pin]
  if {$best_net eq [$term getNet]} {
    return 0
  }
  touch [$term getNet]
  $term disconnect
  $term connect $best_net
  touch $best_net
  estimate_parasitics -placement
  return 1
}

set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partition_pins [get_pins [$inst getName]/CORE_CLK]
  }
}
set pin_times [lmap pin $partition_pins {predicted $pin}]
set earliest [tcl::mathfunc::min {*}$pin_times]
set pins_moved {}
foreach pin $partition_pins time $pin_times {
  if {$time - $earliest > $partition_pin_window && [move_up $pin [expr {[late_arrival $pin] - ($time - $earliest)}]]} {
    lappend pins_moved [get_full_name $pin]
  }
}
note [format "partition clock pins %s ps at SS, earliest %.1f ps; moved up the tree: %s; now %s ps on the estimates" \
  [join [lmap time $pin_times {format %.1f $time}] { }] $earliest \
  [expr {[llength $pins_moved] ? [join $pins_moved {, }] : "none"}] \
  [join [lmap pin $partition_pins {format %.1f [predicted $pin]}] { }]]

# Scheduled groups
# A group's offset counts from the unscheduled flops' mean arrival. The
# window is half the tolerance of the schedule check, so that the next
# extraction has room.
proc offset_of {pin} {
  return [expr {[predicted $pin] - [predicted_reference]}]
}

foreach row $schedule_rows {
  lassign $row group pattern plan own_tree
  set pins [dict get $group_pins $group]
  set before [lmap pin $pins {offset_of $pin}]
  set delayed 0
  set held {}

  if {!$own_tree} {
    # Sinks behind gates of their own: the bank clocks
    foreach pin $pins {
      set offset [offset_of $pin]
      if {$offset - $plan > $clock_trim_window} {
        # A late gate is fed through a buffer from the net above its tree
        # buffer, where that brings it nearer its plan
        set gate_input [clock_input [net_driver $pin]]
        set tree_driver [net_driver $gate_input]
        set tree_cell [get_property [get_cells -of_objects $tree_driver] ref_name]
        set tree_input [clock_input $tree_driver]
        if {![string match BUF* $tree_cell] || $tree_input eq ""} {
          lappend held [format "%s comes %.1f ps late, behind a %s" [get_full_name $pin] [expr {$offset - $plan}] $tree_cell]
          continue
        }
        set gain [expr {[late_arrival $tree_driver] - [late_arrival $tree_input] - $clock_group_step}]
        if {abs($offset - $gain - $plan) >= abs($offset - $plan)} {
          lappend held [format "%s comes %.1f ps late, and a level up would give %.1f ps" [get_full_name $pin] [expr {$offset - $plan}] $gain]
          continue
        }
        feed_through_buffer $clock_feed_cell $gate_input [[db_pin $tree_input] getNet] $tree_driver
        incr delayed
        note [format "  %s: %.1f ps, gate fed from the net above %s through a buffer (about %.1f ps earlier)" \
          [get_full_name $pin] $offset [get_full_name [get_cells -of_objects $tree_driver]] $gain]
        continue
      }
      if {$offset - $plan >= -$clock_trim_window} {
        continue
      }
      set count [expr {min($clock_trim_steps, int(round(($plan - $offset) / double($clock_group_step))))}]
      set gate_input [clock_input [net_driver $pin]]
      set tree_driver [net_driver $gate_input]
      for {set step 0} {$step < $count} {incr step} {
        set inst [insert_clock_buffer $clock_group_delay_cell [list $gate_input] schedule_${group}_trim]
        if {$step == 0} {
          place_beside $inst $tree_driver
        }
      }
      incr delayed $count
      note [format "  %s: %.1f ps, %d delay buffers at its gate's clock input" [get_full_name $pin] $offset $count]
    }
  } else {
    # Sinks on the group's own trees: delay a leaf whose sinks come early
    set leaves [dict create]
    foreach pin $pins {
      dict lappend leaves [get_full_name [net_driver $pin]] $pin
    }
    dict for {leaf sinks} $leaves {
      set offsets [lmap pin $sinks {offset_of $pin}]
      if {[tcl::mathfunc::min {*}$offsets] - $plan >= -$clock_trim_window} {
        continue
      }
      # What the sinks allow: their hold at FF and the setup of the paths
      # that they launch at SS, from sign-off's parasitics
      set hold_room 1e9
      set setup_room 1e9
      foreach pin $sinks {
        lassign [dict get $signoff_slacks [get_full_name $pin]] setup hold
        if {$hold ne ""} {
          set hold_room [expr {min($hold_room, $hold - $clock_trim_keep)}]
        }
        if {$setup ne ""} {
          set setup_room [expr {min($setup_room, $setup - $clock_trim_keep)}]
        }
      }
      set leaf_input [clock_input [get_pins $leaf]]
      set early_before [lmap pin $sinks {predicted $pin 1}]
      set late_before [lmap pin $sinks {predicted $pin}]
      set inst [insert_clock_buffer $clock_group_delay_cell [list $leaf_input] schedule_${group}_trim]
      set later [tcl::mathfunc::max {*}[lmap pin $sinks old $late_before {expr {[predicted $pin] - $old}}]]
      set earlier [tcl::mathfunc::max {*}[lmap pin $sinks old $early_before {expr {[predicted $pin 1] - $old}}]]
      set latest [tcl::mathfunc::max {*}[lmap pin $sinks {offset_of $pin}]]
      if {$earlier > $hold_room || $later > $setup_room || $latest - $plan > $clock_trim_window} {
        # Take the buffer out again
        set input_net [[$inst findITerm A] getNet]
        set output_net [[$inst findITerm Y] getNet]
        foreach pin [list $leaf_input] {
          set term [db_pin $pin]
          $term disconnect
          $term connect $input_net
        }
        set ::new_cells [lrange $::new_cells 0 end-1]
        dict unset touched_nets [$output_net getName]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output_net
        estimate_parasitics -placement
        lappend held [format "%s, since a buffer would make it %.1f ps later at SS and %.1f at FF, where its sinks allow %.1f and %.1f" \
          $leaf $later $earlier $setup_room $hold_room]
        continue
      }
      incr delayed
    }
  }
  set after [lmap pin $pins {offset_of $pin}]
  note [format "group %s: offsets %.1f to %.1f ps before, %.1f to %.1f ps after on the estimates, against %s ps; %d delay buffers" \
    $group [tcl::mathfunc::min {*}$before] [tcl::mathfunc::max {*}$before] \
    [tcl::mathfunc::min {*}$after] [tcl::mathfunc::max {*}$after] $plan $delayed]
  foreach text $held {
    note "  left alone: $text"
  }
}

# A trial may stop here, before any cell moves or net is routed
if {[info exists ::env(CLOCK_ECO_TRIAL)] && $::env(CLOCK_ECO_TRIAL)} {
  close $eco_summary
  puts "clock eco: trial, nothing written"
  exit
}

# Legalize only the new cells
set locked {}
set status_of [dict create]
set new_names [lmap inst $new_cells {$inst getName}]
foreach inst [$block getInsts] {
  if {[$inst getName] in $new_names} {
    continue
  }
  if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    dict set status_of [$inst getName] [$inst getPlacementStatus]
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [dict get $status_of [$inst getName]]
}
note "[llength $new_cells] new cells"

# Route the touched nets again
dict for {name net} $touched_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $touched_nets] nets routed again"
global_route -end_incremental
detailed_route -output_drc $build/reports/${report_tag}_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations

set antenna_violations [check_antennas -report_file $build/reports/${report_tag}_antenna.rpt]
note "antenna: $antenna_violations violations"

filler_placement $fill_cells
global_connect
check_placement -verbose

if {![info exists ::env(ROUTE_CHECK_HOOK)] || ![file exists $::env(ROUTE_CHECK_HOOK)]} {
  error "clock eco: ROUTE_CHECK_HOOK does not name the router checks"
}
set route_check_report $build/reports/${report_tag}_check.rpt
source $::env(ROUTE_CHECK_HOOK)
if {![info exists route_violations] || ![info exists wiring_faults] || ![info exists wire_loops]} {
  error "clock eco: the router checks left no counts"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note "router violations $route_violations, wiring faults $wiring_faults, wire loops [llength $wire_loops], unrouted nets $unrouted"
close $eco_summary

if {$route_violations + $wiring_faults + $unrouted + $antenna_violations > 0} {
  write_db ${stage_name}_failed.odb
  error "clock eco: the route did not close, see $build/reports/$report_tag.rpt"
}
write_db $stage_output
write_def $stage_name.def
puts "clock eco: written"
