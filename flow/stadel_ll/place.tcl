# Stadel-LL top placement

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stadel_ll/config.tcl
source $::env(FLOW_DIR)/stadel_ll/query.tcl

set build $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

read_db $build/3_scan.odb
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_wire_values
set_routing_layers -signal $signal_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Buffer the ports
# The PCS buffers land in the band under the partitions, the crossbar ones
# under the north edge.
buffer_ports
set buffered_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match scan_* [$bterm getName]]} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {[[$iterm getInst] getMaster] getName}]
  if {[llength $loads] > 0 && [llength [lsearch -all -not -regexp $loads {^BUF}]] == 0} {
    lappend buffered_ports [$bterm getName]
  }
}

# Place the top's own cells around the fixed macros
global_placement -timing_driven -density $place_density

# Move each clock's root mux beside its clock pin
# Under ideal clocks the placer pulls a root mux to the middle of its
# thousands of sinks, far from the pin where the tree must start. SCAN_CLK
# reaches every mux, so each mux stays beside its functional clock's pin.
set moved {}
foreach clock [all_clocks] {
  if {[get_name $clock] eq "SCAN_CLK"} {
    continue
  }
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set core [$block getCoreArea]
    set pin_x [expr {min(max($pin_x, [$core xMin]), [$core xMax] - $dbu)}]
    set pin_y [expr {min(max($pin_y, [$core yMin]), [$core yMax] - $dbu)}]
    set roots {}
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && $inst ni $roots && $inst ni $moved} {
        lappend roots $inst
      }
    }
    foreach inst $roots {
      $inst setLocation $pin_x $pin_y
      lappend moved $inst
      puts "place: [$inst getName] moved beside [get_full_name $source]"
    }
  }
}
estimate_parasitics -placement

# Repair slew, capacitance and fanout, then setup
# The reset distribution and the ring's return to the west edge cross the
# die, so their long nets need sized repeaters rather than slew buffers.
repair_design -slew_margin 10
repair_timing -setup -skip_pin_swap

# Buffer again the ports that setup repair left on logic
# Setup repair takes out buffers that it finds useless, port buffers too,
# and left four crossbar inputs meeting logic directly in run
# stadel_ll_trunk_first. Kept from repair, the port buffers could not be
# sized, and hold repair then loaded pcs4_tx_ready with delay cells.
set rebuffered {}
foreach name $buffered_ports {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -buffer_name port_buffer
    lappend rebuffered [$bterm getName]
  }
}
puts "place: [llength $rebuffered] ports buffered again: [join $rebuffered {, }]"
detailed_placement
check_placement -verbose
write_db $build/4_place.odb
write_def $build/4_place.def
puts "place: written"

# Sum the areas over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
foreach kind {cells taps banks partitions} {
  set area($kind) 0.0
}
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getName] eq $bank_master} {
    set kind banks
  } elseif {[$master getName] eq $partition_master} {
    set kind partitions
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind taps
  } else {
    set kind cells
    incr placed_cells
  }
  set area($kind) [expr {$area($kind) + $size}]
}
set total [expr {$area(cells) + $area(taps) + $area(banks) + $area(partitions)}]
set lines [list [format "core_area_um2 %.1f" $core_area]]
foreach kind {cells taps banks partitions} {
  lappend lines [format "%s_area_um2 %.1f" $kind $area($kind)]
}
lappend lines "placed_cells $placed_cells"
lappend lines [format "utilization_pct %.2f" [expr {100.0 * $total / $core_area}]]
set summary [open $reports/utilization.txt w]
puts $summary [join $lines "\n"]
close $summary
puts "place: [join $lines {, }]"

# Count the crossbar registers in the north band
# A crossbar register meets a crossbar port directly or through its port
# buffer.
proc registers_on {net through_buffers} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found $inst
    } elseif {$through_buffers} {
      foreach pin [$inst getITerms] {
        set other [$pin getNet]
        if {[$pin getSigType] eq "SIGNAL" && $other ne "NULL" && $other ne $net} {
          lappend found {*}[registers_on $other 0]
        }
      }
    }
  }
  return $found
}

set band_bottom [expr {[$core yMax] - round($north_band * $dbu)}]
set in_band 0
set crossbar_registers 0
foreach bterm [$block getBTerms] {
  if {![string match xbar* [$bterm getName]]} {
    continue
  }
  foreach register [registers_on [$bterm getNet] 1] {
    incr crossbar_registers
    if {[lindex [$register getOrigin] 1] >= $band_bottom} {
      incr in_band
    }
  }
}
puts "place: $in_band of $crossbar_registers crossbar registers lie in the north band"

# Report timing at the slow corner from the placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt
set lines {}
lappend lines "setup_wns_ps [sta::format_time [sta::worst_slack_cmd max] 3]"
lappend lines "setup_tns_ps [sta::format_time [sta::total_negative_slack_cmd max] 3]"
lappend lines "hold_wns_ps [sta::format_time [sta::worst_slack_cmd min] 3]"
lappend lines "hold_tns_ps [sta::format_time [sta::total_negative_slack_cmd min] 3]"
set summary [open $reports/timing.txt w]
puts $summary [join $lines "\n"]
close $summary
puts "place: [join $lines {, }]"
