# Rotated bank probe checks

source $::env(FLOW_DIR)/common.tcl

set build $::env(BUILD_DIR)
read_db $build/4_route.odb
read_sdc $::env(FLOW_DIR)/probe/sram_bank.sdc
set_wire_values

set block [ord::get_db_block]

# Check that every supply shape, bank pins included, reaches the grid
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/grid_[string tolower $net].rpt} message]} {
    puts "probe: grid check failed on $net: $message"
    incr grid_faults
  }
}

# Count signal nets that have no wire at all
set unrouted_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    puts "probe: [$net getName] has no wire"
    incr unrouted_nets
  }
}

# Run the router's own checks
# The checks set route_violations and wiring_faults.
if {![info exists ::env(ROUTE_CHECK_HOOK)] || ![file exists $::env(ROUTE_CHECK_HOOK)]} {
  error "ROUTE_CHECK_HOOK does not name the router checks"
}
set route_check_report $build/route_check.rpt
source $::env(ROUTE_CHECK_HOOK)
if {![info exists route_violations] || ![info exists wiring_faults]} {
  error "the router checks left no counts"
}

# Write the summary
set summary [open $build/check.txt w]
foreach {name value} [list \
  route_violations $route_violations \
  wiring_faults $wiring_faults \
  unrouted_nets $unrouted_nets \
  grid_faults $grid_faults] {
  puts $summary "$name $value"
  puts "probe: $name $value"
}
close $summary

if {$route_violations + $wiring_faults + $unrouted_nets + $grid_faults > 0} {
  error "probe checks failed, see $build/check.txt and $route_check_report"
}
puts "probe: all checks passed"
