source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $pnr_dir/place.def

# cells, macros and the M4 pins, without the grid, so that the rows stay readable
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9} {
  lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {"Nets/Signal" false}
save_image -width 3000 {*}$options $pnr_dir/layout.png
