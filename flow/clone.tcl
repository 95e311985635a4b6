source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $pnr_dir/place.odb
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
  string match INV* [[$inst getMaster] getName]
}

# the loads of a register output, followed through buffers and inverters; each load is an input
# pin with the parity of the inverters in front of it, and the repeaters passed are collected
proc register_loads {net parity repeaters_name} {
  upvar 1 $repeaters_name repeaters
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getBTerms]] > 0} {
          error "clone: [$inst getName] drives a port, and the copies would leave it without a driver"
        }
      }
      lappend repeaters $inst
      set next_parity [expr {$parity ^ [is_inverter $inst]}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[register_loads [$output getNet] $next_parity repeaters]
        }
      }
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  return $loads
}

proc iterm_location {iterm} {
  lassign [[$iterm getInst] getLocation] x y
  list $x $y
}

proc output_slack {inst} {
  get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] slack_max
}

# groups by register name; a register of a group is copied once its loads exceed the target
# fanout and its output slack is under the group's bound, into as many copies as that takes.
# The selects cross whole units, so they are copied by fanout alone.
set clone_groups {
  pd_input      {u_pd.x_input*}                                      8   1e9
  comp_select   {u_comp.frame_phase*}                                16  1e9
  mixer_select  {u_mixer.frame_phase*}                               16  1e9
  comp_coef     {u_comp.g_tap*.real_coef* u_comp.g_tap*.imag_coef*}  16  80
  pd_coef       {u_pd.coef_active*}                                  16  80
}
set most_copies 4

# candidates and their slack before cloning
estimate_parasitics -placement
set candidates {}
foreach {group patterns target slack_bound} $clone_groups {
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [plain_name $inst]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} { set matched 1 }
    }
    if {!$matched} continue
    set repeaters {}
    set loads [register_loads [[$inst findITerm QN] getNet] 0 repeaters]
    set copies [expr {min($most_copies, int(ceil([llength $loads] / double($target))))}]
    set slack [output_slack $inst]
    if {$slack >= $slack_bound} {
      set copies 1
    }
    dict lappend candidates $group [list $inst [llength $loads] $copies $slack]
  }
}

# split each register's loads into runs along the strip, sorted by x then y; the original keeps
# the run nearest to it, and each copy stands at the middle of its own run
set clone_rows {}
set new_count 0
dict for {group members} $candidates {
  foreach member $members {
    lassign $member inst fanout copies slack_before
    if {$copies < 2} continue
    set qn_net [[$inst findITerm QN] getNet]
    set repeaters {}
    set loads [register_loads $qn_net 0 repeaters]
    set loads [lsort -command {apply {{a b} {
      lassign [iterm_location [lindex $a 0]] ax ay
      lassign [iterm_location [lindex $b 0]] bx by
      expr {$ax != $bx ? ($ax < $bx ? -1 : 1) : ($ay < $by ? -1 : ($ay > $by))}
    }}} $loads]
    set per_copy [expr {int(ceil([llength $loads] / double($copies)))}]
    set runs {}
    for {set index 0} {$index < $copies} {incr index} {
      lappend runs [lrange $loads [expr {$index * $per_copy}] [expr {($index + 1) * $per_copy - 1}]]
    }
    lassign [$inst getLocation] home_x home_y
    set home_run 0
    set best_distance -1
    for {set index 0} {$index < $copies} {incr index} {
      set first_x [lindex [iterm_location [lindex [lindex $runs $index] 0 0]] 0]
      set last_x [lindex [iterm_location [lindex [lindex $runs $index] end 0]] 0]
      set distance [expr {$home_x < $first_x ? $first_x - $home_x : ($home_x > $last_x ? $home_x - $last_x : 0)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best_distance $distance
        set home_run $index
      }
    }

    # loads come off the old repeater tree first, which is then removed
    foreach load $loads {
      [lindex $load 0] disconnect
    }
    set dead_nets {}
    foreach repeater [lsort -unique $repeaters] {
      foreach output [$repeater getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend dead_nets [$output getNet]
        }
      }
      odb::dbInst_destroy $repeater
    }
    foreach net [lsort -unique $dead_nets] {
      odb::dbNet_destroy $net
    }

    set copy_number 0
    for {set index 0} {$index < $copies} {incr index} {
      set run [lindex $runs $index]
      set sum_x 0
      set sum_y 0
      foreach load $run {
        lassign [iterm_location [lindex $load 0]] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre_x [expr {$sum_x / [llength $run]}]
      set centre_y [expr {$sum_y / [llength $run]}]
      if {$index == $home_run} {
        set driver $inst
        set net $qn_net
      } else {
        incr copy_number
        set driver [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_clone$copy_number"]
        foreach pin {D SI SE CLK} {
          [$driver findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        set net [odb::dbNet_create $block "[$qn_net getName]_clone$copy_number"]
        [$driver findITerm QN] connect $net
        $driver setLocation $centre_x $centre_y
        $driver setPlacementStatus PLACED
        incr new_count
      }

      # loads behind an odd number of inverters get one inverter of their own
      set inverted_net ""
      foreach load $run {
        lassign $load iterm parity
        if {$parity} {
          if {$inverted_net eq ""} {
            set inverter [odb::dbInst_create $block $inverter_master "[$driver getName]_invert"]
            set inverted_net [odb::dbNet_create $block "[$net getName]_invert"]
            [$inverter findITerm A] connect $net
            [$inverter findITerm Y] connect $inverted_net
            $inverter setLocation $centre_x $centre_y
            $inverter setPlacementStatus PLACED
          }
          $iterm connect $inverted_net
        } else {
          $iterm connect $net
        }
      }
    }
    lappend clone_rows [list $group [$inst getName] $fanout $copies $slack_before]
  }
}
set candidate_count [llength [concat {*}[dict values $candidates]]]
puts "clone: $candidate_count registers in the groups, [llength $clone_rows] cloned, $new_count copies"

# the netlist with the copies and before any repair, which the clone check holds to the placed one
global_connect
write_verilog -remove_cells [list $tap_master] $pnr_dir/clone_copies.v

# the copies are scan flops too, so the chains are stitched again by location to take them in
source [file join [file dirname [info script]] scan_stitch.tcl]
write_verilog -remove_cells [list $tap_master] $pnr_dir/clone_stitched.v

# limits, setup and legal places for the copies
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement
global_connect
estimate_parasitics -placement
set tie_check_stage clone
source [file join [file dirname [info script]] tie_check.tcl]

# each group's copies with their fanout and slack after cloning
file mkdir $pnr_dir/reports
set stream [open $pnr_dir/reports/clone_groups.txt w]
puts $stream "group register fanout_before copies fanout_after slack_before_ps slack_after_ps"
foreach row $clone_rows {
  lassign $row group name fanout copies slack_before
  set drivers [list [$block findInst $name]]
  if {[lindex $drivers 0] eq "NULL"} {
    error "clone: register $name is gone after repair"
  }
  for {set number 1} {$number < $copies} {incr number} {
    set copy [$block findInst "[[lindex $drivers 0] getName]_clone$number"]
    if {$copy eq "NULL"} {
      error "clone: copy $number of $name is gone after repair"
    }
    lappend drivers $copy
  }
  set fanouts {}
  set slack_after 1e9
  foreach driver $drivers {
    set repeaters {}
    lappend fanouts [llength [register_loads [[$driver findITerm QN] getNet] 0 repeaters]]
    set slack_after [expr {min($slack_after, [output_slack $driver])}]
  }
  puts $stream [format "%s %s %d %d %s %.1f %.1f" $group [string map {\\ {}} $name] $fanout $copies [join $fanouts /] \
    $slack_before $slack_after]
}
close $stream

report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_design_area

write_db $pnr_dir/clone.odb
write_def $pnr_dir/clone.def
write_verilog -remove_cells [list $tap_master] $pnr_dir/clone.v
