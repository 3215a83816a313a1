# Stadel-LL top floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stadel_ll/config.tcl
source $::env(FLOW_DIR)/stadel_ll/query.tcl

set build $::env(BUILD_DIR)

read_verilog $build/synth/stadel_ll.v
link_design stadel_ll
read_sdc $::env(TOP_SDC)
set_dont_use $dont_use_cells
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {$value / double($::dbu)}]
}

# Find the partitions and banks by master
set partitions [instances_of $partition_master]
set banks [instances_of $bank_master]
if {[llength $partitions] != $port_count} {
  error "expected $port_count partitions of $partition_master, found [llength $partitions]"
}
if {[llength $banks] != 2 * $port_count} {
  error "expected [expr {2 * $port_count}] banks of $bank_master, found [llength $banks]"
}

set partition_width [to_um [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [to_um [[[lindex $partitions 0] getMaster] getHeight]]
set bank_width [to_um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [to_um [[[lindex $banks 0] getMaster] getHeight]]
puts [format "floorplan: partition %.3f x %.3f um, bank %.3f x %.3f um upright" \
  $partition_width $partition_height $bank_width $bank_height]

# Size the die from the port columns and the stack
# Each column is one partition and the channel east of it, so the last
# channel lies along the east edge. From south to north the core holds the
# port buffer band, the partitions, a gap, the upright banks, a gap and the
# crossbar band.
set column_pitch [expr {$partition_width + $partition_channel}]
set columns_x [expr {$core_margin + $west_band}]
set die_width [expr {$columns_x + $port_count * $column_pitch + $core_margin}]
set die_width [expr {ceil($die_width / $site_width - 1e-6) * $site_width}]
set stack [expr {$south_band + $partition_height + $bank_gap_south + $bank_height \
  + $bank_gap_north + $north_band}]
set core_rows [expr {int(ceil($stack / $row_height - 1e-6))}]
set die_height [expr {2 * $core_margin + $core_rows * $row_height}]
puts [format "floorplan: die %.3f x %.3f um, %d rows" $die_width $die_height $core_rows]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_asap7_tracks

# Shift an instance so that its pins sit on the routing tracks
# Pins on a vertical layer set the x shift and pins on a horizontal layer the
# y shift. The first pin of each kind decides, and the rest are counted.
proc pin_phases {inst} {
  set phases {}
  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set box [$iterm getBBox]
    set mpin [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    if {[$layer getDirection] eq "VERTICAL"} {
      set axis x
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    } else {
      set axis y
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    lassign [track_step $layer $axis] origin step
    set phase [expr {($centre - $origin) % $step}]
    if {![dict exists $phases $axis]} {
      dict set phases $axis $phase
    }
    if {$phase != 0} {
      incr off_track
    }
  }
  dict set phases off_track $off_track
  return $phases
}

proc place_on_track {inst x y orient} {
  set name [$inst getName]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  set phases [pin_phases $inst]
  set x_shift 0
  set y_shift 0
  if {[dict exists $phases x]} {
    set x_shift [dict get $phases x]
  }
  if {[dict exists $phases y]} {
    set y_shift [dict get $phases y]
  }
  if {$x_shift != 0 || $y_shift != 0} {
    # place_macro fixes the instance, so it is released for the second move.
    $inst setPlacementStatus PLACED
    place_macro -macro_name $name -location [list [expr {$x - [to_um $x_shift]}] \
      [expr {$y - [to_um $y_shift]}]] -orientation $orient -exact
  }
  set off_track [dict get [pin_phases $inst] off_track]
  if {$off_track > 0} {
    puts "floorplan: warning: $off_track pins of $name are off track"
  }
  set box [$inst getBBox]
  puts [format "floorplan: %s at (%.3f, %.3f) %s" $name [to_um [$box xMin]] [to_um [$box yMin]] $orient]
}

# Place the partitions in port order along the south edge
set partition_y [expr {$core_margin + $south_band}]
foreach inst $partitions {
  set port [port_of $inst]
  set column_x [expr {$columns_x + $port * $column_pitch}]
  set column_x [expr {round($column_x / $site_width) * $site_width}]
  place_on_track $inst $column_x $partition_y R0
}

# Stand each port's banks upright above its partition, backs together
# The macro's pins lie on its west edge, so the west bank stays R0 and the
# east bank is mirrored (MY), and every pin faces the port's control region.
# The channel between them is two halos wide, so no row is left in it.
set bank_y [expr {$partition_y + $partition_height + $bank_gap_south}]
foreach inst $banks {
  set port [port_of $inst]
  set bank [bank_of $inst]
  set centre [expr {$columns_x + $port * $column_pitch + $partition_width / 2.0}]
  if {$bank == 0} {
    set x [expr {$centre - $bank_channel / 2.0 - $bank_width}]
    set orient R0
  } else {
    set x [expr {$centre + $bank_channel / 2.0}]
    set orient MY
  }
  set x [expr {round($x / $site_width) * $site_width}]
  place_on_track $inst $x $bank_y $orient
  lappend bank_pair($port) $inst
}

# Check that every bank pin faces outward
foreach inst $banks {
  set box [$inst getBBox]
  if {[bank_of $inst] == 0} {
    set edge [$box xMin]
  } else {
    set edge [$box xMax]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] != $edge && [$pin xMax] != $edge} {
      error "[$inst getName]/[[$iterm getMTerm] getName] does not lie on the bank's outer edge"
    }
  }
}
puts "floorplan: every bank pin faces its control region"

# Close the channel between the banks of a pair to cells
foreach port [lsort -integer [array names bank_pair]] {
  lassign [lsort -command compare_names $bank_pair($port)] west east
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  create_blockage -region [list [to_um [$west_box xMax]] [to_um [$west_box yMin]] \
    [to_um [$east_box xMin]] [to_um [$west_box yMax]]]
}

# Keep cells off the macro edges
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [concat $partitions $banks] {
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the utilization that the floorplan leaves room for
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set planned 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set planned [expr {$planned + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %.1f%% of the core before placement, target %.1f%%" \
  [expr {100.0 * $planned / $core_area}] [expr {100.0 * $target_utilization}]]

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "floorplan: written"
