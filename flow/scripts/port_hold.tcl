# ==============================================================================
# port_hold.tcl
# Flow margins for a partition's port budgets: hold from the inputs, setup
# to the outputs
# ==============================================================================
# Sourced by the stages that repair hold (cts.tcl, global_route.tcl, eco.tcl,
# eco_repair.tcl, eco_retime.tcl) after the constraints are read.
#
# A partition's input budgets count from the clock arrival at one reference
# register, the one whose arrival, midway between early and late, stands
# nearest the mean (the sign-off kit's sdc.tcl). Many registers stand
# within a fraction of a ps of that mean, but their early arrivals do not:
# a register behind a clock gate parts from the others near the root and
# spreads wider. The flow's session and sign-off's pick different ones. On
# bank-14 the flow took u_key1/u_collar/func_wdata_q[0] (early arrival at
# FF 158.4 ps) and sign-off u_req_queue/g_entry[12].entry_q[9] (150.8 ps),
# and sign-off read hold 7.6 ps worse than the flow on the paths from the
# input ports: -1.1 ps at req_tag_q[2] where the flow read +6.5 ps. Up to
# release 1.0 the hold margins of every stage (5, 6 and 14 ps on every
# endpoint) hid this.
#
# The same reference clocks the outputs' setup budgets, and there it
# costs setup: bank-15's sign-off read +3.4 ps at rsp_data[1] where the
# flow read +11.1 ps (reference u_walk/node_q[113] in sign-off's session
# at SS). Input setup and output hold gain from an earlier reference and
# need nothing.
#
# So, in the flow alone: the registers whose hold from an input port is
# within 30 ps get 10 ps more hold uncertainty at their clock pins, and
# every output's maximum delay grows by 10 ps, the 7.6 and 7.7 ps
# measured, rounded up. Sign-off reads the SDC as written. Only partitions
# take them: the top's budgets were not measured this way.

proc port_hold_margin {} {
  if {[llength $::partitions] > 0} {
    return
  }
  set extra 10
  set sdc_copy [file join $::build reports port_hold.sdc]
  write_sdc $sdc_copy
  set channel [open $sdc_copy]
  set written [read $channel]
  close $channel
  file delete $sdc_copy
  if {![regexp -line {^set_clock_uncertainty\s+-hold\s+([0-9.eE+-]+)\s} $written -> base]} {
    flow_error "port hold margin: no hold uncertainty in the constraints"
  }
  # Registers whose hold from an input port is within 30 ps. The path ends
  # of one search are gone once another query runs, so the names come first.
  set names {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] -path_delay min -slack_max 30 \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend names [get_full_name [$path_end pin]]
  }
  set clock_pins [dict create]
  foreach name $names {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
      set pin [get_pins "[$inst getName]/CLK"]
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $clock_pins] == 0} {
    flow_error "port hold margin: no register within 30 ps of hold from an input port"
  }
  set_clock_uncertainty -hold [expr {$base + $extra}] [dict values $clock_pins]
  puts "FLOW CONSTRAINTS hold uncertainty [expr {$base + $extra}] ps at [dict size $clock_pins]\
    registers within 30 ps of hold from input ports"

  # Output budgets, set again with the same clock, reference and flags, and
  # the delay grown. The written SDC is in the session's time unit (ps).
  set grown 0
  foreach line [split $written \n] {
    if {![regexp {^set_output_delay\s+([0-9.eE+-]+)\s+(.*\s-max\s.*)$} $line -> delay rest]} {
      continue
    }
    eval [list set_output_delay [expr {$delay + $extra}]] $rest
    incr grown
  }
  if {$grown == 0} {
    flow_error "port margin: no output delay found in the constraints"
  }
  puts "FLOW CONSTRAINTS $grown output setup budgets $extra ps tighter"
}

port_hold_margin
