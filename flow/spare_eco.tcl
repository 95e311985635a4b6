source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set release_dir [setting_from_env RELEASE_PNR_DIR build/pnr]
set eco_dir [setting_from_env ECO_PNR_DIR build/eco/pnr]
set patch_file [setting_from_env SPARE_PATCH eco/spare_patch.txt]
file mkdir $eco_dir/reports

read_db $release_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set start [clock seconds]

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the release as it stands, fill included
set release_cells [dict create]
foreach inst [$block getInsts] {
  dict set release_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
puts "spare eco: release database has [dict size $release_cells] instances"

# the patch: instance, pin, net a line; a net named eco_* is new, any other must exist
set stream [open $patch_file]
set connections {}
set line_number 0
foreach line [split [read $stream] \n] {
  incr line_number
  set line [string trim [regsub {#.*$} $line {}]]
  if {$line eq ""} continue
  if {[llength $line] != 3} {
    error "spare eco: $patch_file line $line_number is not instance, pin and net"
  }
  lappend connections [list {*}$line $line_number]
}
close $stream

global_route -start_incremental

set touched_nets [dict create]
set used_spares [dict create]
set rewired {}
foreach connection $connections {
  lassign $connection inst_name pin_name net_name line_number
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$inst eq "NULL"} {
    error "spare eco: line $line_number names $inst_name, which the release lacks"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "spare eco: line $line_number names pin $pin_name, which [[$inst getMaster] getName] lacks"
  }
  set inst_name [$inst getName]
  if {[string match spare_g* $inst_name]} {
    dict set used_spares $inst_name 1
  } elseif {![$iterm isInputSignal]} {
    error "spare eco: line $line_number drives a net from $inst_name, which is not a spare"
  } else {
    lappend rewired "$inst_name/$pin_name"
  }
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco_* $net_name]} {
      error "spare eco: line $line_number names net $net_name, which the release lacks"
    }
    set net [odb::dbNet_create $block $net_name]
  }

  # tie nets and spares are do-not-touch, which the database enforces on connections too
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    dict set touched_nets [$old getName] 1
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
  dict set touched_nets $net_name 1
}

# every new net has one driver and a load, and no spare in use keeps an input on nothing
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
  }
  incr loads [llength [$net getBTerms]]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    continue
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_g*_lo $name] && ![string match spare_g*_hi $name])} {
    error "spare eco: net $name has $drivers drivers and $loads loads"
  }
}
dict for {name _} $used_spares {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "spare eco: $name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
puts "spare eco: [dict size $used_spares] spares used, [llength $rewired] release pins rewired, [dict size $touched_nets] nets touched"

# each spare's distance to the release cells on its nets, the nearest and the farthest, and the
# registers for the path report
set report [open $eco_dir/reports/spares_used.txt w]
puts $report "# spare master nearest_um nearest_release_cell farthest_um farthest_release_cell"
set eco_registers {}
foreach name [lsort [dict keys $used_spares]] {
  set inst [$block findInst $name]
  set here [centre_of $inst]
  set nearest ""
  set farthest ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {[string match spare_g* [$cell getName]]} continue
      set there [centre_of $cell]
      set distance [expr {(abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])) / double($dbu)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} {
        set nearest [list $distance [$cell getName]]
      }
      if {$farthest eq "" || $distance > [lindex $farthest 0]} {
        set farthest [list $distance [$cell getName]]
      }
    }
  }
  if {$nearest eq ""} {
    set nearest {0 -}
    set farthest {0 -}
  }
  puts $report [format "%s %s %.1f %s %.1f %s" $name [[$inst getMaster] getName] {*}$nearest {*}$farthest]
  if {[string match spare_g*_flop_* $name]} {
    lappend eco_registers [list $name]
  }
}
close $report

set eco_changed_registers {}
foreach pin $rewired {
  set inst [$block findInst [file dirname $pin]]
  if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    lappend eco_changed_registers [list [$inst getName]]
  }
}
set stream [open $eco_dir/eco_change.tcl w]
puts $stream "# generated by flow/spare_eco.tcl from $patch_file"
puts $stream [list set eco_registers $eco_registers]
puts $stream [list set eco_changed_registers $eco_changed_registers]
puts $stream [list set eco_touched_nets [lsort [dict keys $touched_nets]]]
close $stream

# the netlist of the edit, before routing, which the routed netlist is proved equal to
write_verilog -remove_cells [list $tap_master] $eco_dir/eco_edited.v

# the wires of the touched nets go, so that the router lays each of them again whole
set cleared 0
dict for {name _} $touched_nets {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr cleared
  }
}
puts "spare eco: wires of $cleared touched nets taken out"
global_route -end_incremental
estimate_parasitics -global_routing
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts "spare eco: global route setup [string trim $text]"
with_output_to_variable text { report_worst_slack -min -digits 1 }
puts "spare eco: global route hold [string trim $text]"
write_db $eco_dir/global_route.odb

set start [clock seconds]
set drc_report $eco_dir/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "spare eco: detailed route [expr {[clock seconds] - $start}] s"

# spares and their tie nets keep do-not-touch, in use or not
foreach inst [$block getInsts] {
  if {[string match spare_g* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[regexp {^spare_g\d+_(hi|lo)$} [$net getName]]} {
    $net setDoNotTouch 1
  }
}

# every cell of the release, fill included, with its master and place
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $release_cells $name]} {
    incr added
    puts "spare eco: $name added"
    continue
  }
  lassign [dict get $release_cells $name] old_master old_x old_y old_orient
  if {$old_master ne [[$inst getMaster] getName]} {
    incr resized
    puts "spare eco: $name resized"
  }
  if {[list $old_x $old_y $old_orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "spare eco: $name moved"
  }
}
set removed [expr {[dict size $release_cells] - ([llength [$block getInsts]] - $added)}]
puts "spare eco: $added cells added, $removed removed, $resized resized, $moved moved against the release"

if {![file exists $drc_report]} {
  error "spare eco: the router wrote no violation report"
}
set stream [open $drc_report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "spare eco: the violation report has lines that this count does not read"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "spare eco: $violations router violations, $unrouted nets without wire"

set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $eco_dir/final.v

if {$violations > 0 || $unrouted > 0 || $added + $removed + $resized + $moved > 0} {
  error "spare eco: the layout is not clean or not metal-only"
}
