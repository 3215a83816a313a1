# Port partition placement report

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ll_port/config.tcl

read_db $build/3_place.odb
read_sdc $func_sdc
set_wire_values
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report [open $build/reports/place.rpt w]

proc note {text} {
  global report
  puts $report $text
  puts "report: $text"
}

# Count cells, area and Vt mix
set cells 0
set cell_area 0.0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set die [$block getDieArea]
note [format "outline %.3f x %.3f um, core %.1f um2" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $core_area]
note [format "cells %d, cell area %.1f um2, utilization %.1f%%" \
  $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
note [format "vt RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" \
  [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] \
  [expr {100.0 * [dict get $vt_count SL] / $cells}]]

# Name a path end by its register or port
# Flat register names begin with the instance path of the unit
# (u_rx_crc.icrc_state[3]$...), so the bit and the cell tag are cut off.
proc signal_of {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    regsub {\[\d+\]$} $name {} name
    return $name
  }
  set cell [get_full_name [get_cells -of_objects $pin]]
  regsub {\$.*$} $cell {} cell
  regsub -all {\[\d+\]} $cell {} cell
  return $cell
}

# Count the cells between the start and the end of a path
proc logic_depth {path_end} {
  set start [$path_end startpoint]
  set start_cell ""
  if {![get_property $start is_port]} {
    set start_cell [get_full_name [get_cells -of_objects $start]]
  }
  set depth 0
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[get_property $pin is_port]} {
      break
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {$cell eq $start_cell} {
      break
    }
    if {[get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}

# Report setup and hold by clock
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names [get_name $clock]
}
foreach clock $clock_names {
  set total 0.0
  foreach path_end [find_timing_paths -path_delay max -path_group $clock \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
    set slack [expr {[$path_end slack] * 1e12}]
    set total [expr {$total + $slack}]
  }
  set worst_end [find_timing_paths -path_delay max -path_group $clock -group_path_count 1]
  if {[llength $worst_end] == 0} {
    error "report: no setup path is timed on $clock"
  }
  set worst [expr {[[lindex $worst_end 0] slack] * 1e12}]
  note [format "setup %s worst %.1f ps, tns %.1f ps" $clock $worst $total]
}
note [format "setup all worst %.1f ps, tns %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
note [format "hold all worst %.1f ps (ideal clocks)" [expr {[sta::worst_slack_cmd min] * 1e12}]]

# List the worst CORE_CLK paths
note "worst CORE_CLK paths: slack ps, depth, start, end"
foreach path_end [find_timing_paths -path_delay max -path_group CORE_CLK \
    -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  note [format "  %7.1f %3d %s -> %s" [expr {[$path_end slack] * 1e12}] [logic_depth $path_end] \
    [get_full_name [$path_end startpoint]] [get_full_name [$path_end endpoint]]]
}

# Group the failing CORE_CLK endpoints by start and end register
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -path_group CORE_CLK \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
  set start [$path_end startpoint]
  set end [$path_end endpoint]
  set key "[signal_of $start] -> [signal_of $end]"
  set slack [expr {[$path_end slack] * 1e12}]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst depth
    if {$slack < $worst} {
      set worst $slack
      set depth [logic_depth $path_end]
    }
    dict set groups $key [list [incr count] $worst $depth]
  } else {
    dict set groups $key [list 1 $slack [logic_depth $path_end]]
  }
}
set ranked {}
dict for {key figures} $groups {
  lappend ranked [list [lindex $figures 1] [lindex $figures 0] [lindex $figures 2] $key]
}
note "failing CORE_CLK endpoints by start and end signal: worst ps, endpoints, depth"
foreach entry [lsort -real -index 0 $ranked] {
  lassign $entry worst count depth key
  note [format "  %7.1f %5d %3d %s" $worst $count $depth $key]
}

# Estimate the routing demand
utl::teeStringBegin
global_route -verbose -allow_congestion
set text [utl::teeStringEnd]
set table 0
foreach line [split $text "\n"] {
  if {[string match "*Final congestion report*" $line]} {
    set table 1
  }
  if {$table && [regexp {^(M\d|Total)\s+\d+\s+\d+\s+\S+%\s+\d+ /\s+\d+ /\s+\d+} $line]} {
    note "global route: $line"
  }
}
report_wire_length -summary -global_route

# Estimate the static drop at a uniform activity
# Before the tree each clock gate drives its whole register bank alone, which
# would put the bank's clock power on one cell. A trial tree is therefore built
# in this session only, so that the clock power spreads as it will; nothing of
# it is written.
clock_tree_synthesis
detailed_placement
estimate_parasitics -placement
set_power_activity -input -activity 0.2
set_power_activity -global -activity 0.2
note "power estimate at activity 0.2, with a trial clock tree"
report_power
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -source_type STRAPS -voltage_file $build/reports/ir_[string tolower $net].csv
  set text [utl::teeStringEnd]
  if {![regexp {Total power\s*:\s*(\S+)} $text -> power] || ![regexp {Percentage drop\s*:\s*(\S+)} $text -> drop]} {
    error "report: no drop figure for $net"
  }
  note [format "static drop %s %s%% at %.1f mW, fed from the M6 straps" $net $drop [expr {$power * 1e3}]]
}

close $report
puts "report: written to $build/reports/place.rpt"
