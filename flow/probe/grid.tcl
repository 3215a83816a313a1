# Rotated bank probe power grid

source $::env(FLOW_DIR)/common.tcl

set build $::env(BUILD_DIR)
read_db $build/2_pins.odb
read_sdc $::env(FLOW_DIR)/probe/sram_bank.sdc
set_wire_values

# Join the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay the core grid
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Keep the core straps off the banks
# The grid generator places no via where an M5 strap runs along an M4
# stripe, so a bank grid of its own cannot reach the turned bank. M5 is
# blocked over each bank while the core grid is built, and the bank straps are
# drawn below. The blockage is removed before routing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set m5 [$tech findLayer M5]
set bank_halo [expr {round(1.0 * $dbu)}]
set blockages {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blockages [odb::dbObstruction_create $block $m5 \
      [expr {[$box xMin] - $bank_halo}] [expr {[$box yMin] - $bank_halo}] \
      [expr {[$box xMax] + $bank_halo}] [expr {[$box yMax] + $bank_halo}]]
  }
}

pdngen

foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set via45 [$tech findVia VIA45]
set via56 [$tech findVia VIA56]

# Strap settings in database units
set m5_pitch [expr {round(0.048 * $dbu)}]
set m5_offset [expr {round(0.012 * $dbu)}]
set strap_half_width [expr {round(0.012 * $dbu)}]
set via45_half_enclosure [expr {round(0.023 * $dbu)}]
set via45_pitch [expr {round(0.192 * $dbu)}]
set via56_pitch [expr {round(0.100 * $dbu)}]
set pin_clearance [expr {round(0.300 * $dbu)}]

# Collect the M6 straps of each supply net
set m6_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m6} {
        dict lappend m6_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}

# Strap every M4 supply stripe of each quarter-turned bank
# After the turn the stripes run north-south, parallel to M5, so each gets
# one M5 strap on the track that keeps the V4 enclosure inside the stripe.
# The straps stop short of the pin edge to leave room for the pin vias.
set strap_count 0
set via45_count 0
set via56_count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set orient [$inst getOrient]
  if {$orient ne "R90" && $orient ne "R270"} {
    continue
  }
  set bank_box [$inst getBBox]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net_name [$iterm getSigType]
    if {$net_name eq "POWER"} {
      set net_name VDD
    } elseif {$net_name eq "GROUND"} {
      set net_name VSS
    } else {
      continue
    }
    set net [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne $m4} {
          continue
        }
        set stripe [odb::Rect]
        $stripe init [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        $transform apply $stripe

        # Pick the M5 track
        set x_min [expr {[$stripe xMin] + $via45_half_enclosure}]
        set x_max [expr {[$stripe xMax] - $via45_half_enclosure}]
        set track [expr {int(ceil(double($x_min - $m5_offset) / $m5_pitch))}]
        set strap_x [expr {$m5_offset + $track * $m5_pitch}]
        if {$strap_x > $x_max} {
          error "no M5 track fits the stripe at [$stripe xMin] on $net_name"
        }

        # Draw the strap
        set strap_bottom [$stripe yMin]
        set strap_top [$stripe yMax]
        if {$orient eq "R270"} {
          set strap_top [expr {min($strap_top, [$bank_box yMax] - $pin_clearance)}]
        } else {
          set strap_bottom [expr {max($strap_bottom, [$bank_box yMin] + $pin_clearance)}]
        }
        odb::dbSBox_create $swire $m5 [expr {$strap_x - $strap_half_width}] $strap_bottom \
          [expr {$strap_x + $strap_half_width}] $strap_top STRIPE
        incr strap_count

        # Join the strap to the stripe
        set first_via [expr {$strap_bottom + $via45_pitch / 2}]
        for {set y $first_via} {$y < $strap_top - $via45_half_enclosure} {incr y $via45_pitch} {
          odb::dbSBox_create $swire $via45 $strap_x $y STRIPE
          incr via45_count
        }

        # Join the strap to the M6 straps that cross it
        foreach m6_strap [dict get $m6_straps $net_name] {
          lassign $m6_strap m6_x_min m6_y_min m6_x_max m6_y_max
          if {$strap_x < $m6_x_min || $strap_x > $m6_x_max} {
            continue
          }
          if {$m6_y_max < $strap_bottom || $m6_y_min > $strap_top} {
            continue
          }
          set m6_centre [expr {($m6_y_min + $m6_y_max) / 2}]
          foreach step {-1 0 1} {
            odb::dbSBox_create $swire $via56 $strap_x [expr {$m6_centre + $step * $via56_pitch}] STRIPE
            incr via56_count
          }
        }
      }
    }
  }
}
puts "probe: $strap_count bank straps, $via45_count V4 and $via56_count V5 vias"
if {$strap_count == 0} {
  error "no quarter-turned bank found"
}

# Check that the bank is reached
check_power_grid -net VDD -error_file $build/grid_vdd.rpt
check_power_grid -net VSS -error_file $build/grid_vss.rpt

write_db $build/3_grid.odb
write_def $build/3_grid.def
puts "probe: grid written"
