# Stand-in partition abstract

# Usage: tclsh standin_abstract.tcl NETLIST PARTITION_RTL LEF
# The top is floorplanned and placed on this outline until the partition flow
# writes its own abstract. The pin widths come from the first partition
# instance of the top's netlist, their directions from the partition's port
# list, and every pin is put on the edge that the specification gives it.

lassign $argv netlist_file rtl_file lef_file
if {$lef_file eq ""} {
  error "usage: standin_abstract.tcl NETLIST PARTITION_RTL LEF"
}
set cell ll_port

# Outline and pin geometry in um
set width 224.0
set height 45.0
set m5_pitch 0.048
set m5_offset 0.012
set m6_pitch 0.064
set m6_offset 0.016
set pin_depth 0.192
set m5_pin_width 0.024
set m6_pin_width 0.032

proc read_text {name} {
  set channel [open $name r]
  set text [read $channel]
  close $channel
  return $text
}

# Read the port directions
set rtl [read_text $rtl_file]
regsub -all {//[^\n]*} $rtl {} rtl
if {![regexp "module\\s+$cell\\s*(?:import\[^;\]*;)?\\s*(?:#\\s*\\(.*?\\)\\s*)?\\((.*?)\\);" $rtl -> header]} {
  error "no ANSI port list of $cell in $rtl_file"
}
set direction ""
foreach item [split $header ","] {
  set item [string trim $item]
  regexp {^(input|output|inout)\s} $item -> direction
  if {![regexp {([A-Za-z_][A-Za-z0-9_$]*)\s*$} $item -> name]} {
    error "cannot read the port declaration '$item'"
  }
  if {$direction eq ""} {
    error "port $name has no direction"
  }
  set port_direction($name) [string toupper $direction]
}

# Read the pin widths from the first instance
set netlist [read_text $netlist_file]
set start [string first "$cell " $netlist]
if {$start < 0} {
  error "no instance of $cell in $netlist_file"
}
set end [string first ");" $netlist $start]
set instance [string range $netlist $start $end]
set ports {}
foreach {match name connection} [regexp -all -inline {\.([A-Za-z_][A-Za-z0-9_$]*)\((\{[^\}]*\}|[^\)]*)\)} $instance] {
  if {![info exists port_direction($name)]} {
    error "instance pin $name is not a port of $cell in $rtl_file"
  }
  set bits 1
  if {[string index $connection 0] eq "\{"} {
    set bits [llength [split [string trim $connection "{} "] ","]]
  }
  lappend ports [list $name $bits]
}
if {[llength $ports] != [array size port_direction]} {
  error "the instance connects [llength $ports] of the [array size port_direction] ports of $cell"
}

# Sort the pins onto the edges
# PCS pins lie on the south edge, buffer and crossbar pins on the north edge
# with CORE_CLK in the middle, ring and scan inputs on the west edge and their
# outputs on the east edge.
set edge_rules {
  south {pcs_rx_* RX_CLK RX_RST_N pcs_tx_*}
  north {buf_wr_* buf_* xbar_tx_*}
  west  {RING_CLK ring_rst_n core_rst_n scan_en ring_in_* scan_in}
  east  {ring_out_* scan_out}
}
foreach edge {south north west east} {
  set edge_pins($edge) {}
}
set placed {}
dict for {edge patterns} $edge_rules {
  foreach pattern $patterns {
    foreach port $ports {
      lassign $port name bits
      if {[dict exists $placed $name] || ![string match $pattern $name]} {
        continue
      }
      dict set placed $name $edge
      if {$bits == 1} {
        lappend edge_pins($edge) $name
      } else {
        for {set bit 0} {$bit < $bits} {incr bit} {
          lappend edge_pins($edge) "$name\[$bit\]"
        }
      }
    }
  }
}
foreach port $ports {
  set name [lindex $port 0]
  if {![dict exists $placed $name] && $name ne "CORE_CLK"} {
    error "no edge rule places port $name"
  }
}

# Put CORE_CLK in the middle of the north pins
set middle [expr {[llength $edge_pins(north)] / 2}]
set edge_pins(north) [linsert $edge_pins(north) $middle CORE_CLK]

proc pin_direction {pin} {
  regsub {\[[0-9]+\]$} $pin {} name
  return $::port_direction($name)
}

proc pin_use {pin} {
  if {$pin in {CORE_CLK RX_CLK RING_CLK}} {
    return CLOCK
  }
  return SIGNAL
}

# Spread each edge's pins on whole tracks, centred on the edge
proc track_positions {count span pitch offset} {
  set tracks_per_pin [expr {int(floor($span / $pitch / $count))}]
  if {$tracks_per_pin < 2} {
    error "$count pins do not fit on $span um at two tracks each"
  }
  set step [expr {$tracks_per_pin * $pitch}]
  set first_track [expr {int(round(($span - ($count - 1) * $step) / 2.0 / $pitch))}]
  set positions {}
  for {set index 0} {$index < $count} {incr index} {
    lappend positions [expr {$offset + $first_track * $pitch + $index * $step}]
  }
  return $positions
}

set lef [open $lef_file w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $cell"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $cell 0 0 ;"
puts $lef [format "  SIZE %.3f BY %.3f ;" $width $height]
puts $lef "  SYMMETRY X Y ;"

proc write_pin {lef pin layer x_min y_min x_max y_max} {
  puts $lef "  PIN $pin"
  puts $lef "    DIRECTION [pin_direction $pin] ;"
  puts $lef "    USE [pin_use $pin] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $layer ;"
  puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" $x_min $y_min $x_max $y_max]
  puts $lef "    END"
  puts $lef "  END $pin"
}

# Write the north and south pins on M5
set half [expr {$m5_pin_width / 2.0}]
foreach edge {south north} {
  set positions [track_positions [llength $edge_pins($edge)] $width $m5_pitch $m5_offset]
  foreach pin $edge_pins($edge) x $positions {
    if {$edge eq "south"} {
      write_pin $lef $pin M5 [expr {$x - $half}] 0.0 [expr {$x + $half}] $pin_depth
    } else {
      write_pin $lef $pin M5 [expr {$x - $half}] [expr {$height - $pin_depth}] [expr {$x + $half}] $height
    }
  }
  puts "standin: [llength $edge_pins($edge)] pins on the $edge edge"
}

# Write the west and east pins on M6
set half [expr {$m6_pin_width / 2.0}]
foreach edge {west east} {
  set positions [track_positions [llength $edge_pins($edge)] $height $m6_pitch $m6_offset]
  foreach pin $edge_pins($edge) y $positions {
    if {$edge eq "west"} {
      write_pin $lef $pin M6 0.0 [expr {$y - $half}] $pin_depth [expr {$y + $half}]
    } else {
      write_pin $lef $pin M6 [expr {$width - $pin_depth}] [expr {$y - $half}] $width [expr {$y + $half}]
    }
  }
  puts "standin: [llength $edge_pins($edge)] pins on the $edge edge"
}

# Write the supply stripes on M6
# They stop 1 um inside the west and east edges, clear of the signal pins
# there, and alternate VDD and VSS at the top grid's M6 pitch.
set stripe_width 0.288
set stripe_pitch 5.4
set stripe_count [expr {int(floor(($height - 1.0) / $stripe_pitch))}]
foreach net {VDD VSS} use {POWER GROUND} first {0 1} {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  puts $lef "      LAYER M6 ;"
  for {set index $first} {$index < $stripe_count} {incr index 2} {
    set y [expr {1.0 + $stripe_pitch / 2.0 + $index * $stripe_pitch}]
    set y [expr {$m6_offset + round(($y - $m6_offset) / $m6_pitch) * $m6_pitch}]
    puts $lef [format "        RECT %.3f %.3f %.3f %.3f ;" 1.0 [expr {$y - $stripe_width / 2.0}] \
      [expr {$width - 1.0}] [expr {$y + $stripe_width / 2.0}]]
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Write the obstructions
# M1 to M4 are closed; M5 and M6 leave the pin rows open so that the top's
# wires reach the pins along their own layer.
set clear [expr {$pin_depth + 0.1}]
puts $lef "  OBS"
foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 V5} {
  puts $lef "    LAYER $layer ;"
  puts $lef [format "      RECT 0.000 0.000 %.3f %.3f ;" $width $height]
}
puts $lef "    LAYER M5 ;"
puts $lef [format "      RECT 0.000 %.3f %.3f %.3f ;" $clear $width [expr {$height - $clear}]]
puts $lef "    LAYER M6 ;"
puts $lef [format "      RECT %.3f 0.000 %.3f %.3f ;" $clear [expr {$width - $clear}] $height]
puts $lef "  END"
puts $lef "END $cell"
puts $lef ""
puts $lef "END LIBRARY"
close $lef
puts "standin: wrote $lef_file"
