# usage, from the project's root: CLOCK_TREE_CORNER=ss|ff [CLOCK_TREE_DB=file.odb|file.def] <place-and-route tool> -exit checks/clock_tree.tcl
# One corner a session, since a pin's arrival property gives the worst over all corners of a session.
source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

proc fail_now {text} {
  puts "FAIL clock tree: $text"
  exit 1
}

set corner [setting_from_env CLOCK_TREE_CORNER ss]
if {$corner ni {ss ff}} {
  fail_now "corner $corner is neither ss nor ff"
}
set database [setting_from_env CLOCK_TREE_DB ""]
if {$database eq ""} {
  set database $pnr_dir/final.odb
  if {![file exists $database]} {
    set database $pnr_dir/cts.odb
  }
}
if {![file exists $database]} {
  fail_now "$database is missing"
}

# SRAM views are typical only and serve both corners
set sram_libs [lmap master $sram_masters { set _ $lib_dir/$master.lib }]
set cell_libs [lrange $slow_libs 0 end-[llength $sram_libs]]
if {$corner eq "ff"} {
  set cell_libs [lmap lib $cell_libs { string map {_SS_ _FF_} $lib }]
}
foreach lib $cell_libs {
  if {![file exists $lib]} {
    fail_now "library $lib is missing"
  }
}

if {[file extension $database] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}
foreach lib [concat $cell_libs $sram_libs] {
  read_liberty $lib
}

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
set clock [lindex [all_clocks] 0]
if {[llength [all_clocks]] != 1} {
  fail_now "[llength [all_clocks]] clocks in $sdc_file, not one"
}
set period [get_property $clock period]
source $rc_script

# extracted wires where the layout is routed, else estimates from the placement as in the tree builder
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  set spef_dir [setting_from_env CHECK_DIR $build_dir/checks]
  file mkdir $spef_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef_dir/clock_tree_$corner.spef
  read_spef $spef_dir/clock_tree_$corner.spef
  set parasitics "extracted from the routing"
} else {
  if {[info exists clock_estimate_layer]} {
    set_wire_rc -clock -layer $clock_estimate_layer
  }
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# the clock port must drive a tree, not the sinks themselves
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail_now "no clock port clk, or it drives nothing"
}
set port_net [$port getNet]
set port_loads [llength [$port_net getITerms]]

# clock pins: every register and the six SRAMs
set srams {
  u_scqam.u_tap_ram.u_macro
  u_scqam.u_hist_ram.u_macro
  u_capture.u_cap_ram0.u_macro
  u_capture.u_cap_ram1.u_macro
  u_capture.u_cap_ram2.u_macro
  u_capture.u_cap_ram3.u_macro
}
set register_arrivals {}
set unclocked {}
set other_macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {[string map {\\ {}} [$inst getName]] ni $srams} {
      lappend other_macros [$inst getName]
    }
    continue
  }
  if {![regexp {^(SDF|DFF)} $master]} continue
  set pin [sta::find_pin "[$inst getName]/CLK"]
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    lappend unclocked [$inst getName]
    continue
  }
  lappend register_arrivals $arrival
}

set register_count [llength $register_arrivals]
puts [format "clock tree %s: %s, %s, %d register clock pins, clock port drives %d pins, period %.1f ps" \
  $corner [file tail $database] $parasitics $register_count $port_loads $period]

set failed 0
proc result {passed text} {
  if {$passed} {
    puts "PASS $text"
  } else {
    puts "FAIL $text"
    incr ::failed
  }
}

result [expr {$port_loads <= 4}] "clock tree $corner: the clock port drives $port_loads pins, a tree root takes at most 4"
result [expr {[llength $unclocked] == 0 && [llength $other_macros] == 0 && $register_count > 0}] \
  [string trim "clock tree $corner: $register_count registers clocked, [llength $unclocked] without a clock arrival,\
  [llength $other_macros] macros beyond the six SRAMs [lrange [concat $unclocked $other_macros] 0 2]"]
if {$register_count == 0} {
  exit 1
}

# registers: insertion delay and skew
set earliest [tcl::mathfunc::min {*}$register_arrivals]
set latest [tcl::mathfunc::max {*}$register_arrivals]
set mean [expr {[tcl::mathop::+ {*}$register_arrivals] / double($register_count)}]
set skew [expr {$latest - $earliest}]

# The bar is 10% of the period, the full width of the window that the SRAM bar below opens around the
# mean register arrival, so that the registers spread no wider than the SRAMs may.
set skew_limit [expr {0.10 * $period}]
result [expr {$skew <= $skew_limit}] [format "clock tree %s: register insertion min %.1f mean %.1f max %.1f ps,\
  skew %.1f ps, at most %.1f ps (10%% of the period)" $corner $earliest $mean $latest $skew $skew_limit]

# SRAMs against the mean register arrival
set sram_limit [expr {0.05 * $period}]
set all_arrivals $register_arrivals
foreach sram $srams {
  set pin [sta::find_pin "$sram/clk"]
  if {$pin eq "NULL" || $pin eq ""} {
    result 0 "clock tree $corner: $sram/clk is not in the layout"
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
    result 0 "clock tree $corner: $sram/clk has no clock arrival"
    continue
  }
  lappend all_arrivals $arrival
  set offset [expr {$arrival - $mean}]
  result [expr {abs($offset) <= $sram_limit}] [format "clock tree %s: %s/clk at %.1f ps, %+.1f ps from the mean\
    register arrival, within %.1f ps (5%% of the period)" $corner $sram $arrival $offset $sram_limit]
}

set earliest [tcl::mathfunc::min {*}$all_arrivals]
set latest [tcl::mathfunc::max {*}$all_arrivals]
puts [format "clock tree %s: registers and SRAMs together min %.1f max %.1f ps, skew %.1f ps" \
  $corner $earliest $latest [expr {$latest - $earliest}]]

if {$failed > 0} {
  exit 1
}
