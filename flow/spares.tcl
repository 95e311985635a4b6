set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]

# macros and their halos, from the placement
set halo [expr {int($macro_halo * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

# a group needs about 4 x 2 um of free core around its point
set group_width [expr {4 * $dbu}]
set group_height [expr {2 * $dbu}]
set group_spacing [expr {5 * $dbu}]
proc spare_point_free {x y} {
  set core $::core
  if {$x - $::group_width / 2 < [$core xMin] || $x + $::group_width / 2 > [$core xMax] \
      || $y - $::group_height / 2 < [$core yMin] || $y + $::group_height / 2 > [$core yMax]} {
    return 0
  }
  foreach box $::blocked {
    lassign $box x0 y0 x1 y1
    if {$x + $::group_width / 2 > $x0 && $x - $::group_width / 2 < $x1 \
        && $y + $::group_height / 2 > $y0 && $y - $::group_height / 2 < $y1} {
      return 0
    }
  }
  return 1
}

# masters of a group, in the order they are laid out around the point
set group_cells {}
foreach {kind master_name count} $spare_group {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spares: no master $master_name"
  }
  for {set index 0} {$index < $count} {incr index} {
    lappend group_cells [list $kind $index $master]
  }
}

set clock_net [[$block findBTerm clk] getNet]
set scan_enable [$block findNet scan_en]
if {$clock_net eq "NULL" || $scan_enable eq "NULL"} {
  error "spares: no clock or scan_en net"
}

set pitch_x [expr {([$core xMax] - [$core xMin]) / double($spare_columns)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / double($spare_rows)}]
set step [expr {$dbu / 2}]
set moved 0
set farthest 0
set cell_count 0
set area 0
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set group [format "spare_g%02d" [expr {$row * $spare_columns + $column}]]
    set grid_x [expr {int([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set grid_y [expr {int([$core yMin] + ($row + 0.5) * $pitch_y)}]

    # the nearest free point, in half-micron steps outwards
    set point ""
    for {set reach 0} {$reach <= 60 && $point eq ""} {incr reach} {
      for {set dx [expr {-$reach}]} {$dx <= $reach && $point eq ""} {incr dx} {
        set rest [expr {$reach - abs($dx)}]
        foreach dy [lsort -unique [list $rest [expr {-$rest}]]] {
          set x [expr {$grid_x + $dx * $step}]
          set y [expr {$grid_y + $dy * $step}]
          if {[spare_point_free $x $y]} {
            set point [list $x $y]
            break
          }
        }
      }
    }
    if {$point eq ""} {
      error "spares: no free point within 30 um of the grid point of $group"
    }
    lassign $point x y
    set offset [expr {(abs($x - $grid_x) + abs($y - $grid_y)) / double($dbu)}]
    if {$offset > 0} {
      incr moved
      set farthest [expr {max($farthest, $offset)}]
    }

    # ties first, then every input of the group on the low tie
    set nets [dict create]
    foreach {kind pin suffix} {tiehi H hi tielo L lo} {
      dict set nets $suffix [odb::dbNet_create $block ${group}_$suffix]
    }
    set row_x [list [expr {$x - $group_width / 2}] [expr {$x - $group_width / 2}]]
    set slot 0
    foreach cell $group_cells {
      lassign $cell kind index master
      set inst [odb::dbInst_create $block $master ${group}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {$kind eq "tiehi"} {
          $iterm connect [dict get $nets hi]
        } elseif {$kind eq "tielo"} {
          $iterm connect [dict get $nets lo]
        } elseif {$kind eq "flop"} {
          switch $pin {
            CLK { $iterm connect $clock_net }
            SE  { $iterm connect $scan_enable }
            D   { $iterm connect [dict get $nets lo] }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets lo]
        }
      }
      set line [expr {$slot % 2}]
      $inst setLocation [lindex $row_x $line] [expr {$y - $group_height / 2 + $line * [$master getHeight]}]
      lset row_x $line [expr {[lindex $row_x $line] + [$master getWidth]}]
      $inst setPlacementStatus PLACED
      if {$kind ne "flop"} {
        $inst setDoNotTouch 1
      }
      incr slot
      incr cell_count
      set area [expr {$area + [$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
    }
    dict for {suffix net} $nets {
      $net setDoNotTouch 1
    }

    # a group moved off a macro may not land on another one
    lappend blocked [list [expr {$x - $group_width / 2 - $group_spacing}] [expr {$y - $group_height / 2 - $group_spacing}] \
      [expr {$x + $group_width / 2 + $group_spacing}] [expr {$y + $group_height / 2 + $group_spacing}]]
  }
}
puts [format "spares: %d groups, %d cells, %.1f um2, %d groups moved off macros by at most %.1f um" \
  [expr {$spare_rows * $spare_columns}] $cell_count $area $moved $farthest]
