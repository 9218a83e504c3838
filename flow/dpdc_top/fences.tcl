# Fenced regions after placement
#
# Buffers that the tree builder and repair add join no group, and a cell that is not in a fence's
# group can't be legalized inside it (DPL-0036). adopt_fenced_cells puts each such cell that lies
# inside a fence into that fence's group, so that it stays beside its loads. Run it before every
# detailed_placement once the fences exist.
proc adopt_fenced_cells {stage} {
  set block [ord::get_db_block]
  set boxes {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {[llength $groups] == 0} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend boxes [list $region [lindex $groups 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    return
  }
  set adopted [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    set inst_box [$inst getBBox]
    set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
    set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
    foreach entry $boxes {
      lassign $entry region group x1 y1 x2 y2
      if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
        $group addInst $inst
        $region addInst $inst
        dict incr adopted [$region getName]
        break
      }
    }
  }
  dict for {name count} $adopted {
    puts "$stage: $count new cells joined region $name"
  }
}
