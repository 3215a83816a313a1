# Stadel-LL top power grid

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/stadel_ll/config.tcl
source $::env(FLOW_DIR)/stadel_ll/query.tcl

set build $::env(BUILD_DIR)

read_db $build/2_pins.odb
read_sdc $::env(TOP_SDC)
set_wire_values

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
# M7 carries the supply over the partitions, which close M1 to M6, and its
# straps are the top's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts need 45 nm of space, which the default via arrays (34 nm) break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Reach the banks' M4 supply stripes from the M5 straps that cross them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells $bank_master -halo $macro_halo
add_pdn_connect -grid bank -layers {M4 M5}

# Reach the partitions' M6 supply pins from the M7 straps that cross them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master -halo $macro_halo
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

pdngen

# Check that every supply pin reaches the grid
set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/grid_[string tolower $net].rpt} message]} {
    puts "grid: check failed on $net: $message"
    incr grid_faults
  }
}
if {$grid_faults > 0} {
  error "the grid leaves supply pins unconnected, see $build/grid_*.rpt"
}

write_db $build/3_grid.odb
write_def $build/3_grid.def
puts "grid: written"
