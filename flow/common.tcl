# Technology and libraries

set platform_dir $::env(PLATFORM_DIR)
set lef_dir $platform_dir/lef
set lib_dir $platform_dir/lib/NLDM

if {![info exists ::env(FLOW_VT)]} {
  set ::env(FLOW_VT) "RVT LVT SLVT"
}
if {![info exists ::env(FLOW_CORNER)]} {
  set ::env(FLOW_CORNER) SS
}
if {![info exists ::env(FLOW_MACROS)]} {
  set ::env(FLOW_MACROS) fakeram7_256x256
}
set vt_lef_tag {RVT R LVT L SLVT SL}

# Read the technology and cell views
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(FLOW_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[dict get $vt_lef_tag $vt]_1x_220121a.lef
}
foreach macro $::env(FLOW_MACROS) {
  read_lef $lef_dir/$macro.lef
}

# Read the abstracts of hardened blocks
if {[info exists ::env(FLOW_BLOCK_LEFS)]} {
  foreach lef $::env(FLOW_BLOCK_LEFS) {
    read_lef $lef
  }
}

# Name the corners when a session loads more than one
# Each corner is then named by its library tag (SS, TT, FF), and every
# Liberty file is read into its own corner.
set corner_option {}
if {[llength $::env(FLOW_CORNER)] > 1} {
  define_corners {*}$::env(FLOW_CORNER)
}

# Read the timing views of the corner
foreach corner $::env(FLOW_CORNER) {
  if {[llength $::env(FLOW_CORNER)] > 1} {
    set corner_option [list -corner $corner]
  }
  foreach vt $::env(FLOW_VT) {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      set pattern [format "asap7sc7p5t_%s_%s_%s_nldm_*.lib*" $group $vt $corner]
      set found [lsort [glob -nocomplain -directory $lib_dir $pattern]]
      if {[llength $found] == 0} {
        error "no Liberty file matches $lib_dir/$pattern"
      }
      read_liberty {*}$corner_option [lindex $found 0]
    }
  }

  # The SRAM model is typical only, so its timing is an estimate at any corner.
  foreach macro $::env(FLOW_MACROS) {
    read_liberty {*}$corner_option $lib_dir/$macro.lib
  }
}

# Read the timing views of hardened blocks, one for each corner
# A view's path holds the word CORNER where its corner's name goes.
set view_names {SS slow TT typical FF fast}
if {[info exists ::env(FLOW_BLOCK_LIBS)]} {
  foreach corner $::env(FLOW_CORNER) {
    if {[llength $::env(FLOW_CORNER)] > 1} {
      set corner_option [list -corner $corner]
    }
    foreach pattern $::env(FLOW_BLOCK_LIBS) {
      read_liberty {*}$corner_option [string map [list CORNER [dict get $view_names $corner]] $pattern]
    }
  }
}

# Cells that placement and repair must not use
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFLQN*_ASAP7* DFFASRHQN*_ASAP7*}

# The wire values need a linked design, so each stage sets them after loading.
proc set_wire_values {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Give the cut layers the kit's via resistances before an extraction
# The technology LEF gives the cut layers no resistance, so an extraction
# from the database alone counts every via as a short, while the wire
# estimates and the sign-off extraction both count the kit's values (the
# platform's RC settings, in kilohms). The top's crossbar inputs read 17 to
# 30 ps better in setup on the flow's extraction than in sign-off (run
# stadel_ll_rest_a6f617c). The values are read from the platform's settings
# and written to the database's cut layers in ohms; a cut layer that the
# settings leave out gets none.
proc set_cut_resistances {} {
  set tech [ord::get_db_tech]
  set settings $::env(PLATFORM_DIR)/setRC.tcl
  set stream [open $settings]
  set lines [split [read $stream] "\n"]
  close $stream
  set count 0
  foreach line $lines {
    if {![regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> name kilohms]} {
      continue
    }
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
      error "cut resistances: $name in $settings is no cut layer"
    }
    $layer setResistance [expr {$kilohms * 1000.0}]
    incr count
  }
  if {$count == 0} {
    error "cut resistances: no via resistance in $settings"
  }
  puts "cut resistances: $count cut layers from $settings"
}

proc make_asap7_tracks {} {
  # Lay the upper tracks a quarter pitch in
  foreach {layer x_pitch y_pitch} {
    M1 0.036 0.036
    M3 0.036 0.036
    M4 0.036 0.048
    M5 0.048 0.048
    M6 0.048 0.064
    M7 0.064 0.064
  } {
    make_tracks $layer -x_offset [expr {$x_pitch / 4.0}] -x_pitch $x_pitch \
      -y_offset [expr {$y_pitch / 4.0}] -y_pitch $y_pitch
  }

  # Lay M2 on the seven tracks of each cell row
  # The row is 0.270 um tall and its pins sit at 0.036 um steps between the
  # rails, so one pitch cannot describe M2.
  foreach row_offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $row_offset -y_pitch 0.270
  }
}

# Buffers and inverters that fan a port out
# The test pins are constant in both modes, so later repairs see no slew on
# their trees and size them down. Their cells are listed to be held.
proc port_tree_cells {port} {
  set cells {}
  set nets [get_nets -of_objects [get_ports $port]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set cell [get_cells -of_objects $load]
      if {[regexp {^(BUF|INV)} [get_property $cell ref_name]]} {
        lappend cells $cell
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction==output"]]
      }
    }
  }
  return $cells
}

# Hold a test pin's tree and give each of its cells at least a x4 drive
# The placement estimate read 124 ps on the scan enable's tree where the
# routed tree reached 335 ps, so its weakest cells are sized up by rule.
proc hold_port_tree {port} {
  set block [ord::get_db_block]
  set resized 0
  set cells [port_tree_cells $port]
  foreach cell $cells {
    set inst [$block findInst [get_full_name $cell]]
    set master [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF)x(p?)([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $master -> kind fraction drive flavour]
        && ($fraction ne "" || $drive < 4)} {
      $inst swapMaster [[ord::get_db] findMaster ${kind}x4_$flavour]
      incr resized
    }
  }
  set_dont_touch $cells
  puts "$port: [llength $cells] tree cells held, $resized sized up to x4"
}

# Time the outputs as sign-off times them
# The port budgets count from a reference register near the mean clock
# arrival (-reference_pin). For an output, sign-off's timer takes that
# register's late arrival as the capture edge for setup and its early
# arrival for hold, and gives no reconvergence credit. The layout tool's
# timer takes the early arrival for setup and the late one for hold, less
# the reconvergence credit that the reference shares with the launching
# register's tree. On the top's layout of run stadel_ll_defects it read
# the crossbar outputs up to 143 ps short of setup at SS where sign-off
# passed them, and padded them for hold at FF where sign-off found 98.7 ps
# or more to spare; its repair then swapped about 15,800 of that padding to
# SLVT. Each output delay with a reference pin is therefore set again
# against the ideal clock, less the reference's late arrival at the setup
# corner for -max and its early arrival at the hold corner for -min, which
# gives sign-off's required times at those corners. The other corner of a
# session gets the same numbers, which is optimistic there: setup at FF and
# output hold at SS are judged by sign-off alone. Inputs are left as they
# are, since both timers agree on them.
#
# The reference register and its arrivals are taken when this runs, so it
# runs once the clock wires have parasitics (estimated or extracted), and
# again after they change. The referenced delays that the constraints set
# are kept, so that a later call times them again.
proc outputs_at_reference_arrival {} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set setup_scene [expr {"SS" in $scenes ? "SS" : [lindex $scenes 0]}]
  set hold_scene [expr {"FF" in $scenes ? "FF" : [lindex $scenes end]}]
  set file [file join /tmp outputs_[pid]_[clock clicks].sdc]
  write_sdc -no_timestamp -digits 6 $file
  set stream [open $file]
  set lines [split [read $stream] "\n"]
  close $stream
  file delete $file
  set referenced {}
  foreach line $lines {
    if {![string match "set_output_delay *" $line] || ![string match "*-reference_pin*" $line]} {
      continue
    }
    if {![regexp {^set_output_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) (?:-add_delay )?-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{([^\}]+)\}\]$} \
        $line -> value clock side pin port]} {
      error "outputs at reference arrival: cannot read '$line'"
    }
    lappend referenced [list $clock $side $value $pin $port]
  }
  if {[llength $referenced] > 0} {
    set ::output_reference_delays $referenced
  } elseif {![info exists ::output_reference_delays]} {
    error "outputs at reference arrival: the constraints set no output delay with a reference pin"
  }
  # Take the register nearest the mean arrival now, as sign-off takes it on
  # the final parasitics: read before the wires had parasitics, the
  # constraints picked a register that later arrived about 70 ps after the
  # mean at FF, and the repairs padded every output by that much.
  set references [dict create]
  foreach delay $::output_reference_delays {
    set clock [lindex $delay 0]
    if {![dict exists $references $clock]} {
      set words [at_mean_arrival $clock]
      set at [lsearch -exact $words -reference_pin]
      if {$at < 0} {
        error "outputs at reference arrival: $clock has no register to count from"
      }
      dict set references $clock [get_full_name [lindex $words [expr {$at + 1}]]]
    }
  }
  set arrivals [dict create]
  set count 0
  foreach delay $::output_reference_delays {
    lassign $delay clock side value -> port
    set pin [dict get $references $clock]
    if {![dict exists $arrivals $pin]} {
      foreach scene [list $setup_scene $hold_scene] {
        with_output_to_variable text [list report_arrival -scene $scene -digits 6 [get_pins $pin]]
        if {![regexp {\(\S+ \^\) r ([-0-9.eE+]+):([-0-9.eE+]+)} $text -> early late]} {
          error "outputs at reference arrival: no rising clock arrival at $pin in $scene"
        }
        dict set arrivals $pin $scene [list $early $late]
      }
    }
    if {$side eq "max"} {
      set latency [lindex [dict get $arrivals $pin $setup_scene] 1]
    } else {
      set latency [lindex [dict get $arrivals $pin $hold_scene] 0]
    }
    set_output_delay -clock $clock -$side [expr {$value - $latency}] [get_ports $port]
    incr count
  }
  dict for {pin seen} $arrivals {
    puts [format "outputs at reference arrival: %s late %.1f ps at %s, early %.1f ps at %s" $pin \
      [lindex [dict get $seen $setup_scene] 1] $setup_scene [lindex [dict get $seen $hold_scene] 0] $hold_scene]
  }
  puts "outputs at reference arrival: $count output delays set against the ideal clock"
  return $count
}

# Where the level's settings ask for it, time the outputs as sign-off does
# (outputs_at_reference_arrival); called after each reading of the
# constraints on a built tree.
proc time_outputs_as_signoff {} {
  if {[info exists ::output_reference_arrival] && $::output_reference_arrival} {
    outputs_at_reference_arrival
  }
}

# Whether the level times its outputs as sign-off does
proc outputs_timed_as_signoff {} {
  return [expr {[info exists ::output_reference_arrival] && $::output_reference_arrival}]
}

# Repair hold without padding the outputs for variation
# The repair also pads ends that meet hold by less than it allows for
# coupling and variation, and it counts the whole clock path of a register
# that drives an output timed against the ideal clock as uncommon. In a
# trial layout it padded outputs with 120 ps of hold to spare at FF by 8
# more buffers each (13,128 in one pass), which cost them 330 ps of setup at
# SS. Where the outputs are timed as sign-off does, they are therefore left
# out of the repair with the level's margin, and repaired after it with a
# margin just under zero, which pads no end that meets hold
# (output_hold_margin).
proc repair_hold_sparing_outputs {margin args} {
  if {![outputs_timed_as_signoff]} {
    repair_timing -hold -hold_margin $margin {*}$args
    return
  }
  set_false_path -hold -to [all_outputs]
  repair_timing -hold -hold_margin $margin {*}$args
  unset_path_exceptions -hold -to [all_outputs]
  repair_timing -hold -hold_margin $::output_hold_margin {*}$args
}

# SLVT share of the level's standard cells, in percent
# Taps and fillers carry no logic and do not count, as in the project's
# cell check.
proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "slvt share: the block holds no standard cell"
  }
  return [expr {100.0 * $slvt / $cells}]
}

# SLVT cells that the level's dont-use list leaves free
proc free_slvt_cells {} {
  set freed {}
  foreach cell [get_lib_cells */*_ASAP7_75t_SL] {
    set name [get_name $cell]
    set barred 0
    foreach pattern $::dont_use_cells {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    if {!$barred} {
      lappend freed $cell
    }
  }
  return $freed
}

# Hold the SLVT share in a repair step
# Before a repair, SLVT cells are barred if the share is within the reserve
# of the limit; after it, a share over the limit stops the stage. The
# barred cells are returned, to be freed again after the step.
proc slvt_guard_begin {limit_pct reserve_pct} {
  set share [slvt_share]
  if {$share < $limit_pct - $reserve_pct} {
    return {}
  }
  set barred [free_slvt_cells]
  set_dont_use $barred
  puts [format "slvt guard: %.2f%% of cells are SLVT, within %.1f points of the %.1f%% limit: SLVT cells barred" \
    $share $reserve_pct $limit_pct]
  return $barred
}

proc slvt_guard_end {limit_pct barred} {
  if {[llength $barred] > 0} {
    unset_dont_use $barred
  }
  set share [slvt_share]
  if {$share > $limit_pct} {
    error [format "slvt guard: SLVT reached %.2f%% of cells against %.1f%%" $share $limit_pct]
  }
  return $share
}

# Repair setup with SLVT as the last resort
# The repair trades cells for their SLVT twins wherever that gains. On the
# top's layout of run stadel_ll_defects its first round on sign-off
# parasitics swapped about 15,800 hold buffers to SLVT and took the top
# from under 13% to 29.69% of its cells against the 25% limit. Here the
# repair first runs with every SLVT cell barred and without threshold
# swaps. Only if setup still misses, and the share is more than the
# reserve below the limit, does a second pass run with SLVT allowed; the
# share is reported after each pass, and a share over the limit stops the
# stage.
proc repair_setup_holding_slvt {limit_pct reserve_pct args} {
  set freed [free_slvt_cells]
  set start [slvt_share]
  set_dont_use $freed
  repair_timing -setup -skip_vt_swap {*}$args
  unset_dont_use $freed
  set first [slvt_share]
  set worst [expr {[sta::worst_slack_cmd max] * 1e12}]
  puts [format "setup repair without SLVT: setup worst %.1f ps, SLVT %.2f%% of cells (%.2f%% before)" $worst $first $start]
  set second $first
  if {$worst < 0 && $first < $limit_pct - $reserve_pct} {
    repair_timing -setup {*}$args
    set second [slvt_share]
    puts [format "setup repair with SLVT: setup worst %.1f ps, SLVT %.2f%% of cells" \
      [expr {[sta::worst_slack_cmd max] * 1e12}] $second]
  }
  if {$second > $limit_pct} {
    error [format "setup repair: SLVT reached %.2f%% of cells against %.1f%%" $second $limit_pct]
  }
  return [list $start $first $second]
}
