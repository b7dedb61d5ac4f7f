# ==============================================================================
# eco_close.tcl
# Further rounds of resizer repair on the ECO database while setup misses
# ==============================================================================
# The ECO's one round of resizer repair (eco_repair.tcl) judges its moves on
# global-route estimates, which read setup 16 ps better than the extraction
# that followed on front-14 (+10.6 ps estimated, -5.8 ps extracted), and its
# later threshold swaps left -2.7 ps on one endpoint, behind an AOI211x1 (a
# cell with no larger size) driving 7.7 fF with 137 ps of slew. This stage
# repeats the repair and a threshold-swap round on the extracted timing, up
# to three times, while the slow corner's setup is under zero, in a work
# folder of its own, and writes 5_4_close.odb. With setup met it copies the
# ECO database unchanged. Its repair aims 30 ps over the estimate, since the
# ECO's 15 ps left the extraction under zero (see eco_repair.tcl).

source $::env(FLOW_DIR)/scripts/load.tcl

set work $build/close
file delete -force $work
file mkdir $work
file copy $build/5_3_eco.odb $work/5_3_eco.odb

# The slow corner's setup slack after the ECO's last threshold-swap round,
# as eco_retime.tcl wrote it
proc setup_left {folder} {
  set channel [open $folder/5_3_eco.setup]
  set slack [string trim [read $channel]]
  close $channel
  if {![string is double -strict $slack]} {
    flow_error "$folder/5_3_eco.setup holds no slack"
  }
  return $slack
}

proc run_session {script args} {
  foreach {name value} $args {
    set ::env($name) $value
  }
  set ::env(BUILD_DIR) $::work
  set failed [catch {
    exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/$script \
      >@ stdout 2>@ stderr
  } message]
  set ::env(BUILD_DIR) $::build
  foreach {name value} $args {
    unset ::env($name)
  }
  if {$failed} {
    flow_error "$script stopped in the close stage: $message"
  }
}

set slack [setup_left $build]
for {set round 1} {$round <= 3 && $slack < 0} {incr round} {
  puts [format "FLOW CLOSE round %d: setup %.1f ps, resizer repair" $round $slack]
  run_session eco_repair.tcl REPAIR_MARGIN 30
  set retime_round [expr {6 + $round}]
  run_session eco_retime.tcl RETIME_ROUND $retime_round RETIME_MODE find
  set channel [open $work/5_3_eco.retime]
  set listed [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
  close $channel
  if {$listed > 0} {
    run_session eco_retime.tcl RETIME_ROUND $retime_round RETIME_MODE apply
  }
  set slack [setup_left $work]
}
if {$slack < 0} {
  puts [format "FLOW CLOSE setup %.1f ps left after the close rounds" $slack]
} else {
  puts [format "FLOW CLOSE setup %.1f ps" $slack]
}
file copy -force $work/5_3_eco.odb $build/5_4_close.odb
# A copy keeps the source's date, which make would read as out of date.
file mtime $build/5_4_close.odb [clock seconds]
puts "FLOW STAGE 5_4_close written"
