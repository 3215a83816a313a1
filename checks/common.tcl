# Check results, limits and loading

source [file join [file dirname [info script]] measure.tcl]

set level $::env(CHECK_LEVEL)
set check_name check
set check_lines {}
set check_failed {}

proc say {text} {
  global check_name
  puts "$check_name: $text"
}

proc figure {name value} {
  global check_lines
  lappend check_lines "FIGURE $name $value"
  say "FIGURE $name $value"
}

proc note {text} {
  global check_lines
  lappend check_lines "NOTE $text"
  say $text
}

proc verdict {item passed detail} {
  global check_lines check_failed
  set line "CHECK $item [expr {$passed ? {PASS} : {FAIL}}], $detail"
  lappend check_lines $line
  say $line
  if {!$passed} {
    lappend check_failed $item
  }
}

# Run a check and write its result file
# The file is removed first and written only at the end, with PASS or FAIL
# as its last line, so a crash never leaves an earlier PASS behind. An error
# anywhere fails the check with the message.
proc run_check {name body} {
  global check_name check_lines check_failed
  set check_name $name
  set results $::env(CHECK_RESULTS)
  file mkdir $results
  set path [file join $results $name.txt]
  file delete -force $path
  say "level [set ::level], results to $path"

  set status [catch {uplevel #0 $body} message]
  if {$status == 1} {
    puts $::errorInfo
    set last "FAIL cannot run: $message"
  } elseif {[llength $check_failed] > 0} {
    set last "FAIL [join $check_failed {, }]"
  } else {
    set last PASS
  }
  set file [open $path.partial w]
  foreach line $check_lines {
    puts $file $line
  }
  puts $file $last
  close $file
  file rename -force $path.partial $path
  say $last
  if {$last ne "PASS"} {
    error "$name: $last"
  }
}

# Give the files that environment variables name, failing on every one that
# is missing or empty
proc require_files {variables} {
  set paths {}
  set missing {}
  foreach variable $variables {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      lappend missing "$variable names no file"
      continue
    }
    set path $::env($variable)
    if {![file readable $path] || [file size $path] == 0} {
      lappend missing "cannot read $path ($variable)"
    }
    lappend paths $path
  }
  if {[llength $missing] > 0} {
    error [join $missing {, }]
  }
  return $paths
}

proc require_file {variable} {
  return [lindex [require_files [list $variable]] 0]
}

# Read variables from a flow file in an interpreter of their own
# The file then cannot change anything in the check.
proc read_flow_file {path names} {
  if {![file readable $path]} {
    error "cannot read $path"
  }
  # Give the settings an empty value for any environment variable that the
  # flow sets and the check does not, such as the build folder
  set settings [interp create]
  $settings eval {
    proc fill_in {array element operation} {
      if {![info exists ::env($element)]} {
        set ::env($element) ""
      }
    }
    trace add variable ::env read fill_in
  }
  foreach variable {ROOT FLOW_DIR} {
    $settings eval [list set ::env($variable) $::env($variable)]
  }
  $settings eval [list source $path]
  set values [dict create]
  foreach name $names {
    if {[$settings eval [list info exists $name]]} {
      dict set values $name [$settings eval [list set $name]]
    }
  }
  interp delete $settings
  return $values
}

# Read the level's limits and apply any tightening
# The clock, hold-buffer and Vt limits are the level's flow settings, the
# utilization band and the channel width its floorplan targets. A file named
# by CHECK_TIGHTEN may tighten any of them, and is refused where it would
# loosen one, so that it can only serve to show a check failing.
proc level_limits {} {
  global level
  set flow_dir $::env(FLOW_DIR)/$level
  set limits [read_flow_file $flow_dir/config.tcl {
    clock_insertion_limit clock_skew_limit hold_buffer_limit_pct slvt_limit_pct port_count partition_master
  }]
  set limits [dict merge $limits [read_flow_file $flow_dir/targets.tcl {
    utilization_target utilization_below utilization_above channel_max_um placement_region_min_um
  }]]

  # Set the limits that are the same at every level
  dict set limits offset_tolerance_ps 15.0
  dict set limits setup_slack_min_ps 0.0
  dict set limits hold_slack_min_ps 0.0

  if {![info exists ::env(CHECK_TIGHTEN)] || $::env(CHECK_TIGHTEN) eq ""} {
    return $limits
  }
  set file [open [require_file CHECK_TIGHTEN] r]
  set tighter [read $file]
  close $file
  dict for {key value} $tighter {
    if {![dict exists $limits $key] || $key in {utilization_target port_count partition_master}} {
      error "CHECK_TIGHTEN sets $key, which is no limit of $level"
    }
    set old [dict get $limits $key]
    if {$key in {clock_insertion_limit clock_skew_limit}} {
      dict for {clock ps} $value {
        if {![dict exists $old $clock] || $ps > [dict get $old $clock]} {
          error "CHECK_TIGHTEN would loosen $key for $clock"
        }
      }
      set value [dict merge $old $value]
    } elseif {$key in {setup_slack_min_ps hold_slack_min_ps}} {
      if {$value < $old} {
        error "CHECK_TIGHTEN would loosen $key"
      }
    } elseif {$value > $old} {
      error "CHECK_TIGHTEN would loosen $key"
    }
    note "limit $key tightened from $old to $value"
    dict set limits $key $value
  }
  return $limits
}

proc limit {limits name} {
  global level
  if {![dict exists $limits $name]} {
    error "the settings of $level give no $name"
  }
  return [dict get $limits $name]
}

# Give the limit of the first pattern in a list that matches a name
proc limit_for {table name} {
  foreach {pattern value} $table {
    if {[string match $pattern $name]} {
      return $value
    }
  }
  return ""
}

# Read the level's layout database or DEF
proc load_layout {} {
  set path [require_file CHECK_DB]
  source $::env(FLOW_DIR)/common.tcl
  if {[file extension $path] eq ".def"} {
    read_def $path
  } else {
    read_db $path
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "$path holds no design"
  }
  return $block
}

# Run a command and fail on any warning or error that it prints
# A tap cell has no timing view, which the link reports and which is allowed.
proc quietly {description command} {
  utl::teeStringBegin
  set status [catch {uplevel 1 $command} message]
  set text [utl::teeStringEnd]
  set problems {}
  foreach line [split $text "\n"] {
    if {[regexp {^\[(WARNING|ERROR)} $line] && ![regexp {ORD-2011\] LEF master TAPCELL_} $line]} {
      lappend problems $line
    }
  }
  if {$status} {
    lappend problems $message
  }
  if {[llength $problems] > 0} {
    foreach line [lrange $problems 0 9] {
      puts "  $line"
    }
    error "$description: [llength $problems] warnings or errors, first: [lindex $problems 0]"
  }
}

# Load the level for timing, flat across its partitions
# The level's netlist is linked with its hierarchy, every copy of the
# partition takes the partition's own netlist and parasitics, and the
# constraints of the mode are read as sign-off reads them, on a built tree.
# Any warning while the netlists link fails the check, since a port of another
# width or a missing module would leave the flat timing incomplete.
proc load_timing {limits mode} {
  global level
  if {[llength $::env(FLOW_CORNER)] != 1} {
    error "load exactly one corner, not '$::env(FLOW_CORNER)'"
  }
  set copies_expected 0
  set partition ""
  if {[dict exists $limits port_count]} {
    set copies_expected [dict get $limits port_count]
    set partition [dict get $limits partition_master]
    lassign [require_files {CHECK_NETLIST CHECK_SPEF CHECK_PARTITION_NETLIST CHECK_PARTITION_SPEF}] \
      netlist spef partition_netlist partition_spef
    set netlists [list $netlist $partition_netlist]
  } else {
    lassign [require_files {CHECK_NETLIST CHECK_SPEF}] netlist spef
    set netlists [list $netlist]
  }
  set sdc $::env(ROOT)/constraints/$level.$mode.sdc
  if {![file readable $sdc]} {
    error "cannot read $sdc"
  }
  say "corner $::env(FLOW_CORNER), mode $mode, netlists [join $netlists {, }]"

  # Time the partitions by their netlists, never by a timing view
  unset -nocomplain ::env(FLOW_BLOCK_LIBS) ::env(FLOW_BLOCK_LEFS)
  source $::env(FLOW_DIR)/common.tcl
  quietly "reading the netlists" {
    foreach netlist $netlists {
      read_verilog $netlist
    }
    link_design -hier $level
  }

  # Read the parasitics of the level and of each copy of the partition
  # They come before the constraints, which take the registers' mean clock
  # arrival for the port budgets when they are read, as sign-off reads them.
  read_spef $spef
  set copies {}
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      if {$partition eq "" || ![string match $partition* [get_property $cell ref_name]]} {
        error "[get_full_name $cell] is a [get_property $cell ref_name], not a copy of the partition"
      }
      lappend copies [get_full_name $cell]
    }
  }
  if {[llength $copies] != $copies_expected} {
    error "$level holds [llength $copies] copies of the partition, not $copies_expected"
  }
  foreach copy $copies {
    read_spef -path $copy $partition_spef
  }
  figure partition_copies [llength $copies]
  set ::partition_copies $copies

  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]

  # Time the top's outputs as sign-off times them
  # With one corner loaded, each output delay with a reference pin is set
  # against the ideal clock less the reference's late arrival for setup and
  # its early arrival for hold, which are sign-off's required times
  # (outputs_at_reference_arrival in the flow's common settings). The
  # layout tool's own reading of a reference pin read the top's outputs up
  # to 143 ps tighter.
  if {$copies_expected > 0} {
    figure outputs_at_reference_arrival [outputs_at_reference_arrival]
  }

  # Count the drivers whose loads got no parasitics
  # Synthesis leaves some adder carry outputs unconnected, and a driver
  # without a load needs no parasitics, so only loaded nets count.
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> listed] \
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "the parasitic annotation report has no driver counts"
  }
  set bare {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "the parasitic annotation report names $name, which is no pin or port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      lappend bare $name
    }
  }
  figure unannotated_loaded_drivers [llength $bare]
  figure partially_annotated_drivers $partial
  if {[llength $bare] > 0 || $partial > 0} {
    foreach name [lrange $bare 0 9] {
      note "no parasitics on the net of $name"
    }
    error "[llength $bare] loaded drivers have no parasitics and $partial have some, so the parasitics do not cover the netlist"
  }
  say "parasitics cover every loaded net, [expr {$listed - [llength $bare]}] unloaded drivers left out"
}
