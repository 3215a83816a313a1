# Netlist harness writer

if {[llength $argv] != 3} {
  puts stderr "usage: tclsh harness.tcl NETLIST MODULE OUTPUT_DIR"
  exit 2
}
lassign $argv netlist module output_dir

# Control outputs of each level
# These are the valid, ready, start and end mask, credit, grant, frame and
# status outputs of the port tables in the Stadel-LL interface (sections PCS
# transmit interface, Crossbar interface, Buffer interface between the port
# and the top, Ring). Every other output is data. <p> stands for the port.
set control_ports {
  ll_port {
    pcs_tx_valid pcs_tx_dstart pcs_tx_lstart pcs_tx_gend pcs_tx_bend
    buf_wr_valid buf_region_load buf_desc_valid buf_stat_valid buf_stat_bad
    xbar_tx_desc_credit_valid xbar_tx_grant_valid xbar_tx_beat_credit
  }
  stadel_ll {
    pcs<p>_tx_valid pcs<p>_tx_dstart pcs<p>_tx_lstart pcs<p>_tx_gend pcs<p>_tx_bend
    xbar<p>_rxd_valid xbar<p>_rxs_valid xbar<p>_rxs_bad xbar<p>_rd_ready xbar<p>_rdata_valid
    xbar<p>_txd_credit_valid xbar<p>_grant_valid xbar<p>_txb_credit
  }
}
set ring_control_ports {ring_out_frame}

if {![dict exists $control_ports $module]} {
  puts stderr "harness: no control list for module $module"
  exit 1
}

# Read the module's port declarations
if {![file readable $netlist]} {
  puts stderr "harness: cannot read $netlist"
  exit 1
}
set channel [open $netlist]
set text [read $channel]
close $channel
set start [string first "module $module " $text]
if {$start < 0} {
  set start [string first "module $module(" $text]
}
if {$start < 0} {
  puts stderr "harness: no module $module in $netlist"
  exit 1
}
set stop [string first "endmodule" $text $start]
set ports {}
foreach line [split [string range $text $start $stop] \n] {
  if {[regexp {^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);} $line -> direction msb lsb names]} {
    if {$msb eq ""} {
      set width 1
    } else {
      if {$lsb != 0 || $msb < $lsb} {
        puts stderr "harness: port range \[$msb:$lsb\] is not supported: $line"
        exit 1
      }
      set width [expr {$msb + 1}]
    }
    foreach name [split $names ,] {
      dict set ports [string trim $name] [list $direction $width]
    }
  }
}
unset text
if {[dict size $ports] == 0} {
  puts stderr "harness: module $module in $netlist declares no ports"
  exit 1
}
puts "harness: $module has [dict size $ports] ports"

# Count the receive clocks
# The top has one RX_CLK<p> a port, the partition a single RX_CLK.
set rx_clocks 0
dict for {name info} $ports {
  if {[regexp {^RX_CLK\d*$} $name]} {
    incr rx_clocks
  }
}
if {$rx_clocks == 0} {
  puts stderr "harness: $module has no RX_CLK input"
  exit 1
}
set has_scan_clock [dict exists $ports SCAN_CLK]

# Expand the control list for the ports present
set controls {}
foreach pattern [dict get $control_ports $module] {
  if {[string first <p> $pattern] < 0} {
    lappend controls $pattern
  } else {
    for {set port 0} {$port < $rx_clocks} {incr port} {
      lappend controls [string map [list <p> $port] $pattern]
    }
  }
}
foreach name [concat $controls $ring_control_ports] {
  if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne "output"} {
    puts stderr "harness: control output $name is not an output of $module"
    exit 1
  }
}

# Name the harness signal of each input
# Without a SCAN_CLK pin the level is a partition, whose clock pins the top's
# muxes drive from SCAN_CLK in shift mode, so the harness does the same.
proc clock_source {name} {
  if {$::has_scan_clock} {
    return $name
  }
  return "(scan_mode ? scan_clock : $name)"
}

set connections {}
set chains 0
set core_bits 0
set ring_bits 0
set data_bits 0
set functional_bits 0
set core_names {}
set ring_names {}
set data_names {}
set data_lsbs {}
set data_widths {}
set tied {}
dict for {name info} $ports {
  lassign $info direction width
  if {$direction eq "inout"} {
    puts stderr "harness: inout $name is not supported"
    exit 1
  }
  if {$direction eq "input"} {
    switch -regexp -matchvar match -- $name {
      {^CORE_CLK$} {set source [clock_source core_clock]}
      {^RING_CLK$} {set source [clock_source ring_clock]}
      {^RX_CLK(\d*)$} {
        set index [lindex $match 1]
        if {$index eq ""} {
          set index 0
        }
        set source [clock_source "rx_clock\[$index\]"]
      }
      {^SCAN_CLK$} {set source scan_clock}
      {^(CORE_RST_N|core_rst_n)$} {set source core_reset_n}
      {^(RING_RST_N|ring_rst_n)$} {set source ring_reset_n}
      {^RX_RST_N\d*$} {set source rx_reset_n}
      {^scan_mode$} {set source scan_mode}
      {^scan_en$} {set source scan_enable}
      {^scan_in$} {
        set chains $width
        set source scan_in
      }
      {^pcs\d*_tx_ready$} {set source tx_ready}
      default {
        set source "functional_inputs\[[expr {$functional_bits + $width - 1}]:$functional_bits\]"
        incr functional_bits $width
        lappend tied $name
      }
    }
    lappend connections $name $source
    continue
  }
  if {$name eq "scan_out"} {
    if {$width != $chains && $chains != 0} {
      puts stderr "harness: scan_out has $width bits and scan_in $chains"
      exit 1
    }
    lappend connections $name scan_out
  } elseif {$name in $ring_control_ports} {
    lappend connections $name "ring_controls\[[expr {$ring_bits + $width - 1}]:$ring_bits\]"
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend ring_names [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    }
    incr ring_bits $width
  } elseif {$name in $controls} {
    lappend connections $name "core_controls\[[expr {$core_bits + $width - 1}]:$core_bits\]"
    for {set bit 0} {$bit < $width} {incr bit} {
      lappend core_names [expr {$width == 1 ? $name : "$name\[$bit\]"}]
    }
    incr core_bits $width
  } else {
    lappend connections $name "data_outputs\[[expr {$data_bits + $width - 1}]:$data_bits\]"
    lappend data_names $name
    lappend data_lsbs $data_bits
    lappend data_widths $width
    incr data_bits $width
  }
}
if {$chains == 0 || ![dict exists $ports scan_out]} {
  puts stderr "harness: $module has no scan_in and scan_out"
  exit 1
}
foreach required {CORE_CLK RING_CLK scan_en} {
  if {![dict exists $ports $required]} {
    puts stderr "harness: $module has no $required input"
    exit 1
  }
}

# Write the package of sizes and names
proc string_list {names} {
  set quoted {}
  foreach name $names {
    lappend quoted "\"$name\""
  }
  return "'{[join $quoted {, }]}"
}

file mkdir $output_dir
set channel [open $output_dir/netlist_harness_pkg.sv w]
puts $channel "// Netlist harness sizes, written by tb/netlist/harness.tcl from $netlist\n"
puts $channel "package netlist_harness_pkg;\n"
puts $channel "  localparam string LEVEL = \"$module\";"
puts $channel "  localparam int RX_CLOCKS = $rx_clocks;"
puts $channel "  localparam int CHAINS = $chains;"
puts $channel "  localparam int CORE_CONTROLS = $core_bits;"
puts $channel "  localparam int RING_CONTROLS = $ring_bits;"
puts $channel "  localparam int DATA_BITS = $data_bits;"
puts $channel "  localparam int DATA_PORTS = [llength $data_names];"
puts $channel "  localparam int FUNCTIONAL_BITS = $functional_bits;\n"
puts $channel "  localparam string CORE_CONTROL_NAMES \[CORE_CONTROLS\] = [string_list $core_names];"
puts $channel "  localparam string RING_CONTROL_NAMES \[RING_CONTROLS\] = [string_list $ring_names];"
puts $channel "  localparam string DATA_PORT_NAMES \[DATA_PORTS\] = [string_list $data_names];"
puts $channel "  localparam int DATA_PORT_LSB \[DATA_PORTS\] = '{[join $data_lsbs {, }]};"
puts $channel "  localparam int DATA_PORT_WIDTH \[DATA_PORTS\] = '{[join $data_widths {, }]};\n"
puts $channel "endpackage"
close $channel

# Write the harness around the netlist
set channel [open $output_dir/netlist_harness.sv w]
puts $channel "// Netlist harness, written by tb/netlist/harness.tcl from $netlist\n"
puts $channel "module netlist_harness
  import netlist_harness_pkg::*;
(
  input  logic                     core_clock,
  input  logic \[RX_CLOCKS-1:0\]     rx_clock,
  input  logic                     ring_clock,
  input  logic                     scan_clock,
  input  logic                     core_reset_n,
  input  logic                     rx_reset_n,
  input  logic                     ring_reset_n,
  input  logic                     scan_mode,
  input  logic                     scan_enable,
  input  logic                     tx_ready,
  input  logic \[FUNCTIONAL_BITS-1:0\] functional_inputs,
  input  logic \[CHAINS-1:0\]        scan_in,
  output logic \[CHAINS-1:0\]        scan_out,
  output logic \[CORE_CONTROLS-1:0\] core_controls,
  output logic \[RING_CONTROLS-1:0\] ring_controls,
  output logic \[DATA_BITS-1:0\]     data_outputs
);
"
set lines {}
foreach {name source} $connections {
  lappend lines "    .$name ($source)"
}
puts $channel "  $module u_dut (\n[join $lines ,\n]\n  );\n"
puts $channel "endmodule"
close $channel

puts "harness: $rx_clocks receive clocks, $chains chains, [llength $controls] core control outputs ($core_bits bits), $ring_bits ring control bits, $data_bits data bits"
puts "harness: [llength $tied] other inputs ($functional_bits bits) on functional_inputs"
puts "harness: written to $output_dir"
