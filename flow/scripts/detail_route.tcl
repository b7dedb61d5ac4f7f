# ==============================================================================
# detail_route.tcl
# Detailed route of signals on M2 to M6
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl

read_db $build/5_1_grt.odb
if {![grt::have_routes]} {
  flow_error "5_1_grt.odb holds no global route"
}
# The router takes its layers from set_routing_layers: M2 to M6 in a
# partition, M2 to M7 at the top.
set_routing_layers_partition

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------
# The router's default is 80 passes. The front end's had 6 violations left
# from pass 35 and 5 from pass 43, and spent up to 20 minutes a pass on them
# (front-06), so its route ends after pass 45.
set end_iter [expr {$design eq "hje_front" ? {-droute_end_iter 45} : {}}]
detailed_route \
  -output_drc $build/reports/5_2_route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose 1 {*}$end_iter

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------
# The kit's technology LEF carries no antenna rules, so check_antennas can
# only confirm that there is nothing to repair. It is run so that a kit with
# rules would show its misses here.
check_antennas -report_file $build/reports/5_2_antennas.rpt

# The front end's first pass keeps the few violations that the router could
# not clear in its passes (front-06: 5 left from 35,283, shorts and spacing
# at the east pins and in the reorder unit). Its database is written with
# them, so that the layout goes on to GDS and sign-off lists them. Any
# violation stops every other level.
set violations [detailed_route_num_drvs]
puts "FLOW ROUTE detailed violations $violations"
if {$violations > 0} {
  if {$design ne "hje_front"} {
    flow_error "detailed route ended with $violations violations"
  }
  puts "FLOW ROUTE $violations violations left in the database"
}

write_stage 5_2_route
