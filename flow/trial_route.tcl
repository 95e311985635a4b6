source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $pnr_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# scratch copy: grid, taps and macros stay, the netlist goes
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isEndCap] || [string match TAPCELL* [$master getName]]} continue
  odb::dbInst_destroy $inst
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    odb::dbNet_destroy $net
  }
}

# the first capture sram by name, with one buffer in its channel for every signal pin
set trial ""
foreach inst [lsort [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
  $inst getName
}]] {
  set trial [$block findInst $inst]
  break
}
if {$trial eq ""} {
  error "trial route: no fakeram_256x128 instance"
}
set box [$trial getBBox]
set facing_east [expr {[$trial getOrient] eq "MY"}]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set index 0
foreach iterm [$trial getITerms] {
  if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
  set pin [$iterm getBBox]
  set name [[$iterm getMTerm] getName]
  set net [odb::dbNet_create $block "trial_$name"]
  $iterm connect $net
  set buffer [odb::dbInst_create $block $buffer_master "trial_buffer_$index"]
  [$buffer findITerm [expr {[$iterm isOutputSignal] ? "A" : "Y"}]] connect $net

  set depth [expr {int((4.0 + 0.54 * ($index % 4)) * $dbu)}]
  set x [expr {$facing_east ? [$box xMax] + $depth : [$box xMin] - $depth - [$buffer_master getWidth]}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  incr index
}
global_connect
detailed_placement
check_placement
puts "trial route: [$trial getName] ([$trial getOrient]), $index signal pins"

# route with signals held to the layers of the full flow
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -verbose
file mkdir $pnr_dir/reports
set report $pnr_dir/reports/trial_route_drc.rpt
file delete -force $report
detailed_route -output_drc $report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

set violations 0
if {[file exists $report]} {
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type} [read $stream]]
  close $stream
}
set unrouted 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "trial route: $violations router violations, $unrouted of $index nets without wire"
write_db $pnr_dir/trial_route.odb
write_def $pnr_dir/trial_route.def
if {$violations > 0 || $unrouted > 0} {
  error "trial route: pin access of [$trial getName] failed"
}
