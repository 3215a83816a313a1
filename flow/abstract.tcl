# Level abstract

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

read_db $build/final/$design.odb

set views $build/views
file mkdir $views
set abstract_file $views/$design.lef
if {![info exists ::env(BLOCK_ABSTRACT_HOOK)] || ![file exists $::env(BLOCK_ABSTRACT_HOOK)]} {
  error "abstract: BLOCK_ABSTRACT_HOOK does not name the abstract writer"
}
source $::env(BLOCK_ABSTRACT_HOOK)

# Check that the abstract has every port and both supplies
set pins [dict create]
set lef [open $abstract_file r]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*PIN\s+(\S+)} $line -> name]} {
    dict set pins $name 1
  }
}
close $lef
set missing {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![dict exists $pins [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "abstract: [llength $missing] ports missing from $abstract_file: [join [lrange $missing 0 9] {, }]"
}
puts "abstract: [dict size $pins] pins written to $abstract_file"
