# ==============================================================================
# budget_paths.tcl
# Worst flat setup path through each partition port group, for budget_use.py
# ==============================================================================
# The groups are those of the port budgets in the budget document, by
# partition level. For each partition instance and group, the worst setup
# path through the group's pins is written as JSON, and budget_use.py splits
# it into the launching level's, the top's and the capturing level's parts.
# A group whose pins match nothing, or that has no constrained path in this
# mode, is written down as such; budget_use.py fails on a group that no mode
# times.

source [file join [file dirname [info script]] timing_session.tcl]

set out $::env(TIMING_OUT)
file mkdir $out

# name, direction, share of the period, pin patterns
set groups {
  hje_front {
    {"Tuple input"                in  50 {tup_valid tup_data* tup_build tup_last}}
    {"Tuple handshake"            out 50 {tup_ready}}
    {"Rows to the result stage"   out 72 {res_valid res_data* res_kind* res_last}}
    {"Result credit"              in  65 {crd_res}}
    {"Requests"                   out 72 {req_valid* req_bank* req_build* req_eop* req_key* req_bucket* req_tag*}}
    {"Request credits"            in  65 {crd_req*}}
    {"Responses"                  in  65 {rsp_valid* rsp_kind* rsp_seq* rsp_data*}}
    {"Response ready and credits" out 72 {rsp_ready* crd_match* crd_oldest*}}
    {"Configuration"              in  65 {cfg_config* cfg_hold cfg_clear}}
    {"Status"                     out 72 {sts_hold_ack sts_idle sts_dropped sts_drop_count*}}
    {"BIST bus"                   in  65 {bist_sel* bist_clear bist_we bist_re bist_addr* bist_bg bist_pol}}
    {"BIST result"                out 72 {bist_fail*}}
    {"Reset"                      in  30 {rst}}
  }
  hje_bank {
    {"Requests"                   in  65 {req_valid req_build req_eop req_key* req_bucket* req_tag*}}
    {"Request credit"             out 72 {crd_req}}
    {"Responses"                  out 72 {rsp_valid rsp_kind* rsp_seq* rsp_data*}}
    {"Response ready and credits" in  65 {rsp_ready crd_match crd_oldest}}
    {"Configuration"              in  65 {cfg_clear}}
    {"Status"                     out 72 {sts_chain_error}}
    {"BIST bus"                   in  65 {bist_sel* bist_clear bist_we bist_re bist_addr* bist_bg bist_pol}}
    {"BIST result"                out 72 {bist_fail*}}
    {"Reset"                      in  30 {rst}}
  }
}

# The bad case of the check adds a bank group whose pin the design lacks.
if {[info exists ::env(BUDGET_EXTRA_PIN)]} {
  dict lappend groups hje_bank [list "Extra" out 72 [list $::env(BUDGET_EXTRA_PIN)]]
}

set index [open $out/index.tsv w]
foreach entry $blocks {
  lassign [split $entry :] instance block_level
  foreach group [dict get $groups $block_level] {
    lassign $group name direction share patterns
    set pins {}
    foreach pattern $patterns {
      set found [get_pins -quiet $instance/$pattern]
      if {[llength $found] == 0} {
        session_fail pins "$instance: no pin matches $pattern of group '$name'"
      }
      lappend pins {*}$found
    }
    if {[llength $pins] == 0} {
      puts $index [join [list $instance $block_level $name $direction $share none 0 0] \t]
      continue
    }
    set file [string map {" " _} "${instance}_$name.json"]
    set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1 \
                 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
      puts $index [join [list $instance $block_level $name $direction $share none 0 0] \t]
      continue
    }
    # The clock arrivals at the launching and capturing registers, which the
    # JSON report leaves out of its data path, in seconds as the JSON gives
    # its figures. A path from a die pin has no launching register
    # ("outside"). Path ends are freed by the next timing query, so all is
    # read from this one before the clock pin's arrival is asked for.
    set path_end [lindex $paths 0]
    set start_pin [[[$path_end path] start_path] pin]
    set capture_clock [$path_end target_clk_delay]
    set launch_clock outside
    if {[string first / [get_full_name $start_pin]] >= 0} {
      set start_cell [get_full_name [get_cells -of_objects $start_pin]]
      set clock_pin [get_pins -quiet [list $start_cell/CLK $start_cell/clk]]
      if {[llength $clock_pin] != 1} {
        session_fail clock "$instance '$name': no single clock pin on $start_cell"
        continue
      }
      set launch_clock [expr {1e-12 * [get_property $clock_pin arrival_max_rise]}]
    }
    sta::redirect_string_begin
    report_checks -through $pins -path_delay max -group_path_count 1 -endpoint_path_count 1 \
      -format json -digits 6
    set json [sta::redirect_string_end]
    set channel [open $out/$file w]
    puts -nonewline $channel $json
    close $channel
    puts $index [join [list $instance $block_level $name $direction $share $file \
                         $launch_clock $capture_clock] \t]
  }
}
close $index
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts "TIMING RESULT $verdict [join [lsort -unique $failures] {, }]"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
