# ==============================================================================
# hold_census.tcl
# Hold buffers of a partition by the stage that added them and the endpoint
# class they serve, and the clock skew and delay of every register input
# ==============================================================================
# Reads the final database with its extracted parasitics, and the stage
# databases 3_gplace, 3_place, 4_cts, 5_1_grt and 5_3_eco for the names of
# their cells. A hold buffer is a cell whose name ends in hold<N> (repair
# before routing) or eco_hold_<N> (the ECO on the routed database); the
# stage that added it is the first stage database that holds its name.
#
# Each hold buffer is followed forward through buffers and logic (ten
# levels deep) to the pins it serves, and classed by them: scan input (a
# scan flop's SI), functional D (any other flop input), macro pin,
# clock-gate enable or port; a buffer that serves several classes is
# counted under their names joined by '+'.
#
# Every scan flop's SI and D is then checked at the fast corner along its
# worst hold path, and the report gives the launching (early) and capturing
# (late) clock arrivals, their skew, the path's delay from the launching
# clock pin, the part of it in the hold buffers ahead of the pin, and the
# hold slack.
#
# Writes $build/reports/hold_census.txt (summary) and hold_census_paths.csv
# (one line a register input). The run stops if a stage database is
# missing, if a hold buffer serves no pin at all, or if no register input
# has a hold check; inputs without one are named in the summary.

source $::env(FLOW_DIR)/scripts/load.tcl

set stages {3_gplace 3_place 4_cts 5_1_grt 5_3_eco}
foreach stage [concat $stages 6_final] {
  if {![file exists $build/$stage.odb]} {
    flow_error "hold census: $build/$stage.odb missing"
  }
}

# First stage that holds each cell name
set origin [dict create]
foreach stage $stages {
  set db [odb::dbDatabase_create]
  odb::read_db $db $build/$stage.odb
  foreach inst [[[$db getChip] getBlock] getInsts] {
    set name [$inst getName]
    if {![dict exists $origin $name]} {
      dict set origin $name $stage
    }
  }
  odb::dbDatabase_destroy $db
  puts "FLOW CENSUS read the cell names of $stage"
}

read_db $build/6_final.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $build/6_final.spef
}

proc census_is_hold {inst} {
  return [regexp {(^|/)(hold\d+|eco_hold_\d+)$} [$inst getName]]
}
proc census_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}
# Classes of the pins that a hold buffer serves, through buffers
proc census_classes {inst} {
  set classes {}
  set nets [list [[$inst findITerm Y] getNet]]
  for {set depth 0} {$depth < 10 && [llength $nets] > 0 && [llength $nets] < 2000} {incr depth} {
    set further {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} {
        lappend classes port
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} {
          lappend classes macro
        } elseif {[string match SDF* [$master getName]] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend classes scan_input
        } elseif {[string match SDF* [$master getName]] || [string match *DFF* [$master getName]]} {
          lappend classes functional_d
        } elseif {[string match ICG* [$master getName]]} {
          lappend classes clock_gate
        } else {
          # Through buffers and logic to the endpoints behind them
          foreach output [$load getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [$output getNet]
            }
          }
        }
      }
    }
    set nets $further
  }
  set classes [lsort -unique $classes]
  if {[llength $classes] == 0} {
    flow_error "hold census: [$inst getName] serves no pin"
  }
  return [join $classes +]
}

set counts [dict create]
set total 0
foreach inst [[block] getInsts] {
  if {![census_is_hold $inst]} {
    continue
  }
  set name [$inst getName]
  set stage [expr {[dict exists $origin $name] ? [dict get $origin $name] : "6_final"}]
  dict incr counts "$stage [census_classes $inst]"
  incr total
}

proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}
proc min_arrival {pin} {
  set rise [get_property $pin arrival_min_rise]
  set fall [get_property $pin arrival_min_fall]
  return [expr {min($rise, $fall)}]
}

# Register inputs: every scan flop's SI (shift paths) and D (functional
# paths), each traced back through buffers for the hold buffers ahead of it
set data_pins {}
set hold_sets [dict create]
set pin_class [dict create]
foreach inst [[block] getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach {mterm class} {SI scan D functional} {
    set net [[$inst findITerm $mterm] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set holds {}
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
      set driver {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq {} || ![census_is_buffer [$driver getInst]]} {
        break
      }
      set source [$driver getInst]
      if {[census_is_hold $source]} {
        lappend holds $source
      }
      set net [[$source findITerm A] getNet]
    }
    set pin [get_pins "[$inst getName]/$mterm"]
    set name [get_full_name $pin]
    lappend data_pins $pin
    dict set hold_sets $name $holds
    dict set pin_class $name $class
  }
}

# One search for all of them. The capturing clock arrives late and the
# launching one early (the SDC's derates); the clock reconvergence credit
# is what the check gives back for the shared part of the two clock paths.
# It is derived from the check: required = capture clock + uncertainty
# - credit + library hold, with the SDC's hold uncertainty read back from
# the constraints as loaded.
set sdc_copy [file join $build reports hold_census.sdc]
write_sdc $sdc_copy
set channel [open $sdc_copy]
set written [read $channel]
close $channel
file delete $sdc_copy
if {![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.eE+-]+)\s} $written -> uncertainty]} {
  flow_error "hold census: no hold uncertainty in the constraints"
}
# The path ends of one search are gone once another query runs, so their
# figures are taken first.
set checks {}
foreach path_end [find_timing_paths -to $data_pins -path_delay min -scenes fast \
                    -group_path_count [llength $data_pins] -endpoint_path_count 1 -unique_paths_to_endpoint] {
  lappend checks [list [get_full_name [$path_end pin]] [get_full_name [[[$path_end path] start_path] pin]] \
    [ps [$path_end target_clk_delay]] [ps [$path_end data_required_time]] \
    [ps [$path_end data_arrival_time]] [ps [$path_end margin]] [ps [$path_end slack]]]
}
set rows {}
foreach check $checks {
  lassign $check name start capture_clock required arrival library_hold slack
  set holds [dict get $hold_sets $name]
  set credit [expr {$capture_clock + $uncertainty + $library_hold - $required}]
  set hold_delay 0.0
  foreach buffer $holds {
    set hold_delay [expr {$hold_delay + [min_arrival [get_pins "[$buffer getName]/Y"]] \
                                       - [min_arrival [get_pins "[$buffer getName]/A"]]}]
  }
  # The path starts at the launching cell's output, or at a port
  set start_pin [get_pins -quiet $start]
  set launch {}
  set origin port
  if {[llength $start_pin] == 1} {
    set launch [sta::sta_to_db_inst [get_cells -of_objects $start_pin]]
    set origin [expr {[[$launch getMaster] isBlock] ? "macro" : "other cell"}]
  }
  if {$launch eq {} || ![string match SDF* [[$launch getMaster] getName]]} {
    lappend rows [list $name $start {} $capture_clock $credit $origin $arrival $hold_delay \
      $library_hold $slack [llength $holds]]
    continue
  }
  set launch_clock [min_arrival [get_pins "[$launch getName]/CLK"]]
  set capture [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
  set same_leaf [expr {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]}]
  lappend rows [list $name $start $launch_clock $capture_clock $credit $same_leaf \
    $arrival $hold_delay $library_hold $slack [llength $holds]]
}
# An input with no hold check (a constant, or a pin no clock reaches) is
# counted and named in the summary.
set unchecked {}
set checked [dict create]
foreach row $rows {
  dict set checked [lindex $row 0] 1
}
foreach pin $data_pins {
  if {![dict exists $checked [get_full_name $pin]]} {
    lappend unchecked [get_full_name $pin]
  }
}
if {[llength $rows] == 0} {
  flow_error "hold census: no hold check found at any register input"
}

set channel [open $build/reports/hold_census_paths.csv w]
puts $channel "# Generated by flow/scripts/hold_census.tcl from 6_final.odb and 6_final.spef; ps at the fast corner;\
  skew = capture clock (late) - reconvergence credit - launch clock (early); hold uncertainty $uncertainty ps"
puts $channel "endpoint,class,start,launch_clock,capture_clock,credit,skew,same_leaf,path_delay,hold_buffer_delay,own_delay,library_hold,hold_slack,hold_buffers"
set stats [dict create]
foreach row $rows {
  lassign $row name start launch_clock capture_clock credit same_leaf arrival hold_delay library_hold slack buffers
  set class [dict get $pin_class $name]
  if {$launch_clock eq {}} {
    puts $channel [format "%s,%s,%s,,%.1f,%.1f,,,,%.1f,,%.1f,%.1f,%d" $name $class $start $capture_clock $credit \
      $hold_delay $library_hold $slack $buffers]
    dict lappend stats "$class|from $same_leaf" [list {} {} $buffers]
    continue
  }
  set skew  [expr {$capture_clock - $credit - $launch_clock}]
  set delay [expr {$arrival - $launch_clock}]
  set own   [expr {$delay - $hold_delay}]
  puts $channel [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%d,%.1f,%.1f,%.1f,%.1f,%.1f,%d" $name $class $start \
    $launch_clock $capture_clock $credit $skew $same_leaf $delay $hold_delay $own $library_hold $slack $buffers]
  set key [expr {$same_leaf ? "$class|same leaf" : "$class|other leaf"}]
  dict lappend stats $key [list $skew $own $buffers]
}
close $channel

set channel [open $build/reports/hold_census.txt w]
puts $channel "Hold census of $design, generated by flow/scripts/hold_census.tcl from 6_final.odb and the stage databases"
puts $channel ""
puts $channel [format "%-10s %-14s %8s" stage class buffers]
foreach key [lsort [dict keys $counts]] {
  lassign $key stage class
  puts $channel [format "%-10s %-14s %8d" $stage $class [dict get $counts $key]]
  puts [format "FLOW CENSUS %-10s %-14s %8d" $stage $class [dict get $counts $key]]
}
puts $channel [format "%-25s %8d" total $total]
puts "FLOW CENSUS total $total hold buffers"
puts $channel ""
puts $channel "Register inputs at the fast corner (ps), by the flop or port that launches their worst"
puts $channel "hold path: skew is the late capture clock, less the reconvergence credit, minus the"
puts $channel "early launch clock; own delay is the path from the launching clock pin without the"
puts $channel "hold buffers ahead of the pin. Hold uncertainty $uncertainty ps."
puts $channel [format "%-10s %-15s %6s %9s %9s %9s %9s %9s %9s" class launch paths buffered buffers "skew avg" "skew max" "own min" "own avg"]
foreach key [lsort [dict keys $stats]] {
  set list [dict get $stats $key]
  lassign [split $key |] class hop
  set n [llength $list]
  set buffered 0
  set buffers 0
  set skews {}
  set owns {}
  foreach item $list {
    lassign $item skew own count
    if {$count > 0} {
      incr buffered
    }
    incr buffers $count
    if {$skew ne {}} {
      lappend skews $skew
      lappend owns $own
    }
  }
  if {[llength $skews] > 0} {
    set line [format "%-10s %-15s %6d %9d %9d %9.1f %9.1f %9.1f %9.1f" $class $hop $n $buffered $buffers \
      [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] [tcl::mathfunc::max {*}$skews] \
      [tcl::mathfunc::min {*}$owns] [expr {[tcl::mathop::+ {*}$owns] / [llength $owns]}]]
  } else {
    set line [format "%-10s %-15s %6d %9d %9d" $class $hop $n $buffered $buffers]
  }
  puts $channel $line
  puts "FLOW CENSUS $line"
}
puts $channel ""
puts $channel "[llength $unchecked] of [llength $data_pins] register inputs have no hold check:"
foreach name $unchecked {
  puts $channel "  $name"
}
puts "FLOW CENSUS [llength $unchecked] of [llength $data_pins] register inputs without a hold check"
close $channel
