# ==============================================================================
# cts.tcl
# Clock tree, macro clock leaves and post-tree repair
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/clock_report.tcl

load_stage $build/3_place.odb
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------
# Every switching port gets a buffer of its own, so that the top sees one
# known driver and load behind each pin. The scan outputs already have one
# from stitching.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_R
detailed_placement

# ------------------------------------------------------------------------------
# Macro clock pins off the tree
# ------------------------------------------------------------------------------
# The tree builder would put all seven macros on a macro tree of their own,
# balanced apart from the flops. They are taken off the clock net here and
# given leaves of the register tree once it is built.
set clock_net [[[block] findBTerm clk] getNet]
set macro_clock_pins {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq $clock_net} {
      lappend macro_clock_pins $iterm
      $iterm disconnect
    }
  }
}
puts "FLOW CTS [llength $macro_clock_pins] macro clock pins taken off the tree"

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------
# A cluster of 20 flops (0.49 fF each) within 20 um loads its BUFx4 leaf with
# about 14 fF, which gives clock pin slews of about 50 ps even at SS, under
# the 60 ps limit that applies at TT. LVT buffers match the flops' threshold.
# Dummy loads are left out, because the tree builder looks for them among the
# RVT cells and stops (CTS-0118).
set_wire_rc -clock -layer M5
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 20 \
  -sink_clustering_buffer BUFx4_ASAP7_75t_L \
  -dont_use_dummy_load \
  -repair_clock_nets \
  -apply_ndr none

# ------------------------------------------------------------------------------
# Macro clock leaves
# ------------------------------------------------------------------------------
# Each macro gets a buffer of its own, fed two levels above the nearest
# ungated leaf: from the net that drives the buffer which drives that
# leaf's parent. A macro clock pin is 25 fF, about twice a flop cluster's
# load, so its buffer is twice the leaf's drive. The walk below starts at
# the port net and follows buffers only, so leaves behind the request
# queue's clock gates are never chosen.
#
# The macros' inputs need 50 ps of hold (the kit's view) besides the 10 ps
# of uncertainty, and their setup slack is over 650 ps (SRAM-pin slack of
# release 1.0). Fed beside the leaves, as up to release 1.0, the macro
# clock arrived at FF 13 to 17 ps after the collar flops' once derated, and
# the bank's macro inputs took about 1,570 hold buffers, 935 of them at
# placement (runs/hold-1.rst). Two levels up, each about 15 ps at FF, the
# macros are clocked about 30 ps before the flops that feed them. Their
# read data (218 ps clock-to-output) then leaves 30 ps earlier too, which
# the read paths' setup gains.
set macro_feed_levels 2
set leaves {}
set nets [list $clock_net]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    lappend nets $output
    foreach sink [$output getITerms] {
      if {[string match SDFH* [[[$sink getInst] getMaster] getName]]} {
        lappend leaves $inst
        break
      }
    }
  }
}
if {[llength $leaves] == 0} {
  flow_error "no ungated leaf buffer found in the clock tree"
}

set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set halo [dbu 2.5]
foreach inst [macro_instances] {
  set pins {}
  foreach iterm $macro_clock_pins {
    if {[$iterm getInst] eq $inst} {
      lappend pins $iterm
    }
  }
  if {[llength $pins] == 0} {
    continue
  }

  # Buffer just outside the halo, level with the first clock pin
  set pin_box [[lindex $pins 0] getBBox]
  set macro_box [$inst getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set x [expr {[$macro_box xMin] - $halo - [$macro_buffer getWidth]}]
  } else {
    set x [expr {[$macro_box xMax] + $halo}]
  }

  set nearest {}
  set best_distance {}
  foreach leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $pin_y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best_distance $distance
      set nearest $leaf
    }
  }

  # Up the tree from the leaf's input net, through buffers only
  set feed [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $macro_feed_levels} {incr level} {
    set parent {}
    foreach iterm [$feed getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set parent [$iterm getInst]
      }
    }
    if {$parent eq {} || [[$parent findITerm A] getNet] eq $clock_net} {
      break
    }
    set feed [[$parent findITerm A] getNet]
  }

  set name [string map {/ _} [$inst getName]]
  set buffer [odb::dbInst_create [block] $macro_buffer clkbuf_macro_$name]
  set net [odb::dbNet_create [block] clknet_macro_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "FLOW CTS %-16s clocked by %s from %s, %d levels above %s (%.1f um away)" \
    [$inst getName] [$buffer getName] [$feed getName] $level [$nearest getName] [microns $best_distance]]
}

# ------------------------------------------------------------------------------
# Clock port buffer
# ------------------------------------------------------------------------------
# The tree builder leaves the port net unbuffered from the pin to the roots
# of its register and gate trees, which stand near their sinks. In top-08's
# flat timing that wire, driven by the top's tree, took 174 ps at FF to bank
# 0's gate tree and 144 ps to its register tree, against 119 and 95 ps in
# bank 1, while the top's own timing saw only the view's pin. The early and
# late derates apart on those two branches cost bank 0 11 ps of hold (-5.1 ps
# flat against +6.0 ps alone), and the partitions' registers were clocked
# about 145 ps after the top's at SS. A buffer at the pin drives that wire
# inside the partition, so that its delay is the partition's own and its
# view's, and the top sees one buffer input behind the pin.
set port_net   [[[block] findBTerm clk] getNet]
set port_box   [[[block] findBTerm clk] getBBox]
set port_cell  [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set port_buffer [odb::dbInst_create [block] $port_cell clkbuf_port]
set root_net   [odb::dbNet_create [block] clknet_port]
$root_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$port_buffer findITerm A] connect $port_net
[$port_buffer findITerm Y] connect $root_net
set core  [[block] getCoreArea]
set inset [dbu 2]
set x [expr {max([$core xMin] + $inset, min([$core xMax] - $inset - [$port_cell getWidth], ([$port_box xMin] + [$port_box xMax]) / 2))}]
set y [expr {max([$core yMin] + $inset, min([$core yMax] - $inset - [$port_cell getHeight], ([$port_box yMin] + [$port_box yMax]) / 2))}]
$port_buffer setLocation $x $y
$port_buffer setPlacementStatus PLACED
puts [format "FLOW CTS clock port buffer at (%.1f, %.1f) um drives %d pins" \
  [microns $x] [microns $y] [expr {[llength [$root_net getITerms]] - 1}]]
global_connect
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Scan chains in clock-tree order
# ------------------------------------------------------------------------------
# Every partition's chains are ordered along the tree before hold repair
# (see the script).
source $::env(FLOW_DIR)/scripts/scan_restitch.tcl
detailed_placement

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------
# The SDC is read again with the tree built, so that the port budgets count
# from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW_DIR)/scripts/port_hold.tcl
report_corner_timing tree
report_clock_tree tree

# ------------------------------------------------------------------------------
# Timing repair
# ------------------------------------------------------------------------------
# Setup gets a margin for legalisation and routing. Hold is repaired here
# without margin, only where it already fails: the global-route stage
# repairs to its own margin on better parasitics. In the bank of record-1,
# hold slack moved from this stage's estimate to the global route's by
# +0.7 ps on average, -1.5 ps at the 5th percentile and -3.9 ps at the
# 1st, over the 6,873 endpoints within 30 ps (flow/scripts/hold_gap.tcl,
# runs/hold-1.rst), so a margin here only adds buffers that the next
# stage would not ask for. The 6 ps kept here up to release 1.0 stood for
# flat timing, which no longer reads a bank's hold worse than the bank
# alone: 0.1 ps at most over every register and macro input of the four
# banks in func and shift at FF (scripts/hold_compare.tcl on record-1,
# runs/hold-1.rst).
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 0
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_corner_timing cts
report_clock_tree cts

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $build/reports/4_cts_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 \
  > $build/reports/4_cts_hold_fast.rpt

write_stage 4_cts
