source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set views_dir [setting_from_env VIEWS_DIR $build_dir/views]
file mkdir $views_dir

# the routed session of the final timing, so that the port budgets count from the register that the
# project's constraints pick there
read_db $pnr_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
source $rc_script
read_spef $pnr_dir/final.spef

proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 2 $pin }
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "handoff sdc: no rising clock arrival at $pin in $scene"
  }
  list $early $late
}

foreach mode {func shift} {
  set written $views_dir/$design.$mode.written.sdc
  file delete $written
  write_sdc -mode $mode -no_timestamp -digits 4 $written
  if {![file exists $written]} {
    error "handoff sdc: no constraints written for mode $mode"
  }
  set stream [open $written]
  set text [read $stream]
  close $stream
  file delete $written

  # the writer's banners go, and the driving cell loses its library name so that every corner
  # takes the buffer from its own library
  set text [regsub -all -line {^#.*\n} $text {}]
  set text [regsub -all {\\\n\s*} $text { }]
  set text [regsub -all {(set_driving_cell) -library \S+ } $text {\1 }]

  # a derate that cells and nets share comes without a type; it is spelt out for each, as the
  # project's constraints give it
  set text [regsub -all -line {^set_timing_derate (-early|-late) (\S+)$} $text \
    "set_timing_derate \\1 \\2 -cell_delay\nset_timing_derate \\1 \\2 -net_delay"]

  set reference_pins [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  set origin {}
  if {[llength $reference_pins] == 0} {
    lappend origin "# port delays count from the clock edge at the clk port"
  }
  foreach option $reference_pins {
    regexp {\{([^\}]+)\}} $option -> pin
    set times {}
    foreach corner {ss ff} {
      lassign [rise_arrival $pin ${mode}_$corner] early late
      lappend times "[string toupper $corner] $early to $late ps"
      puts "handoff sdc: $mode $corner port delays count from $pin, clock arrival $early to $late ps"
    }
    lappend origin "# port delays count from the clock arrival at $pin ([join $times {, }])"
  }

  set stream [open $views_dir/$design.$mode.sdc w]
  puts $stream "# $design hand-off constraints, mode $mode, written from the routed layout by flow/handoff_sdc.tcl"
  puts $stream [join $origin \n]
  puts $stream "set_units -time ps -capacitance fF"
  puts -nonewline $stream $text
  close $stream
  puts "handoff sdc: $views_dir/$design.$mode.sdc"
}
