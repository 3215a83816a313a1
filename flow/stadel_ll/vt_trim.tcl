# Narrow port windows: threshold swaps on sign-off parasitics
#
# The top's port paths into the partitions and into the early capture
# registers are padded for hold at FF, and the padding is 2.1 to 2.6 times
# as slow at SS, so their setup and hold windows are narrow and the repairs
# leave some ends a few picoseconds short of one while the other has room
# (run stadel_ll_slack_a12d3b1). A cell's twin in another threshold flavour
# shares its footprint and pins, and a faster flavour is about four times
# as much faster at SS as at FF, so a swap moves an end's timing within its
# window without moving a cell or a wire; the timing on the extracted
# parasitics stays exact but for the pins' capacitance.
#
# - Each end short of setup at SS by less than vt_trim_reach gets the cells
#   of its worst path swapped one flavour faster (RVT to LVT to SLVT), one
#   at a time, from its start, for as long as every hold end through the
#   cell keeps vt_trim_guard at FF, until it meets setup with vt_trim_keep.
# - Each end short of hold at FF gets the cells of its worst path swapped
#   one flavour slower, for as long as every setup end through the cell
#   keeps vt_trim_guard at SS.
#
# The guard is below the aim, so that an end whose window is narrower than
# twice the aim is left with room on both sides rather than all on one.
#
# The stage reports the slack before and after in both modes, and stops if
# the SLVT share passes its limit or a shift-mode hold end fails.

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

set stage_output $::env(STAGE_OUTPUT)
set stage_name [file rootname $stage_output]
set report_tag [file tail $stage_name]
set spef $::env(ECO_SPEF)
if {![file readable $spef]} {
  error "vt trim: cannot read $spef"
}
read_db $::env(STAGE_INPUT)
foreach corner $::env(FLOW_CORNER) {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
time_outputs_as_signoff

set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $build/reports
set summary [open $build/reports/$report_tag.rpt w]

proc note {text} {
  global summary
  puts $summary $text
  flush $summary
  puts "vt trim: $text"
}

proc slack_note {when} {
  note [format "%s: setup worst %.1f ps, total %.1f ps, %d endpoints; hold worst %.1f ps, total %.1f ps, %d endpoints" $when \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::total_negative_slack_cmd max] * 1e12}] \
    [sta::endpoint_violation_count max] \
    [expr {[sta::worst_slack_cmd min] * 1e12}] [expr {[sta::total_negative_slack_cmd min] * 1e12}] \
    [sta::endpoint_violation_count min]]
}

# The flavours from slowest to fastest
set flavours {R L SL}

proc twin {master step} {
  global flavours db
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [$master getName] -> stem flavour]} {
    return NULL
  }
  set at [expr {[lsearch -exact $flavours $flavour] + $step}]
  if {$at < 0 || $at >= [llength $flavours]} {
    return NULL
  }
  return [$db findMaster $stem[lindex $flavours $at]]
}

# The worst slack through a cell's output on the path, in ps
proc pin_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

proc end_slack {pin side} {
  set slack [get_property $pin slack_$side]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

# Standard cells on a path's data part, each with its output pin there
proc path_cells {path_end} {
  set cells {}
  set seen [dict create]
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      continue
    }
    dict set seen [$inst getName] 1
    lappend cells [list $inst $pin]
  }
  return $cells
}

# Swap the cells of each end's worst path one flavour at a time
# side: max for setup (swaps faster), min for hold (swaps slower)
proc trim_ends {side} {
  global vt_trim_keep vt_trim_reach vt_trim_guard
  if {$side eq "max"} {
    set step 1
    set other min
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$vt_trim_keep - 1e-3}] -slack_min [expr {-$vt_trim_reach}]]
  } else {
    set step -1
    set other max
    set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max [expr {$vt_trim_keep - 1e-3}] -slack_min [expr {-$vt_trim_reach}]]
  }
  set swaps 0
  set met 0
  set left {}
  foreach path_end $ends {
    set end_pin [get_property $path_end endpoint]
    set end_name [get_full_name $end_pin]
    foreach cell [path_cells $path_end] {
      lassign $cell inst pin
      if {[end_slack $end_pin $side] >= $vt_trim_keep} {
        break
      }
      while {[end_slack $end_pin $side] < $vt_trim_keep} {
        set master [$inst getMaster]
        set next [twin $master $step]
        if {$next eq "NULL"} {
          break
        }
        $inst swapMaster $next
        if {[pin_slack $pin $other] < $vt_trim_guard} {
          $inst swapMaster $master
          break
        }
        incr swaps
      }
    }
    set slack [end_slack $end_pin $side]
    if {$slack >= $vt_trim_keep} {
      incr met
    } else {
      lappend left [format "%s %.1f ps" $end_name $slack]
    }
  }
  note [format "%s: %d ends within %.1f ps of the %.1f ps kept, %d swaps, %d ends now keep it" \
    [expr {$side eq "max" ? "setup at SS" : "hold at FF"}] [llength $ends] $vt_trim_reach $vt_trim_keep \
    $swaps $met]
  foreach text $left {
    note "  short still: $text"
  }
}

slack_note "functional mode before the swaps"
set slvt_start [slvt_share]
trim_ends max
trim_ends min
slack_note "functional mode after the swaps"
set slvt_end [slvt_share]
note [format "SLVT share %.2f%% before, %.2f%% after" $slvt_start $slvt_end]
if {$slvt_end > $slvt_limit_pct} {
  close $summary
  error [format "vt trim: SLVT reached %.2f%% of cells against %.1f%%" $slvt_end $slvt_limit_pct]
}

# Judge the shift mode, whose hold the swaps must not break
set failed 0
if {[info exists ::env(SHIFT_SDC)]} {
  set_mode shift
  set ::clock_tree_built 1
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  time_outputs_as_signoff
  slack_note "shift mode after the swaps"
  if {[sta::worst_slack_cmd min] < 0} {
    set failed 1
  }
}
close $summary
if {$failed} {
  error "vt trim: the swaps broke hold in shift mode, see $build/reports/$report_tag.rpt"
}
write_db $stage_output
write_def $stage_name.def
puts "vt trim: written"
