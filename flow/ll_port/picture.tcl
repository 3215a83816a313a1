# Port partition picture

source $::env(FLOW_DIR)/common.tcl

read_def $::env(BUILD_DIR)/3_place.def

# Draw the placed cells about 1,200 pixels across, without the supply rails
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1200.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "picture: written to $::env(PICTURE)"
