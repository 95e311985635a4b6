source [file join [file dirname [info script]] settings.tcl]

# the GUI's session stays open after an error, so every error ends it
if {[catch {

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
set eco_dir [setting_from_env ECO_PNR_DIR build/eco/pnr]
read_def $eco_dir/final.def
set block [ord::get_db_block]

# the spares that the ECO uses, highlighted, in the region where most of them lie
set stream [open [setting_from_env ECO_HIGHLIGHT $eco_dir/reports/spares_used.txt]]
set names {}
while {[gets $stream line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} continue
  lappend names [lindex [split $line " "] 0]
}
close $stream
set die [$block getDieArea]
set east_limit [expr {[$die xMin] + 0.8 * ([$die xMax] - [$die xMin])}]
set xs {}
set ys {}
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no cell $name"
  }
  gui::highlight_inst $name 0
  set bbox [$inst getBBox]
  if {[$bbox xMax] > $east_limit} continue
  lappend xs [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
  lappend ys [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
}

# the region holds the middle 80% of the highlighted cells west of the predistorter
proc share_of {values share} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($share * ([llength $sorted] - 1))}]
}
set box [list [share_of $xs 0.1] [share_of $ys 0.1] [share_of $xs 0.9] [share_of $ys 0.9]]
puts "eco picture: [llength $names] cells highlighted"

set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
lassign $box x0 y0 x1 y1
set margin [expr {10 * $dbu}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {
  expr {double($value) / $dbu}
}]
puts "eco picture: region $area um"
save_image -width 2000 -area $area {*}$options $eco_dir/eco_region.png
} message]} {
  puts "eco picture: $message"
  exit 1
}
exit
