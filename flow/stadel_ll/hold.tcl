# Stadel-LL top hold repair

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stadel_ll/config.tcl

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_values
set_wire_rc -clock -layers $clock_wire_layers
set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

set block [ord::get_db_block]
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] 1
}

# Repair hold at both corners on global routes
# The trunk is routed already, so the global routes give each column's
# arrival as it will be. The delay cells, barred with the other small cells elsewhere, give hold
# repair the most delay for its area. They are barred again after each hold
# repair: setup and slew repair otherwise take them as repeaters, and strung
# 2,942 of them on long nets such as the bank write data (run
# stadel_ll_status_fix).
global_route -allow_congestion
estimate_parasitics -global_routing
time_outputs_as_signoff
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_sparing_outputs $hold_margin -max_utilization $repair_max_utilization
set_dont_use [get_lib_cells $hold_delay_cells]

# Repair setup and hold in the shift mode
# In shift mode every clock pin carries SCAN_CLK, so the crossings between
# domains, whose hold the functional mode leaves out, become paths of one
# clock. The functional constraints are read again into a mode of their own
# afterwards, and stay the constraints of the later steps.
set_mode shift
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
time_outputs_as_signoff
repair_timing -setup -max_utilization $repair_max_utilization
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_hold_sparing_outputs $hold_margin -max_utilization $repair_max_utilization
set_dont_use [get_lib_cells $hold_delay_cells]
puts [format "hold: shift mode hold worst %.1f ps" [expr {[sta::worst_slack_cmd min] * 1e12}]]
set_mode func
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# List the hold buffers
file mkdir $build/reports
set hold_list [open $build/reports/hold_buffers.txt w]
set repair_cells 0
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[dict exists $before_repair [$inst getName]]} {
    continue
  }
  incr repair_cells
  if {[string match hold* [$inst getName]]} {
    puts $hold_list "[$inst getName] [[$inst getMaster] getName]"
    incr hold_buffers
  }
}
close $hold_list
puts "hold: repair added $repair_cells cells, $hold_buffers of them hold buffers"

# Repair slew again with a margin
# The scan enable's tree reached its slew limit at the sign-off extraction
# (335 ps against 320 ps at SS). Both modes hold the test pins constant,
# which hides their trees from the repair, so the case analysis is lifted
# for this pass. The trees are then held with every cell at x4 or more,
# since the later repairs would size them down again.
unset_case_analysis [get_ports {scan_mode scan_en}]
repair_design -slew_margin 30
hold_port_tree scan_mode
hold_port_tree scan_en
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# Keep each test clock mux's selects short
# The RING_CLK root mux stands at the west edge beside its clock pin, while
# its select inverter and the scan_mode buffer that fed both selects were
# placed 376 um east of it. Sign-off read 416.8 and 372.6 ps of slew at the
# mux's B2 and A2 pins against 320 ps (run stadel_ll_slack_421bd3b), though
# the slew repair above had passed them on estimated wires. The scan_mode
# tree is held against later repairs, so the selects are mended here. A
# select inverter further than select_repeater_step from its mux moves
# beside it. Each select that the scan_mode tree drives from further away
# than that gets a buffer beside the mux, with repeaters at most that far
# apart back to the tree's driver. The new cells are held like the tree.
proc cell_distance {a b} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {double(abs($ax - $bx) + abs($ay - $by)) / $dbu}]
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "hold: net [$net getName] has no driving cell"
}

proc shorten_mux_selects {mux_name inverter_name} {
  global block select_buffer_cell select_repeater_step row_height
  set dbu [$block getDbUnitsPerMicron]
  set mux [$block findInst $mux_name]
  set inverter [$block findInst $inverter_name]
  if {$mux eq "NULL" || $inverter eq "NULL"} {
    error "hold: no clock mux $mux_name with its inverter $inverter_name"
  }
  lassign [$mux getLocation] mux_x mux_y
  set x [expr {double($mux_x) / $dbu}]
  set y [expr {double($mux_y) / $dbu}]
  # The scan_mode tree holds the inverter, and the trunk's route the root
  # mux: both are freed for the new buffers and held again below.
  set mux_held [$mux isDoNotTouch]
  $mux setDoNotTouch 0
  $inverter setDoNotTouch 0
  set held [list $inverter_name]
  set inverter_distance [cell_distance $inverter $mux]
  if {$inverter_distance > $select_repeater_step} {
    $inverter setLocation [expr {$mux_x + [[$mux getMaster] getWidth]}] $mux_y
    $inverter setPlacementStatus PLACED
  }

  # Group the select pins by their net, and buffer each far group
  set groups [dict create]
  foreach {inst_name pin_name} [list $mux_name B2 $inverter_name A] {
    set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
    dict lappend groups [$net getName] [get_pins $inst_name/$pin_name]
  }
  dict for {net_name pins} $groups {
    set driver [net_driver_inst [$block findNet $net_name]]
    set distance [cell_distance $driver $mux]
    if {$distance <= $select_repeater_step} {
      continue
    }
    set buffer [insert_buffer -buffer_cell $select_buffer_cell -load_pins $pins \
      -location [list $x [expr {$y + $row_height}]] -buffer_name mux_select -net_name mux_select]
    set load [get_full_name $buffer]
    lappend held $load
    lassign [$driver getLocation] driver_x driver_y
    set from_x [expr {double($driver_x) / $dbu}]
    set from_y [expr {double($driver_y) / $dbu}]
    set steps [expr {int(ceil($distance / $select_repeater_step))}]
    for {set step 1} {$step < $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      set repeater [insert_buffer -buffer_cell $select_buffer_cell -load_pins [get_pins $load/A] \
        -location [list [expr {$x + ($from_x - $x) * $share}] [expr {$y + ($from_y - $y) * $share}]] \
        -buffer_name mux_select -net_name mux_select]
      set load [get_full_name $repeater]
      lappend held $load
    }
    puts [format "hold: %s, select %s driven from %.1f um away, now through %d buffers" $mux_name $net_name $distance $steps]
  }
  set_dont_touch [get_cells $held]
  $mux setDoNotTouch $mux_held
  puts [format "hold: %s, select inverter %.1f um away, %d buffers added" $mux_name $inverter_distance \
    [expr {[llength $held] - 1}]]
}
foreach mux [get_cells *clock_mux.u_mux] {
  set name [get_full_name $mux]
  shorten_mux_selects $name [string map {.u_mux .u_select_inverter} $name]
}

# Legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts [format "hold: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

write_db $::env(STAGE_OUTPUT)
write_def [file rootname $::env(STAGE_OUTPUT)].def
puts "hold: written"
