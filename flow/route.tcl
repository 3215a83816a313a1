# Routing

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

set stage_output $::env(STAGE_OUTPUT)
set stage_name [file rootname $stage_output]
read_db $::env(STAGE_INPUT)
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
set route_summary [open $build/reports/route.rpt w]

proc note {text} {
  global route_summary
  puts $route_summary $text
  flush $route_summary
  puts "route: $text"
}

# Route globally
# Overflow is allowed here so that it can be reported, and the stage stops
# below before detailed routing if there is any.
utl::teeStringBegin
global_route -guide_file $stage_name.guide \
  -congestion_report_file $build/reports/congestion.rpt -allow_congestion -verbose
set text [utl::teeStringEnd]
set overflow ""
set table 0
foreach line [split $text "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set table 1
  }
  if {$table && [regexp {^(M\d|Total)\s+\d+\s+\d+\s+\S+%\s+(\d+) /\s+(\d+) /\s+(\d+)} $line -> layer horizontal vertical total]} {
    note "global route: $line"
    if {$layer eq "Total"} {
      set overflow $total
    }
  }
}
if {$overflow eq ""} {
  error "route: the global route printed no congestion total"
}
note "global route overflow $overflow"
if {$overflow > 0} {
  write_db ${stage_name}_overflow.odb
  error "route: global route overflows by $overflow, see $build/reports/congestion.rpt; detailed routing not started"
}

# Time the global routes
# Outputs are timed as sign-off times them once the clock wires have
# parasitics, where the level asks for it, and again after each change.
estimate_parasitics -global_routing
time_outputs_as_signoff
note [format "global route timing: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Repair timing on the global routes and route again
# Setup at the top lost up to 400 ps from the placement estimate to the
# global routes, on the long reset and port nets.
# Where the level names delay cells for hold, they are freed for the hold
# repair alone: setup and slew repair would take them as repeaters, and the
# top's repairs strung 2,942 of them on long nets such as the bank write data
# (run stadel_ll_status_fix). They stay barred in the repair on extracted
# routes, whose hold repair then takes buffers.
#
# Each repair is held to the level's SLVT share (slvt_guard_begin).
if {![info exists slvt_reserve_pct]} {
  set slvt_reserve_pct 5.0
}
set slvt_barred [slvt_guard_begin $slvt_limit_pct $slvt_reserve_pct]
if {[info exists hold_delay_cells]} {
  repair_timing -setup -max_utilization $repair_max_utilization
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_hold_sparing_outputs $hold_margin -max_utilization $repair_max_utilization
  set_dont_use [get_lib_cells $hold_delay_cells]
} else {
  repair_timing -setup -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
}
note [format "SLVT share after the repair on global routes: %.2f%%" [slvt_guard_end $slvt_limit_pct $slvt_barred]]
detailed_placement
check_placement -verbose
global_route -guide_file $stage_name.guide -allow_congestion
estimate_parasitics -global_routing
time_outputs_as_signoff
note [format "global route after repair: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}]]

# Route in detail
set start [clock seconds]
detailed_route -output_drc $build/reports/route_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations
note "detailed route: [expr {[clock seconds] - $start}] s"

# Repair on the extracted routes
# The fast corner's hold and the last setup misses are judged on extracted
# wires, and each repaired round is routed again in detail. Where the
# outputs are timed as sign-off does, their hold is left out of the repair
# with the level's margin and repaired in a second call with a margin just
# under zero (repair_hold_sparing_outputs tells why).
proc source_routed_repair {} {
  if {![outputs_timed_as_signoff]} {
    uplevel #0 {source $::env(ROUTED_REPAIR_HOOK)}
    return
  }
  set_false_path -hold -to [all_outputs]
  uplevel #0 {source $::env(ROUTED_REPAIR_HOOK)}
  unset_path_exceptions -hold -to [all_outputs]
  uplevel #0 {
    set kept_hold_margin $routed_hold_margin
    set routed_hold_margin $output_hold_margin
    source $::env(ROUTED_REPAIR_HOOK)
    set routed_hold_margin $kept_hold_margin
  }
}
if {![info exists ::env(ROUTED_REPAIR_HOOK)] || ![file exists $::env(ROUTED_REPAIR_HOOK)]} {
  error "route: ROUTED_REPAIR_HOOK does not name the repair on extracted routes"
}
# Where outputs are timed as sign-off times them, their required times
# follow the reference register's arrival when they are set, and the
# repair extracts the wires again in each round without setting them anew.
# Taken from the global routes, the clock arrived about 70 ps later at FF
# than on the extracted wires, and the repair padded every output by that
# much (27,000 hold buffers in a trial of this stage). The routes are
# therefore extracted first, as the repair extracts them, read back, and the
# outputs timed from there.
if {[info exists output_reference_arrival] && $output_reference_arrival} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set routed_spef $stage_name.extracted.spef
  write_spef $routed_spef
  foreach corner $::env(FLOW_CORNER) {
    if {[llength $::env(FLOW_CORNER)] > 1} {
      read_spef -corner $corner $routed_spef
    } else {
      read_spef $routed_spef
    }
  }
  file delete $routed_spef
  time_outputs_as_signoff
}
set slvt_barred [slvt_guard_begin $slvt_limit_pct $slvt_reserve_pct]
source_routed_repair
note [format "SLVT share after the repair on extracted routes: %.2f%%" [slvt_guard_end $slvt_limit_pct $slvt_barred]]
note [format "extracted routes after repair: setup worst %.1f ps, total %.1f ps; hold worst %.1f ps, total %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

# Repair the shift mode on the extracted routes
# The chains' scan paths are timed in shift mode alone, and their hold was
# last repaired on global routes, which left the partition 6.8 ps short at
# FF after extraction. Where the level asks for it, the same repair runs in
# that mode, and the functional constraints are then read again into a mode
# of their own.
if {$routed_shift_repair} {
  set_mode shift
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  time_outputs_as_signoff
  set slvt_barred [slvt_guard_begin $slvt_limit_pct $slvt_reserve_pct]
  source_routed_repair
  slvt_guard_end $slvt_limit_pct $slvt_barred
  note [format "shift mode on extracted routes after repair: setup worst %.1f ps; hold worst %.1f ps, total %.1f ps" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [expr {[sta::total_negative_slack_cmd min] * 1e12}]]
  set_mode func
  read_sdc $func_sdc
  set_propagated_clock [all_clocks]
}

# Check the antenna rules
# The check only judges layers that carry antenna rules, so their count is
# reported with the result.
set antenna_layers 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_layers
  }
}
set antenna_violations [check_antennas -report_file $build/reports/antenna.rpt]
note "antenna: $antenna_violations violations, $antenna_layers layers with antenna rules in the technology LEF"

# Fill the rows
filler_placement $fill_cells
global_connect
set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    incr fillers
  }
}
note "fill: $fillers filler cells"
check_placement -verbose

# Count what the router left
if {![info exists ::env(ROUTE_CHECK_HOOK)] || ![file exists $::env(ROUTE_CHECK_HOOK)]} {
  error "route: ROUTE_CHECK_HOOK does not name the router checks"
}
set route_check_report $build/reports/route_check.rpt
source $::env(ROUTE_CHECK_HOOK)
if {![info exists route_violations] || ![info exists wiring_faults] || ![info exists wire_loops]} {
  error "route: the router checks left no counts"
}
note "router violations $route_violations, wiring faults $wiring_faults, wire loops [llength $wire_loops]"
foreach loop $wire_loops {
  note "wire loop: [join $loop { }]"
}

# Count signal nets without wire
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 \
      && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
note "unrouted nets $unrouted"

# Report the wire length by layer
utl::teeStringBegin
report_wire_length -summary -detailed_route
set text [utl::teeStringEnd]
set wire_layers 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*(M\d+)\s+(\S+um)\s+(\S+%)} $line -> layer length share]} {
    note "wire: $layer $length $share"
    incr wire_layers
  }
}
if {$wire_layers == 0} {
  error "route: no wire length by layer in the report"
}
close $route_summary

# Keep a route that did not close apart, so that it never looks finished
if {$route_violations + $wiring_faults + $unrouted + $antenna_violations > 0} {
  write_db ${stage_name}_failed.odb
  write_def ${stage_name}_failed.def
  error "route: the route did not close, see $build/reports/route.rpt"
}

write_db $stage_output
write_def $stage_name.def
puts "route: written"
