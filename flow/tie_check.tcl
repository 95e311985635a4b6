# Repair gives each load of a tie cell a tie of its own, so after it only the spare ties, which are
# do-not-touch, may drive more than one pin. A tie of the design's own logic that still does ends the
# stage. The line printed here also bounds the count of repair's warnings about constant outputs.
# Set tie_check_stage before sourcing.
set tie_block [ord::get_db_block]

# spare tie outputs that the spare step makes
set spare_ties_made 0
foreach {kind master_name count} $spare_group {
  if {$kind in {tiehi tielo}} {
    incr spare_ties_made $count
  }
}
set spare_ties_made [expr {$spare_ties_made * $spare_columns * $spare_rows}]

set spare_ties 0
set spare_ties_driving 0
set own_ties 0
set own_ties_shared {}
foreach inst [$tie_block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match TIEHI* $master_name] && ![string match TIELO* $master_name]} continue
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr loads
      }
    }
    incr loads [llength [$net getBTerms]]
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_g[0-9]+_tie(hi|lo)_[0-9]+$} $name]} {
    incr spare_ties
    if {$loads > 0} {
      incr spare_ties_driving
    }
  } else {
    incr own_ties
    if {$loads > 1} {
      lappend own_ties_shared "$name ($loads pins)"
    }
  }
}

puts "$tie_check_stage: spare ties $spare_ties_made made, $spare_ties found, $spare_ties_driving drive pins;\
  ties of the design's own logic $own_ties, [llength $own_ties_shared] of them with more than one pin"
if {[llength $own_ties_shared] > 0} {
  error "$tie_check_stage: ties of the design's own logic drive more than one pin after repair:\
    [join [lrange $own_ties_shared 0 9] {, }][expr {[llength $own_ties_shared] > 10 ? { and more} : {}}]"
}
if {$spare_ties > $spare_ties_made} {
  error "$tie_check_stage: $spare_ties spare ties, more than the $spare_ties_made that the spare step makes"
}
