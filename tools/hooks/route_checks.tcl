# Router checks on a routed layout

# Count the design rule violations left by the router
detailed_route -check_only -output_drc $route_check_report
set route_violations 0
set report [open $route_check_report r]
while {[gets $report line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr route_violations
  }
}
close $report

# Look for opens, dead ends and loops in the wiring
# A loop is a redundant piece of wire on a connected net, so it is counted
# apart from the faults and listed with its net and place.
utl::teeStringBegin
set wiring_count [check_wiring]
set wiring_text [utl::teeStringEnd]
set wire_loops {}
foreach line [split $wiring_text "\n"] {
  if {[regexp {^Loop (\S+) (\S+) \(([^)]*)\)} $line -> net_name layer place]} {
    lappend wire_loops [list $net_name $layer $place]
  }
}
set wiring_faults [expr {$wiring_count - [llength $wire_loops]}]
