source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set eco_dir [setting_from_env ECO_PNR_DIR build/eco/pnr]
set database_dir [setting_from_env ECO_PATHS_DB_DIR $eco_dir]
set out [setting_from_env ECO_PATHS_OUT eco_paths]
set before [expr {$database_dir ne $eco_dir}]
read_db $database_dir/final.odb
set ::clock_tree_built 1
source [file join [file dirname [info script]] scenes.tcl]
read_spef $database_dir/final.spef
source [setting_from_env ECO_CHANGE_FILE $eco_dir/eco_change.tcl]

# worst setup at SS and hold at FF into and out of every register that the ECO added or changed
set registers [concat [lmap row $eco_registers { lindex $row 0 }] [lmap row $eco_changed_registers { lindex $row 0 }]]
set stream [open $eco_dir/reports/$out.txt w]
puts $stream "eco paths: register setup_in_ps hold_in_ps setup_out_ps hold_out_ps"
set worst [dict create setup_in 1e9 hold_in 1e9 setup_out 1e9 hold_out 1e9]
foreach name $registers {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  set data [get_pins -of_objects $cell -filter "name==D"]
  set output_pin [get_pins -of_objects $cell -filter "name==QN"]
  set figures {}
  foreach {key pin scene side} [list setup_in $data func_ss max hold_in $data func_ff min \
                                  setup_out $output_pin func_ss max hold_out $output_pin func_ff min] {
    if {[string match *_in $key]} {
      set paths [find_timing_paths -scenes $scene -path_delay $side -to $pin]
    } else {
      set paths [find_timing_paths -scenes $scene -path_delay $side -through $pin]
    }
    if {[llength $paths] == 0} {
      # before the ECO a spare's D is tied, so nothing is timed into it or out of it
      if {$before && [string match spare_g* $name]} {
        lappend figures unused
        continue
      }
      error "eco paths: no $key path at $name"
    }
    set slack [get_property [lindex $paths 0] slack]
    lappend figures [format %.1f $slack]
    dict set worst $key [expr {min([dict get $worst $key], $slack)}]
  }
  puts $stream "eco paths: $name [join $figures { }]"
}
# worst setup at SS and hold at FF through every net whose pins the ECO changed
if {[info exists eco_touched_nets]} {
  puts $stream "eco paths: net setup_ps hold_ps"
  foreach name $eco_touched_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      puts $stream "eco paths: net $name new"
      continue
    }
    set figures {}
    foreach {scene side} {func_ss max func_ff min} {
      set paths [find_timing_paths -scenes $scene -path_delay $side -through [get_nets [string map {[ \\[ ] \\]} $name]]]
      lappend figures [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    puts $stream "eco paths: net $name [join $figures { }]"
  }
}
puts $stream [format "eco paths: worst setup in %.1f, hold in %.1f, setup out %.1f, hold out %.1f ps" \
  [dict get $worst setup_in] [dict get $worst hold_in] [dict get $worst setup_out] [dict get $worst hold_out]]
close $stream

# the worst paths into the new and changed registers in full
set pins [lmap name $registers { get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "name==D" }]
if {[llength $pins] == 0} {
  error "eco paths: the ECO adds and changes no register"
}
report_checks -scenes func_ss -path_delay max -to $pins -group_path_count 3 -format full_clock_expanded \
  > $eco_dir/reports/${out}_setup.rpt
report_checks -scenes func_ff -path_delay min -to $pins -group_path_count 3 -format full_clock_expanded \
  > $eco_dir/reports/${out}_hold.rpt
