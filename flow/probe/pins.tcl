# Rotated bank probe pins

source $::env(FLOW_DIR)/common.tcl

set build $::env(BUILD_DIR)
read_db $build/1_floorplan.odb
read_sdc $::env(FLOW_DIR)/probe/sram_bank.sdc
set_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

# Face each port with the macro pin that it drives or reads
# Every port of the probe meets exactly one pin of the bank, so the port goes
# straight above that pin on the same M5 track and the wire between them is a
# single vertical run.
set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set macro_pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] != 1} {
    error "port [$bterm getName] meets [llength $macro_pins] macro pins"
  }
  set box [[lindex $macro_pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $pin_x $die_top] \
    -force_to_die_boundary
  incr placed
}
puts "probe: $placed ports placed on the north edge"

write_db $build/2_pins.odb
write_def $build/2_pins.def
puts "probe: pins written"
