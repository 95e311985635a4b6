source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $pnr_dir/cts.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]

source $rc_script
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set block [ord::get_db_block]
file mkdir $pnr_dir/reports

# global route
set start [clock seconds]
global_route -verbose -congestion_report_file $pnr_dir/reports/route_congestion.rpt
puts "route: global route [expr {[clock seconds] - $start}] s"

# repair on global-route wires, then the touched nets are routed again
set start [clock seconds]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
if {$repair_scan_en_free} {
  # the functional mode holds scan_en, so the timer gives its tree no slew there and the repair would
  # not see it; it is freed for the repair and held again before timing repair
  set_mode func
  unset_case_analysis [get_ports scan_en]
}
repair_design -case_ports -slew_margin $route_slew_margin
if {$repair_scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
global_connect
set tie_check_stage route
source [file join [file dirname [info script]] tie_check.tcl]
estimate_parasitics -global_routing
puts "route: repair on global routes [expr {[clock seconds] - $start}] s"
with_output_to_variable text { report_worst_slack -max -digits 1 }
puts "route: global route setup [string trim $text]"
with_output_to_variable text { report_worst_slack -min -digits 1 }
puts "route: global route hold [string trim $text]"

# the technology LEF of ASAP7 carries no antenna rules, so this can only find nothing; a finding
# would mean that rules were added, and the stage stops for a repair to be written
set antenna_nets [check_antennas -report_file $pnr_dir/reports/route_antennas.rpt]
puts "route: $antenna_nets nets break antenna rules on global routes"
if {$antenna_nets > 0} {
  error "route: antenna violations, and this flow has no diode cell for them"
}
write_db $pnr_dir/global_route.odb

# detailed route
set start [clock seconds]
set drc_report $pnr_dir/reports/route_drc.rpt
file delete -force $drc_report
detailed_route -output_drc $drc_report -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] -verbose 1
puts "route: detailed route [expr {[clock seconds] - $start}] s"

# fill, then the checks on the finished rows and wires
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $filler_cells
global_connect
check_placement
set antenna_nets [check_antennas -report_file $pnr_dir/reports/final_antennas.rpt]

if {![file exists $drc_report]} {
  error "route: the router wrote no violation report"
}
set stream [open $drc_report]
set text [read $stream]
close $stream
set violations [regexp -all -line {^\s*violation type} $text]
if {$violations == 0 && [string trim $text] ne ""} {
  error "route: the violation report has lines that this count does not read"
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "route: $violations router violations, $unrouted nets without wire, $antenna_nets antenna violations"

set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isEndCap] || [string match TAPCELL* [$master getName]]
      || [string match FILLER* [$master getName]]} continue
  incr cell_count
  if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt_count }
}
puts [format "route: %d cells, %.1f%% SLVT" $cell_count [expr {100.0 * $slvt_count / $cell_count}]]
report_design_area

# the database and DEF are written before any extraction, which drops the router's patches
write_db $pnr_dir/final.odb
write_def $pnr_dir/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $pnr_dir/final.v

if {$violations > 0 || $unrouted > 0} {
  error "route: the routed layout is not clean"
}
