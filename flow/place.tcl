source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $pnr_dir/floorplan.odb
foreach lib $slow_libs {
  read_liberty $lib
}

# every object that the constraints name must exist
with_output_to_variable sdc_messages {
  read_sdc $sdc_file
}
puts -nonewline $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
  error "place: the constraints name objects that the netlist lacks"
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# unit seeds: registers carry their unit in their name, and the logic between them takes the unit of
# the nearest register through nets of few pins, so that clock, reset and scan_en do not spread it
set start [clock seconds]
set block [ord::get_db_block]
set unit_of [dict create]
set frontier {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} continue
  set unit [lindex [split [string map {\\ {}} [$inst getName]] .] 0]
  if {[dict exists $unit_bands $unit]} {
    dict set unit_of [$inst getName] $unit
    lappend frontier $inst
  }
}
while {[llength $frontier] > 0} {
  set reached {}
  foreach inst $frontier {
    set unit [dict get $unit_of [$inst getName]]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set terms [$net getITerms]
      if {[llength $terms] > $seed_net_limit} continue
      foreach term $terms {
        set other [$term getInst]
        if {[$other isFixed] || [dict exists $unit_of [$other getName]]} continue
        dict set unit_of [$other getName] $unit
        lappend reached $other
      }
    }
  }
  set frontier $reached
}

# capture cells start in the pin channels between the capture srams
set halo [expr {int($macro_halo * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set capture_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    lappend capture_edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
  }
}
set capture_edges [lsort -integer -index 0 $capture_edges]
set channels {}
foreach west [lrange $capture_edges 0 end-1] east [lrange $capture_edges 1 end] {
  set low [expr {[lindex $west 1] + $halo}]
  set high [expr {[lindex $east 0] - $halo}]
  if {$high > $low} {
    lappend channels [list $low $high]
  }
}
if {[llength $channels] == 0} {
  error "place: no channel between the capture srams"
}

expr {srand($place_seed)}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]
dict for {name unit} $unit_of {
  set band [dict get $unit_bands $unit]
  if {$band eq "channels"} {
    lassign [lindex $channels [expr {int(rand() * [llength $channels])}]] low high
  } elseif {[lindex $band 0] eq "west_um"} {
    lassign $band - west east
    set low [expr {[$core xMin] + int($west * $dbu)}]
    set high [expr {[$core xMin] + int($east * $dbu)}]
  } elseif {[lindex $band 0] eq "east_um"} {
    lassign $band - west east
    set low [expr {[$core xMax] - int($west * $dbu)}]
    set high [expr {[$core xMax] - int($east * $dbu)}]
  } else {
    lassign $band west east
    set low [expr {[$core xMin] + int($west * $core_width)}]
    set high [expr {[$core xMin] + int($east * $core_width)}]
  }
  set inst [$block findInst $name]
  $inst setLocation [expr {$low + int(rand() * ($high - $low))}] [expr {[$core yMin] + int(rand() * $core_height)}]
  $inst setPlacementStatus PLACED
}
puts "place: [dict size $unit_of] cells seeded in their unit bands, [expr {[clock seconds] - $start}] s"

# first placement, then chains by location
set start [clock seconds]
global_placement -skip_initial_place -timing_driven -routability_driven -density $place_density -random_seed $place_seed
source [file join [file dirname [info script]] transport_place.tcl]
source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] scan_stitch.tcl]
puts "place: global placement and stitch [expr {[clock seconds] - $start}] s"
if {![check_setup -verbose]} {
  error "place: check_setup finds unconstrained or unclocked paths"
}

# repair at the slow corner; scan_en is held by case analysis in this mode, so its tree needs -case_ports
set start [clock seconds]
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
global_connect
check_power_grid -net VDD
check_power_grid -net VSS
set tie_check_stage place
source [file join [file dirname [info script]] tie_check.tcl]
puts "place: repair and legalization [expr {[clock seconds] - $start}] s"

# reports
file mkdir $pnr_dir/reports
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} \
  > $pnr_dir/reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/reports/place_limits.rpt
puts "place: scan_en drives [llength [[$block findNet scan_en] getITerms]] pins directly"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isEndCap] || [string match TAPCELL* [$master getName]]} continue
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
puts [format "place: %d cells, %.1f%% SLVT" $cell_count [expr {100.0 * $slvt_count / $cell_count}]]

write_db $pnr_dir/place.odb
write_def $pnr_dir/place.def
write_verilog -remove_cells [list $tap_master] $pnr_dir/place.v

# congestion estimate from a global route that is not kept
set start [clock seconds]
global_route -allow_congestion -verbose -congestion_report_file $pnr_dir/reports/place_congestion.rpt
puts "place: trial global route [expr {[clock seconds] - $start}] s"
