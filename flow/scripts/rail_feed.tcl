# ==============================================================================
# rail_feed.tcl
# How far each standard-cell rail runs from its nearest strap via
# ==============================================================================
#
# rail_feed BLOCK LIMIT returns a list of {net worst_um y_um x0_um x1_um
# unfed} for VDD and VSS: the longest stretch along any M2 follow-pin rail
# from a point of the rail to the nearest via that joins it to the straps
# above, the rail where that stretch lies, and how many rails have more than
# LIMIT um of it. A rail with no via at all counts its whole length.
#
# top-13 dropped 4.84% on VDD (33.9 mV) in the first row above the front end,
# whose rail at y = 287.010 um no M5 strap reached over 134 um: pdngen had
# put no via stack on it next to the partition's halo. This measure finds
# such a rail from the grid alone, before any cell is placed.

proc rail_feed_via_bottom {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  if {$via eq "NULL"} {
    return ""
  }
  return [[$via getBottomLayer] getName]
}

proc rail_feed {block limit} {
  set units [expr {double([$block getDbUnitsPerMicron])}]
  set result {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "rail_feed: no net $name"
    }
    set rails {}
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          if {[rail_feed_via_bottom $box] eq "M2"} {
            lappend vias [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                               [expr {([$box yMin] + [$box yMax]) / 2}]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    if {[llength $rails] == 0} {
      error "rail_feed: $name has no M2 follow-pin rail"
    }
    # Vias by row: a via belongs to the rail whose band holds its centre.
    set by_y [dict create]
    foreach via $vias {
      dict lappend by_y [lindex $via 1] [lindex $via 0]
    }
    set worst -1
    set worst_rail {}
    set unfed 0
    foreach rail $rails {
      lassign $rail x0 x1 y0 y1
      set xs {}
      dict for {y list} $by_y {
        if {$y >= $y0 && $y <= $y1} {
          foreach x $list {
            if {$x >= $x0 && $x <= $x1} {
              lappend xs $x
            }
          }
        }
      }
      if {[llength $xs] == 0} {
        set stretch [expr {$x1 - $x0}]
      } else {
        set xs [lsort -integer $xs]
        set stretch [expr {max([lindex $xs 0] - $x0, $x1 - [lindex $xs end])}]
        for {set i 1} {$i < [llength $xs]} {incr i} {
          set stretch [expr {max($stretch, ([lindex $xs $i] - [lindex $xs [expr {$i - 1}]]) / 2)}]
        }
      }
      if {$stretch / $units > $limit} {
        incr unfed
      }
      if {$stretch > $worst} {
        set worst $stretch
        set worst_rail $rail
      }
    }
    lassign $worst_rail x0 x1 y0 y1
    lappend result [list $name [expr {$worst / $units}] [expr {($y0 + $y1) / 2 / $units}] \
                      [expr {$x0 / $units}] [expr {$x1 / $units}] $unfed]
  }
  return $result
}
