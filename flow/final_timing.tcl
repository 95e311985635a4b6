source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $pnr_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $rc_script

# extraction by the kit's rules; the SDC sets propagated clocks once the tree is built
file mkdir $pnr_dir/reports
set start [clock seconds]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/final.spef
read_spef $pnr_dir/final.spef
puts "final timing: extraction [expr {[clock seconds] - $start}] s"
report_parasitic_annotation

proc scene_slacks {scene side} {
  set ends [find_timing_paths -scenes $scene -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6]
  if {[llength $ends] == 0} {
    error "final timing: no $side paths in $scene"
  }
  set worst 1e9
  set total 0.0
  set failing 0
  foreach path_end $ends {
    set slack [get_property $path_end slack]
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  list $worst $total $failing
}

set stream [open $pnr_dir/reports/final_timing.txt w]
puts $stream "final timing: scene check worst_ps total_negative_ps failing_endpoints"
foreach {scene side} {func_ss max shift_ss max func_ff min shift_ff min func_ss min shift_ss min func_ff max shift_ff max} {
  lassign [scene_slacks $scene $side] worst total failing
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $stream [format "final timing: %-8s %-5s %8.1f %10.1f %6d" $scene $check $worst $total $failing]
  report_checks -scenes $scene -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} > $pnr_dir/reports/final_${scene}_${check}.rpt
}
close $stream

# scan_en in the shift mode, from its port to the SE pins of the scan flops and the TE pins of the
# clock gates: setup at SS and hold at FF, for the integration notes
set stream [open $pnr_dir/reports/scan_en_timing.txt w]
foreach {scene side} {shift_ss max shift_ff min} {
  set ends [find_timing_paths -from [get_ports scan_en] -scenes $scene -path_delay $side \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
  if {[llength $ends] == 0} {
    error "final timing: no $side paths from scan_en in $scene"
  }
  set pins [dict create]
  set worst 1e9
  set latest -1e9
  set earliest 1e9
  foreach path_end $ends {
    set pin [get_full_name [get_property $path_end endpoint]]
    dict incr pins [lindex [split $pin /] end]
    set worst [expr {min($worst, [get_property $path_end slack])}]
    set arrival [get_property $path_end arrival]
    set latest [expr {max($latest, $arrival)}]
    set earliest [expr {min($earliest, $arrival)}]
  }
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  puts $stream [format "scan_en: %-8s %-5s endpoints %d (%s) arrival %.1f to %.1f ps worst slack %.1f ps" \
    $scene $check [llength $ends] [join [lmap {name count} [dict get $pins] {list $name $count}] {, }] \
    $earliest $latest $worst]
  report_checks -from [get_ports scan_en] -scenes $scene -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} > $pnr_dir/reports/scan_en_${scene}_${check}.rpt
}
close $stream
report_check_types -max_slew -max_capacitance -max_fanout -violators > $pnr_dir/reports/final_limits.rpt
report_clock_latency -digits 1
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

set clock_report_stage final
set clock_report_scenes {func_ss func_ff shift_ss shift_ff}
source [file join [file dirname [info script]] clock_report.tcl]

# worst setup slack through each clone group, from the registers that the clone stage copied
set stream [open $pnr_dir/reports/clone_groups.txt]
gets $stream
set group_slack [dict create]
while {[gets $stream line] >= 0} {
  lassign $line group name fanout copies
  set escaped [string map {[ \\[ ] \\]} $name]
  set names [list $escaped]
  for {set number 1} {$number < $copies} {incr number} {
    lappend names ${escaped}_clone$number
  }
  foreach register $names {
    set cell [get_cells -quiet $register]
    if {[llength $cell] != 1} {
      error "final timing: register $register of group $group is not in the netlist"
    }
    set pin [get_pins -of_objects $cell -filter "direction==output"]
    set slack [get_property $pin slack_max]
    if {![dict exists $group_slack $group] || $slack < [dict get $group_slack $group]} {
      dict set group_slack $group $slack
    }
  }
}
close $stream
set stream [open $pnr_dir/reports/final_timing.txt a]
dict for {group slack} $group_slack {
  puts $stream [format "final timing: clone group %s worst setup slack %.1f" $group $slack]
}
close $stream
