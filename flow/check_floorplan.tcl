# Floorplan and scan check

source $::env(FLOW_DIR)/common.tcl
source $::env(CHECK_TARGETS)

read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "check: $level, [file tail $::env(CHECK_DEF)] against [file tail $::env(CHECK_TARGETS)]"

set failed {}
proc verdict {check passed detail} {
  global failed
  if {$passed} {
    puts "check: $check PASS, $detail"
  } else {
    puts "check: $check FAIL, $detail"
    lappend failed $check
  }
}

proc list_some {items} {
  foreach item [lrange $items 0 9] {
    puts "check:   $item"
  }
  if {[llength $items] > 10} {
    puts "check:   and [expr {[llength $items] - 10}] more"
  }
}

# Read the flow's own settings apart, so that they cannot change the targets
set settings [interp create]
$settings eval [list set ::env(BUILD_DIR) [file dirname $::env(CHECK_DEF)]]
$settings eval [list set ::env(ROOT) [file dirname $::env(FLOW_DIR)]]
$settings eval [list source $flow_settings]

# Check the utilization of the placed cells
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match CORE_WELLTAP* [$master getType]] && ![string match ENDCAP* [$master getType]] \
      && ![string match *FILLER* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set low [expr {$utilization_target - $utilization_below}]
set high [expr {$utilization_target + $utilization_above}]
verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
  [format "%.1f%% of the core (%.1f um2 of cells, %.1f um2 of macros), target %.1f%% (%.1f to %.1f)" \
    $utilization $cell_area $macro_area $utilization_target $low $high]
set flow_target [expr {100.0 * [$settings eval {set target_utilization}]}]
verdict utilization_setting [expr {abs($flow_target - $utilization_target) < 0.01}] \
  [format "the flow sizes the outline for %.1f%%" $flow_target]

# Check the routing layers of the flow and of the pins and wires
set flow_layers [$settings eval {set signal_layers}]
verdict routing_setting [expr {$flow_layers eq $routing_layers}] "the flow routes signals on $flow_layers, target $routing_layers"
lassign [split $routing_layers -] bottom_name top_name
set tech [ord::get_db_tech]
set bottom [[$tech findLayer $bottom_name] getRoutingLevel]
set top [[$tech findLayer $top_name] getRoutingLevel]
set outside {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level_of [[$box getTechLayer] getRoutingLevel]
      if {$level_of < $bottom || $level_of > $top} {
        lappend outside "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set wired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr wired
  foreach layer_name [lsort -unique [lmap shape [$wire getShapes] {[[$shape getTechLayer] getName]}]] {
    set level_of [[$tech findLayer $layer_name] getRoutingLevel]
    if {$level_of > 0 && ($level_of < $bottom || $level_of > $top)} {
      lappend outside "net [$net getName] on $layer_name"
    }
  }
}
verdict routing_layers [expr {[llength $outside] == 0}] \
  "[llength $outside] pins or wires outside $routing_layers ($wired nets have wires)"
list_some $outside

# Check the side of every port
set die [$block getDieArea]
set edge_tolerance [expr {round(0.1 * $dbu)}]
proc edge_of {bterm} {
  global die edge_tolerance
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {$box eq ""} {
    return none
  }
  if {[$box yMax] >= [$die yMax] - $edge_tolerance} {
    return north
  }
  if {[$box yMin] <= [$die yMin] + $edge_tolerance} {
    return south
  }
  if {[$box xMin] <= [$die xMin] + $edge_tolerance} {
    return west
  }
  if {[$box xMax] >= [$die xMax] - $edge_tolerance} {
    return east
  }
  return inside
}
proc centre_of {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set wrong {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr ports
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} $pin_sides {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  set found [edge_of $bterm]
  if {$wanted eq ""} {
    lappend wrong "$name on $found, but no target names its side"
  } elseif {$found ne $wanted} {
    lappend wrong "$name on $found, target $wanted"
  }
}
verdict pin_sides [expr {[llength $wrong] == 0 && $ports > 0}] "$ports ports, [llength $wrong] on another edge"
list_some $wrong

# Check that each ordered bus runs in bit order along its edge
set disordered {}
foreach bus $ordered_buses {
  set placed {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^[string map {[ \\[ ] \\]} $bus]\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      lappend placed [list $bit {*}[centre_of $bterm] [edge_of $bterm]]
    }
  }
  if {[llength $placed] == 0} {
    lappend disordered "$bus has no bits"
    continue
  }
  set placed [lsort -integer -index 0 $placed]
  set axis [expr {[lindex $placed 0 3] in {north south} ? 1 : 2}]
  set last ""
  foreach entry $placed {
    set position [lindex $entry $axis]
    if {$last ne "" && $position <= $last} {
      lappend disordered "$bus\[[lindex $entry 0]\] is not beyond the bit before it"
      break
    }
    set last $position
  }
}
verdict pin_order [expr {[llength $disordered] == 0}] "[llength $ordered_buses] buses in bit order: [join $ordered_buses {, }]"
list_some $disordered

# Check the ports that have a set place on their edge
set misplaced {}
foreach {name side share tolerance} $pin_places {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend misplaced "$name is no port"
    continue
  }
  lassign [centre_of $bterm] x y
  if {$side in {north south}} {
    set wanted [expr {[$die xMin] + $share * [$die dx]}]
    set found $x
  } else {
    set wanted [expr {[$die yMin] + $share * [$die dy]}]
    set found $y
  }
  set off [expr {abs($found - $wanted) / double($dbu)}]
  if {[edge_of $bterm] ne $side || $off > $tolerance} {
    lappend misplaced [format "%s on %s, %.2f um from its place" $name [edge_of $bterm] $off]
  }
}
verdict pin_places [expr {[llength $misplaced] == 0}] "[expr {[llength $pin_places] / 4}] ports with a set place"
list_some $misplaced

# Check the orientation of every macro
set macros 0
set turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set allowed ""
  foreach {pattern orientations} $macro_orientations {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      set allowed $orientations
      break
    }
  }
  if {[$inst getOrient] ni $allowed} {
    lappend turned "[$inst getName] ([[$inst getMaster] getName]) in [$inst getOrient], allowed: [expr {$allowed eq {} ? {none} : $allowed}]"
  }
}
verdict macro_orientation [expr {[llength $turned] == 0}] "$macros macros, [llength $turned] in an orientation that the targets do not allow"
list_some $turned

# Check the keep-outs around macros
# Each entry names a macro pattern and the least margin kept free of cells,
# by a halo or by a placement blockage that covers the margin.
set missing {}
set required 0
foreach {pattern margin} $keepouts {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    incr required
    set need [expr {round($margin * $dbu)}]
    set halo [$inst getHalo]
    set kept 0
    if {$halo ne "NULL" && [$halo xMin] >= $need && [$halo yMin] >= $need && [$halo xMax] >= $need && [$halo yMax] >= $need} {
      set kept 1
    }
    set box [$inst getBBox]
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$area xMin] <= [$box xMin] - $need && [$area yMin] <= [$box yMin] - $need \
          && [$area xMax] >= [$box xMax] + $need && [$area yMax] >= [$box yMax] + $need} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend missing "[$inst getName] has no keep-out of $margin um"
    }
  }
}
if {[llength $keepouts] == 0} {
  verdict keepouts 1 "none required by the targets"
} else {
  verdict keepouts [expr {[llength $missing] == 0 && $required > 0}] "$required macros need a keep-out, [llength $missing] lack it"
}
list_some $missing

# Check that every flop is a scan flop
proc is_flop {master} {
  global flop_cells
  foreach pattern $flop_cells {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}
set flops 0
set plain {}
foreach inst [$block getInsts] {
  if {[is_flop [$inst getMaster]]} {
    incr flops
    if {![string match $scan_flop [[$inst getMaster] getName]]} {
      lappend plain "[$inst getName] ([[$inst getMaster] getName])"
    }
  }
}
verdict scan_flops [expr {[llength $plain] == 0 && $flops > 0}] "$flops flops, [llength $plain] not $scan_flop"
list_some $plain

# Trace the chains from the scan inputs
# A chain runs from an SI pin through the flop's output to the next SI pin,
# through buffers, inverters and lockup latches only. A flop whose SI takes its
# own output is not stitched yet.
proc passes_chain {master} {
  global chain_cells
  foreach pattern $chain_cells {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}
proc next_flops {net} {
  set found {}
  set seen [dict create]
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[passes_chain [$inst getMaster]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}
proc feeds_itself {flop} {
  set output [$flop findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return 0
  }
  return [expr {[lsearch -exact [next_flops [$output getNet]] $flop] >= 0}]
}
set unstitched 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [feeds_itself $inst]} {
    incr unstitched
  }
}
set chains 0
set long {}
set longest 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set flop [lindex [next_flops [$bterm getNet]] 0]
  while {$flop ne "" && $length <= 100000} {
    incr length
    set output [$flop findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [feeds_itself $flop]} {
      break
    }
    set flop [lindex [next_flops [$output getNet]] 0]
  }
  if {$length > 0} {
    incr chains
    set longest [expr {max($longest, $length)}]
    if {$length > $chain_limit} {
      lappend long "chain from [$bterm getName] holds $length flops"
    }
  }
}
set stitched_ok [expr {!$chains_stitched || ($unstitched == 0 && $chains > 0)}]
verdict chains [expr {[llength $long] == 0 && $stitched_ok}] \
  "$chains chains traced, longest $longest flops (limit $chain_limit), $unstitched flops not stitched[expr {$chains_stitched ? {} : {, stitching not yet part of the flow}}]"
list_some $long

interp delete $settings

if {[llength $failed] > 0} {
  error "check: failed: [join $failed {, }]"
}
puts "check: all checks passed"
