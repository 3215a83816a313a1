# Synthesis script

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth: environment variable $name is not set"
  }
  return $::env($name)
}

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top [require_env SYNTH_TOP]
set rtl_list [require_env SYNTH_RTL]
set sdc_file [require_env SYNTH_SDC]
set netlist [require_env SYNTH_NETLIST]
set platform [require_env PLATFORM_DIR]
set vt_flavours [env_or SYNTH_VT "RVT LVT"]
set macros [env_or SYNTH_MACROS ""]
set sdc_dir [env_or SYNTH_SDC_DIR ""]
set blackboxes [env_or SYNTH_BLACKBOXES ""]
set stages [env_or SYNTH_STAGES ""]

set_thread_count [env_or SYNTH_THREADS 4]

# Read the slow-corner cells, macros last
set lib_dir $platform/lib/NLDM
foreach vt $vt_flavours {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set pattern [format "asap7sc7p5t_%s_%s_SS_nldm_*.lib*" $group $vt]
    set found [lsort [glob -nocomplain -directory $lib_dir $pattern]]
    if {[llength $found] == 0} {
      error "synth: no Liberty file matches $lib_dir/$pattern"
    }
    puts "synth: reading [file tail [lindex $found 0]]"
    read_liberty [lindex $found 0]
  }
}
foreach macro $macros {
  puts "synth: reading macro $macro"
  read_liberty $lib_dir/$macro.lib
}

# Read the views for the wire estimate
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
  set suffix [string index $vt 0]
  if {$vt eq "SLVT"} {
    set suffix SL
  }
  read_lef $platform/lef/asap7sc7p5t_28_${suffix}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}

# Bar cells that the layout cannot use
# Flops without a scan equivalent (DFFHQx4, the negative-edge and
# asynchronous set/reset flops) would block the scan swap after the
# floorplan, and scan flops themselves only come in with that swap. The
# fractional-drive cells follow the platform's own practice.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_ASAP7*
  DFFLQx4_ASAP7*
  DFFLQN*_ASAP7*
  DFFASRHQN*_ASAP7*
  SDF*_ASAP7*
}

# Keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
set sources {}
foreach line [split [string trim $rtl_list] "\n "] {
  if {$line ne ""} {
    lappend sources $line
  }
}
puts "synth: [llength $sources] source files, top $top"
set rtl_options {}
foreach box $blackboxes {
  puts "synth: $box stays a black box"
  lappend rtl_options -blackbox $box
}
read_rtl -top $top {*}$rtl_options {*}$sources
link_design $top

# Read the constraints
# An SDC that sources the sign-off helpers may read only in the folders named here.
if {$sdc_dir ne ""} {
  read_sdc -read_dir $sdc_dir $sdc_file
} else {
  read_sdc $sdc_file
}

# Build the netlist
# The stages, where asked for, guide the equivalence checker.
if {$stages ne ""} {
  file delete -force $stages
  synthesize -stages $stages
} else {
  synthesize
}
report_results
report_estimate -path_count 4
report_cell_usage -flat
report_checks -path_count 5

write_netlist $netlist
puts "synth: wrote $netlist"
