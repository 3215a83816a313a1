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

# Look for opens and dead ends in the wiring
set wiring_faults [check_wiring]
