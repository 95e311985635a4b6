# transport stages at even steps between the ends of their chain, per bit; legalized later
set block [ord::get_db_block]
set register_of [dict create]
foreach inst [$block getInsts] {
  set name [regsub {\$.*} [string map {\\ {}} [$inst getName]] {}]
  dict set register_of $name $inst
}

set moved 0
set pulled 0
foreach chain $transport_chains {
  set bits [lindex $chain 0]
  set stages [lrange $chain 1 end]
  for {set bit 0} {$bit < $bits} {incr bit} {
    set insts {}
    foreach stage $stages {
      set name [string map [list %b $bit] $stage]
      if {![dict exists $register_of $name]} {
        error "transport place: no register $name"
      }
      lappend insts [dict get $register_of $name]
    }
    lassign [[lindex $insts 0] getLocation] head_x head_y
    lassign [[lindex $insts end] getLocation] sink_x sink_y
    set steps [expr {[llength $insts] - 1}]

    # a head farther out than the step target allows is pulled toward the sink, since legalization may
    # push a stage several microns further, off a macro that its even place falls on (run s15)
    set reach [expr {int($transport_step_target * 1000) * $steps}]
    if {abs($head_x - $sink_x) > $reach} {
      set head_x [expr {$head_x > $sink_x ? $sink_x + $reach : $sink_x - $reach}]
      [lindex $insts 0] setLocation $head_x $head_y
      incr pulled
    }
    for {set index 1} {$index < $steps} {incr index} {
      set inst [lindex $insts $index]
      if {[$inst isFixed]} {
        error "transport place: [$inst getName] is fixed"
      }
      $inst setLocation [expr {$head_x + ($sink_x - $head_x) * $index / $steps}] \
        [expr {$head_y + ($sink_y - $head_y) * $index / $steps}]
      incr moved
    }
  }
  set step [expr {abs($sink_x - $head_x) / 1000.0 / $steps}]
  puts [format "transport place: %s, %d bits, %d stages, last bit's step %.1f um" \
    [lindex $stages 0] $bits [expr {$steps - 1}] $step]
}
puts "transport place: $moved registers placed, $pulled heads pulled toward their sinks"
