# Repair on sign-off parasitics
#
# The routed layout is timed on the parasitics that the sign-off command
# extracts (extract.tcl), in the functional mode at each repair corner, and
# its last setup and hold misses are repaired there, with hold in shift mode
# after them. Only the new and resized cells move; the nets on them lose
# their wires and are routed again, globally and in detail, around the
# others. The stage stops if the router leaves a violation, an open or an
# unrouted net, and it reports the slack before and after. Timing after the
# repair is on estimated wires for the changed nets; the next extraction
# judges it.

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

set stage_output $::env(STAGE_OUTPUT)
set stage_name [file rootname $stage_output]
set report_tag [file tail $stage_name]
set spef $::env(ECO_SPEF)
if {![file readable $spef]} {
  error "eco: cannot read $spef"
}
read_db $::env(STAGE_INPUT)

# Read the parasitics before the constraints
# The port budgets count from the registers' mean clock arrival, which the
# constraints take when they are read; read before the parasitics, they
# took it on unloaded clock wires, and the crossbar inputs read 21 ps worse
# in setup and 9 ps better in hold than in sign-off.
foreach corner $::env(FLOW_CORNER) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
time_outputs_as_signoff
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
  puts "eco: $text"
}

proc slack_note {when} {
  note [format "%s: setup worst %.1f ps, total %.1f ps, %d endpoints; hold worst %.1f ps, total %.1f ps, %d endpoints" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::endpoint_violation_count min]]
}

slack_note "on sign-off parasitics before the repair"

# Buffer the switching inputs again
# Setup repair takes out buffers that it finds useless, port buffers too,
# and left CORE_RST_N on its synchronizer's first stage (run
# stadel_ll_slack_8155ff5). The inputs are buffered before the repairs, so
# that they time the buffers, and again after them. The test inputs are
# held by case analysis in both modes and are left alone.
proc buffer_bare_inputs {when} {
  global block held_inputs port_buffer_cell
  set rebuffered {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$bterm getName] in $held_inputs} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
      lappend rebuffered [$bterm getName]
    }
  }
  note "$when, [llength $rebuffered] inputs buffered again: [join $rebuffered {, }]"
}

# Keep what every cell was
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# Repair hold, then setup with hold guarded
# The fillers go first, so that new cells find room. The setup repair takes
# SLVT only as its last resort (repair_setup_holding_slvt).
remove_fillers
global_route -start_incremental
buffer_bare_inputs "before the repairs"

repair_hold_sparing_outputs $eco_hold_margin -max_utilization $repair_max_utilization
slack_note "after the hold repair"
lassign [repair_setup_holding_slvt $slvt_limit_pct $eco_slvt_reserve_pct \
  -setup_margin $eco_setup_margin -max_utilization $repair_max_utilization] slvt_start slvt_first slvt_second
note [format "SLVT share %.2f%% before the setup repair, %.2f%% after its pass without SLVT, %.2f%% at its end" \
  $slvt_start $slvt_first $slvt_second]
slack_note "after the setup repair"

# Repair hold in the shift mode
# The scan paths are timed in shift mode alone, and the functional repair
# left one of them 2.6 ps short of hold at FF (run stadel_ll_slack_8155ff5).
# Their wires are short and hardly change, so a smaller margin serves: at
# 5 ps the repair added 5,284 hold buffers to paths that already met hold.
# Nothing is timed after this step.
if {[info exists ::env(SHIFT_SDC)]} {
  set_mode shift
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  time_outputs_as_signoff
  slack_note "shift mode before its hold repair"
  repair_hold_sparing_outputs $eco_shift_hold_margin -max_utilization $repair_max_utilization
  slack_note "shift mode after its hold repair"
}
buffer_bare_inputs "after the repairs"

# Legalize only the new and resized cells
# Every other cell is locked while the placer runs, and gets its own status
# back after it.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
    lappend locked $inst
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus [lindex [dict get $before [$inst getName]] 2]
}
set moved 0
foreach inst $changed {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
  }
}
note "[llength $changed] new or resized cells, $moved of the resized ones moved"

# Take the wires off every net of a changed cell
set rewired [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set rewired [$net getName] $net
    }
  }
}
dict for {name net} $rewired {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
note "[dict size $rewired] nets routed again"

# Route the changed nets
global_route -end_incremental
detailed_route -output_drc $build/reports/${report_tag}_drc.rpt \
  -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_end_iter $route_iterations

# Check the antenna rules on the new wires
set antenna_violations [check_antennas -report_file $build/reports/${report_tag}_antenna.rpt]
note "antenna: $antenna_violations violations"

# Fill the rows again
filler_placement $fill_cells
global_connect
check_placement -verbose

# Count what the router left
if {![info exists ::env(ROUTE_CHECK_HOOK)] || ![file exists $::env(ROUTE_CHECK_HOOK)]} {
  error "eco: ROUTE_CHECK_HOOK does not name the router checks"
}
set route_check_report $build/reports/${report_tag}_check.rpt
source $::env(ROUTE_CHECK_HOOK)
if {![info exists route_violations] || ![info exists wiring_faults] || ![info exists wire_loops]} {
  error "eco: the router checks left no counts"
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
  error "eco: the route did not close, see $build/reports/$report_tag.rpt"
}
write_db $stage_output
write_def $stage_name.def
puts "eco: written"
