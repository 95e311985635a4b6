# clock arrival at each register and sram clock pin, per scene, midway between early and late
proc rise_arrival {pin scene} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# registers whose data come from or go to a port, with the clock port left out
proc port_registers {} {
  set pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_full_name [get_cells -of_objects $pin]] ni $::sram_names} {
      dict set pins [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path_end startpoint]
    if {[get_property $pin direction] ne "input" && [get_full_name [get_cells -of_objects $pin]] ni $::sram_names} {
      dict set pins [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  dict keys $pins
}

set clock_report_file $pnr_dir/reports/${clock_report_stage}_clock.txt
set stream [open $clock_report_file w]
set sram_pins {}
set sram_names {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/clk]
    lappend sram_pins $pin
    lappend sram_names [get_full_name [get_cells -of_objects $pin]]
  }
}
set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_full_name $cell] in $sram_names} continue
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set register_pins [get_full_name $cell] $pin
}
set port_cells [port_registers]
puts $stream "scene registers mean_ps min_ps max_ps spread_ps sram_min_ps sram_max_ps port_registers port_worst_ps port_beyond_30ps"
foreach scene $clock_report_scenes {
  set arrivals {}
  dict for {name pin} $register_pins {
    set arrival [rise_arrival $pin $scene]
    if {$arrival eq ""} {
      error "clock report: no rising clock arrival at [get_full_name $pin] in $scene"
    }
    dict set arrivals $name $arrival
  }
  set values [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set sram_values [lmap pin $sram_pins { rise_arrival $pin $scene }]
  set worst 0.0
  set beyond 0
  foreach name $port_cells {
    if {![dict exists $arrivals $name]} continue
    set gap [expr {[dict get $arrivals $name] - $mean}]
    if {abs($gap) > abs($worst)} { set worst $gap }
    if {abs($gap) > 30.0} {
      incr beyond
      puts $stream [format "  %s %s %+.1f" $scene $name $gap]
    }
  }
  set line [format "%s %d %.1f %.1f %.1f %.1f %.1f %.1f %d %+.1f %d" $scene [llength $values] $mean $low $high \
    [expr {$high - $low}] [tcl::mathfunc::min {*}$sram_values] [tcl::mathfunc::max {*}$sram_values] \
    [llength $port_cells] $worst $beyond]
  puts $stream $line
  puts "clock $line"
}

# clock-pin slew, the worst over the scenes of the session; the tree is held to 60 ps at TT, which the
# slow corner bounds from above
set worst_slew 0.0
set worst_pin ""
set slow_pins 0
foreach pin [concat [dict values $register_pins] $sram_pins] {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} { incr slow_pins }
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
}
set line [format "clock pin slew %.1f ps at %s, %d pins over 60 ps" $worst_slew $worst_pin $slow_pins]
puts $stream $line
puts "clock $line"
close $stream
