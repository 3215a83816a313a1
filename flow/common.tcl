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
