# Stadel-LL top settings

set design stadel_ll
set build $::env(BUILD_DIR)
set func_sdc $::env(TOP_SDC)
set port_count 8
set partition_master ll_port
set bank_master fakeram7_256x256

# Floorplan
# The upright banks fix the die by the height of the stack, so the top
# reaches about 40% against the specification's 52%. The floorplan reports
# the figure that it reaches against this target.
set target_utilization 0.52
set site_name asap7sc7p5t
set site_width 0.054
set row_height 0.270
set core_margin 1.08
set west_band 16.2
set partition_channel 10.0
set south_band 5.13
set bank_gap_south 5.94
set bank_channel 4.32
set bank_gap_north 5.4
set north_band 30.24
set macro_halo 2.16
set tap_master TAPCELL_ASAP7_75t_R
set tap_cell $tap_master
set tap_distance 25
set signal_layers M2-M7

# Pins
set edge_layers {north M5 south M5 west M4 east M4}
set clock_pin_keep_out 1.0

# Scan
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}

# A flop's domain is the clock port that its clock pin traces back to,
# through buffers, inverters, the clock gates' CLK pin and the functional
# input (A1) of the test clock mux at each root. The top's own flops join
# the chains given here, and the receive chains only pass the partitions.
set scan_clock_inputs {ICG* CLK AO22* A1}
set scan_chain_plan {
  CORE_CLK {0 46}
  RING_CLK {63 63}
}
set scan_chain_limit 2500
set scan_lockup_latch DLLx1_ASAP7_75t_R

# A flop within 200 ps of failing (functional setup at placement) drives an
# SI pin more than 20 um away through a buffer beside it.
set scan_isolation_slack 200
set scan_isolation_distance 20
set scan_isolation_buffer BUFx2_ASAP7_75t_R

# Placement
set place_density 0.5

# Clock tree
# The trunk and every level of the top's trees are SLVT. Nets that reach no
# register run on M6 and M7, the least resistive layers below the grid, and
# the tree is estimated on them. The tree builder counts each
# partition's own insertion from its timing view, so the top's registers
# land with the partitions' registers. Skew is held to 40 ps, which with the
# partition's 40 ps keeps the 100 ps allowed across the hierarchy.
set clock_wire_layers {M6 M7}
set clock_trunk_layers M6-M7
set clock_trunk_ndr_layers M6:M7
# The trunk is drawn at the minimum width, with double spacing. The sign-off
# extraction reads every wire at the rules' one width per layer, so a trunk
# drawn at 0.16 um was signed off at five times the resistance that the
# flow's own extraction gave it: its taps came 45 to 68 ps later than the
# flow had built them for, and unevenly, since the branches differ in
# length (run stadel_ll_routed_margins, re-extracted). At the minimum width
# the drawn trunk, the tree builder's estimates and sign-off agree.
set clock_trunk_width 0.032
# BUFx4 is left out: in run stadel_ll_strap_clear one drove 55 fF of routed
# column wire at a 154 ps slew, and the gated bank branch behind it became
# the latest sink of CORE_CLK at 651 ps.
set clock_buffers {
  BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL
  BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL
}
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_group_delay_cell BUFx6f_ASAP7_75t_SL
set clock_group_step 15
# A partition's clock pin later than the median of the eight by more than
# this moves up its column's tree (cts.tcl), in ps.
set partition_pin_window 10
# The clock schedule repair on sign-off parasitics (clock_eco.tcl) moves a
# scheduled sink that is off its plan by more than this, half the schedule
# check's tolerance, in ps; it adds at most this many delay buffers to one
# bank clock, and leaves this much of a sink's hold at FF and of its
# launched setup at SS.
set clock_trim_window 7.5
set clock_trim_steps 6
set clock_trim_keep 3
# The buffer that feeds a clock gate from a tap net or from the net above
# its tree buffer drives the gate's long wire.
set clock_feed_cell BUFx12f_ASAP7_75t_SL
# The threshold swaps on the narrow port windows (vt_trim.tcl) take ends
# short by up to vt_trim_reach and leave them vt_trim_keep over, in ps. The
# port budgets count from the register nearest the mean clock arrival, which
# a session with two corners loaded picked 0.8 ps earlier than sign-off did
# on the layout of run stadel_ll_third_eco, and it read a crossbar input at
# -0.5 ps where sign-off read -1.3 ps, so the swaps aim at 3 ps. A swap
# for one side stops where the other side would keep less than
# vt_trim_guard: with the guard at the aim, the first trial left 82 crossbar
# inputs between 0.1 and 3 ps of hold at FF with their setup at 3 ps or
# more.
set vt_trim_reach 25
set vt_trim_keep 3
set vt_trim_guard 1.5
set clock_trunk_cell INVx13_ASAP7_75t_SL
set clock_max_skew 40
set clock_tree_extra {-apply_ndr none -load_ratio 1.2}

# The cap and the skew limits count every sink across the hierarchy, the
# partitions' own included, as the flat timing sees them.
set clock_insertion_limit {CORE_CLK 595}
set clock_skew_limit {CORE_CLK 100 RX_CLK* 80 RING_CLK 100}

# Timing repair after the tree
# The port registers' hold padding dominates the top's area, so the early
# repairs keep 15 ps over the target, which the repair on extracted routes
# then closes to 5 ps. The delay cells give the most delay for their area
# there too.
set hold_margin 15
set routed_hold_margin 5
# The repair's own extraction read the crossbar inputs' setup 17 to 30 ps
# better than the sign-off command (+1.1 ps against -29.2 ps at SS in run
# stadel_ll_rest_a6f617c) and 18 ps better than the flat timing, so the
# repair on extracted routes keeps 12 ps in hand.
set routed_setup_margin 12

# The repair on sign-off parasitics (eco.tcl) aims a little over the target,
# since the nets that it changes are timed on estimates until the next
# extraction.
set eco_setup_margin 5
# Its setup repair takes SLVT cells only in a second pass, and only while
# the share is five points or more under the limit.
set eco_slvt_reserve_pct 5.0
set eco_hold_margin 5
set eco_shift_hold_margin 1

# Outputs are timed after the tree as sign-off times them
# (outputs_at_reference_arrival in the flow's common settings): on the
# layout of run stadel_ll_defects the crossbar and PCS outputs were padded
# for hold and repaired for setup against required times up to 143 ps
# tighter than sign-off's.
set output_reference_arrival 1
# Their hold is repaired with a margin just under zero, which pads no output
# that meets hold (repair_hold_sparing_outputs), in ps.
set output_hold_margin -0.01

# Port buffers
set port_buffer_cell BUFx3_ASAP7_75t_SL
set held_inputs {scan_mode scan_en}

# Test clock mux selects (hold.tcl): a buffer beside each mux, with
# repeaters at most 100 um apart from the scan_mode tree.
set select_buffer_cell BUFx4_ASAP7_75t_R
set select_repeater_step 100.0

# The top's shift-mode hold is repaired on the routed wires too. Once, a
# repair in shift mode alone, which sees ten nanoseconds of setup, strung
# delay cells on the bank write data and lost 324 ps of functional setup
# (run stadel_ll_status_fix), so it was left to the global routes. On the
# layout of commit 69ba060 that left the crossbar read outputs 15.5 ps short
# of shift hold at SS; with the routed repair the flat timing of run
# stadel_ll_routed_margins meets shift hold at both corners and functional
# setup within 0.3 ps.
set routed_shift_repair 1
set hold_delay_cells {*/HB*}
set hold_buffer_limit_pct 10.0
set slvt_limit_pct 25.0
set repair_max_utilization 70

# Routing
set route_iterations 64
set fill_cells {}
foreach tag {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}
