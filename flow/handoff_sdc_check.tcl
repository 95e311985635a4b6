source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

proc fail_now {text} {
  puts "FAIL handoff sdc: $text"
  exit 1
}

set mode [setting_from_env HANDOFF_MODE func]
set corner [setting_from_env HANDOFF_CORNER ss]
if {$mode ni {func shift} || $corner ni {ss ff}} {
  fail_now "mode $mode or corner $corner unknown"
}
set views_dir [setting_from_env VIEWS_DIR $build_dir/views]
set handoff_sdc [setting_from_env HANDOFF_SDC $views_dir/$design.$mode.sdc]

# slacks of the routed session, with the project's constraints
set routed_timing [setting_from_env ROUTED_TIMING $pnr_dir/reports/final_timing.txt]
if {![file exists $routed_timing]} {
  fail_now "$routed_timing is missing"
}
set stream [open $routed_timing]
set routed_text [read $stream]
close $stream
set routed {}
foreach check {setup hold} {
  if {![regexp -line "^final timing: ${mode}_$corner +$check +(\[-0-9.\]+) " $routed_text -> slack]} {
    fail_now "$routed_timing has no $check line for ${mode}_$corner"
  }
  dict set routed $check $slack
}

# this corner's Liberty, the netlist, the parasitics and the hand-off constraints, nothing else
set sram_libs [lmap master $sram_masters { set _ $lib_dir/$master.lib }]
set cell_libs [lrange $slow_libs 0 end-[llength $sram_libs]]
if {$corner eq "ff"} {
  set cell_libs [lmap lib $cell_libs { string map {_SS_ _FF_} $lib }]
}
foreach file [concat $cell_libs $sram_libs [list $views_dir/$design.v $views_dir/$design.spef $handoff_sdc]] {
  if {![file exists $file]} {
    fail_now "$file is missing"
  }
}

# plain SDC commands only, so that a timer without the project's Tcl reads the file
set stream [open $handoff_sdc]
set sdc_lines [split [read $stream] \n]
close $stream
set previous ""
foreach line $sdc_lines {
  set command [lindex [regexp -inline {^[A-Za-z_]\S*} $line] 0]
  if {$command ne "" && ![string match {*\\} $previous]
      && ![regexp {^(set_|create_|group_path$|current_design$)} $command]} {
    fail_now "$handoff_sdc runs $command, which is no SDC command"
  }
  set previous $line
}

proc clean_step {name script {pattern {\[(?:WARNING|ERROR|CRITICAL) [^\]]*\]}}} {
  with_output_to_variable text {
    set failed [catch { uplevel 1 $script } message]
  }
  puts -nonewline $text
  if {$failed} {
    fail_now "$name stopped: $message"
  }
  set messages [regexp -all -inline -line "^.*$pattern.*\$" $text]
  if {[llength $messages] > 0} {
    fail_now "$name printed [llength $messages] warnings or errors, first: [lindex $messages 0]"
  }
  return $text
}

clean_step "Liberty" {
  foreach lib [concat $cell_libs $sram_libs] {
    read_liberty $lib
  }
}
clean_step "netlist" {
  read_verilog $views_dir/$design.v
}

# a link without LEF always notes that the design can only be timed, so the link is held to the
# timer's own messages and to its result, which is 0 when a cell is in no Liberty file
clean_step "link" {
  set linked [link_design -no_black_boxes $design]
} {\[(?:WARNING|ERROR|CRITICAL) STA-[^\]]*\]}
if {!$linked} {
  fail_now "$design does not link from the Liberty files"
}

clean_step "parasitics" {
  read_spef $views_dir/$design.spef
}
clean_step "constraints" {
  read_sdc $handoff_sdc
}
set annotation [clean_step "annotation" {
  report_parasitic_annotation
}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail_now "no count of drivers without parasitics"
}
clean_step "timing" {
  set worst(setup) [worst_slack -max]
  set worst(hold) [worst_slack -min]
}

# the routed report gives tenths of a picosecond
set tolerance 1.0
set status 0
foreach check {setup hold} {
  set difference [expr {$worst($check) - [dict get $routed $check]}]
  set verdict [expr {abs($difference) <= $tolerance ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    set status 1
  }
  puts [format "%s handoff sdc: %-5s %-2s %-5s %8.2f ps, routed session %8.1f ps, difference %+.2f ps" \
    $verdict $mode $corner $check $worst($check) [dict get $routed $check] $difference]
}
puts "handoff sdc: $mode $corner read without warnings or errors, $unannotated drivers without parasitics"
exit $status
