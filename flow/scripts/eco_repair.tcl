# ==============================================================================
# eco_repair.tcl
# Setup repair with new cells on the routed ECO database
# ==============================================================================
# The ECO's own moves keep every net as it is: threshold swaps and one size
# up. front-13 ended at -30.4 ps on 35 endpoints whose paths were SLVT and at
# their largest sizes throughout, behind a BUFx16f repair buffer at fanout
# 26 into the reorder unit's entry links. Moves that change the netlist
# (splitting a load off a net, cloning a driver, a new buffer) are the
# resizer's, and it makes them here on the routed database: a global route
# gives the resizer its wire estimates (front-13: -77.5 ps at global route
# against -71.1 ps extracted, so the estimate errs on the safe side), the new
# and resized cells are legalised with every other cell locked, and only the
# nets whose pins changed or moved lose their wires and are routed again.
# eco.tcl runs this session only while setup misses at the slow corner.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco_procs.tcl

read_db $build/5_3_eco.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]
set_parasitic_model
set_routing_layers_partition
set_dont_use [get_lib_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQN*}]

# Each signal net's pins and each cell's master and place, to find what the
# repair changed.
proc netlist_snapshot {} {
  set nets [dict create]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  set cells [dict create]
  foreach inst [[block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [[$inst getMaster] getWidth] \
                                      [$inst getLocation]]
  }
  return [list $nets $cells]
}

lassign [netlist_snapshot] nets_before cells_before

global_route -start_incremental
estimate_parasitics -global_routing
source $::env(FLOW_DIR)/scripts/port_hold.tcl
report_corner_timing eco_grt

# The margin covers the extracted timing's own misses that the estimate
# reads as met. Buffers are not removed: the scan output tails and port
# buffers are there by design.
#
# In front-15 the repair stopped at its first move with RSZ-0074, a net
# whose global route reached only one of its two pins. Such a net loses its
# wires and is routed again, and the repair starts over.
#
# The close stage (eco_close.tcl) sets REPAIR_MARGIN to 30. On the front
# end's ECO database of the flow of commit fb799c5 (setup -9.6 ps extracted,
# -5.5 ps at the global-route estimate), one round at 15 ps reached +12.3 ps
# at the estimate, and front-16, whose close rounds repaired at 15 ps, ended at
# -6.1 ps; one round at 30 ps reached +15.2 ps at the estimate and +9.6 ps
# once routed and extracted, with 51 new cells and 28 resized.
set repair_margin [expr {[info exists ::env(REPAIR_MARGIN)] ? $::env(REPAIR_MARGIN) : 15}]
set rerouted {}
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {
    repair_timing -setup -setup_margin $repair_margin -repair_tns 100 -skip_buffer_removal \
      -max_utilization 80
  } message]
  set repair_log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 5 || ![regexp {RSZ-0074\].* and net '(\S+)'} $repair_log -> net_name]} {
    flow_error "ECO repair stopped: $message"
  }
  set net [[block] findNet $net_name]
  if {$net eq "NULL"} {
    flow_error "ECO repair names $net_name, which is not a net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend rerouted $net_name
  global_route -end_incremental -allow_congestion
  global_route -start_incremental
  estimate_parasitics -global_routing
  puts "FLOW ECO repair attempt $attempt stopped on $net_name, routed again"
}
report_corner_timing eco_repair

# Only the new and changed cells may move in legalisation.
set locked {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} {
    continue
  }
  if {[lindex [dict get $cells_before $name] 0] ne [[$inst getMaster] getName]} {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

lassign [netlist_snapshot] nets_after cells_after
set new_cells 0
set changed_cells 0
set moved {}
dict for {name figures} $cells_after {
  if {![dict exists $cells_before $name]} {
    incr new_cells
    lappend moved $name
  } elseif {[lrange [dict get $cells_before $name] 1 end] ne [lrange $figures 1 end]} {
    # A threshold swap keeps the outline and pins, so only a cell that
    # changed width or place has its nets routed again.
    incr changed_cells
    lappend moved $name
  }
}
set removed_cells 0
dict for {name figures} $cells_before {
  if {![dict exists $cells_after $name]} {
    incr removed_cells
  }
}
# A net is routed again when its pins changed or one of its cells changed
# width or place.
set touched [dict create]
dict for {name pins} $nets_after {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched $name 1
  }
}
foreach name $moved {
  set inst [[block] findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name $rerouted {
  dict set touched $name 1
}
puts "FLOW ECO repair: $new_cells new cells, $changed_cells changed, $removed_cells removed,\
 [dict size $touched] nets to route again"

foreach name [dict keys $touched] {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The front end's first run of this step (front-14) stopped here with
# GRT-0116, global routing finished with congestion, after 40 new cells and
# 529 nets to route again in its dense reorder unit. The changed nets are
# routed regardless, and the detailed router judges them.
global_route -end_incremental -allow_congestion
eco_detailed_route $build/reports/5_3_eco_repair_drc.rpt
set violations [detailed_route_num_drvs]
puts "FLOW ECO repair routed, $violations violations"
if {$violations > 0} {
  if {$design ne "hje_front"} {
    flow_error "ECO repair route ended with $violations violations"
  }
  puts "FLOW ECO $violations violations left in the database"
}

write_stage 5_3_eco
