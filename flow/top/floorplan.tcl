# ============================================================================
# floorplan.tcl
# Top outline, partitions, pins and power grid
# ============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set view_dir $::env(VIEW_DIR)

# ============================================================================
# Views and netlist
# ============================================================================

# The floorplan reads no Liberty, so every master would be reported.
suppress_message ORD 2011

read_kit_lefs
read_lef $view_dir/hje_front.lef
read_lef $view_dir/hje_bank.lef
read_verilog $::env(NETLIST)
link_design $design

# ============================================================================
# Outline
# ============================================================================

# Two banks stand above a middle strip and two below it. The strip holds the
# front end at its west end and the top's own logic east of it, so its height
# is the front end's unless that logic needs more at the target utilisation.
# Channels are drawn 0.3 um under the specification's 10 um, because putting
# a partition on the tracks moves it by up to 0.24 um.
set utilisation 0.56
set edge        5.0
set channel     9.7
set halo        1.0
set margin      1.08
set row_height  0.27
set site_width  0.054

set bank_master  [[ord::get_db] findMaster hje_bank]
set front_master [[ord::get_db] findMaster hje_front]
set bank_width   [microns [$bank_master getWidth]]
set bank_height  [microns [$bank_master getHeight]]
set front_width  [microns [$front_master getWidth]]
set front_height [microns [$front_master getHeight]]

set cell_area    [expr {[standard_cell_area] + [scan_swap_growth]}]

set die_width    [expr {2 * $edge + 2 * $bank_width + $channel}]
set die_width    [expr {ceil($die_width / $site_width) * $site_width}]
set logic_width  [expr {$die_width - 2 * $edge - $front_width - $halo}]
set strip_height [expr {max($front_height, $cell_area / $utilisation / $logic_width)}]
set die_height   [expr {2 * $edge + 2 * $bank_height + 2 * $channel + $strip_height}]
set die_height   [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height + 2 * $margin}]

puts [format "FLOW OUTLINE own cells %.1f um2, bank %.3f x %.3f, front %.3f x %.3f, strip %.2f, die %.3f x %.3f um" \
  $cell_area $bank_width $bank_height $front_width $front_height $strip_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $kit/openRoad/make_tracks.tcl

set signal_layers M2-M7
set clock_layers  M4-M7
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Partitions
# ============================================================================

# Places a partition by its lower-left corner on a 192 nm grid, where the
# M4 to M7 tracks of the partition and the top coincide, then slides it by
# less than one pitch until a pin of its first signal layer is on track. A
# mirrored copy needs the slide, and a partition must keep its pins on one
# layer per edge for it to serve every pin.
proc place_partition {name orient x y} {
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    flow_error "partition $name not found"
  }
  set step [dbu 0.192]
  $inst setOrient $orient
  $inst setLocation [expr {[dbu $x] / $step * $step}] [expr {[dbu $y] / $step * $step}]
  lassign [$inst getLocation] x y

  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      break
    }
  }
  set box   [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set grid  [[block] findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set shift  [expr {([lindex $tracks 0] - ([$box xMin] + [$box xMax]) / 2) % $pitch}]
    $inst setLocation [expr {$x + $shift}] $y
  } else {
    set tracks [$grid getGridY]
    set pitch  [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set shift  [expr {([lindex $tracks 0] - ([$box yMin] + [$box yMax]) / 2) % $pitch}]
    $inst setLocation $x [expr {$y + $shift}]
  }
  $inst setPlacementStatus FIRM
}

# The bank's pins are gathered at the east end of its south edge. The upper
# right copy is mirrored to turn them west, and the lower copies are flipped
# to face them north, so all four meet the crossbar at the centre line.
set west_x   $edge
set east_x   [expr {$edge + $bank_width + $channel}]
set lower_y  $edge
set strip_y0 [expr {$edge + $bank_height + $channel}]
set strip_y1 [expr {$strip_y0 + $strip_height}]
set upper_y  [expr {$strip_y1 + $channel}]

place_partition u_bank0 R0   $west_x $upper_y
place_partition u_bank1 MY   $east_x $upper_y
place_partition u_bank2 MX   $west_x $lower_y
place_partition u_bank3 R180 $east_x $lower_y
place_partition u_front R0   $edge   [expr {$strip_y0 + ($strip_height - $front_height) / 2}]

# Channel widths as placed
set boxes {}
foreach name {u_bank0 u_bank1 u_bank2 u_bank3 u_front} {
  dict set boxes $name [[[block] findInst $name] getBBox]
}
set widest 0.0
foreach {lower upper side} {
  u_bank0 u_bank1 x  u_bank2 u_bank3 x
  u_front u_bank0 y  u_front u_bank1 y  u_bank2 u_front y  u_bank3 u_front y
} {
  set lower [dict get $boxes $lower]
  set upper [dict get $boxes $upper]
  if {$side eq "x"} {
    set gap [microns [expr {[$upper xMin] - [$lower xMax]}]]
  } else {
    set gap [microns [expr {[$upper yMin] - [$lower yMax]}]]
  }
  # A front end lower than the strip leaves no channel above and below it
  if {$gap > $channel + 1.0} {
    continue
  }
  set widest [expr {max($widest, $gap)}]
}
puts [format "FLOW CHANNELS widest %.3f um" $widest]
if {$widest > 10.0} {
  flow_error "a channel is wider than 10 um"
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master  TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# ============================================================================
# Power grid
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The top's own rows get the partitions' grid up to M6. M7 straps then run
# over everything and take the partitions' M6 pins, since M6 and M8 are
# both horizontal. M8 and M9 form the mesh that the bumps feed. The cut
# pitches keep pdngen's via arrays apart by the deck's V6 and V8 spacing.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
# top-05 dropped 3.7% on VDD and 4.8% on VSS at the front end, against the
# top's share of 2.25%. Half of that was along the partitions' M6 pins, up to
# 5.4 um to the next M7 tap, and a third in M8. M7 pairs now stand every
# 5.4 um and M8 pairs every 12.5 um, M8 and M9 at the layers' widest 2 um,
# M9 at the bump pitch. top-06 then read 2.43% on VSS: M7 is wider too,
# at 0.64 um, the deck's widest for M7 (rule M7.W.2; top-08's 0.72 um straps
# gave 89 markers), with the pair's pitch kept.
add_pdn_stripe -grid core -layer M7 -width 0.64  -spacing 2.06  -pitch 5.4  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 4.25  -pitch 12.5 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 10.5  -pitch 25.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# A partition brings its grid up to its M6 pins, and the top only drops vias
# onto them from its M7 straps.
# The core grid's straps stop at a partition's halo. Above the front end the
# first row's VDD rail lies at y = 287.010 um, 38 nm clear of the 1 um halo,
# and at that halo pdngen put no via stack on it: the M5 straps began at the
# next VDD rail, and top-13 dropped 4.84% on VDD in that row, fed from its
# ends over 134 um. The front end's grid is therefore drawn with a halo of
# 0.5 um on its north side, which changes only the lower ends of those
# VDD straps (286.987 in place of 287.527 um), 1.015 um from the front end.
define_pdn_grid -name banks -macro -cells {hje_bank} \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch 0.078
define_pdn_grid -name front -macro -cells {hje_front} \
  -voltage_domains CORE -halo [list $halo $halo $halo 0.5]
add_pdn_connect -grid front -layers {M6 M7} -cut_pitch 0.078

pdngen

# Every rail must reach a strap via within two strap pitches.
source $::env(FLOW_DIR)/scripts/rail_feed.tcl
foreach rail [rail_feed [block] 10.8] {
  lassign $rail net worst y x0 x1 unfed
  puts [format "FLOW RAILS %s within %.3f um of a strap via, worst on the rail at y = %.3f um" $net $worst $y]
  if {$unfed > 0} {
    flow_error [format "%d %s rails run over 10.8 um from a strap via (x %.3f to %.3f at y = %.3f um)" \
      $unfed $net $x0 $x1 $y]
  }
}

# ============================================================================
# Pins
# ============================================================================

# Each tuple pin that feeds the front end directly faces the front end's own
# pin on the same layer and track, so the tuple bus crosses the west margin
# in straight wires. The others go beside them on the same edge.
set tuple_others {}
foreach bterm [[block] getBTerms] {
  if {![string match s_tuple_* [$bterm getName]]} {
    continue
  }
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[$iterm getInst] getName] eq "u_front"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    lappend tuple_others [$bterm getName]
    continue
  }
  set box   [$target getBBox]
  set shape [lindex [[lindex [[$target getMTerm] getMPins] 0] getGeometry] 0]
  set layer [[$shape getTechLayer] getName]
  # Neighbouring pins stand one track apart, so a pin wider than its layer's
  # minimum breaks the spacing to the next.
  set width [microns [[$shape getTechLayer] getWidth]]
  place_pin -pin_name [$bterm getName] -layer $layer -force_to_die_boundary \
    -location [list 0 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]] \
    -pin_size [list 0.4 $width]
}

# Rows leave on the east edge beside the strip. Register, test, clock and
# reset pins take the south edge, clocks and resets at the centre line where
# their trees start.
set centre [expr {$die_width / 2}]
set_io_pin_constraint -region left:$strip_y0-$strip_y1 -pin_names [get_ports $tuple_others]
set_io_pin_constraint -region right:$strip_y0-$strip_y1 -pin_names [get_ports m_result_*]
set_io_pin_constraint -region bottom:[expr {$centre - 6}]-[expr {$centre + 6}] \
  -pin_names [get_ports {clk reg_clk rst_n reg_rst_n}]
# The register port and the top's own scan chains serve logic east of the
# front end. Their pins stand under the east bank, clear of the centre
# channel's mouth, so that each net runs straight north on M7 over the bank.
# At the channel's mouth in top-05 the router sent them round the bank
# through the die margins (460 um on M2 and M3 for 113 um, slews to 2 ns).
set east_pins {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^reg_(req|write|addr|wdata|ack|rdata)} $name]
      || ([regexp {^scan_(in|out)\[(\d+)\]$} $name -> kind index] && $index >= 120)} {
    lappend east_pins $name
  }
}
set east_pin_x0 [expr {$east_x + 5}]
set east_pin_x1 [expr {$east_x + $bank_width - 5}]
set_io_pin_constraint -region bottom:$east_pin_x0-$east_pin_x1 -pin_names [get_ports $east_pins]
set other_south {}
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(test_mode|scan_)} $name] && [lsearch -exact $east_pins $name] < 0} {
    lappend other_south $name
  }
}
set_io_pin_constraint -region bottom:* -pin_names [get_ports $other_south]

# South pins run north on M7, so none may stand in line with an M7 strap.
set columns {}
foreach net {VDD VSS} {
  foreach swire [[[block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
        set low  [expr {[microns [$box xMin]] - 0.1}]
        set high [expr {[microns [$box xMax]] + 0.1}]
        lappend columns bottom:$low-$high
      }
    }
  }
}
set excluded {}
foreach column [lsort -unique $columns] {
  lappend excluded -exclude $column
}
place_pins -hor_layers M4 -ver_layers M7 -min_distance 2 -min_distance_in_tracks \
  -corner_avoidance 2 {*}$excluded

# ============================================================================
# Settings for the floorplan check
# ============================================================================

odb::dbDoubleProperty_create [block] flow_utilisation $utilisation
odb::dbDoubleProperty_create [block] flow_halo_um $halo
odb::dbStringProperty_create [block] flow_signal_layers $signal_layers
odb::dbStringProperty_create [block] flow_clock_layers $clock_layers

write_stage 2_floorplan
