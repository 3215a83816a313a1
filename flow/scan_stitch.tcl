# Scan chain stitching

source $::env(FLOW_DIR)/common.tcl
source $::env(LEVEL_CONFIG)

read_db $::env(SCAN_INPUT)
read_sdc $::env(SCAN_SDC)
set_dont_use $dont_use_cells
set_wire_values
set_routing_layers -signal $signal_layers

proc fail {text} {
  error "scan: $text"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file join [file dirname $::env(SCAN_OUTPUT)] reports]
file mkdir $reports
foreach {kind cell} [list latch $scan_lockup_latch isolation $scan_isolation_buffer] {
  set ${kind}_master [[ord::get_db] findMaster $cell]
  if {[set ${kind}_master] eq "NULL"} {
    fail "no $kind cell $cell"
  }
}

proc inputs_of {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set repeater_masters [dict create]
proc is_repeater {inst} {
  global repeater_masters
  set master [$inst getMaster]
  if {![dict exists $repeater_masters $master]} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    dict set repeater_masters $master [expr {$cell ne "" && \
      ([get_property $cell is_buffer] || [get_property $cell is_inverter])}]
  }
  return [expr {[dict get $repeater_masters $master] && [llength [inputs_of $inst]] == 1}]
}

# Input pin that a clock passes through a cell
# Buffers and inverters pass it on their only input, other cells on the pin
# that the scan settings name for them.
proc clock_input_of {inst} {
  global scan_clock_inputs
  foreach {pattern pin} $scan_clock_inputs {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      return [$inst findITerm $pin]
    }
  }
  if {[is_repeater $inst]} {
    return [lindex [inputs_of $inst] 0]
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Clock port that a clock pin traces back to
set clock_of_net [dict create]
proc clock_port_of {iterm} {
  global clock_of_net
  set net [$iterm getNet]
  set passed {}
  while {1} {
    if {$net eq "NULL"} {
      fail "the clock of [[$iterm getInst] getName] ends on an unconnected pin"
    }
    if {[dict exists $clock_of_net $net]} {
      set port [dict get $clock_of_net $net]
      break
    }
    lappend passed $net
    set port ""
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set port [$bterm getName]
      }
    }
    if {$port ne ""} {
      break
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      fail "the clock net [$net getName] of [[$iterm getInst] getName] has no driver"
    }
    set input [clock_input_of [$driver getInst]]
    if {$input eq "NULL"} {
      fail "the clock of [[$iterm getInst] getName] passes [[[$driver getInst] getMaster] getName], which scan_clock_inputs does not name"
    }
    set net [$input getNet]
  }
  foreach net $passed {
    dict set clock_of_net $net $port
  }
  return $port
}

# Find the scan flops and their clock domains
# The trace through the netlist is held against the timer's clock at each
# flop, so a clock that the constraints define elsewhere stops the stage.
set flops {}
set domain_of [dict create]
set domain_flops [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$inst findITerm SI] eq "NULL"} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set port [clock_port_of $clock_pin]
  set timed {}
  foreach clock [get_property [sta::db_to_sta_pin $clock_pin] clocks] {
    lappend timed [get_full_name [get_property $clock sources]]
  }
  if {$timed ne [list $port]} {
    fail "[$inst getName] traces to $port, but the timer clocks it from '$timed'"
  }
  lappend flops $inst
  dict set domain_of $inst $port
  dict lappend domain_flops $port $inst
}
dict for {port members} $domain_flops {
  puts "scan: [llength $members] flops on $port"
}

# Find the first stage of each synchronizer
# A flop whose data input sees another clock's launch, or no clocked launch
# at all (an asynchronous reset pin), is taken as a first stage. No chain
# may end on one, since the crossing check of the sign-off fails that.
set clock_port [dict create]
foreach clock [all_clocks] {
  dict set clock_port [get_name $clock] [get_full_name [get_property $clock sources]]
}
set first_stages [dict create]
foreach flop $flops {
  set data_pin [sta::db_to_sta_pin [$flop findITerm D]]
  set launches [lmap clock [get_property $data_pin clock_domains] {dict get $clock_port [get_name $clock]}]
  set own [dict get $domain_of $flop]
  if {[llength $launches] == 0 || [llength [lsearch -all -inline -not -exact $launches $own]] > 0} {
    dict set first_stages $flop 1
  }
}
puts "scan: [dict size $first_stages] synchronizer first stages, kept off the chain ends"

# Find the flops near to failing
# Such a flop drives a distant SI pin through a buffer beside it, so that
# the chain's wire does not slow its functional paths. Slack is in the
# constraints' time unit (ps).
estimate_parasitics -placement
set critical [dict create]
foreach flop $flops {
  set slack [get_property [sta::db_to_sta_pin [$flop findITerm QN]] slack_max]
  if {[string is double -strict $slack] && $slack < $scan_isolation_slack} {
    dict set critical $flop 1
  }
}
puts "scan: [dict size $critical] flops within $scan_isolation_slack ps of failing"

proc by_x {members direction} {
  set placed [lmap flop $members {list [lindex [$flop getOrigin] 0] $flop}]
  return [lmap entry [lsort -integer -$direction -index 0 $placed] {lindex $entry 1}]
}

proc by_y {members} {
  set placed [lmap flop $members {list [lindex [$flop getOrigin] 1] $flop}]
  return [lmap entry [lsort -integer -index 0 $placed] {lindex $entry 1}]
}

# Count the flops that are no synchronizer first stage
proc other_flops {flops} {
  global first_stages
  set count 0
  foreach flop $flops {
    if {![dict exists $first_stages $flop]} {
      incr count
    }
  }
  return $count
}

# Order a chain piece
# A piece that ends at a scan_out port runs west to east. A piece in front
# of a partition loops out from the partition's chain input and back, first
# west and then east, out on its southern half and back on its northern
# half, so that it starts and ends beside the partition with no long hop.
# A first stage that would end the piece changes places with the last flop
# before it that is not one.
set moved_ends 0
set merged_segments 0
set traded_flops 0
proc order_piece {members anchor} {
  global first_stages moved_ends
  if {$anchor eq ""} {
    set ordered [by_x $members increasing]
  } else {
    set west {}
    set east {}
    foreach flop $members {
      if {[lindex [$flop getOrigin] 0] < $anchor} {
        lappend west $flop
      } else {
        lappend east $flop
      }
    }
    set ordered {}
    foreach half [list $west $east] outward {decreasing increasing} back {increasing decreasing} {
      set south_first [by_y $half]
      set middle [expr {[llength $south_first] / 2}]
      lappend ordered {*}[by_x [lrange $south_first 0 [expr {$middle - 1}]] $outward]
      lappend ordered {*}[by_x [lrange $south_first $middle end] $back]
    }
  }
  set last [expr {[llength $ordered] - 1}]
  if {$last >= 0 && [dict exists $first_stages [lindex $ordered $last]]} {
    for {set i [expr {$last - 1}]} {$i >= 0} {incr i -1} {
      if {![dict exists $first_stages [lindex $ordered $i]]} {
        set swap [lindex $ordered $i]
        lset ordered $i [lindex $ordered $last]
        lset ordered $last $swap
        incr moved_ends
        break
      }
    }
    if {$i < 0} {
      fail "every flop of a chain piece ending at [[lindex $ordered $last] getName] is a synchronizer first stage"
    }
  }
  return $ordered
}

# Cut flops into bands of the given sizes, south to north
proc bands_of {members sizes} {
  set sorted [by_y $members]
  set bands {}
  set start 0
  foreach size $sizes {
    lappend bands [lrange $sorted $start [expr {$start + $size - 1}]]
    incr start $size
  }
  return $bands
}

proc pin_y {object} {
  set box [$object getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_x {object} {
  set box [$object getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Walk a scan connection from its source net to its sink
# Returns the buffers on the way and the sink, which is a partition's scan
# input or an output port.
proc follow_connection {net} {
  set buffers {}
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend loads $bterm
      }
    }
    if {[llength $loads] != 1} {
      fail "the scan connection on [$net getName] has [llength $loads] loads, not one"
    }
    set load [lindex $loads 0]
    if {[string match *dbBTerm* $load]} {
      return [list $buffers bterm $load]
    }
    set inst [$load getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $buffers iterm $load]
    }
    if {![is_repeater $inst]} {
      fail "the scan connection on [$net getName] reaches [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend buffers $inst
    set net [[output_of $inst] getNet]
  }
}

# Remove the buffers of a scan connection and free its sink
proc cut_connection {buffers kind sink} {
  global block
  set nets {}
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {([$iterm isInputSignal] || [$iterm isOutputSignal]) && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  if {$kind eq "iterm"} {
    lappend nets [$sink getNet]
    $sink disconnect
  }
  foreach net [lsort -unique $nets] {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

proc place_beside {inst neighbour} {
  lassign [$neighbour getOrigin] x y
  $inst setOrient [$neighbour getOrient]
  $inst setLocation [expr {$x + [[$neighbour getMaster] getWidth]}] $y
  $inst setPlacementStatus PLACED
}

proc distance {from to} {
  lassign [$from getOrigin] from_x from_y
  lassign [$to getOrigin] to_x to_y
  return [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
}

# Stitch one chain piece from a source net through its flops and a lockup
# latch to its sink
# The latch takes the last flop's own clock net, so it sits on that flop's
# tree once the tree is built.
set chain_nets [dict create]
set latches 0
set isolated 0
proc stitch_piece {name source members kind sink} {
  global block dbu latch_master isolation_master chain_nets latches critical isolated scan_isolation_distance
  set previous $source
  set driver ""
  dict set chain_nets $source 1
  foreach flop $members {
    if {$driver ne "" && [dict exists $critical $driver] && [distance $driver $flop] > $scan_isolation_distance * $dbu} {
      set buffer [odb::dbInst_create $block $isolation_master "scan_isolation_$isolated"]
      set net [odb::dbNet_create $block "scan_isolated_$isolated"]
      place_beside $buffer $driver
      [lindex [inputs_of $buffer] 0] connect $previous
      [output_of $buffer] connect $net
      dict set chain_nets $net 1
      set previous $net
      incr isolated
    }
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan"]
      $output connect $previous
    }
    dict set chain_nets $previous 1
    set driver $flop
  }
  set last [lindex $members end]
  set latch [odb::dbInst_create $block $latch_master $name]
  place_beside $latch $last
  [$latch findITerm D] connect $previous
  [$latch findITerm CLK] connect [[$last findITerm CLK] getNet]
  incr latches
  if {$kind eq "bterm"} {
    set out [$sink getNet]
  } else {
    set out [odb::dbNet_create $block "${name}_out"]
    $sink connect $out
  }
  [$latch findITerm Q] connect $out
  dict set chain_nets $out 1
  return $latch
}

# Find the partitions, whose chains the top only passes
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend partitions $inst
  }
}

# Read each partition's chain report and chain order
# Report lines other than comments carry: index, domain, scan_in pin,
# scan_out pin, flops, latches. Order lines carry: index, position,
# instance, cell.
set partition_chains [dict create]
set partition_order [dict create]
if {[llength $partitions] > 0} {
  if {![info exists ::env(SCAN_PARTITION_CHAINS)]} {
    fail "the level holds partitions, but SCAN_PARTITION_CHAINS names no chain report"
  }
  foreach {master file} $::env(SCAN_PARTITION_CHAINS) {
    set channel [open $file r]
    while {[gets $channel line] >= 0} {
      if {[string match #* $line] || [string trim $line] eq ""} {
        continue
      }
      if {![regexp {^(\d+) (\S+) (\S+) (\S+) (\d+) (\d+)$} [string trim $line] -> index domain scan_in scan_out length latch_count]} {
        close $channel
        fail "cannot read '$line' in $file"
      }
      dict set partition_chains $master $scan_in [list $domain $scan_out $length $latch_count $index]
    }
    close $channel
    set order_file [file rootname $file].order
    set channel [open $order_file r]
    while {[gets $channel line] >= 0} {
      if {![regexp {^(\d+) (\d+) (\S+) (\S+)$} $line -> index position instance cell]} {
        close $channel
        fail "cannot read '$line' in $order_file"
      }
      set key "$master $index"
      if {$position != ([dict exists $partition_order $key] ? [llength [dict get $partition_order $key]] : 0)} {
        close $channel
        fail "$order_file gives position $position of chain $index out of turn"
      }
      dict lappend partition_order $key [list $instance $cell]
    }
    close $channel
    dict for {scan_in chain} [dict get $partition_chains $master] {
      lassign $chain domain scan_out length latch_count index
      set listed [expr {[dict exists $partition_order "$master $index"] ? [llength [dict get $partition_order "$master $index"]] : 0}]
      if {$listed != $length + $latch_count} {
        fail "$order_file lists $listed instances on chain $index, and $file $length flops and $latch_count latches"
      }
    }
    puts "scan: [dict size [dict get $partition_chains $master]] chains of $master read from $file and $order_file"
  }
  foreach inst $partitions {
    set master [[$inst getMaster] getName]
    if {![dict exists $partition_chains $master]} {
      fail "no chain report for [$inst getName] ($master)"
    }
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[string match scan_in* [[$iterm getMTerm] getName]]} {
        incr pins
        if {![dict exists $partition_chains $master [[$iterm getMTerm] getName]]} {
          fail "the chain report of $master has no chain on [[$iterm getMTerm] getName]"
        }
      }
    }
    if {$pins != [dict size [dict get $partition_chains $master]]} {
      fail "[$inst getName] has $pins scan inputs, but its chain report lists [dict size [dict get $partition_chains $master]] chains"
    }
  }
}

# Index the scan ports by chain
set scan_inputs [dict create]
set scan_outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} [$bterm getName] -> direction index]} {
    dict set scan_[expr {$direction eq "in" ? "inputs" : "outputs"}] $index $bterm
  }
}
if {[lsort -integer [dict keys $scan_inputs]] ne [lsort -integer [dict keys $scan_outputs]]} {
  fail "the scan_in and scan_out ports do not pair up"
}
puts "scan: [dict size $scan_inputs] chains on the scan ports"

# Trace each chain through the partitions
# A partition level has no passes, and its chain runs from scan_in to the
# scan_out port of the same index.
set covered [dict create]
set plan [dict create]
foreach index [lsort -integer [dict keys $scan_inputs]] {
  set scan_in [dict get $scan_inputs $index]
  set source [$scan_in getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $source
  }
  set passes {}
  set domains {}
  set length 0
  set latch_count 0
  if {[llength $partitions] == 0} {
    set tail [list $source {} bterm [dict get $scan_outputs $index]]
  } else {
    while {1} {
      lassign [follow_connection $source] buffers kind sink
      if {$kind eq "bterm"} {
        set tail [list $source $buffers $kind $sink]
        break
      }
      set inst [$sink getInst]
      set pin [[$sink getMTerm] getName]
      if {[dict exists $covered "$inst $pin"]} {
        fail "chain $index passes [$inst getName]/$pin a second time"
      }
      dict set covered "$inst $pin" 1
      lassign [dict get $partition_chains [[$inst getMaster] getName] $pin] domain scan_out part_length part_latches part_index
      lappend domains [clock_port_of [$inst findITerm $domain]]
      lappend passes [list $inst $pin $scan_out $part_length $part_latches $source $buffers $sink $part_index]
      incr length $part_length
      incr latch_count $part_latches
      set source [[$inst findITerm $scan_out] getNet]
      if {$source eq "NULL"} {
        fail "[$inst getName]/$scan_out has no net"
      }
    }
  }
  set domains [lsort -unique $domains]
  if {[llength $domains] > 1} {
    fail "chain $index passes partition chains of several domains: $domains"
  }
  dict set plan $index [dict create passes $passes domain [lindex $domains 0] \
    partition_flops $length partition_latches $latch_count tail $tail pieces {}]
}
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match scan_in* $pin] && ![dict exists $covered "$inst $pin"]} {
      fail "no chain passes [$inst getName]/$pin"
    }
  }
}

# Plan each domain's own flops
# The plan names the chains that take a domain's flops, first and last.
dict for {port members} $domain_flops {
  if {![dict exists $scan_chain_plan $port]} {
    fail "[llength $members] flops on $port, but scan_chain_plan gives it no chains"
  }
}
dict for {port range} $scan_chain_plan {
  lassign $range first last
  set indices {}
  for {set index $first} {$index <= $last} {incr index} {
    if {![dict exists $plan $index]} {
      fail "scan_chain_plan gives $port chain $index, which has no scan port"
    }
    if {[dict get $plan $index domain] ni [list "" $port]} {
      fail "chain $index passes [dict get $plan $index domain] partition chains, but the plan gives it $port"
    }
    dict set plan $index domain $port
    lappend indices $index
  }
  if {![dict exists $domain_flops $port]} {
    fail "scan_chain_plan gives chains to $port, which clocks no flop"
  }
  set members [dict get $domain_flops $port]

  # Give each chain its count, filling the shortest first
  # At the top the partitions' parts differ by a flop or so, and the top's
  # flops even out the whole length.
  set totals [dict create]
  set need [dict create]
  foreach index $indices {
    dict set totals $index [dict get $plan $index partition_flops]
    dict set need $index 0
  }
  foreach flop $members {
    set shortest [lindex $indices 0]
    foreach index $indices {
      if {[dict get $totals $index] < [dict get $totals $shortest]} {
        set shortest $index
      }
    }
    dict incr totals $shortest
    dict incr need $shortest
  }

  # Split the flops into segments, one ahead of each partition
  # A flop joins the segment of the partition whose chain input lies
  # nearest, so the top's flops near each port shift just ahead of it.
  set route [lmap pass [dict get $plan [lindex $indices 0] passes] {lindex $pass 0}]
  foreach index $indices {
    if {[lmap pass [dict get $plan $index passes] {lindex $pass 0}] ne $route} {
      fail "the chains of $port do not all pass the same partitions"
    }
  }
  set anchors [lmap pass [dict get $plan [lindex $indices 0] passes] {pin_x [lindex $pass 7]}]
  set segments [expr {max(1, [llength $anchors])}]
  set segment_flops [dict create]
  for {set s 0} {$s < $segments} {incr s} {
    dict set segment_flops $s {}
  }
  foreach flop $members {
    set x [lindex [$flop getOrigin] 0]
    set segment 0
    for {set s 1} {$s < [llength $anchors]} {incr s} {
      if {abs($x - [lindex $anchors $s]) < abs($x - [lindex $anchors $segment])} {
        set segment $s
      }
    }
    dict lappend segment_flops $segment $flop
  }

  # Give a segment of first stages alone to the nearest segment with other flops
  # Such a segment would end its piece on a first stage, whatever its order.
  for {set s 0} {$s < $segments} {incr s} {
    set flops [dict get $segment_flops $s]
    if {[llength $flops] == 0 || [other_flops $flops] > 0} {
      continue
    }
    set target -1
    for {set other 0} {$other < $segments} {incr other} {
      set others [dict get $segment_flops $other]
      if {$other == $s || [other_flops $others] == 0} {
        continue
      }
      if {$target < 0 || abs([lindex $anchors $other] - [lindex $anchors $s]) < abs([lindex $anchors $target] - [lindex $anchors $s])} {
        set target $other
      }
    }
    if {$target < 0} {
      fail "every flop of $port's own flops is a synchronizer first stage"
    }
    dict set segment_flops $target [concat [dict get $segment_flops $target] $flops]
    dict set segment_flops $s {}
    incr merged_segments
  }

  # Share each segment in proportion to what each chain still needs
  set left [llength $members]
  for {set s 0} {$s < $segments} {incr s} {
    set size [llength [dict get $segment_flops $s]]
    set given [dict create]
    set remainders {}
    set sum 0
    foreach index $indices {
      set exact [expr {$size == 0 ? 0.0 : double([dict get $need $index]) * $size / $left}]
      dict set given $index [expr {int($exact)}]
      incr sum [expr {int($exact)}]
      lappend remainders [list $index [expr {$exact - int($exact)}]]
    }
    foreach entry [lsort -real -decreasing -index 1 $remainders] {
      set index [lindex $entry 0]
      if {$sum < $size && [dict get $given $index] < [dict get $need $index]} {
        dict incr given $index
        incr sum
      }
    }
    if {$sum != $size} {
      fail "cannot share segment $s of $port ($size flops) among its chains"
    }

    # Band the segment south to north in the order of the chains' pins
    if {[llength $anchors] > 0} {
      set pins [lmap index $indices {list $index [pin_y [lindex [dict get $plan $index passes] $s 7]]}]
    } else {
      set pins [lmap index $indices {list $index [pin_y [dict get $scan_inputs $index]]}]
    }
    set by_pin [lmap entry [lsort -integer -index 1 $pins] {lindex $entry 0}]
    set bands [bands_of [dict get $segment_flops $s] [lmap index $by_pin {dict get $given $index}]]

    # Trade a flop into any band of first stages alone
    # Such a band would end its piece on a first stage, so it takes a flop
    # that is no first stage from the nearest band that can spare one.
    for {set b 0} {$b < [llength $bands]} {incr b} {
      set band [lindex $bands $b]
      if {[llength $band] == 0 || [other_flops $band] > 0} {
        continue
      }
      set donor -1
      for {set step 1} {$step < [llength $bands] && $donor < 0} {incr step} {
        foreach other [list [expr {$b - $step}] [expr {$b + $step}]] {
          if {$other >= 0 && $other < [llength $bands] && [other_flops [lindex $bands $other]] > 1} {
            set donor $other
            break
          }
        }
      }
      if {$donor < 0} {
        fail "no band of $port can spare a flop for a band of first stages alone"
      }
      set given_band [lindex $bands $donor]
      for {set i 0} {[dict exists $first_stages [lindex $given_band $i]]} {incr i} {}
      set traded [lindex $given_band $i]
      lset given_band $i [lindex $band end]
      lset band end $traded
      lset bands $donor $given_band
      lset bands $b $band
      incr traded_flops
    }
    foreach index $by_pin band $bands {
      dict set plan $index pieces [linsert [dict get $plan $index pieces] end [order_piece $band [lindex $anchors $s]]]
      dict incr need $index [expr {-[dict get $given $index]}]
    }
    incr left -$size
  }
}

puts "scan: $moved_ends chain pieces would have ended on a first stage and were reordered"
puts "scan: $merged_segments segments of first stages alone joined a neighbouring segment"
puts "scan: $traded_flops bands of first stages alone traded a flop with a neighbouring band"

# Check every chain against the limit before any change
set over {}
dict for {index chain} $plan {
  set own 0
  foreach piece [dict get $chain pieces] {
    incr own [llength $piece]
  }
  set total [expr {$own + [dict get $chain partition_flops]}]
  dict set plan $index own_flops $own
  dict set plan $index flops $total
  if {$total == 0} {
    fail "chain $index holds no flop"
  }
  if {$total > $scan_chain_limit} {
    lappend over "chain $index ([dict get $chain domain]) $total flops"
  }
}
if {[llength $over] > 0} {
  fail "[llength $over] chains over $scan_chain_limit flops: [join [lrange $over 0 9] {, }]"
}

# Stitch the chains
# At the top a piece takes the place of the scan connection into its
# partition or port, buffers and all. At a level without partitions the
# piece ends at the scan_out port, whose buffer the latch takes over from
# the tie that the RTL put there. The order lists the flops and latches by
# their netlist names, without the database's escapes.
set cut_buffers 0
set ties {}
dict for {index chain} $plan {
  set pieces [dict get $chain pieces]
  set passes [dict get $chain passes]
  set latch_count 0
  set order {}
  for {set s 0} {$s < max([llength $pieces], [llength $passes])} {incr s} {
    set piece [lindex $pieces $s]
    if {$s < [llength $passes]} {
      lassign [lindex $passes $s] inst pin scan_out part_length part_latches source buffers sink part_index
      set kind iterm
    } else {
      lassign [dict get $chain tail] source buffers kind sink
    }
    if {[llength $piece] > 0} {
      if {[llength $partitions] > 0} {
        incr cut_buffers [llength $buffers]
        cut_connection $buffers $kind $sink
      } else {

        # Find the tie behind the port's buffers
        set driver [driver_of [$sink getNet]]
        set tie_input NULL
        while {$driver ne "NULL" && [is_repeater [$driver getInst]]} {
          set tie_input [lindex [inputs_of [$driver getInst]] 0]
          set driver [driver_of [$tie_input getNet]]
        }
        if {$driver eq "NULL" || [llength [inputs_of [$driver getInst]]] > 0} {
          fail "[$sink getName] is not driven by a tie through buffers"
        }
        lappend ties [$driver getInst]
        if {$tie_input eq "NULL"} {
          $driver disconnect
        } else {
          $tie_input disconnect
          set kind iterm
          set sink $tie_input
        }
      }
      set name [expr {[llength $passes] > 0 ? "scan_lockup_${index}_$s" : "scan_lockup_$index"}]
      set latch [stitch_piece $name $source $piece $kind $sink]
      incr latch_count
      foreach member [concat $piece [list $latch]] {
        lappend order [list [string map {\\ {}} [$member getName]] [[$member getMaster] getName]]
      }
    }
    if {$s < [llength $passes]} {
      foreach entry [dict get $partition_order "[[$inst getMaster] getName] $part_index"] {
        lappend order [list [$inst getName]/[lindex $entry 0] [lindex $entry 1]]
      }
    }
  }
  dict set plan $index latches [expr {$latch_count + [dict get $chain partition_latches]}]
  dict set plan $index order $order
}

# Remove ties left without a load
foreach tie [lsort -unique $ties] {
  set net [[output_of $tie] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    odb::dbInst_destroy $tie
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect
puts "scan: $latches lockup latches, $isolated buffers beside flops near to failing, $cut_buffers buffers of the former scan connections removed"

# Check that no flop still takes its own output
set unstitched 0
foreach flop $flops {
  if {[[$flop findITerm SI] getNet] eq [[$flop findITerm QN] getNet]} {
    incr unstitched
  }
}
if {$unstitched > 0} {
  fail "$unstitched flops are left out of the chains"
}

# Legalize the latches and buffers
detailed_placement
check_placement -verbose

# Repair the stitched nets alone
# Every other net is held for the call and released after it, so the
# placement stage's functional repair stays as it was. The latches' clock
# pins are left to the clock tree.
set held {}
foreach net [$block getNets] {
  if {![dict exists $chain_nets $net] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
set before [llength [$block getInsts]]
estimate_parasitics -placement
repair_design
foreach net $held {
  $net setDoNotTouch 0
}
puts "scan: repair added [expr {[llength [$block getInsts]] - $before}] cells on [dict size $chain_nets] stitched nets"
detailed_placement
check_placement -verbose

# Write the chain report and the chain order
set summary [open $reports/scan_chains.txt w]
puts $summary "# chain domain scan_in scan_out flops latches"
set listing [open $reports/scan_chains.order w]
dict for {index chain} $plan {
  set line [join [list $index [dict get $chain domain] [[dict get $scan_inputs $index] getName] \
    [[lindex [dict get $chain tail] 3] getName] [dict get $chain flops] [dict get $chain latches]]]
  puts $summary $line
  set position 0
  foreach entry [dict get $chain order] {
    puts $listing [join [list $index $position {*}$entry]]
    incr position
  }
  if {$position != [dict get $chain flops] + [dict get $chain latches]} {
    fail "chain $index lists $position instances for [dict get $chain flops] flops and [dict get $chain latches] latches"
  }
  puts "scan: chain $line ([dict get $chain own_flops] flops at this level)"
}
close $summary
close $listing
puts "scan: chain report in $reports/scan_chains.txt, order in $reports/scan_chains.order"

# Write the database, the DEF and the netlist without taps
set taps {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    lappend taps [$master getName]
  }
}
write_db $::env(SCAN_OUTPUT)
write_def [file rootname $::env(SCAN_OUTPUT)].def
write_verilog -remove_cells $taps [file rootname $::env(SCAN_OUTPUT)].v
puts "scan: written"
