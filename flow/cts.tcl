source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $pnr_dir/clone.odb
source [file join [file dirname [info script]] scenes.tcl]

source $rc_script
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# a buffer at every data port, which sign-off asks of each port that switches; scan_en, held by
# case analysis, keeps the tree that placement gave it
buffer_ports -inputs -outputs

# leaf nets below a clock net: nets of the tree that drive a register clock pin
proc tree_leaves {net} {
  set leaves {}
  set drives_sink 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    } else {
      set drives_sink 1
    }
  }
  if {$drives_sink} {
    lappend leaves $net
  }
  return $leaves
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

proc centre_of {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the tree builder would put the srams on a macro tree of their own, clocked well ahead of the
# registers, so their clock pins are taken off before the tree and hung on its leaves after it; an
# sram behind a clock gate of its own keeps its gate, and the gate's clock pin is taken off instead
set sram_clock_pins {}
set gated_srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  set driver [driver_of $net]
  if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]] \
      && [llength [$net getITerms]] == 2} {
    set gate_clock [[$driver getInst] findITerm CLK]
    lappend gated_srams [list $iterm [$driver getInst] [$gate_clock getNet]]
    $gate_clock disconnect
    continue
  }
  lappend sram_clock_pins [list $iterm $net]
  $iterm disconnect
}
puts "cts: [llength $sram_clock_pins] sram clock pins and [llength $gated_srams] sram clock gates taken off the clock net"

set start [clock seconds]
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew
puts "cts: tree built in [expr {[clock seconds] - $start}] s"

# spare registers are sinks now, so repair may no longer touch them
set spare_flops 0
foreach inst [$block getInsts] {
  if {[string match spare_g*_flop_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr spare_flops
  }
}
puts "cts: $spare_flops spare registers marked do-not-touch"

# an sram clock pin loads 25 fF, as much as a dozen registers, so each sram gets a buffer of its
# own beside its pin, a twin of the nearest leaf driver and fed from the same net, at the depth of
# the registers; the leaves are chosen before any buffer is added
set sram_feeds {}
foreach entry $sram_clock_pins {
  lassign $entry iterm root
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [centre_of [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no buffered leaf of [$root getName] for [[$iterm getInst] getName]"
  }
  lappend sram_feeds [list $iterm $best $best_distance $pin_x $pin_y]
}
# an sram's own clock gate takes the place of a leaf driver beside the sram's pin, fed from the
# net that feeds the nearest leaf driver, so that the gated clock arrives with the registers'; the
# gate placed in the RTL is too weak for the sram's clock pin (160 ps of slew), so it is sized up
foreach entry $gated_srams {
  lassign $entry iterm gate root
  lassign [centre_of [$iterm getBBox]] pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves $root] {
    set driver [driver_of $leaf]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [centre_of [[$driver getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [$driver getInst]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no buffered leaf of [$root getName] for the clock gate of [[$iterm getInst] getName]"
  }
  [$gate findITerm CLK] connect [[$best findITerm A] getNet]
  $gate swapMaster [[ord::get_db] findMaster $sram_clock_gate]
  $gate setLocation $pin_x $pin_y
  $gate setPlacementStatus PLACED
  puts [format "cts: %s clock from its gate %s beside its pin, fed like %s %.1f um away" \
    [[$iterm getInst] getName] [$gate getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
foreach feed $sram_feeds {
  lassign $feed iterm leaf_driver distance pin_x pin_y
  set sram [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "${sram}_clock_buffer"]
  [$buffer findITerm A] connect [[$leaf_driver findITerm A] getNet]
  set net [odb::dbNet_create $block "${sram}_clock"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s clock from a %s beside its pin, fed like %s %.1f um away" $sram \
    [[$leaf_driver getMaster] getName] [$leaf_driver getName] [expr {$distance / double($dbu)}]]
}
global_connect
detailed_placement

# port budgets now count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc -mode func $sdc_file
read_sdc -mode shift $shift_sdc_file
set_mode func
estimate_parasitics -placement

# each sram gate moves to the net of its tree whose arrival, with the gate's own delay, comes nearest
# the mean register arrival; the nearest leaf's feed alone left it anywhere within 40 ps of the mean
proc arrival_at {pin_name} {
  get_property [sta::find_pin $pin_name] arrival_max_rise
}
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}
set arrivals {}
foreach inst [$block getInsts] {
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend arrivals [arrival_at "[$inst getName]/CLK"]
  }
}
set mean_arrival [expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}]
foreach entry $gated_srams {
  lassign $entry iterm gate root
  set sram [[$iterm getInst] getName]
  set gate_name [$gate getName]
  set gate_delay [expr {[arrival_at $sram/clk] - [arrival_at $gate_name/CLK]}]
  lassign [centre_of [$gate getBBox]] gate_x gate_y
  set candidates {}
  foreach net [tree_nets $root] {
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    lassign [centre_of [[$driver getInst] getBBox]] x y
    if {abs($x - $gate_x) + abs($y - $gate_y) > 60 * $dbu} continue
    set error [expr {abs([arrival_at "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] \
      + $gate_delay - $mean_arrival)}]
    lappend candidates [list $net $error]
  }
  if {[llength $candidates] == 0} {
    error "cts: no net of the tree within 60 um of $gate_name"
  }

  # the gate's delay changes with the slew of its tap, so the five best guesses are measured
  set before [expr {[arrival_at $sram/clk] - $mean_arrival}]
  set clock_pin [$gate findITerm CLK]
  set best ""
  set best_offset 0
  foreach candidate [lrange [lsort -real -index 1 $candidates] 0 4] {
    set net [lindex $candidate 0]
    $clock_pin disconnect
    $clock_pin connect $net
    estimate_parasitics -placement
    set offset [expr {[arrival_at $sram/clk] - $mean_arrival}]
    if {$best eq "" || abs($offset) < abs($best_offset)} {
      set best $net
      set best_offset $offset
    }
  }
  $clock_pin disconnect
  $clock_pin connect $best
  estimate_parasitics -placement
  puts [format "cts: %s clock tap %s, %+.1f ps from the mean register arrival %.1f ps, %+.1f ps before" \
    $sram [$best getName] [expr {[arrival_at $sram/clk] - $mean_arrival}] $mean_arrival $before]
}

report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# setup at SS, then hold at FF in both modes
set start [clock seconds]
repair_timing -setup
puts "cts: setup repair [expr {[clock seconds] - $start}] s"
set start [clock seconds]
repair_timing -hold -hold_margin $hold_margin
puts "cts: hold repair [expr {[clock seconds] - $start}] s"
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
set tie_check_stage cts
source [file join [file dirname [info script]] tie_check.tcl]

# scan_en carries a buffer tree of its own in both modes
set scan_en_pins [llength [[$block findNet scan_en] getITerms]]
puts "cts: scan_en drives $scan_en_pins pins directly"
if {$scan_en_pins > 40} {
  error "cts: scan_en has no buffer tree"
}

write_db $pnr_dir/cts.odb
write_def $pnr_dir/cts.def

# reports
file mkdir $pnr_dir/reports
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
foreach scene {func_ss shift_ss} {
  report_checks -scenes $scene -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $pnr_dir/reports/cts_${scene}_setup.rpt
}
foreach scene {func_ff shift_ff} {
  report_checks -scenes $scene -path_delay min -group_path_count 10 -format full_clock_expanded \
    > $pnr_dir/reports/cts_${scene}_hold.rpt
}
report_clock_latency -digits 1
set clock_report_stage cts
set clock_report_scenes {func_ss func_ff shift_ss shift_ff}
source [file join [file dirname [info script]] clock_report.tcl]
report_design_area
