# ==============================================================================
# eco.tcl
# Post-route slew and hold fixes
# ==============================================================================

source $::env(FLOW_DIR)/scripts/load.tcl
source $::env(FLOW_DIR)/scripts/eco_procs.tcl

read_db $build/5_2_route.odb
read_corner_libs
set ::clock_tree_built 1
read_constraints
free_test_controls
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Extraction and misses
# ------------------------------------------------------------------------------
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $build/5_3_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_3_eco.spef
}
report_corner_timing routed
source $::env(FLOW_DIR)/scripts/port_hold.tcl
puts "FLOW ECO slew misses [sta::max_slew_violation_count],\
 capacitance misses [sta::max_capacitance_violation_count]"
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_3_electrical.rpt

# ------------------------------------------------------------------------------
# Threshold swaps
# ------------------------------------------------------------------------------
# A cell of another threshold has the same outline and pins, so swapping it
# needs no new placement or wires. The driver of each pin over the slew
# limit moves to SLVT, which drives about a quarter harder.
proc slew_violators {} {
  set pins {}
  set report [open $::build/reports/5_3_electrical.rpt]
  set lines [split [read $report] \n]
  close $report
  foreach line $lines {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}



set swaps [open $build/5_3_eco.swaps w]
set slew_buffer_pins {}
set split_pins {}
foreach pin_name [slew_violators] {
  set pin [get_pins -quiet $pin_name]
  if {[llength $pin] != 1} {
    flow_error "slew report names $pin_name, which is not one pin"
  }
  set net [get_nets -of_objects $pin]

  # A long wire's own resistance and coupling set its slew, whatever drives
  # it, and extraction read such nets 36 to 40% slower than the global-route
  # estimate that the repair had passed. In top-11 a BUFx24 drove 178 um of
  # M5 down the die's crowded east margin beside bank 3 (3.8 kohm, 46 fF,
  # 368 ps at wire2156/A). At the top such a net gets a BUFx12f halfway,
  # which legalisation puts in the margin's rows. Routing it at twice the
  # width and spacing was tried first and gained 10 ps of 341 (top-12).
  set db_net [sta::sta_to_db_net $net]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  foreach iterm [$db_net getITerms] {
    if {$design ne "hje_top" || ![$iterm isOutputSignal]} {
      continue
    }
    lassign [$iterm getAvgXY] found dx dy
    if {abs($dx - $x) + abs($dy - $y) > [dbu 100]} {
      lappend split_pins $pin_name
      puts "FLOW ECO [$db_net getName] split halfway for $pin_name"
    }
  }
  foreach driver_pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set master [[$driver getMaster] getName]
    if {[regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} {
      replace_cell [$driver getName] $faster
      puts $swaps "[$driver getName] $faster"
      puts "FLOW ECO [$driver getName] $master to $faster for $pin_name"
      set master $faster
    }
    # A swap alone left a weak driver's long net over the limit in top-07
    # (an INVx1 into a hold buffer 80 um away, 414 ps), so the driver also
    # goes up one size, which eco_swap.tcl legalises.
    set stronger [stronger_master $master]
    if {$stronger ne {} && ![regexp {^(S?DFF|SDF|ICG)} $master] && ![[$driver getMaster] isBlock]} {
      replace_cell [$driver getName] $stronger
      puts $swaps "[$driver getName] $stronger"
      puts "FLOW ECO [$driver getName] $master to $stronger for $pin_name"
    } else {
      # A driver with no stronger size left gets a buffer ahead of the pin,
      # halfway along a long net (top-08: a BUFx24 on 37 fF of the register
      # port's wiring, 342 ps at u_reg_port/wire1852/A).
      lappend slew_buffer_pins $pin_name
    }
  }
}

# ------------------------------------------------------------------------------
# Setup swaps
# ------------------------------------------------------------------------------
# Cells on a path that misses setup at the slow corner move to SLVT, the
# launching register included. The capturing register, macros and the
# clock tree keep their masters. Paths within 10 ps count, and up to five
# an endpoint, since the ECO's own route moves setup by tens of ps and a
# swap on an endpoint's worst path leaves the next one behind it (front-10).
# The swaps are made in this session too, so
# that the next round and the hold search below see them. Rounds stop when
# no missing path has a cell left to swap.
proc setup_swap_candidates {} {
  set names {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 10 \
                      -group_path_count 20000 -endpoint_path_count 5] {
    set pins [[$path_end path] pins]
    foreach pin [lrange $pins 0 end-1] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell] == 1} {
        dict set names [get_full_name $cell] 1
      }
    }
  }
  return [dict keys $names]
}


set setup_swapped 0
for {set round 1} {$round <= 6} {incr round} {
  set round_swaps 0
  foreach name [setup_swap_candidates] {
    set inst [[block] findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [drives_clock $inst]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL faster]} {
      continue
    }
    replace_cell $name $faster
    puts $swaps "$name $faster"
    incr round_swaps
  }
  set slow [sta::find_scene slow]
  puts [format "FLOW ECO setup round %d: %d cells to SLVT, setup WS %.1f ps TNS %.1f ps" \
    $round $round_swaps [expr {1e12 * [sta::worst_slack_scene $slow max]}] \
    [expr {1e12 * [sta::total_negative_slack_scene_cmd $slow max]}]]
  incr setup_swapped $round_swaps
  if {$round_swaps == 0} {
    break
  }
}
puts "FLOW ECO $setup_swapped cells moved to SLVT for setup"
report_corner_timing swapped

# ------------------------------------------------------------------------------
# Upsizing
# ------------------------------------------------------------------------------
# Threshold swaps leave paths whose cells are already SLVT. In front-08 the
# worst ran through a tree of BUFx2 and BUFx3 driving ten loads each. Each
# cell on a violating path goes up one size on trial, and the new size
# stays only if the total negative slack falls and the worst slack does
# not get worse. The new sizes are legalised and their nets routed again in
# eco_swap.tcl.

set upsized [upsize_paths ""]
dict for {name master} $upsized {
  puts $swaps "$name $master"
}
puts "FLOW ECO [dict size $upsized] cells sized up"
report_corner_timing sized

# ------------------------------------------------------------------------------
# Hold buffers
# ------------------------------------------------------------------------------
# No threshold is slower than RVT, so an endpoint within the margin of its
# hold limit at the fast corner gets a buffer ahead of its pin instead,
# where the slow corner leaves it enough setup slack. The extraction of the
# flow reads hold up to 1.2 ps better than sign-off (bank-07), and flat
# timing reads a block's hold a few ps worse than the block alone.
set hold_margin  6
set setup_needed 60
# At the top, an input pin of a partition is judged through the partition's
# timing view, and flat timing read 13.7 ps less hold there (top-07b with
# bank-09: -7.8 ps flat at u_bank2's BIST inputs against +5.9 ps at the top
# alone), as the view carries no derate or clock pessimism of the partition's
# own clock tree. Such pins get that much more margin.
set partition_margin [expr {$design eq "hje_top" ? $hold_margin + 14 : $hold_margin}]
proc hold_margin_of {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    return $::hold_margin
  }
  set cell [get_cells -quiet -of_objects $pin]
  if {[llength $cell] == 1 && [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return $::partition_margin
  }
  return $::hold_margin
}
# The path ends of one search are gone once the next one runs, so the
# endpoints are listed before their setup slack is looked up.
set hold_ends {}
# Both corners: the threshold swaps above speed up paths at SS too, and
# front-09 then read -26.5 ps of hold at SS on a scan input.
foreach path_end [find_timing_paths -path_delay min \
                    -slack_max [expr {max($hold_margin, $partition_margin)}] \
                    -group_path_count 1000 -endpoint_path_count 1] {
  lappend hold_ends [get_full_name [$path_end pin]] [expr {1e12 * [$path_end slack]}]
}
# A buffer adds about 15 ps at FF, so a deeper miss gets up to three.
set holds [open $build/5_3_eco.holds w]
foreach pin_name [lsort -unique $slew_buffer_pins] {
  puts $holds $pin_name
  puts "FLOW ECO buffer for slew ahead of $pin_name"
}
foreach pin_name [lsort -unique $split_pins] {
  puts $holds "$pin_name BUFx12f_ASAP7_75t_R"
}
set listed [dict create]
foreach {name hold} $hold_ends {
  if {[dict exists $listed $name]} {
    continue
  }
  dict set listed $name 1
  set margin [hold_margin_of $name]
  if {$hold >= $margin} {
    continue
  }
  set setup_end [find_timing_paths -path_delay max -scenes slow -to [get_pins $name]]
  if {[llength $setup_end] == 0} {
    set setup "no setup check"
  } else {
    set slack [expr {1e12 * [[lindex $setup_end 0] slack]}]
    if {$slack < $setup_needed} {
      puts [format "FLOW ECO hold %s %.1f ps left, setup slack %.1f ps too small" $name $hold $slack]
      continue
    }
    set setup [format "setup %.1f ps" $slack]
  }
  set count [expr {min(3, 1 + int(($margin - $hold) / 15.0))}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    puts $holds $name
  }

  # The buffer's input carries the old net. Behind a single-drive cell a
  # long one broke the slew limit there (top-07: an INVx1 to a bank pin,
  # 414 ps), so such a driver goes up one size.
  foreach driver_pin [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] \
                        -filter "direction == output"] {
    set driver [sta::sta_to_db_inst [get_cells -of_objects $driver_pin]]
    set master [[$driver getMaster] getName]
    set drive [cell_drive $master]
    if {$drive eq {} || [lindex $drive 1] > 1.0 || [regexp {^(S?DFF|SDF|ICG)} $master]
        || [drives_clock $driver]} {
      continue
    }
    set stronger [stronger_master $master]
    if {$stronger ne {}} {
      replace_cell [$driver getName] $stronger
      puts $swaps "[$driver getName] $stronger"
      puts "FLOW ECO [$driver getName] $master to $stronger ahead of a hold buffer"
    }
  }
  puts [format "FLOW ECO %d hold buffers for %s (hold %.1f ps, %s)" $count $name $hold $setup]
}
close $holds
close $swaps

# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------
# Extraction rewrites the wires' encoding, and a database written after it
# read 1,864 corner-spacing misses in sign-off's route check where the routed
# database had none (bank-07). The swaps are therefore made on a fresh copy
# of the routed database in a session of its own, which also places and
# routes the hold buffers.
exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_swap.tcl \
  >@ stdout 2>@ stderr

# ------------------------------------------------------------------------------
# Timing again on the ECO's own route
# ------------------------------------------------------------------------------
# The route of the hold buffers and resized cells moves setup by tens of ps
# (front-10: -44.5 ps here, -73.4 ps on the final database), so the routed
# ECO database is timed again and threshold swaps are made on it until none
# is left, at most four rounds (eco_retime.tcl).
for {set round 1} {$round <= 4} {incr round} {
  set ::env(RETIME_ROUND) $round
  set ::env(RETIME_MODE) find
  exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_retime.tcl \
    >@ stdout 2>@ stderr
  set channel [open $build/5_3_eco.retime]
  set listed [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
  close $channel
  if {$listed == 0} {
    break
  }
  set ::env(RETIME_MODE) apply
  exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_retime.tcl \
    >@ stdout 2>@ stderr
}

# Setup misses left with every cell on their paths swapped get the
# resizer's netlist moves (load splitting, cloning, new buffers) on the
# routed database, legalised and routed there (eco_repair.tcl).
set channel [open $build/5_3_eco.setup]
set setup_left [string trim [read $channel]]
close $channel
if {$setup_left < 0} {
  puts [format "FLOW ECO setup %.1f ps left after the swaps: resizer repair" $setup_left]
  exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_repair.tcl \
    >@ stdout 2>@ stderr
}

# Hold misses that the route left get buffers, and setup misses whose cells
# are all SLVT get larger sizes, in a second pass on the ECO database
# (eco_retime.tcl, mode holds; eco_swap.tcl), which is then timed again.
set ::env(RETIME_MODE) holds
exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_retime.tcl \
  >@ stdout 2>@ stderr
set listed 0
foreach list {holds swaps} {
  set channel [open $build/5_3_eco2.$list]
  incr listed [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
  close $channel
}
if {$listed > 0} {
  set ::env(ECO_BASE)   5_3_eco
  set ::env(ECO_LISTS)  5_3_eco2
  set ::env(ECO_PREFIX) eco_hold2
  exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_swap.tcl \
    >@ stdout 2>@ stderr
  # Threshold swaps once more on the second pass's route
  for {set round 5} {$round <= 6} {incr round} {
    set ::env(RETIME_ROUND) $round
    set ::env(RETIME_MODE) find
    exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_retime.tcl \
      >@ stdout 2>@ stderr
    set channel [open $build/5_3_eco.retime]
    set swaps_left [llength [lsearch -all -inline -not [split [read $channel] \n] {}]]
    close $channel
    if {$swaps_left == 0} {
      break
    }
    set ::env(RETIME_MODE) apply
    exec openroad -exit -no_init -threads [thread_count] $::env(FLOW_DIR)/scripts/eco_retime.tcl \
      >@ stdout 2>@ stderr
  }
}
