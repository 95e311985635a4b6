source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# one corner a session, so that each timing view carries its own corner's delays
set corner [setting_from_env VIEW_CORNER SS]
set views_dir [setting_from_env VIEWS_DIR $build_dir/views]
file mkdir $views_dir

read_db $pnr_dir/final.odb
foreach lib [string map [list _SS_ _${corner}_] [lrange $slow_libs 0 end-[llength $sram_libs]]] {
  read_liberty $lib
}
foreach lib $sram_libs {
  read_liberty $lib
}

# the timing model leaves the input drivers to the chip, so it reads the hand-off constraints of the
# functional mode without set_driving_cell
set stream [open $views_dir/$design.func.sdc]
set sdc_text [read $stream]
close $stream
set view_sdc $pnr_dir/views_func_no_driver.sdc
set stream [open $view_sdc w]
puts $stream [regsub -all -line {^set_driving_cell .*$} $sdc_text {}]
close $stream
read_sdc $view_sdc
source $rc_script

read_spef $pnr_dir/final.spef
write_timing_model -library_name ${design}_[string tolower $corner] $views_dir/${design}_[string tolower $corner].lib
puts "views: timing model at $corner"

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  file copy -force $pnr_dir/final.spef $views_dir/$design.spef
  puts "views: abstract and parasitics"
}
