# ==============================================================================
# scan_restitch.tcl
# Orders each scan chain by clock leaf once the clock tree is built
# ==============================================================================
# Sourced by cts.tcl after the tree and before timing repair. The chains
# were stitched by location at global placement, before the tree existed,
# so neighbours along a chain often hang on different leaf buffers. The
# hold check of a shift path from one flop's QN to the next one's SI takes
# the capturing clock late and the launching one early (the SDC's 5% on
# each side), and gives back only the part of the two clock paths that they
# share. In the bank of record-1, whose chains ran by location, the 2,909
# shift paths between flops of different leaves read 11.7 ps of such skew
# on average and up to 31.9 ps, and 2,539 of them took 3,558 hold buffers;
# the 2,405 paths within one leaf read 0.3 ps at most 5.6, and 318 took one
# buffer each (flow/scripts/hold_census.tcl, runs/hold-1.rst). In the
# front end's front-07, 1,242 of the 1,851 hold-buffer strings that the
# tree stage inserted ended on an SI pin.
#
# Here the flops are taken in the order of the clock tree: a walk from the
# clock port through the tree's buffers and clock gates, each net's child
# subtrees first, in order of x, and then the flops on the net, in order of
# x. Consecutive flops then share a leaf, or hang on leaves whose paths part
# as late in the tree as the tree allows, and a walk that enters a gated
# subtree leaves it towards the earlier leaf that feeds the gate, which
# gains hold rather than losing it. Every chain keeps its length. Each
# chain first takes the flop nearest its scan output, from whichever chain
# holds it, as its last flop; the chains are then ordered by where their
# last flops stand in the walk, and take the rest of the walk in turn, each
# as many flops as it held before. Buffers that served only the old shift
# paths are removed. The chains are traced again afterwards, and the flow
# stops if any flop was lost or doubled or a chain changed its length.
#
# Flops, leaves, clock cells and chains are all found by query (scan flops
# by their SI pin, chains from the scan_in and scan_out ports, the clock
# port from the constraints), so the script serves any partition.

proc restitch_is_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc restitch_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match HB* $master]}]
}

# The next flop whose SI lies on net, or behind buffers on it, and the net
# that reaches that SI. Returns {} at the chain's end.
proc restitch_next {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets] > 0} {incr depth} {
    set further {}
    foreach n $nets {
      foreach iterm [$n getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[restitch_is_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          return [list $inst $n]
        }
      }
      foreach iterm [$n getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [restitch_is_buffer $inst]} {
          set out [[$inst findITerm Y] getNet]
          if {$out ne "NULL"} {
            lappend further $out
          }
        }
      }
    }
    set nets $further
  }
  return {}
}

# Flops of every chain, from its scan input to its scan output.
proc restitch_trace {} {
  set chains {}
  foreach bterm [[block] getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
      continue
    }
    set flops {}
    set head {}
    set net [$bterm getNet]
    while {1} {
      set next [restitch_next $net]
      if {$next eq {}} {
        break
      }
      lassign $next flop si_net
      if {$head eq {}} {
        set head $si_net
      }
      if {[llength $flops] > 400} {
        flow_error "scan chain $index does not end"
      }
      lappend flops $flop
      set net [[$flop findITerm QN] getNet]
    }
    lappend chains [list $index $head $flops]
  }
  return [lsort -integer -index 0 $chains]
}

# The input pins of the buffers on the path from a flop's QN to its scan
# output, from the first to the one that drives the port. Every
# net after it must serve that path alone: in front-09 a repair buffer that
# drove functional loads as well as the tail was taken for the tail, moved
# to the new last flop, and took those loads with it (equiv: one register's
# next state differed).
proc restitch_tail_buffer {flop index} {
  set target [[[block] findBTerm "scan_out\[$index\]"] getNet]
  set nets [list [[$flop findITerm QN] getNet]]
  for {set level 0} {$level < 8 && [llength $nets] > 0} {incr level} {
    set further {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] || ![restitch_is_buffer $inst]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out eq "NULL"} {
          continue
        }
        lappend further $out
        set path [list $iterm]
        for {set depth 0} {$depth < 12} {incr depth} {
          if {$out eq $target} {
            return $path
          }
          set loads {}
          foreach load [$out getITerms] {
            if {![$load isOutputSignal]} {
              lappend loads $load
            }
          }
          if {[llength $loads] != 1 || [llength [$out getBTerms]] > 0
              || ![restitch_is_buffer [[lindex $loads 0] getInst]]} {
            break
          }
          lappend path [lindex $loads 0]
          set out [[[[lindex $loads 0] getInst] findITerm Y] getNet]
        }
      }
    }
    set nets $further
  }
  return {}
}

# The clock cell that a clock pin feeds, and its output net: a buffer
# (output Y) or a clock gate (output GCLK). {} for any other sink.
proc restitch_clock_child {iterm} {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[restitch_is_buffer $inst]} {
    set output [$inst findITerm Y]
  } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
    set output [$inst findITerm GCLK]
  } else {
    return {}
  }
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    return {}
  }
  return [list $inst [$output getNet]]
}

# Scan flops in the order of the clock tree, from the nets of the clock
# ports that the constraints name.
proc restitch_tree_order {} {
  set roots {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [[block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        flow_error "clock [get_name $clock]: source [get_full_name $source] is not a port of the block"
      }
      lappend roots [$bterm getNet]
    }
  }
  if {[llength $roots] == 0} {
    flow_error "no clock port found to order the scan chains by"
  }
  set order {}
  set seen [dict create]
  set stack [lreverse $roots]
  while {[llength $stack] > 0} {
    set item [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    # A flop pushed by its net's walk is taken in turn
    if {[llength $item] == 2 && [lindex $item 0] eq "flop"} {
      lappend order [lindex $item 1]
      continue
    }
    set net $item
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set children {}
    set flops {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[restitch_is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x]
        continue
      }
      set child [restitch_clock_child $iterm]
      if {$child ne {}} {
        lassign [[lindex $child 0] getLocation] x y
        lappend children [list [lindex $child 1] $x]
      }
    }
    # Pushed in reverse, so that the subtrees come off the stack first, in
    # order of x, and the net's own flops after them, in order of x.
    foreach flop [lreverse [lsort -integer -index 1 $flops]] {
      lappend stack [list flop [lindex $flop 0]]
    }
    foreach child [lreverse [lsort -integer -index 1 $children]] {
      lappend stack [lindex $child 0]
    }
  }
  return $order
}

proc restitch_chains {} {
  set chains [restitch_trace]
  set heads {}
  set before {}
  set members [dict create]
  set tails [dict create]
  set chain_heads [dict create]
  foreach chain $chains {
    lassign $chain index head flops
    if {[llength $flops] == 0} {
      flow_error "scan chain $index has no flops"
    }
    set tail [restitch_tail_buffer [lindex $flops end] $index]
    if {$tail eq {}} {
      flow_error "scan chain $index: no buffer from its last flop to scan_out\[$index\]"
    }
    dict set tails $index $tail
    dict set chain_heads $index $head
    dict set members $index $flops
    lappend heads $head
    lappend before {*}[lmap flop $flops {$flop getName}]
  }

  # Each chain ends on the flop nearest its scan output, taken from
  # whichever chain holds it. The bands are evenly filled, but the pins
  # gather where the pin placer put them (front-08: scan_out[14] 40 um from
  # its band's end, -43 ps in func).
  set ends [dict create]
  set taken [dict create]
  foreach chain $chains {
    set index [lindex $chain 0]
    set box [[[block] findBTerm "scan_out\[$index\]"] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance {}
    dict for {donor flops} $members {
      foreach flop $flops {
        if {[dict exists $taken [$flop getName]] || [regexp {sync[./]stage1_q} [$flop getName]]} {
          continue
        }
        lassign [$flop getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best_distance eq {} || $distance < $best_distance} {
          set best [list $donor $flop]
          set best_distance $distance
        }
      }
    }
    lassign $best donor flop
    dict set taken [$flop getName] 1
    dict set ends $index $flop
    dict set members $donor [lsearch -all -inline -not -exact [dict get $members $donor] $flop]
  }

  # Old shift paths off, dead buffers out. The chains' head nets, which the
  # scan inputs' port buffers drive, stay.
  set removed 0
  foreach chain $chains {
    foreach flop [lindex $chain 2] {
      set si [$flop findITerm SI]
      set net [$si getNet]
      $si disconnect
      while {$net ne "NULL" && [lsearch -exact $heads $net] < 0 && [llength [$net getITerms]] == 1
             && [llength [$net getBTerms]] == 0} {
        set driver [lindex [$net getITerms] 0]
        set inst [$driver getInst]
        if {![$driver isOutputSignal] || ![restitch_is_buffer $inst]} {
          break
        }
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        incr removed
        set net $input
      }
    }
  }
  # Each chain's tail now starts at the buffer that drives its port, which
  # stands at the pin. The repeaters between the old last flop and that
  # buffer served the tail alone and are removed: left in place, they took
  # the new last flop's signal back to where the old one stood and on to
  # the pin again, and the bank's scan outputs missed their output budget
  # by up to 39 ps (bank-14's first tree stage).
  set tail_removed 0
  dict for {index path} $tails {
    foreach iterm [lrange $path 0 end-1] {
      set inst [$iterm getInst]
      set net [[$inst findITerm Y] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr tail_removed
    }
    set tail [lindex $path end]
    $tail disconnect
    dict set tails $index $tail
  }

  # The rest of the flops in the order of the clock tree. The chains take
  # them in the order in which their last flops stand in the walk, so that
  # each chain's run ends near its last flop.
  set lengths [dict create]
  set in_chain [dict create]
  foreach chain $chains {
    lassign $chain index head flops
    dict set lengths $index [llength $flops]
    foreach flop $flops {
      dict set in_chain [$flop getName] 1
    }
  }
  set walk {}
  set position [dict create]
  foreach flop [restitch_tree_order] {
    set name [$flop getName]
    if {[dict exists $in_chain $name] && ![dict exists $position $name]} {
      dict set position $name [llength $walk]
      lappend walk $flop
    }
  }
  if {[llength $walk] != [dict size $in_chain]} {
    flow_error "the clock tree reaches [llength $walk] of the [dict size $in_chain] chained flops"
  }
  set rest {}
  foreach flop $walk {
    if {![dict exists $taken [$flop getName]]} {
      lappend rest $flop
    }
  }
  set chain_order {}
  dict for {index flop} $ends {
    lappend chain_order [list $index [dict get $position [$flop getName]]]
  }
  set next 0
  set runs [dict create]
  foreach entry [lsort -integer -index 1 $chain_order] {
    set index [lindex $entry 0]
    set count [expr {[dict get $lengths $index] - 1}]
    dict set runs $index [lrange $rest $next [expr {$next + $count - 1}]]
    incr next $count
  }

  # New shift paths
  set longest 0
  foreach chain $chains {
    set index [lindex $chain 0]
    set ordered [dict get $runs $index]
    lappend ordered [dict get $ends $index]
    set longest [expr {max($longest, [llength $ordered])}]
    set previous [dict get $chain_heads $index]
    foreach flop $ordered {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
    }
    [dict get $tails $index] connect $previous
  }
  if {$longest > 300} {
    flow_error "$longest flops a chain after restitching, limit 300"
  }

  # Trace again: the chains must hold every flop once and end as planned
  set after {}
  foreach chain [restitch_trace] {
    lassign $chain index head flops
    if {[lindex $flops end] ne [dict get $ends $index]} {
      flow_error "scan chain $index does not end on its chosen flop"
    }
    if {[restitch_tail_buffer [lindex $flops end] $index] eq {}} {
      flow_error "scan chain $index no longer reaches scan_out\[$index\]"
    }
    if {[llength $flops] != [dict get $lengths $index]} {
      flow_error "scan chain $index holds [llength $flops] flops after restitching, [dict get $lengths $index] before"
    }
    lappend after {*}[lmap flop $flops {$flop getName}]
  }
  if {[lsort $after] ne [lsort $before]} {
    flow_error "the chains lost, gained or doubled flops when restitched"
  }
  puts "FLOW SCAN restitched [llength $chains] chains in clock-tree order: [llength $after] flops,\
    at most $longest a chain, each ending beside its pin, $removed shift-path and $tail_removed tail buffers removed"
}

restitch_chains
