source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def [setting_from_env LAYOUT_DEF $pnr_dir/place.def]

# cells, macros and the M4 pins, without the grid, so that the rows stay readable; a routed layout
# also shows its signal wires on the layers given
set wire_layers [setting_from_env LAYOUT_WIRES {}]
set options {}
foreach layer {M1 M2 M3 M5 M6 M7 M8 M9} {
  if {$layer ni $wire_layers} {
    lappend options -display_option [list "Layers/$layer" false]
  }
}
if {[llength $wire_layers] == 0} {
  lappend options -display_option {"Nets/Signal" false}
}
lappend options -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false}
save_image -width 3000 {*}$options [setting_from_env LAYOUT_PNG $pnr_dir/layout.png]
