# Level timing view

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

# Load one corner alone
# With several corners in one session every view would get the slow
# corner's clock-to-output, which hides hold misses in the level above.
set view_corner $::env(VIEW_CORNER)
if {[llength $::env(FLOW_CORNER)] != 1} {
  error "view: load exactly one corner, not '$::env(FLOW_CORNER)'"
}

read_db $build/final/$design.odb

# Read the constraints without their driving cells
# A driving cell on the clock pin would be counted into every arc of the
# view, so the view is written from a copy of the constraints without them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $build/final/$design.spef

set views $build/views
file mkdir $views
set timing_model_file $views/${design}_$view_corner.lib
if {![info exists ::env(TIMING_MODEL_HOOK)] || ![file exists $::env(TIMING_MODEL_HOOK)]} {
  error "view: TIMING_MODEL_HOOK does not name the timing model writer"
}
source $::env(TIMING_MODEL_HOOK)
puts "view: $view_corner corner ($::env(FLOW_CORNER)) written to $timing_model_file"
