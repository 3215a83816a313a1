# Stadel-LL top queries

# Instances of one master, in name order
proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {left right} {
  return [string compare [$left getName] [$right getName]]
}

# Port of a partition (u_port<p>) or of a bank (u_rbuf<p>...)
proc port_of {inst} {
  if {![regexp {^u_(?:port|rbuf)([0-9]+)} [$inst getName] -> port]} {
    error "cannot tell the port of [$inst getName]"
  }
  return $port
}

# Bank of a port (g_bank[<b>], escaped in the netlist's names)
proc bank_of {inst} {
  if {![regexp {g_bank\\?\[([0-9]+)\\?\]} [$inst getName] -> bank]} {
    error "cannot tell the bank of [$inst getName]"
  }
  return $bank
}

# First track and pitch of a layer along x or y, in database units
proc track_step {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$axis eq "x"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
