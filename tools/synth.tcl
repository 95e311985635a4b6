lassign $argv out_dir top channels
set rtl_files [lrange $argv 3 end]

set_thread_count 8

# slow corner libraries from tools.mk, SRAM views last
foreach lib $env(SYNTH_LIBS) {
  read_liberty $lib
}

# DFFHQx4, the falling-edge flops and the set/reset flop have no scan twin; scan flops are swapped in after the floorplan
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL* SDF*}

set parameters [list -parameter SCQAM_CHANNELS=$channels]
if {[info exists env(SYNTH_PARAMETERS)]} {
  foreach parameter $env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $parameter
  }
}
read_rtl -top $top {*}$parameters $rtl_files

# registers keep their names and polarity for the equivalence and gate-level checks
set_reset_inputs rst_n
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# SLVT cells cost 0.2 of their area extra, so that layout repair has room under the 28% limit
set_layout_estimate -figures {leak_price 0.2}

read_sdc -read_dir /opt/signoff constraints/aquarius_duc.func.sdc

synthesize -stages $out_dir/stages

report_results > $out_dir/results.txt
report_checks -path_count 20 > $out_dir/paths.txt
# a derivative's netlist is the core's under the derivative's name (NETLIST_MODULE)
set module $top
if {[info exists ::env(NETLIST_MODULE)] && $::env(NETLIST_MODULE) ne ""} {
  set module $::env(NETLIST_MODULE)
}
write_netlist $out_dir/$module.v
if {$module ne $top} {
  set stream [open $out_dir/$module.v]
  set text [read $stream]
  close $stream
  if {[regsub -line "^module $top\\(" $text "module $module\(" text] != 1} {
    error "synth: no module $top in $out_dir/$module.v to rename"
  }
  set stream [open $out_dir/$module.v w]
  puts -nonewline $stream $text
  close $stream
}

# cell counts by master and threshold voltage
set by_master [dict create]
foreach cell [get_cells *] {
  dict incr by_master [get_property $cell ref_name]
}

set cells 0
set registers 0
set macros 0
set by_vt [dict create L 0 SL 0 R 0]
dict for {master count} $by_master {
  if {[string match fakeram* $master]} {
    incr macros $count
    continue
  }
  incr cells $count
  if {[string match DFF* $master] || [string match SDF* $master]} { incr registers $count }
  if {[regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor]} { dict incr by_vt $flavor $count }
}

set report [open $out_dir/counts.txt w]
puts $report "cells $cells"
puts $report "registers $registers"
puts $report "macros $macros"
foreach {flavor name} {L lvt SL slvt R rvt} {
  set count [dict get $by_vt $flavor]
  puts $report [format "%s %d %.1f%%" $name $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "worst_slack_ps %.1f" [worst_slack -max]]
puts $report ""
foreach {master count} [lsort -stride 2 -index 1 -integer -decreasing $by_master] {
  puts $report [format "%7d %s" $count $master]
}
close $report
