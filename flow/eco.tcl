source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set release_dir [setting_from_env RELEASE_PNR_DIR build/pnr]
set eco_dir [setting_from_env ECO_PNR_DIR build/eco/pnr]
source [setting_from_env ECO_CHANGE_FILE $eco_dir/eco_change.tcl]
file mkdir $eco_dir/reports

read_db $release_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $rc_script
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set db [ord::get_db]
set start [clock seconds]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the release database"
  }
  return $inst
}

# every connection made or broken is kept, so that exactly those nets are routed again
set touched_nets [dict create]

proc connect_pin {iterm net} {
  if {[$iterm getNet] ne "NULL"} {
    dict set ::touched_nets [[$iterm getNet] getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set ::touched_nets [$net getName] 1
}

# the release as it stands: masters and places of every cell, for the frozen-placement count
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "eco: release database has [dict size $release_cells] instances"

# the session of edits, whose nets the router updates at its end
global_route -start_incremental

# fill gives way to the new cells
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
remove_fillers

# new nets, gates and registers; each flop becomes its scan twin, as in the release
set new_cells {}
foreach row $eco_pins {
  lassign $row inst pin kind ref
  if {$kind eq "new" && [$block findNet $ref] eq "NULL"} {
    odb::dbNet_create $block $ref
  }
}
foreach row $eco_gates {
  lassign $row name master
  set master_object [$db findMaster $master]
  if {$master_object eq "NULL"} {
    error "eco: no master $master"
  }
  lappend new_cells [odb::dbInst_create $block $master_object $name]
}
set scan_enable_pins {}
foreach row $eco_registers {
  lassign $row name master clock_net
  set siblings [dict get $eco_clock_groups $clock_net]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    error "eco: $name is a $master, which has no scan twin here"
  }
  # brackets in a register's name are escaped, as in every register of the release, so that the
  # netlist and parasitics written later name its pins as one
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
  lappend new_cells $inst
  set new_register([$inst getName]) $siblings
}

# connections of the new cells: new nets, outputs of release cells, input ports
proc reference_net {kind ref} {
  switch $kind {
    new {
      return [$::block findNet $ref]
    }
    cell {
      lassign [split $ref /] inst_name pin
      set iterm [[find_inst $inst_name] findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: $ref has no net in the release database"
      }
      return [$iterm getNet]
    }
    port {
      set bterm [$::block findBTerm $ref]
      if {$bterm eq "NULL"} {
        error "eco: no port $ref"
      }
      return [$bterm getNet]
    }
  }
  error "eco: unknown reference kind $kind"
}

foreach row $eco_pins {
  lassign $row inst_name pin kind ref
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: $inst_name has no pin $pin"
  }
  connect_pin $iterm [reference_net $kind $ref]
}

# the changed registers take their new cones; old cones are swept once nothing reads them
proc remove_if_unloaded {inst} {
  if {[regexp {^(SDF|DFF|ICG|fakeram)} [[$inst getMaster] getName]]} return
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
    }
  }
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict set ::touched_nets [$net getName] 1
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend feeds [$net getName]
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset ::touched_nets [$net getName]
      odb::dbNet_destroy $net
    }
  }
  lappend ::removed_cells [$inst getName]
  odb::dbInst_destroy $inst
  foreach name [lsort -unique $feeds] {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

set removed_cells {}
set released_nets {}
foreach row $eco_rewired {
  lassign $row inst_name pin kind ref
  set iterm [[find_inst $inst_name] findITerm $pin]
  lappend released_nets [[$iterm getNet] getName]
  connect_pin $iterm [reference_net $kind $ref]
}
foreach name [lsort -unique $released_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set driver [driver_of $net]
  if {$driver ne "NULL"} {
    remove_if_unloaded [$driver getInst]
  }
}
puts "eco: [llength $new_cells] cells added, [llength $removed_cells] cells of the old cones removed"

# nets of a release driver, through the buffers that repair and the tree builder put on it
proc tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[info exists ::new_names] && [dict exists $::new_names [$inst getName]]} continue
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets {*}[tree_nets [$output getNet]]
        }
      }
    }
  }
  return $nets
}

# sinks of a net through its buffers and inverters
proc tree_sinks {net} {
  if {[dict exists $::sink_counts [$net getName]]} {
    return [dict get $::sink_counts [$net getName]]
  }
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr count [tree_sinks [$output getNet]]
        }
      }
    } else {
      incr count
    }
  }
  dict set ::sink_counts [$net getName] $count
  return $count
}
set sink_counts [dict create]

# a control net: many sinks, or a buffer or inverter of such a net
proc control_net {net} {
  if {[tree_sinks $net] > $::spread_fanout_limit} {
    return 1
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    return 0
  }
  set inputs [lmap iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  if {[llength $inputs] != 1 || ![regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  control_net [[lindex $inputs 0] getNet]
}

# first places, registers before gates. A new register goes to the middle of the release cells that
# feed it through new logic. A register fed only by the one before it is a transport stage, and the
# stages of a chain are spread evenly from its head to the registers it feeds. Gates then move to
# the mean of their neighbours in rounds, registers and release cells fixed. Nets of many sinks
# (reset, scan enable) and the buffers and inverters on them are left out, as they say nothing of
# where a cell belongs.
set spread_fanout_limit 12
set new_names [dict create]
foreach inst $new_cells {
  dict set new_names [$inst getName] 1
}
set core [$block getCoreArea]

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc is_new {inst} {
  dict exists $::new_names [$inst getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

# release cells and new registers that feed a register through new gates, without control nets
# unless the register has nothing else
proc register_sources {inst {with_control 0}} {
  set fixed {}
  set registers {}
  set seen [dict create]
  set stack [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {!$with_control && [control_net $net]} continue
    set driver [driver_of $net]
    if {$driver eq "NULL"} continue
    set source [$driver getInst]
    if {![is_new $source]} {
      lappend fixed [centre_of $source]
    } elseif {[is_register $source]} {
      lappend registers [$source getName]
    } else {
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal] && [$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
          lappend stack [$iterm getNet]
        }
      }
    }
  }
  list $fixed [lsort -unique $registers]
}

# registers that a register feeds through new gates
proc register_sinks {inst} {
  set sinks {}
  set seen [dict create]
  set stack [list [[$inst findITerm QN] getNet]]
  while {[llength $stack] > 0} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[control_net $net]} continue
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      if {[is_register $load] || ![is_new $load]} {
        lappend sinks $load
      } else {
        foreach output [$load getITerms] {
          if {[$output isOutputSignal]} { lappend stack [$output getNet] }
        }
      }
    }
  }
  lsort -unique $sinks
}

set position [dict create]
set stage_of [dict create]
foreach name [array names new_register] {
  lassign [register_sources [$block findInst $name]] fixed registers
  if {[llength $fixed] == 0 && [llength $registers] == 1} {
    dict set stage_of $name [lindex $registers 0]
  } elseif {[llength $fixed] > 0} {
    dict set position $name [mean_point $fixed]
  } else {
    lassign [register_sources [$block findInst $name] 1] fixed registers
    if {[llength $fixed] == 0} {
      error "eco: nothing of the release feeds $name"
    }
    dict set position $name [mean_point $fixed]
  }
}
dict for {name previous} $stage_of {
  # only the last stage of a chain starts the walk back to its head
  if {[lsearch -exact [dict values $stage_of] $name] >= 0} continue
  set chain [list $name]
  set head $previous
  while {[dict exists $stage_of $head]} {
    set chain [linsert $chain 0 $head]
    set head [dict get $stage_of $head]
  }
  if {![dict exists $position $head]} {
    error "eco: the transport chain of $name has no placed head"
  }
  set sink_points {}
  foreach sink [register_sinks [$block findInst $name]] {
    if {[dict exists $position [$sink getName]]} {
      lappend sink_points [dict get $position [$sink getName]]
    } elseif {![is_new $sink]} {
      lappend sink_points [centre_of $sink]
    }
  }
  if {[llength $sink_points] == 0} {
    error "eco: the transport chain of $name feeds no placed register"
  }
  lassign [dict get $position $head] head_x head_y
  lassign [mean_point $sink_points] sink_x sink_y
  set count [llength $chain]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {double($index + 1) / ($count + 1)}]
    dict set position [lindex $chain $index] \
      [list [expr {$head_x + $share * ($sink_x - $head_x)}] [expr {$head_y + $share * ($sink_y - $head_y)}]]
  }
  puts "eco: transport chain [join $chain { }] from $head spread over [format %.1f [expr {abs($sink_x - $head_x) / 1000.0}]] um"
}
foreach name [lsort [array names new_register]] {
  lassign [dict get $position $name] x y
  puts [format "eco: %s first placed at %.1f %.1f um" $name [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# gates in rounds between their placed neighbours
set gates [lmap inst $new_cells { if {[is_register $inst]} continue; set inst }]
set anchors [dict create]
set links [dict create]
foreach inst $gates {
  set name [$inst getName]
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL"} continue
    if {[control_net $net]} continue
    set driver [driver_of $net]
    if {$driver ne "NULL" && ![is_new [$driver getInst]]} {
      lappend fixed [centre_of [$driver getInst]]
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $position [$other_inst getName]]} {
        lappend fixed [dict get $position [$other_inst getName]]
      } elseif {[is_new $other_inst]} {
        lappend moving [$other_inst getName]
      } elseif {[$other_inst isPlaced]} {
        lappend fixed [centre_of $other_inst]
      }
    }
  }
  dict set anchors $name $fixed
  dict set links $name $moving
}
foreach inst $gates {
  set fixed [dict get $anchors [$inst getName]]
  if {[llength $fixed] == 0} {
    set fixed [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  dict set position [$inst getName] [mean_point $fixed]
}
for {set round 0} {$round < 200} {incr round} {
  set next [dict create]
  foreach inst $gates {
    set name [$inst getName]
    set points [concat [dict get $anchors $name] [lmap other [dict get $links $name] { dict get $position $other }]]
    if {[llength $points] == 0} continue
    dict set next $name [mean_point $points]
  }
  set position [dict merge $position $next]
}
foreach inst $new_cells {
  lassign [dict get $position [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

# the new flops take the clock leaf of the nearest register that shares their clock in the
# patched netlist, and scan_en from the nearest scan flop
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $new_names [$inst getName]]} {
    lappend scan_flops $inst
  }
}
foreach name [array names new_register] {
  set inst [$block findInst $name]
  set here [centre_of $inst]
  set best NULL
  set best_distance 1e18
  foreach sibling $new_register($name) {
    set candidate [$block findInst $sibling]
    if {$candidate eq "NULL"} continue
    set gap [distance $here [centre_of $candidate]]
    if {$gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  if {$best eq "NULL"} {
    error "eco: no clock neighbour for $name"
  }
  connect_pin [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  set clock_neighbour [$best getName]
  set best NULL
  set best_distance 1e18
  foreach candidate $scan_flops {
    set gap [distance $here [centre_of $candidate]]
    if {$gap < $best_distance} {
      set best $candidate
      set best_distance $gap
    }
  }
  connect_pin [$inst findITerm SE] [[$best findITerm SE] getNet]
  puts "eco: $name takes the clock of $clock_neighbour and the scan enable of [$best getName]"
}

# an input from a release net comes from the nearest point of its buffer tree
set moved_inputs 0
foreach inst $new_cells {
  set here [centre_of $inst]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {CLK SE SI}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [dict exists $new_names [[$driver getInst] getName]]} continue
    set best $net
    set best_distance [distance $here [centre_of [$driver getInst]]]
    foreach candidate [lrange [tree_nets $net] 1 end] {
      set gap [distance $here [centre_of [[driver_of $candidate] getInst]]]
      if {$gap < $best_distance} {
        set best $candidate
        set best_distance $gap
      }
    }
    if {$best ne $net} {
      connect_pin $iterm $best
      incr moved_inputs
    }
  }
}
puts "eco: $moved_inputs inputs moved to nearer points of their buffer trees"

# new flops join the chain of the nearest scan flop, right after it; a chain's last flop keeps
# its place before scan_out
# repair may have put buffers or inverter pairs between a flop and the next scan input
proc chain_source {net} {
  set inversions 0
  set driver [driver_of $net]
  while {$driver ne "NULL" && [regexp {^(BUF|HB|INV)} [[[$driver getInst] getMaster] getName] -> kind]} {
    if {$kind eq "INV"} { incr inversions }
    set net [[[$driver getInst] findITerm A] getNet]
    set driver [driver_of $net]
  }
  if {$inversions % 2} {
    return NULL
  }
  return $net
}

set chains [dict create]
set stream [open $release_dir/scan_chains.txt]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  lassign $line chain position name
  dict lappend chains $chain $name
}
close $stream
set release_lengths [lmap chain [lsort -integer [dict keys $chains]] { llength [dict get $chains $chain] }]

foreach name [lsort [array names new_register]] {
  set inst [$block findInst $name]
  set here [centre_of $inst]
  set best_chain -1
  set best_index -1
  set best_distance 1e18
  dict for {chain members} $chains {
    set last [expr {[llength $members] - 1}]
    for {set index 0} {$index < $last} {incr index} {
      set member [$block findInst [lindex $members $index]]
      if {$member eq "NULL"} {
        error "eco: chain $chain member [lindex $members $index] is not in the database"
      }
      set gap [distance $here [centre_of $member]]
      if {$gap < $best_distance} {
        set best_chain $chain
        set best_index $index
        set best_distance $gap
      }
    }
  }
  set members [dict get $chains $best_chain]
  set previous [$block findInst [lindex $members $best_index]]
  set following [$block findInst [lindex $members [expr {$best_index + 1}]]]
  set link [[$following findITerm SI] getNet]
  if {[chain_source $link] ne [[$previous findITerm QN] getNet]} {
    error "eco: chain $best_chain does not run from [$previous getName] to [$following getName] as recorded"
  }
  connect_pin [$inst findITerm SI] $link
  connect_pin [$following findITerm SI] [[$inst findITerm QN] getNet]
  dict set chains $best_chain [linsert $members [expr {$best_index + 1}] $name]
  puts "eco: $name joins chain $best_chain after [$previous getName]"
}

set stream [open $eco_dir/scan_chains.txt w]
puts $stream "# chain position instance"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set position 0
  foreach name [dict get $chains $chain] {
    puts $stream "$chain $position [string map {\\ {}} $name]"
    incr position
  }
  lappend lengths $position
}
close $stream
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "eco: chains of $shortest to $longest flops (release [tcl::mathfunc::min {*}$release_lengths] to [tcl::mathfunc::max {*}$release_lengths])"
if {($longest - $shortest) > $scan_balance_limit * $longest} {
  error "eco: chains differ by more than [expr {100 * $scan_balance_limit}]%"
}

# the netlist of the edit alone, before repair, which the routed netlist is proved equal to
write_verilog -remove_cells [list $tap_master] $eco_dir/eco_edited.v

# release cells stay where they are and keep their size: the legalizer moves only new cells,
# and repair may size and buffer only the new logic and the nets that it touches
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $new_names [$inst getName]]} continue
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {![dict exists $touched_nets [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
  }
}
puts "eco: [llength $held] release cells held in place"

# the wires of every net whose pins changed go, so that the router lays each of them again whole
set cleared 0
dict for {name _} $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "eco: wires of $cleared touched nets taken out"

# legal places, global routes of the touched nets and the timing of the change
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts "eco: after the edit setup [string trim $text]"
with_output_to_variable text { report_worst_slack -min -digits 1 }
puts "eco: after the edit hold [string trim $text]"

# repair of the new logic
global_route -start_incremental
repair_design
repair_timing -setup -skip_size_down
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts "eco: global route setup [string trim $text]"
with_output_to_variable text { report_worst_slack -min -digits 1 }
puts "eco: global route hold [string trim $text]"
puts "eco: placement and global route [expr {[clock seconds] - $start}] s"
write_db $eco_dir/global_route.odb

# detailed route of what changed
set start [clock seconds]
set drc_report $eco_dir/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "eco: detailed route [expr {[clock seconds] - $start}] s"

foreach inst $held {
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

filler_placement $filler_cells
global_connect
check_placement

# what changed against the release
set added 0
set resized 0
set moved 0
set kept [dict create]
set added_list [open $eco_dir/reports/eco_added.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master]} continue
  if {![dict exists $release_cells $name]} {
    incr added
    puts $added_list "$name $master"
    continue
  }
  dict set kept $name 1
  lassign [dict get $release_cells $name] old_master old_x old_y old_orient
  if {$old_master ne $master} { incr resized }
  if {[list $old_x $old_y $old_orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "eco: [$inst getName] moved"
  }
}
close $added_list
set removed 0
set removed_list [open $eco_dir/reports/eco_removed.txt w]
dict for {name row} $release_cells {
  if {![string match FILLER* [lindex $row 0]] && ![dict exists $kept $name]} {
    incr removed
    puts $removed_list "$name [lindex $row 0]"
  }
}
close $removed_list

# the removed cells as the frozen-placement exceptions of the ECO's sign-off configuration
set except_file [open $eco_dir/frozen_except.toml w]
puts $except_file "# generated by flow/eco.tcl from the ECO run; do not edit"
puts $except_file "# cells of the old cones of the changed registers, removed because nothing reads them"
puts $except_file {[frozen]}
puts $except_file "except = \["
foreach name [lsort [lmap line [split [string trim [read [set stream [open $eco_dir/reports/eco_removed.txt]]]] \n] { lindex $line 0 }]] {
  puts $except_file "  '$name',"
}
close $stream
puts $except_file "\]"
close $except_file
puts "eco: $added cells added, $removed removed, $resized resized, $moved moved against the release"

if {![file exists $drc_report]} {
  error "eco: the router wrote no violation report"
}
set stream [open $drc_report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "eco: the violation report has lines that this count does not read"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco: $violations router violations, $unrouted nets without wire"

write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $eco_dir/final.v

if {$violations > 0 || $unrouted > 0 || $moved > 0} {
  error "eco: the layout is not clean"
}
