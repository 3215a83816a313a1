# Port partition picture

source $::env(FLOW_DIR)/common.tcl

# Draw the placed layout unless another DEF is named
set picture_def $::env(BUILD_DIR)/3_place.def
if {[info exists ::env(PICTURE_DEF)]} {
  set picture_def $::env(PICTURE_DEF)
}
read_def $picture_def

# Draw the layout about 1,200 pixels across, without the supply nets
set block [ord::get_db_block]
set width [expr {[[$block getDieArea] dx] / double([$block getDbUnitsPerMicron])}]
save_image -resolution [expr {$width / 1200.0}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE)
puts "picture: written to $::env(PICTURE)"
