# ==============================================================================
# place.tcl
# Repair, legalisation and placement reports
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

load_stage $build/3_gplace.odb
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}]

# ------------------------------------------------------------------------------
# Output registers at their pins
# ------------------------------------------------------------------------------
# The placer leaves the front end's output registers beside their fan-in, up
# to 160 um from their pins, and the port wire then takes most of the 280 ps
# output budget (front-04: -139 ps on req_tag at global route). A register
# that drives an output through at most two single-load inverters or buffers
# is moved next to its pin with them, because its own input path has most of
# a cycle to spare. The legaliser then spreads them along the edge.
proc output_register_cells {bterm} {
  set cells {}
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver {}
    set loads  [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        incr loads
      }
    }
    if {$driver eq {}} {
      return {}
    }
    set inst   [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^S?DFF|^SDF} $master]} {
      if {$loads > 2} {
        return {}
      }
      return [linsert $cells 0 $inst]
    }
    if {$loads != 1 || ![regexp {^(INV|BUF)} $master]} {
      return {}
    }
    lappend cells $inst
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Synthesis leaves high-fanout nets behind chains of buffers, each driving
# ten loads and the next buffer. In front-12 the worst setup path ran from
# u_reorder/ahead_q[0] through six of them in series (390 ps) to the list
# search, and stayed at -6.2 ps with every cell SLVT. The front end's
# synthesis buffers are taken out here, and the electrical and timing
# repair below build the fanout trees from the placement.
#
# A buffer that drives a port stays: each output port keeps a driver of its
# own. Removing all of them joined the four constant-0 ports crd_match[1],
# [3], [5] and [7] into one net inside the front end, which the top's lvs
# read as a short (top-11, design review finding I-13). The list is passed
# by name, since remove_buffers with no argument strips every buffer.
if {$design eq "hje_front"} {
  set buffers [get_cells -hierarchical -filter "ref_name =~ BUF*"]
  set removable {}
  set kept 0
  foreach cell $buffers {
    set drives_port 0
    foreach iterm [[sta::sta_to_db_inst $cell] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [llength [[$iterm getNet] getBTerms]] > 0} {
        set drives_port 1
      }
    }
    if {$drives_port} {
      incr kept
    } else {
      lappend removable $cell
    }
  }
  if {[llength $removable] == 0} {
    flow_error "no synthesis buffer to remove"
  }
  remove_buffers {*}$removable
  set after [llength [get_cells -hierarchical -filter "ref_name =~ BUF*"]]
  if {$after != $kept} {
    flow_error "$after buffers left after the removal, $kept expected"
  }
  puts "FLOW PLACE synthesis buffers removed: [expr {[llength $buffers] - $after}] of [llength $buffers], $kept driving a port kept"
}

if {$design eq "hje_front"} {
  set core  [[block] getCoreArea]
  set inset [dbu 3]
  set moved 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set cells [output_register_cells $bterm]
    if {[llength $cells] == 0} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set x [expr {max([$core xMin] + $inset, min([$core xMax] - 2 * $inset, $x))}]
    set y [expr {max([$core yMin] + $inset, min([$core yMax] - 2 * $inset, $y))}]
    foreach inst $cells {
      $inst setLocation $x $y
    }
    incr moved
  }
  puts "FLOW PLACE $moved output registers moved to their pins"
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Electrical repair and legalisation
# ------------------------------------------------------------------------------
repair_design
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_corner_timing legal

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Hold is not repaired here. The clocks are still ideal, so the check sees
# neither the tree's skew nor the derates on the parts of two clock paths
# that the tree does not share: in the bank of record-1 this stage's 936
# hold buffers all served macro inputs (flow/scripts/hold_census.tcl,
# runs/hold-1.rst), whose clocks the tree stage now sets earlier, while
# the shift paths that then failed by up to 32 ps read clean here. Hold is
# repaired from the tree stage on.
repair_timing -setup -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
set timing [report_corner_timing placed]

# ==============================================================================
# Reports
# ==============================================================================
set core_box   [[block] getCoreArea]
set core_area  [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
set cells      0
set slvt_cells 0
set cell_area  0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set utilisation [expr {100.0 * $cell_area / $core_area}]
set slvt_share  [expr {100.0 * $slvt_cells / $cells}]

set metrics [open $build/reports/3_place.metrics w]
puts $metrics "design           $design"
puts $metrics "die_um           [microns [[[block] getDieArea] dx]] [microns [[[block] getDieArea] dy]]"
puts $metrics "core_area_um2    [format %.1f $core_area]"
puts $metrics "cells            $cells"
puts $metrics "utilisation_pct  [format %.2f $utilisation]"
puts $metrics "slvt_pct         [format %.2f $slvt_share]"
foreach corner {slow fast} {
  lassign [dict get $timing $corner] wns tns hold
  puts $metrics "setup_ws_${corner}_ps  [format %.1f $wns]"
  puts $metrics "setup_tns_${corner}_ps [format %.1f $tns]"
  puts $metrics "hold_ws_${corner}_ps   [format %.1f $hold]"
}
close $metrics
puts "FLOW PLACED cells $cells, utilisation [format %.1f $utilisation]%, SLVT [format %.1f $slvt_share]%"

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $build/reports/3_place_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 \
  > $build/reports/3_place_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/3_place_electrical.rpt

write_stage 3_place

# Rails and straps are hidden so that the placed cells show.
save_image -width 500 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  $build/reports/3_place.png
