# Rotated bank probe routing

source $::env(FLOW_DIR)/common.tcl

set build $::env(BUILD_DIR)
read_db $build/3_grid.odb
read_sdc $::env(FLOW_DIR)/probe/sram_bank.sdc
set_wire_values

# Route on M2 to M7
set_routing_layers -signal M2-M7
global_route -guide_file $build/route.guide -congestion_report_file $build/congestion.rpt
detailed_route -output_drc $build/route_drc.rpt \
  -bottom_routing_layer M2 -top_routing_layer M7

write_db $build/4_route.odb
write_def $build/4_route.def
puts "probe: route written"
