# Final layout

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set_wire_values

set final $build/final
file mkdir $final

# Write the layout and its netlist
# The netlist leaves out the taps and fillers, which carry no logic.
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] $final/$design.v

# The parasitics are extracted from the DEF in a session of their own
# (extract.tcl).
puts "final: written to $final"
