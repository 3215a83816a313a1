# Rotated bank probe picture

source $::env(FLOW_DIR)/common.tcl

set build $::env(BUILD_DIR)
read_def $build/4_route.def

# Draw the routed probe
save_image -resolution 0.08 $::env(PICTURE)
puts "probe: picture written to $::env(PICTURE)"
