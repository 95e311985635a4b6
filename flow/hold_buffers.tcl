source [file join [file dirname [info script]] settings.tcl]

read_db $pnr_dir/final.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc plain_name {inst} {
  regsub {\$.*} [string map {\\ {}} [$inst getName]] {}
}

# registers of the transport chains, by their names without escapes or the mapped cell suffix
set transport_registers [dict create]
foreach chain $transport_chains {
  set bits [lindex $chain 0]
  foreach stage [lrange $chain 1 end] {
    for {set bit 0} {$bit < $bits} {incr bit} {
      dict set transport_registers [string map [list %b $bit] $stage] 0
    }
  }
}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[dict exists $transport_registers $name]} {
    dict set transport_registers $name 1
  }
}
dict for {name present} $transport_registers {
  if {!$present} {
    error "hold buffers: no register $name of the transport chains"
  }
}

# endpoints fed by a net: register, clock gate and sram input pins and ports, reached through
# buffers, inverters and any other logic
proc endpoints_of {net visited_name} {
  upvar 1 $visited_name visited
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(DFF|SDF|ICG|DHL|DLL)} [$master getName]]} {
      lappend found $iterm
      continue
    }
    if {[dict exists $visited $inst]} continue
    dict set visited $inst 1
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      set ::through_logic 1
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[endpoints_of [$output getNet] visited]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found port:[$bterm getName]
  }
  return $found
}

proc endpoint_class {endpoint} {
  if {[string match port:* $endpoint]} {
    return [list other ports]
  }
  set inst [$endpoint getInst]
  set name [plain_name $inst]
  if {[[$inst getMaster] isBlock]} {
    return [list sram_inputs ""]
  }
  if {[[$endpoint getMTerm] getName] eq "SI"} {
    return [list scan_shift ""]
  }
  if {[dict exists $::transport_registers $name]} {
    return [list transport_chains ""]
  }
  if {![regexp {^([^.]+)\.} $name -> unit]} {
    set unit top
  }
  list other $unit
}

# every repair names its hold buffers hold<N>; most come from the clock and route stages, and a few
# from the setup repair of placement and register copying
set classes {transport_chains scan_shift sram_inputs other}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set unit_count [dict create]
set mixed [dict create]
set masters [dict create]
set logic_count 0
set unfed 0
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold\d+$} [$inst getName]]} continue
  incr total
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { set output $iterm }
  }
  if {$output eq "" || [$output getNet] eq "NULL"} {
    error "hold buffers: [$inst getName] drives no net"
  }
  set visited [dict create]
  set ::through_logic 0
  set endpoints [endpoints_of [$output getNet] visited]
  if {[llength $endpoints] == 0} {
    incr unfed
    continue
  }
  incr logic_count $::through_logic

  # a buffer whose endpoints fall in several classes goes to the first of them in table order
  set found [dict create]
  foreach endpoint $endpoints {
    lassign [endpoint_class $endpoint] class unit
    dict lappend found $class $unit
  }
  set chosen ""
  foreach class $classes {
    if {[dict exists $found $class]} {
      set chosen $class
      break
    }
  }
  if {[dict size $found] > 1} {
    dict incr mixed [join [lsort [dict keys $found]] +]
  }
  dict incr count $chosen
  dict set area $chosen [expr {[dict get $area $chosen] + $cell_area}]
  if {$chosen eq "other"} {
    foreach unit [lsort -unique [dict get $found other]] {
      dict incr unit_count $unit
    }
  }
}
if {$total == 0} {
  error "hold buffers: no cell named hold<N> in $pnr_dir/final.odb"
}
if {$unfed > 0} {
  error "hold buffers: $unfed hold buffers reach no endpoint"
}

file mkdir $pnr_dir/reports
set stream [open $pnr_dir/reports/hold_buffers.txt w]
puts $stream "hold buffers: class buffers area_um2"
set total_area 0.0
foreach class $classes {
  puts $stream [format "hold buffers: %-16s %5d %8.2f" $class [dict get $count $class] [dict get $area $class]]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
puts $stream [format "hold buffers: %-16s %5d %8.2f" total $total $total_area]
puts $stream "hold buffers: $logic_count reach an endpoint through logic other than buffers and inverters"
dict for {kinds number} $mixed {
  puts $stream "hold buffers: $number feed endpoints of $kinds"
}
puts $stream "hold buffers: other by unit (a buffer that feeds several units counts in each)"
foreach unit [lsort [dict keys $unit_count]] {
  puts $stream [format "hold buffers: other %-14s %5d" $unit [dict get $unit_count $unit]]
}
puts $stream "hold buffers: masters"
foreach name [lsort [dict keys $masters]] {
  puts $stream [format "hold buffers: master %-20s %5d" $name [dict get $masters $name]]
}
close $stream

puts [format "hold buffers: %d cells of %.1f um2, transport chains %d, scan shift %d, sram inputs %d, other %d" \
  $total $total_area [dict get $count transport_chains] [dict get $count scan_shift] \
  [dict get $count sram_inputs] [dict get $count other]]
