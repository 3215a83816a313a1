# Rotated bank probe floorplan

source $::env(FLOW_DIR)/common.tcl

set build $::env(BUILD_DIR)

read_verilog $build/sram_bank.v
link_design sram_bank
read_sdc $::env(FLOW_DIR)/probe/sram_bank.sdc
set_dont_use $dont_use_cells
set_wire_values

# Size the die around one flat bank
set die_width 100.0
set die_height 50.0
set core_margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
make_asap7_tracks

# Find the bank
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
  }
}
if {[llength $banks] != 1} {
  error "expected one macro, found [llength $banks]"
}
set bank [lindex $banks 0]
set bank_name [$bank getName]

# Turn the bank a quarter turn clockwise
# R270 brings the pin edge, which is the macro's west side, to the north, so
# the bank reads 84 um wide and 33.25 um tall.
set dbu [$block getDbUnitsPerMicron]
set bank_width [expr {[[$bank getMaster] getHeight] / double($dbu)}]
set bank_x [expr {($die_width - $bank_width) / 2.0}]
set bank_y [expr {15 * 0.27}]
place_macro -macro_name $bank_name -location [list $bank_x $bank_y] -orientation R270 -exact

# Shift the bank so that its pins sit on M5 and M4 tracks
set m5_pitch 0.048
set m5_offset 0.012
set m4_pitch 0.048
set m4_offset 0.012
set first_pin_x {}
foreach iterm [$bank getITerms] {
  if {[$iterm getSigType] ne "SIGNAL"} {
    continue
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$first_pin_x eq "" || $pin_x < $first_pin_x} {
    set first_pin_x $pin_x
  }
}
set x_phase [expr {fmod($first_pin_x - $m5_offset, $m5_pitch)}]
set y_phase [expr {fmod($pin_y - $m4_offset, $m4_pitch)}]
set bank_x [expr {$bank_x - $x_phase}]
set bank_y [expr {$bank_y - $y_phase}]
# Placing a macro locks it, so it is unlocked for the second move.
$bank setPlacementStatus PLACED
place_macro -macro_name $bank_name -location [list $bank_x $bank_y] -orientation R270 -exact
puts [format "probe: %s at (%.3f, %.3f) R270, moved by (%.3f, %.3f) um onto the tracks" \
  $bank_name $bank_x $bank_y [expr {-$x_phase}] [expr {-$y_phase}]]

# Clear the rows under the bank
set bank_halo 1.0
cut_rows -halo_width_x $bank_halo -halo_width_y $bank_halo

write_db $build/1_floorplan.odb
write_def $build/1_floorplan.def
puts "probe: floorplan written"
