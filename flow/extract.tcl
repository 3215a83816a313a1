# Parasitics of a routed layout
# The routed DEF is read with the cells' and blocks' abstracts, the cut
# layers get the kit's via resistances, and the wires are extracted with the
# platform's rules, which give one set for every corner. This is the
# extraction that the timing views, the flat timing and the top's repair on
# sign-off parasitics read.

source $::env(FLOW_DIR)/common.tcl

set def_file $::env(EXTRACT_DEF)
set spef_file $::env(EXTRACT_SPEF)
if {![file readable $def_file]} {
  error "extract: cannot read $def_file"
}
read_def $def_file
set_cut_resistances
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
file mkdir [file dirname $spef_file]
write_spef $spef_file.tmp
file rename -force $spef_file.tmp $spef_file
puts "extract: written to $spef_file"
