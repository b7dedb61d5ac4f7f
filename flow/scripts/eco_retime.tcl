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
report_corner_timing "retime$round"

# ------------------------------------------------------------------------------
# Setup swaps
# ------------------------------------------------------------------------------
# Paths within the margin count, and up to five paths an endpoint, since a
# swap on the worst path of an endpoint leaves the next one behind it.
# Command arguments are in the SDC's unit, ps; slacks come back in seconds.
set setup_margin 10
set hold_floor   4

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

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
report_corner_timing "retimed$round"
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
