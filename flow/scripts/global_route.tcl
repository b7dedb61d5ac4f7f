# ==============================================================================
# global_route.tcl
# Global route, repair on routed parasitics, congestion
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

set ::clock_tree_built 1
# At the top, the partitions' data inputs are held to the cells' own 320 ps
# of transition (see partition_view in load.tcl, finding I-11).
if {$design eq "hje_top"} {
  set ::partition_input_limit 320
}
load_stage $build/4_cts.odb
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}]
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# A quarter of every layer's tracks is kept back for the detailed router, as
# the platform does. The overflow is read from the router's own report, and
# any overflow stops the flow before detailed routing.
proc route_overflow {} {
  global build
  utl::teeStringBegin
  global_route -allow_congestion -verbose \
    -congestion_report_file $build/reports/5_1_congestion.rpt
  set route_log [utl::teeStringEnd]
  set overflow {}
  foreach line [split $route_log \n] {
    if {[regexp {^Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq {}} {
    flow_error "global_route printed no overflow total"
  }
  return $overflow
}

# The front end keeps back only 15%. With its output registers at the east
# pins it overflowed by 108 at 25% after 50 rounds of rerouting, and the
# detours cost 240 ps of setup (front-05).
#
# front-07 then left 120 of its 156 detailed-route violations in one 10 um
# square of the reorder unit, with M2 and M3 57% and 55% busy against 24% of
# M5. Keeping back 45% of M2, 35% of M3, 15% of M4 and 10% of M5 and M6
# moved a third of M2's demand and a sixth of M3's upward in a probe on
# front-07's tree database, with no overflow and 1.4% more wire.
if {$design eq "hje_front"} {
  foreach {layer adjustment} {M2 0.45 M3 0.35 M4 0.15 M5 0.10 M6 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
} else {
  set_global_routing_layer_adjustment $signal_layers 0.25
}
pin_access
set overflow [route_overflow]
puts "FLOW ROUTE global overflow $overflow"

# ------------------------------------------------------------------------------
# Repair on routed parasitics
# ------------------------------------------------------------------------------
estimate_parasitics -global_routing
report_corner_timing routed

# Boundary flops can sit 150 um from their pins, and the port buffers then
# drive 30 fF. The margin keeps their slew under the 320 ps limit once the
# wires are extracted. At the top, a buffer that the repair puts over a
# partition is legalised into the nearest channel, up to 100 um away, and
# leaves a long wire behind it (top-02: 426 ps slew), so the repair runs
# again on the legal placement, up to three rounds.
for {set round 1} {$round <= 3} {incr round} {
  repair_design -slew_margin 25 -cap_margin 25
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  puts "FLOW ROUTE repair round $round leaves $electrical slew and capacitance misses"
  if {$electrical == 0} {
    break
  }
}

# Extraction after detailed routing read 22 ps more setup delay and 8 ps less
# hold slack than the global route estimate, mostly on the long wires from
# boundary flops to the south pins. The setup margin covers that gap.
#
# The hold margin is the ECO's own 6 ps (see eco.tcl) plus the gap. In the
# bank of record-1 extraction read hold, against a global route of the same
# database, 0.7 ps worse on average at scan inputs (5th percentile 3.5 ps),
# 2.8 ps at macro inputs (5.5 ps) and 4.9 ps at functional D pins (12.7 ps,
# the request queue's), over the 7,351 endpoints within 30 ps
# (flow/scripts/hold_gap.tcl, runs/hold-1.rst). The partitions take 6 ps
# for the gap, which covers 95% of the scan and macro inputs; the rest is
# left to the ECO on the extracted database. Flat timing needs nothing on
# top (see cts.tcl). The top keeps the 14 ps that it was built with, since
# its gap has not been measured.
set hold_margin [expr {$design eq "hje_top" ? 14 : 12}]
estimate_parasitics -global_routing
# The front end's 2,751 endpoints inside the margin kept this repair busy
# for over an hour without finishing a pass, even with a budget of 400 moves
# (front-04), so the front end keeps the setup repair of its clock tree
# stage and gets only hold repair here.
if {$design ne "hje_front"} {
  repair_timing -setup -setup_margin 25 -repair_tns 100
}
source $::env(FLOW_DIR)/scripts/port_hold.tcl
repair_timing -hold -hold_margin $hold_margin -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
set timing [report_corner_timing grt]

# ------------------------------------------------------------------------------
# Congestion check
# ------------------------------------------------------------------------------
set overflow [route_overflow]
puts "FLOW ROUTE global overflow $overflow after repair"
save_image -width 600 \
  -display_option {{Heat Maps/Routing Congestion} true} \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} \
  $build/reports/5_1_congestion.png
if {$overflow > 0} {
  flow_error "global route overflows by $overflow"
}

# At the top that last full route sent south-edge nets round a bank through
# the die margins, and no estimate followed it: top-05 then read slews of
# 2 ns after detailed routing. The top is estimated on the final route and
# repaired on it, and stops if a miss is left.
if {$design eq "hje_top"} {
  for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    repair_design -slew_margin 40 -cap_margin 25
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "FLOW ROUTE final route round $round: $electrical slew and capacitance misses left"
    if {$electrical == 0} {
      break
    }
  }
  if {$electrical > 0} {
    flow_error "$electrical slew and capacitance misses on the final global route"
  }
  report_corner_timing grt_final
}

report_checks -scenes slow -path_delay max -group_path_count 5 -fields {fanout capacitance slew} \
  > $build/reports/5_1_setup_slow.rpt
report_checks -scenes fast -path_delay min -group_path_count 5 \
  > $build/reports/5_1_hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $build/reports/5_1_electrical.rpt

write_guides $build/5_1_route.guide
write_stage 5_1_grt
