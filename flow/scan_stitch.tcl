set block [ord::get_db_block]

proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]__qn"]
    $iterm connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the first stage of the reset synchronizer samples rst_n, through port buffers at most
proc reaches_reset_port {net depth} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "rst_n"} { return 1 }
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || $depth == 0} { return 0 }
  set inputs [lmap iterm [[$driver getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
  if {[llength $inputs] != 1} { return 0 }
  reaches_reset_port [[lindex $inputs 0] getNet] [expr {$depth - 1}]
}

# a chain may end on neither a synchronizer first stage nor a flop whose output already drives a port, nor on
# a spare, which a later stitch would remove once the port no longer loads it
proc can_end_chain {inst} {
  if {[string match spare_g* [$inst getName]]} { return 0 }
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [reaches_reset_port $data 4]} { return 0 }
  set out [[$inst findITerm QN] getNet]
  expr {$out eq "NULL" || [llength [$out getBTerms]] == 0}
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# removes cells left without loads, such as the tie and port buffer that held scan_out low
proc remove_if_unloaded {inst} {
  if {[string match spare_g* [$inst getName]]} { return }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { return }
    }
  }
  set feeds {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    $iterm disconnect
    if {[$iterm isInputSignal]} {
      lappend feeds $net
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  foreach net $feeds {
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      remove_if_unloaded [$driver getInst]
    }
  }
}

# scan flops, sorted into bands of equal count from north to south
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    if {![$inst isPlaced]} {
      error "scan stitch: [$inst getName] is not placed"
    }
    lappend flops [list $inst {*}[centre_of $inst]]
  }
}
set flop_count [llength $flops]
if {$flop_count < $scan_chain_count} {
  error "scan stitch: only $flop_count scan flops"
}
set flops [lsort -integer -decreasing -index 2 $flops]

# chains in the order of their scan_in pins on the west edge, north first
set chain_order {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend chain_order [list $chain [$box yMin]]
}
set chain_order [lsort -integer -decreasing -index 1 $chain_order]

# each band runs east along its northern half and back west along its southern half,
# so that a chain starts and ends next to its pins
set chains [dict create]
set first 0
for {set band 0} {$band < $scan_chain_count} {incr band} {
  set last [expr {($band + 1) * $flop_count / $scan_chain_count}]
  set members [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $members] / 2}]
  set outward [lsort -integer -increasing -index 1 [lrange $members 0 [expr {$half - 1}]]]
  set inward [lsort -integer -decreasing -index 1 [lrange $members $half end]]
  set order [lmap member [concat $outward $inward] { lindex $member 0 }]

  set end [expr {[llength $order] - 1}]
  while {$end > 0 && ![can_end_chain [lindex $order $end]]} {
    incr end -1
  }
  if {$end == 0} {
    error "scan stitch: no flop of band $band can end a chain"
  }
  set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]
  dict set chains [lindex $chain_order $band 0] $order
}

# stitch
set report [open $pnr_dir/scan_chains.txt w]
puts $report "# chain position instance"
set lengths {}
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set previous [port_net "scan_in\[$chain\]"]
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [output_net $inst]
    puts $report "$chain $position [string map {\\ {}} [$inst getName]]"
    incr position
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    set driver [driver_of $old_net]
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      if {$driver ne "NULL"} {
        remove_if_unloaded [$driver getInst]
      } else {
        odb::dbNet_destroy $old_net
      }
    }
  }
  $out_port connect $previous
  lappend lengths $position
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan stitch: $flop_count flops in $scan_chain_count chains of $shortest to $longest"
if {($longest - $shortest) > $scan_balance_limit * $longest} {
  error "scan stitch: chains differ by more than [expr {100 * $scan_balance_limit}]%"
}
