# Port partition floorplan

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/ll_port/config.tcl

read_verilog $build/synth/ll_port.v
link_design $design
read_sdc $func_sdc
set_dont_use $dont_use_cells
set_wire_values

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area of the scan netlist
set cell_area 0.0
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> plain suffix]} {
    set master [$db findMaster [dict get $scan_twins $plain]$suffix]
    incr plain_flops
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "floorplan: %d cells, %d flops counted as scan flops, %.1f um2 of scan netlist" \
  [llength [$block getInsts]] $plain_flops $cell_area]

# Size the core for the target utilization at about 5:1
set core_area [expr {$cell_area / $target_utilization}]
set rows [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $width_grid) * $width_grid}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "floorplan: core %.3f x %.3f um (%d rows), die %.3f x %.3f um, utilization %.1f%%" \
  $core_width $core_height $rows $die_width $die_height \
  [expr {100.0 * $cell_area / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_asap7_tracks
set_routing_layers -signal $signal_layers

# Place the well taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance

# Pins
# Ports are found by name and laid out along their edge in order. A port that
# no group below takes stops the script, so that a new port never lands on a
# default edge.
set placed_ports {}
suppress_message PPL 70

proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly over one stretch of an edge
proc place_along {names edge from to} {
  global edge_layers die_width die_height placed_ports
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set layer [dict get $edge_layers $edge]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2.0}]
  foreach name $names {
    switch $edge {
      north { set location [list $position $die_height] }
      south { set location [list $position 0] }
      west { set location [list 0 $position] }
      east { set location [list $die_width $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    lappend placed_ports $name
    set position [expr {$position + $step}]
  }
}

# Order a PCS interface by lane, data bits first in each lane
# A 256-bit bus gives 16 bits to each lane and a 16-bit mask one bit. Single
# bits go between lanes 7 and 8, beside the clock.
proc lane_order {prefix middle} {
  set widths [dict create]
  foreach name [port_names ${prefix}*] {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict incr widths $bus
    }
  }
  set keyed {}
  set single {}
  foreach name [port_names ${prefix}*] {
    if {![regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      lappend single $name
      continue
    }
    switch [dict get $widths $bus] {
      256 { lappend keyed [list [expr {$bit / 16}] 0 $bus $bit $name] }
      16 { lappend keyed [list $bit 1 $bus $bit $name] }
      default { error "floorplan: $name is neither lane data nor a lane mask" }
    }
  }
  set keyed [lsort -integer -index 3 $keyed]
  set keyed [lsort -index 2 $keyed]
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  set lower {}
  set upper {}
  foreach entry $keyed {
    if {[lindex $entry 0] < 8} {
      lappend lower [lindex $entry end]
    } else {
      lappend upper [lindex $entry end]
    }
  }
  return [concat $lower $single $middle $upper]
}

set half_width [expr {$die_width / 2.0}]
set edge_gap 1.0

# Put the PCS receive pins on the south-west half and the transmit pins on the south-east half
place_along [lane_order pcs_rx_ {RX_RST_N RX_CLK}] south $core_margin [expr {$half_width - $edge_gap}]
place_along [lane_order pcs_tx_ {}] south [expr {$half_width + $edge_gap}] [expr {$die_width - $core_margin}]

# Put the buffer pins on the north-west half and the crossbar pins on the north-east half
place_along [port_names buf_*] north $core_margin [expr {$half_width - $edge_gap}]
place_along [port_names xbar_tx_*] north [expr {$half_width + $edge_gap}] [expr {$die_width - $core_margin}]

# Put CORE_CLK at the middle of the north edge, with the core reset beside it
place_pin -pin_name CORE_CLK -layer [dict get $edge_layers north] \
  -location [list $half_width $die_height] -force_to_die_boundary
place_pin -pin_name core_rst_n -layer [dict get $edge_layers north] \
  -location [list [expr {$half_width - $edge_gap / 2.0}] $die_height] -force_to_die_boundary
lappend placed_ports CORE_CLK core_rst_n

# Put the ring input and the scan inputs on the west edge, their outputs on the east edge
set west [concat [port_names scan_in*] [port_names scan_en] [port_names ring_rst_n] \
  [port_names RING_CLK] [port_names ring_in_*]]
set east [concat [port_names scan_out*] [port_names ring_out_*]]
place_along $west west $core_margin [expr {$die_height - $core_margin}]
place_along $east east $core_margin [expr {$die_height - $core_margin}]

# Check that every port was placed once
set unplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set count [llength [lsearch -all -exact $placed_ports $name]]
  if {$count != 1} {
    lappend unplaced "$name ($count)"
  }
}
if {[llength $unplaced] > 0} {
  error "floorplan: ports not placed exactly once: [join [lrange $unplaced 0 19] {, }]"
}
puts "floorplan: [llength $placed_ports] ports placed"

source $::env(FLOW_DIR)/ll_port/grid.tcl

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "floorplan: written"
