source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# read
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set db [ord::get_db]

# area of the scanned netlist
proc master_area {master} {
  expr {[$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}
}

proc scanned_area {inst} {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$::db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  master_area $master
}

set cell_area 0.0
set macro_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[string match DFFHQN* [$master getName]]} {
    incr flop_count
  }
  set cell_area [expr {$cell_area + [scanned_area $inst]}]
}

# core outline; taps are staggered between neighbouring rows, so a row holds one per two tap
# distances, plus an end cap at each end
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set tap_area [master_area [$db findMaster $tap_master]]

# the capture srams stand the full core height, so the core needs at least their height plus one M4
# pitch, by which the pin alignment may move them
set capture_master [$db findMaster fakeram_256x128]
set m4_pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set least_rows [expr {int(ceil(([$capture_master getHeight] / double($dbu) + $m4_pitch) / $row_height))}]

set tap_allowance 0.0
for {set pass 0} {$pass < 3} {incr pass} {
  set core_area [expr {($cell_area + $macro_area + $tap_allowance) / $core_utilization}]
  set outline_rows [expr {int(round(sqrt($core_area * $core_aspect) / $row_height))}]
  set site_count [expr {int(round($core_area / ($outline_rows * $row_height) / $site_width))}]
  set row_count [expr {max($outline_rows, $least_rows)}]
  set core_height [expr {$row_count * $row_height}]
  set core_width [expr {$site_count * $site_width}]
  set taps_per_row [expr {$core_width / (2.0 * $tap_distance) + 2}]
  set tap_allowance [expr {$row_count * $taps_per_row * $tap_area}]
}

# the frozen outline stands once the rtl is frozen; later netlists only change its utilization
if {$frozen_core_rows ne ""} {
  set row_count $frozen_core_rows
  set site_count $frozen_core_sites
  set core_height [expr {$row_count * $row_height}]
  set core_width [expr {$site_count * $site_width}]
  set taps_per_row [expr {$core_width / (2.0 * $tap_distance) + 2}]
  set tap_allowance [expr {$row_count * $taps_per_row * $tap_area}]
  set outline_rows $row_count
  if {$row_count < $least_rows} {
    error "floorplan: the frozen core of $row_count rows cannot hold the capture srams ($least_rows rows)"
  }
  puts [format "floorplan: frozen core, starting utilization %.1f%%" \
    [expr {100.0 * ($cell_area + $macro_area + $tap_allowance) / ($core_width * $core_height)}]]
}
if {$row_count > $outline_rows} {
  puts [format "floorplan: core raised from %d to %d rows to hold the capture srams, starting utilization %.1f%%" \
    $outline_rows $row_count [expr {100.0 * ($cell_area + $macro_area + $tap_allowance) / ($core_width * $core_height)}]]
} else {
  puts "floorplan: $row_count rows hold the capture srams (at least $least_rows needed)"
}
puts [format "floorplan: cells %.1f um2 (%d flops as scan flops), macros %.1f um2, taps %.1f um2" \
  $cell_area $flop_count $macro_area $tap_allowance]
puts [format "floorplan: core %.3f x %.3f um (%d rows of %d sites), %.1f um2" \
  $core_width $core_height $row_count $site_count [expr {$core_width * $core_height}]]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $track_script

# macros
proc to_dbu {microns} {
  expr {int(round($microns * $::dbu))}
}

proc srams_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

proc track_grid {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set coords [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  list [lindex $coords 0] [expr {[lindex $coords 1] - [lindex $coords 0]}]
}

# moves a placed macro by less than one track pitch, towards the core centre, so that every
# signal pin centre sits on a track of the layer
proc align_pins {inst layer_name axis} {
  lassign [track_grid $layer_name $axis] origin pitch
  set offsets {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set centre [expr {$axis eq "x" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    lappend offsets [expr {($centre - $origin) % $pitch}]
  }
  set offsets [lsort -unique -integer $offsets]
  if {[llength $offsets] != 1} {
    error "floorplan: pins of [$inst getName] fall on [llength $offsets] track offsets on $layer_name"
  }
  lassign [$inst getLocation] x y
  set core [$::block getCoreArea]
  set step [expr {$offsets == 0 ? 0 : $pitch - $offsets}]
  if {$axis eq "x"} {
    if {$x + $step > ([$core xMin] + [$core xMax]) / 2} { set step [expr {-$offsets}] }
    $inst setLocation [expr {$x + $step}] $y
  } else {
    if {$y + $step > ([$core yMin] + [$core yMax]) / 2} { set step [expr {-$offsets}] }
    $inst setLocation $x [expr {$y + $step}]
  }
}

# the macro pins are M4 squares on one long edge, so M4 tracks must cross them in y; the sc-qam
# srams also keep an M5 track over their pins in x
proc place_sram {inst x y orient {vertical_tracks 1}} {
  $inst setOrient $orient
  $inst setLocation $x $y
  align_pins $inst M4 y
  if {$vertical_tracks} {
    align_pins $inst M5 x
  }
  $inst setPlacementStatus FIRM
  set halo [to_dbu $::macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
  set box [$inst getBBox]
  puts [format "floorplan: %s %s at (%.3f %.3f) to (%.3f %.3f)" [$inst getName] $orient \
    [expr {[$box xMin] / double($::dbu)}] [expr {[$box yMin] / double($::dbu)}] \
    [expr {[$box xMax] / double($::dbu)}] [expr {[$box yMax] / double($::dbu)}]]
}

set core [$block getCoreArea]
set core_llx [$core xMin]
set core_lly [$core yMin]
set core_ury [$core yMax]

# sc-qam srams keep their pins on the west edge; the north one is mirrored so that address
# and control pins of both face the centre channel
set scqam_srams [srams_of fakeram7_128x64]
if {[llength $scqam_srams] != 2} {
  error "floorplan: expected two fakeram7_128x64 instances, found [llength $scqam_srams]"
}
set scqam_x [expr {$core_llx + [to_dbu [expr {$scqam_sram_west * $core_width}]]}]
if {[info exists scqam_sram_west_um]} {
  set scqam_x [expr {$core_llx + [to_dbu $scqam_sram_west_um]}]
}
set scqam_height [[[lindex $scqam_srams 0] getMaster] getHeight]
place_sram [lindex $scqam_srams 0] $scqam_x [expr {$core_ury - $scqam_height}] MX
place_sram [lindex $scqam_srams 1] $scqam_x $core_lly R0

# capture srams stand upright in two pairs whose pins face a shared channel: ram0 and ram1 take the
# dac words, ram2 and ram3 the feedback words, and ram1 and ram2 stand back to back
set capture_srams [srams_of fakeram_256x128]
if {[llength $capture_srams] != 4} {
  error "floorplan: expected four fakeram_256x128 instances, found [llength $capture_srams]"
}

proc is_register {inst} {
  string match DFFHQN* [[$inst getMaster] getName]
}

# cells on the data nets of the srams, and the registers behind those that are not registers; the
# clock net is left out by its size
proc packer_cells {srams} {
  set first {}
  set pins 0
  foreach sram $srams {
    foreach iterm [$sram getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} continue
      incr pins
      if {[llength [[$iterm getNet] getITerms]] > 8} continue
      foreach other [[$iterm getNet] getITerms] {
        set inst [$other getInst]
        if {![[$inst getMaster] isBlock]} {
          dict set first [$inst getName] $inst
        }
      }
    }
  }
  set cells $first
  dict for {name inst} $first {
    if {[is_register $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 8} continue
      foreach other [$net getITerms] {
        if {[is_register [$other getInst]]} {
          dict set cells [[$other getInst] getName] [$other getInst]
        }
      }
    }
  }
  list $pins [dict values $cells]
}

proc snap_to_sites {microns} {
  expr {int(ceil($microns / $::site_width)) * [to_dbu $::site_width]}
}

set capture_width [$capture_master getWidth]
set capture_height [expr {[$capture_master getHeight] / double($dbu)}]
set channels {}
foreach {west east} $capture_srams {
  lassign [packer_cells [list $west $east]] pins cells
  set area 0.0
  foreach inst $cells {
    set area [expr {$area + [scanned_area $inst]}]
  }
  set width [snap_to_sites [expr {2 * $macro_halo + $area / ($capture_height * $channel_density)}]]
  puts [format "floorplan: channel of %s and %s, %d pins, packer %d cells %.1f um2, %.3f um wide" \
    [$west getName] [$east getName] $pins [llength $cells] $area [expr {$width / double($dbu)}]]
  lappend channels $width
}

# from the east: ram3 with its pins west, channel, ram2 mirrored, then ram1 against its back
set capture_east [expr {$capture_sram_east * $core_width}]
if {[info exists capture_sram_east_gap_um]} {
  set capture_east [expr {$core_width - $capture_sram_east_gap_um}]
}
set x [expr {$core_llx + [snap_to_sites $capture_east] - $capture_width}]
set orients {MY R0 MY R0}
for {set index 3} {$index >= 0} {incr index -1} {
  place_sram [lindex $capture_srams $index] $x $core_lly [lindex $orients $index] 0
  if {$index % 2} {
    set x [expr {$x - [lindex $channels [expr {$index / 2}]] - $capture_width}]
  } else {
    set x [expr {$x - $capture_width}]
  }
}

# every macro lies inside the core, on the manufacturing grid, and clear of the others
set grid [$tech getManufacturingGrid]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "floorplan: [$inst getName] reaches outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    error "floorplan: [$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "floorplan: [$inst getName] overlaps [$other getName]"
    }
  }
}

# pins where releases 1.0 and 1.1 have them, so that the abstract stays the same
source [file join [file dirname [info script]] $pin_script]

# taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
source [file join [file dirname [info script]] pdn.tcl]

# scan flops
source [file join [file dirname [info script]] scan_swap.tcl]
global_connect

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area

file mkdir $pnr_dir
write_db $pnr_dir/floorplan.odb
write_def $pnr_dir/floorplan.def
