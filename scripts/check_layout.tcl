# ==============================================================================
# check_layout.tcl
# Threshold mix, utilisation, channels, pin sides, layers and rail feed
# ==============================================================================

set failures 0
set figures  {}

proc fail {rule message} {
  global failures
  puts "CHECK FAIL $rule: $message"
  incr failures
}

proc pass {rule message} {
  puts "CHECK PASS $rule: $message"
}

proc microns {dbu} {
  global block
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc layer_number {name} {
  global block
  return [[[$block getTech] findLayer $name] getRoutingLevel]
}

set level $::env(CHECK_LEVEL)
set file  $::env(CHECK_ODB)
set out   $::env(CHECK_OUT)
if {![file exists $file]} {
  puts "CHECK FAIL input: $file does not exist"
  puts "CHECK RESULT FAIL (1)"
  exit 1
}
set db [odb::dbDatabase_create]
odb::read_db $db $file
set block [[$db getChip] getBlock]
set die   [$block getDieArea]
set core  [$block getCoreArea]
if {[$block getName] ne $level} {
  fail input "$file holds [$block getName], not $level"
}

# ==============================================================================
# Targets
# ==============================================================================
set slvt_limit    0.28
set channel_limit 10.0
set bottom_layer  M2
set top_layer     [expr {$level eq "hje_top" ? "M7" : "M6"}]

# ==============================================================================
# Threshold voltage mix and utilisation
# ==============================================================================
# Fill and taps are left out of both figures, as in the flow's final stage.
set cells      0
set slvt_cells 0
set cell_area  0.0
set macro_area 0.0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    if {[$master getName] in {hje_bank hje_front}} {
      lappend partitions $inst
    }
    continue
  }
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
  set cell_area [expr {$cell_area + $area}]
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilisation [expr {($cell_area + $macro_area) / $core_area}]
set share       [expr {$cells > 0 ? double($slvt_cells) / $cells : 1.0}]
dict set figures cells          $cells
dict set figures slvt_pct       [format %.2f [expr {100 * $share}]]
dict set figures utilisation_pct [format %.2f [expr {100 * $utilisation}]]

if {$cells == 0} {
  fail slvt "no standard cells found"
} elseif {$share > $slvt_limit} {
  fail slvt [format "%.2f%% of %d cells are SLVT, limit %.0f%%" [expr {100 * $share}] $cells \
    [expr {100 * $slvt_limit}]]
} else {
  pass slvt [format "%.2f%% of %d cells are SLVT" [expr {100 * $share}] $cells]
}
puts [format "CHECK FIGURE utilisation: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
  [expr {100 * $utilisation}] $cell_area $macro_area $core_area]
if {$utilisation <= 0.0 || $utilisation > 1.0} {
  fail utilisation [format "%.2f%% cannot be" [expr {100 * $utilisation}]]
}

# ==============================================================================
# Routing layers of the signal wires
# ==============================================================================
# Wire segments and patches must lie within the level's layers. A via may
# start on M1, where the cells' pins are.
set highest [layer_number $top_layer]
set lowest  [layer_number $bottom_layer]
set usage   {}
set outside {}
set routed  0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr routed
  set used {}
  set previous ""
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      if {$previous eq "point"} {
        dict set used [[$decoder getLayer] getName] wire
      }
      set previous point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
      dict set used [[$via getTopLayer] getName] via
      set previous via
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      dict set used [[$decoder getLayer] getName] patch
      set previous ""
    } else {
      set previous ""
    }
  }
  dict for {layer kind} $used {
    dict incr usage $layer
    set number [layer_number $layer]
    if {$number > $highest || $number < $lowest} {
      lappend outside "[$net getName] ($kind on $layer)"
    }
  }
}
# Supply pins are left out: at the top they stand on M8 and M9, which carry
# the power grid.
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set number [[$box getTechLayer] getRoutingLevel]
      if {$number > $highest || $number < $lowest} {
        lappend outside "pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}
set summary {}
foreach layer [lsort -dictionary [dict keys $usage]] {
  lappend summary "$layer [dict get $usage $layer]"
}
dict set figures signal_layers [join [lsort -dictionary [dict keys $usage]] /]
puts "CHECK FIGURE layers: nets using each layer: [join $summary {, }]"
if {$routed == 0} {
  fail routing-layers "no routed signal net in $file"
} elseif {[llength $outside] > 0} {
  fail routing-layers "[llength $outside] wires outside $bottom_layer-$top_layer, first [lrange $outside 0 2]"
} else {
  pass routing-layers "$routed routed nets within $bottom_layer-$top_layer"
}

# ==============================================================================
# Top: channels and pin sides
# ==============================================================================
if {$level eq "hje_top"} {
  if {[llength $partitions] != 5} {
    fail partitions "[llength $partitions] partitions placed, 5 expected"
  }
  set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  set middle_y [expr {([$die yMin] + [$die yMax]) / 2}]

  # ----------------------------------------------------------------------------
  # Channels
  # ----------------------------------------------------------------------------
  # Two partitions that face each other over a common span, with no third one
  # between them, leave a channel. Banks above and below the strip face each
  # other across the top's own logic instead, which is no channel.
  set channels {}
  set widest 0.0
  foreach first $partitions {
    foreach second $partitions {
      if {[$first getName] >= [$second getName]} {
        continue
      }
      set a [$first getBBox]
      set b [$second getBBox]
      set x_overlap [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      set y_overlap [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      if {$y_overlap > 0 && $x_overlap <= 0} {
        set gap  [expr {-$x_overlap}]
        set span [list [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}] \
                       [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}]]
      } elseif {$x_overlap > 0 && $y_overlap <= 0} {
        if {[[$first getMaster] getName] eq "hje_bank" && [[$second getMaster] getName] eq "hje_bank"} {
          continue
        }
        set gap  [expr {-$y_overlap}]
        set span [list [expr {max([$a xMin], [$b xMin])}] [expr {min([$a yMax], [$b yMax])}] \
                       [expr {min([$a xMax], [$b xMax])}] [expr {max([$a yMin], [$b yMin])}]]
      } else {
        continue
      }
      lassign $span x0 y0 x1 y1
      set blocked 0
      foreach third $partitions {
        set c [$third getBBox]
        if {$third ne $first && $third ne $second &&
            [$c xMin] < $x1 && [$c xMax] > $x0 && [$c yMin] < $y1 && [$c yMax] > $y0} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      set width [microns $gap]
      lappend channels [format "%s-%s %.3f" [$first getName] [$second getName] $width]
      set widest [expr {max($widest, $width)}]
      if {$width > $channel_limit} {
        fail channel [format "%s to %s is %.3f um, limit %.0f um" [$first getName] [$second getName] \
          $width $channel_limit]
      }
    }
  }
  dict set figures widest_channel_um [format %.3f $widest]
  puts "CHECK FIGURE channels: [join $channels {, }]"
  if {[llength $channels] == 0} {
    fail channel "no two partitions face each other"
  } elseif {$widest <= $channel_limit} {
    pass channel [format "%d channels, widest %.3f um" [llength $channels] $widest]
  }

  # ----------------------------------------------------------------------------
  # Partition pin sides
  # ----------------------------------------------------------------------------
  # A bank's pins face the strip and lie in its half nearer the centre line.
  # The front end takes tuples on its west edge and all else on its east.
  set misplaced {}
  foreach inst $partitions {
    set box  [$inst getBBox]
    set name [$inst getName]
    set upper [expr {([$box yMin] + [$box yMax]) / 2 > $middle_y}]
    set inner_x [expr {([$box xMin] + [$box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set pin [$iterm getBBox]
      set x   [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set pin_name [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getName] eq "hje_bank"} {
        set facing [expr {$upper ? [$pin yMin] == [$box yMin] : [$pin yMax] == [$box yMax]}]
        set inward [expr {abs($x - $middle_x) <= abs($inner_x - $middle_x)}]
        set good [expr {$facing && $inward}]
      } elseif {[string match tup_* $pin_name]} {
        set good [expr {[$pin xMin] == [$box xMin]}]
      } else {
        set good [expr {[$pin xMax] == [$box xMax]}]
      }
      if {!$good} {
        lappend misplaced "$name/$pin_name"
      }
    }
  }

  # ----------------------------------------------------------------------------
  # Top pin sides
  # ----------------------------------------------------------------------------
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend misplaced "$name (no pin)"
      continue
    }
    set pin [[lindex $pins 0] getBBox]
    if {[string match s_tuple_* $name]} {
      set good [expr {[$pin xMin] == [$die xMin]}]
    } elseif {[string match m_result_* $name]} {
      set good [expr {[$pin xMax] == [$die xMax]}]
    } else {
      set good [expr {[$pin yMin] == [$die yMin]}]
    }
    if {!$good} {
      lappend misplaced $name
    }
  }
  dict set figures misplaced_pins [llength $misplaced]
  if {[llength $misplaced] > 0} {
    fail pin-side "[llength $misplaced] pins off their edge, first [lrange $misplaced 0 4]"
  } else {
    pass pin-side "partition and top pins on their edges"
  }
}

# ==============================================================================
# Rail feed
# ==============================================================================
# No point of a standard-cell rail may lie more than two of the top's 5.4 um
# strap pitches from a via to the straps above it (top-13's unfed rail ran
# 70.2 um to its nearest via and dropped 4.84% on VDD).
set rail_limit 10.8
source [file join [file dirname [info script]] .. flow scripts rail_feed.tcl]
if {[catch {rail_feed $block $rail_limit} rails]} {
  fail rail-feed $rails
} else {
  foreach rail $rails {
    lassign $rail net worst y x0 x1 unfed
    dict set figures rail_feed_$net [format "%.3f" $worst]
    if {$unfed > 0} {
      fail rail-feed [format "%d %s rails run over %.1f um from a strap via, worst %.3f um on the rail at y = %.3f um (x %.3f to %.3f)" \
        $unfed $net $rail_limit $worst $y $x0 $x1]
    } else {
      pass rail-feed [format "%s rails within %.3f um of a strap via everywhere" $net $worst]
    }
  }
}

# ==============================================================================
# Verdict
# ==============================================================================
file mkdir $out
set record [open $out/layout.txt w]
puts $record "level            $level"
puts $record "database         $file"
dict for {key value} $figures {
  puts $record [format "%-16s %s" $key $value]
}
puts $record "result           [expr {$failures ? "FAIL" : "PASS"}]"
close $record

if {$failures > 0} {
  puts "CHECK RESULT FAIL ($failures)"
  exit 1
}
puts "CHECK RESULT PASS"
