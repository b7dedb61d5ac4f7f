# ==============================================================================
# eco_retime.tcl
# Setup threshold swaps judged on the ECO's own routed database
# ==============================================================================
# eco.tcl times the routed database before its hold buffers and resized
# cells are placed and routed, and that route changes the timing: front-10
# read -44.5 ps inside the ECO and -73.4 ps on the final database, on a path
# whose RVT cells the ECO had not swapped. This script times 5_3_eco.odb
# again with a fresh extraction and lists threshold swaps for every cell on
# a path within the margin (RETIME_MODE = find), then makes them on a fresh
# copy of the database (RETIME_MODE = apply). A threshold swap keeps the
# cell's outline and pins, so no placement or wire changes. eco.tcl repeats
# the two steps until no swap is left.

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco_procs.tcl

set mode  $::env(RETIME_MODE)
set round $::env(RETIME_ROUND)
set list_file $build/5_3_eco.retime

read_db $build/5_3_eco.odb

if {$mode eq "apply"} {
  # Extraction rewrites the wires' encoding (eco.tcl), so the swaps are made
  # in a session that has not extracted.
  set channel [open $list_file]
  set swapped 0
  foreach line [split [read $channel] \n] {
    if {![regexp {^\s*(\S+)\s+(\S+)\s*$} $line -> name master_name]} {
      continue
    }
    set inst   [[block] findInst $name]
    set master [[ord::get_db] findMaster $master_name]
    if {$inst eq "NULL" || $master eq "NULL"} {
      flow_error "cannot swap $name to $master_name"
    }
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      flow_error "$name would change width in a threshold swap to $master_name"
    }
    $inst swapMaster $master
    incr swapped
  }
  close $channel
  puts "FLOW ECO retime round $round: $swapped threshold swaps made on the routed database"
  write_stage 5_3_eco
  exit 0
}

read_corner_libs
set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef [file tempfile spef_name .spef]
close $spef
write_spef $spef_name
foreach corner {slow fast} {
  read_spef -corner $corner $spef_name
}
file delete $spef_name
source $::env(FLOW_DIR)/scripts/port_hold.tcl
report_corner_timing "retime$round"

# ------------------------------------------------------------------------------
# Hold left by the ECO's route
# ------------------------------------------------------------------------------
# The hold buffers of eco.tcl are chosen before the ECO's route, and that
# route can move a shortest path under the limit again (front-12: a scan
# input to its first flop went from +21.1 to -10.3 ps at SS when the cells
# around it were resized and their nets routed again). In this mode the
# endpoints under the ECO's hold margin at either corner are listed for a
# second buffer pass, where the slow corner leaves them 60 ps of setup.
# The hold list is made first, since the trial sizes below stay in this
# session.
if {$mode eq "holds"} {
  set hold_margin  6
  set setup_needed 60
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                      -group_path_count 1000 -endpoint_path_count 1] {
    lappend ends [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]
  }
  set listed [dict create]
  set channel [open $build/5_3_eco2.holds w]
  set count 0
  foreach {name hold} $ends {
    set pin [get_pins -quiet $name]
    if {[dict exists $listed $name] || [llength $pin] != 1} {
      continue
    }
    dict set listed $name 1
    set setup_end [find_timing_paths -path_delay max -scenes slow -to $pin]
    if {[llength $setup_end] > 0 && 1e12 * [[lindex $setup_end 0] slack] < $setup_needed} {
      puts [format "FLOW ECO hold %s %.1f ps left after the route, setup too small" $name $hold]
      continue
    }
    set buffers [expr {min(3, 1 + int(($hold_margin - $hold) / 15.0))}]
    for {set buffer 0} {$buffer < $buffers} {incr buffer} {
      puts $channel $name
    }
    incr count
    puts [format "FLOW ECO %d hold buffers for %s after the route (hold %.1f ps)" $buffers $name $hold]
  }
  close $channel
  puts "FLOW ECO $count endpoints under the hold margin after the route"

  # Where setup still misses with every cell on the path in SLVT (front-12:
  # -6.2 ps behind a six-stage buffer tree at fanout ten), those cells go up
  # one size on trial, to be legalised and routed in the second pass.
  set upsized [upsize_paths "after the route "]
  set channel [open $build/5_3_eco2.swaps w]
  dict for {name master} $upsized {
    puts $channel "$name $master"
  }
  close $channel
  puts "FLOW ECO [dict size $upsized] cells sized up after the route"
  exit 0
}

# ------------------------------------------------------------------------------
# Setup swaps
# ------------------------------------------------------------------------------
# Paths within the margin count, and up to five paths an endpoint, since a
# swap on the worst path of an endpoint leaves the next one behind it.
# Command arguments are in the SDC's unit, ps; slacks come back in seconds.
set setup_margin 10
set hold_floor   4


# The capturing register counts too: an SLVT flop needs less setup time, and
# the hold check below takes the swap back where its faster output breaks a
# shortest path.
proc path_cells {path_end} {
  set names {}
  foreach pin [[$path_end path] pins] {
    set cell [get_cells -quiet -of_objects $pin]
    if {[llength $cell] == 1} {
      dict set names [get_full_name $cell] 1
    }
  }
  return [dict keys $names]
}

set slow [sta::find_scene slow]
set swapped [dict create]
for {set pass 1} {$pass <= 20} {incr pass} {
  set made 0
  set names {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                      -group_path_count 20000 -endpoint_path_count 5] {
    lappend names {*}[path_cells $path_end]
  }
  foreach name [lsort -unique $names] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} {
      continue
    }
    replace_cell $name $faster
    dict set swapped $name $master
    incr made
  }
  puts [format "FLOW ECO retime round %d pass %d: %d cells to SLVT, setup WS %.1f ps TNS %.1f ps" \
    $round $pass $made [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  if {$made == 0} {
    break
  }
}

# ------------------------------------------------------------------------------
# Hold
# ------------------------------------------------------------------------------
# A faster cell also shortens the shortest paths through it. A swapped cell
# on a path under the hold floor at either corner goes back to its master.
for {set pass 1} {$pass <= 4} {incr pass} {
  set reverted 0
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_floor \
                      -group_path_count 5000 -endpoint_path_count 3] {
    foreach name [path_cells $path_end] {
      if {[dict exists $swapped $name]} {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        incr reverted
      }
    }
  }
  puts "FLOW ECO retime round $round: $reverted swaps taken back for hold"
  if {$reverted == 0} {
    break
  }
}
set figures [report_corner_timing "retimed$round"]
# The slow corner's setup slack after this round's swaps, which eco.tcl
# reads to decide on the resizer's repair (eco_repair.tcl)
set channel [open $build/5_3_eco.setup w]
puts $channel [lindex [dict get $figures slow] 0]
close $channel
# The paths left, for the run's record
report_checks -path_delay max -scenes slow -group_path_count 10 -format end \
  > $build/reports/5_3_retime$round.rpt
report_checks -path_delay max -scenes slow -fields {cap slew fanout} -digits 1 \
  >> $build/reports/5_3_retime$round.rpt

set channel [open $list_file w]
dict for {name master} $swapped {
  set inst [[block] findInst $name]
  puts $channel "$name [[$inst getMaster] getName]"
}
close $channel
puts "FLOW ECO retime round $round: [dict size $swapped] threshold swaps listed"
