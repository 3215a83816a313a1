# Port partition settings

set design ll_port
set build $::env(BUILD_DIR)
set func_sdc $::env(ROOT)/constraints/ll_port.func.sdc

# Floorplan
# The outline is sized from the scan netlist, so each plain flop counts at
# the area of its scan twin.
set target_utilization 0.50
set aspect_ratio 5.0
set row_height 0.270
set width_grid 0.432
set core_margin 1.08
set signal_layers M2-M6
set edge_layers {north M5 south M5 west M4 east M4}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# Placement
set place_density 0.60
