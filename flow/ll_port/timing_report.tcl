# Port partition clock and timing report

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ll_port/config.tcl

set stage $::env(REPORT_STAGE)
set corner $::env(FLOW_CORNER)
if {[llength $corner] != 1} {
  error "report: load exactly one corner, not '$corner'"
}

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer

# Time on extracted wires where the stage has them
if {[info exists ::env(REPORT_SPEF)]} {
  read_spef $::env(REPORT_SPEF)
  set parasitics "extracted ([file tail $::env(REPORT_SPEF)])"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/reports
set report_file $build/reports/${stage}_$corner.rpt
set report [open $report_file w]
set failed {}

proc note {text} {
  global report
  puts $report $text
  puts "report: $text"
}

proc verdict {check passed detail} {
  global failed
  note "check $check [expr {$passed ? "PASS" : "FAIL"}], $detail"
  if {!$passed} {
    lappend failed $check
  }
}

proc area_of {master} {
  global dbu
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

note "stage $stage, corner $corner, wires $parasitics"

# Count cells, area and Vt mix
set cells 0
set cell_area 0.0
set vt_count [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt_pct [expr {100.0 * [dict get $vt_count SL] / $cells}]
note [format "cells %d, cell area %.1f um2, utilization %.1f%%" \
  $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
note [format "vt RVT %d, LVT %d, SLVT %d (%.1f%% of cells)" \
  [dict get $vt_count R] [dict get $vt_count L] [dict get $vt_count SL] $slvt_pct]
verdict slvt [expr {$slvt_pct <= $slvt_limit_pct}] \
  [format "%.1f%% SLVT against %.1f%%" $slvt_pct $slvt_limit_pct]

# Sum the hold buffers that the tree stage listed
set hold_cells 0
set hold_area 0.0
set hold_list [open $build/reports/hold_buffers.txt r]
while {[gets $hold_list line] >= 0} {
  set inst [$block findInst [lindex $line 0]]
  if {$inst eq "NULL"} {
    continue
  }
  incr hold_cells
  set hold_area [expr {$hold_area + [area_of [$inst getMaster]]}]
}
close $hold_list
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
note [format "hold buffers %d, %.1f um2, %.2f%% of cell area" $hold_cells $hold_area $hold_pct]
verdict hold_buffers [expr {$hold_pct <= $hold_buffer_limit_pct}] \
  [format "%.2f%% against %.1f%%" $hold_pct $hold_buffer_limit_pct]

# Measure insertion and skew at the flops of each clock
# Insertion is the late arrival at each flop's clock pin, with the late
# derate, counted from the input of the tree's root cell. The driving cell
# that the constraints put on the clock pin stands for the top's last clock
# buffer, which is in the top's share of the cap, and the timer adds its delay
# on the wire to the root, so the arrival there is shown apart. That leaves
# out the wire from the pin to the root as well, so the root's distance from
# the pin is listed, and the largest arrival with the driving cell is given
# in the check.
# Clock gates are left out of the sinks, so skew is counted among flops only.
note "clock insertion at the flops from the root cell's input, late with derate: sinks, min, max, mean ps;"
note "skew late max-min ps; skew with OCV (late max - early min) ps; late arrival at the root input ps; root to pin um"
foreach clock [all_clocks] {
  set name [get_name $clock]
  set source [get_ports [get_property $clock sources]]
  set roots [get_pins -of_objects [get_nets -of_objects $source] -filter "direction == input"]
  if {[llength $roots] == 0} {
    error "report: the clock pin $name drives no cell"
  }
  set source_late 0.0
  set source_early 1e9
  set root_distance 0.0
  set bterm [$block findBTerm [get_full_name $source]]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  foreach root $roots {
    set source_late [expr {max($source_late, [get_property $root arrival_max_rise])}]
    set source_early [expr {min($source_early, [get_property $root arrival_min_rise])}]
    set root_box [[$block findInst [get_full_name [get_cells -of_objects $root]]] getBBox]
    set distance [expr {(abs([$root_box xCenter] - [$pin_box xCenter]) + \
      abs([$root_box yCenter] - [$pin_box yCenter])) / double($dbu)}]
    set root_distance [expr {max($root_distance, $distance)}]
  }
  set late {}
  set early {}
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend late [expr {[get_property $pin arrival_max_rise] - $source_late}]
    lappend early [expr {[get_property $pin arrival_min_rise] - $source_early}]
  }
  if {[llength $late] == 0} {
    error "report: $name reaches no flop"
  }
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_min [tcl::mathfunc::min {*}$early]
  set skew [expr {$late_max - $late_min}]
  set skew_ocv [expr {$late_max - $early_min}]
  note [format "  %-9s %6d %7.1f %7.1f %7.1f %6.1f %6.1f %6.1f %6.1f" \
    $name [llength $late] $late_min $late_max $late_mean $skew $skew_ocv $source_late $root_distance]
  if {$corner eq "SS" && [dict exists $clock_insertion_limit $name]} {
    set limit [dict get $clock_insertion_limit $name]
    verdict insertion_$name [expr {$late_max <= $limit}] \
      [format "largest %.1f ps against %.0f ps (%.1f ps with the driving cell)" \
        $late_max $limit [expr {$late_max + $source_late}]]
  }
  if {[dict exists $clock_skew_limit $name]} {
    set limit [dict get $clock_skew_limit $name]
    verdict skew_$name [expr {$skew <= $limit}] [format "%.1f ps against %.0f ps" $skew $limit]
  }
}

# Follow each clock gate's branch down to its flops
proc branch_of {net} {
  set flops 0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [branch_of [$output getNet]] below_flops below_buffers
          incr flops $below_flops
          incr buffers $below_buffers
        }
      }
    } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr flops
    }
  }
  return [list $flops $buffers]
}

note "clock gates: gate, flops behind it, tree buffers behind it, late arrival at the gate ps"
set bare_gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [branch_of [[$inst findITerm GCLK] getNet]] flops buffers
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  note [format "  %-40s %5d %4d %7.1f" [$inst getName] $flops $buffers $arrival]
  if {$flops > 0 && $buffers == 0 && $flops > $gate_direct_limit} {
    lappend bare_gates [$inst getName]
  }
}
verdict gate_branches [expr {[llength $bare_gates] == 0}] \
  "[llength $bare_gates] gates drive more than $gate_direct_limit flops without a tree"

# Report the timer's skew between related registers
utl::teeStringBegin
report_clock_skew -digits 1
set text [utl::teeStringEnd]
foreach line [split $text "\n"] {
  if {[string trim $line] ne ""} {
    puts $report "  $line"
  }
}

# Report setup and hold
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst_end [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $worst_end] == 0} {
    error "report: no setup path is timed on $name"
  }
  note [format "setup %s worst %.1f ps" $name [expr {[[lindex $worst_end 0] slack] * 1e12}]]
}
note [format "setup worst %.1f ps, total %.1f ps" \
  [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
note [format "hold worst %.1f ps, total %.1f ps" \
  [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}]]

close $report
puts "report: written to $report_file"
if {[llength $failed] > 0} {
  error "report: failed: [join $failed {, }]"
}
