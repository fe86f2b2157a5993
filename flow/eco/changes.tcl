# rpu_slice ECO stages: changes against the frozen slice

# Cells added, removed, resized and moved against the frozen cells, fill and taps aside
proc change_line {cells_before} {
  set added 0
  set resized 0
  set moved 0
  set present {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_fill $inst]} continue
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $cells_before $name]} {
      incr added
      continue
    }
    lassign [dict get $cells_before $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    } elseif {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $cells_before] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  return "cells added $added, removed $removed, resized $resized, moved $moved (fill and taps aside)"
}
