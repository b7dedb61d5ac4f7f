# ============================================================================
# hje_top.sdc
# Top level constraints for every mode
# ============================================================================

if {![info exists sdc_mode] || $sdc_mode ni {func bist shift}} {
  error "hje_top.sdc: source it from hje_top.func.sdc, .bist.sdc or .shift.sdc"
}
source [file join [file dirname [info script]] hje_collar.tcl]

# ============================================================================
# Clocks
# ============================================================================

set period     [dict get {func 1000 bist 1000 shift 10000} $sdc_mode]
set reg_period [dict get {func 5000 bist 5000 shift 10000} $sdc_mode]

create_clock -name clk     -period $period     [get_ports clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold  10 [get_clocks {clk reg_clk}]

# ============================================================================
# On-chip variation
# ============================================================================

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The kit's SRAM views are typical only, so their own delays get twice the
# margin. They are loaded only when the partitions are read flat.
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_32x46 fakeregfile_128x64 fakeregfile_64x64} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -cell_delay -early 0.90 $cells
    set_timing_derate -cell_delay -late  1.10 $cells
  }
}

# ============================================================================
# Mode
# ============================================================================

switch $sdc_mode {
  func {
    # Functional capture, with scan and the clock gates' test enable off.
    # The tester holds the scan inputs still outside shift.
    set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]
    set collars [hold_collar_selects 0]
  }
  bist {
    # At-speed BIST runs with scan off and every collar on its BIST side.
    set_case_analysis 0 [get_ports {scan_en test_mode scan_in*}]
    set collars [hold_collar_selects 1]
  }
  shift {
    # Shift holds the scan enable. test_mode is left free, so it is timed here.
    set_case_analysis 1 [get_ports scan_en]
    set collars {}
  }
}
if {$collars eq "0" && ![llength [get_lib_cells -quiet {*/hje_bank */hje_front}]]} {
  error "hje_top.sdc: partitions are neither hardened views nor flat collars"
}

# ============================================================================
# Drivers and loads
# ============================================================================

# The hand-off timing views are written with sdc_abstract set, because a
# view would otherwise count the driving cell into every arc.
if {![info exists sdc_abstract] || !$sdc_abstract} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports {clk reg_clk}]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs -no_clocks]
}
set_load 4  [get_ports {s_tuple_tready reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {m_result_tvalid m_result_tdata* m_result_tuser* m_result_tlast}]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set core_side     [at_mean_arrival clk]
set register_side [at_mean_arrival reg_clk]

# The last scan chain is the register port's own, on reg_clk
set last [expr {[llength [get_ports scan_in*]] - 1}]
set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < $last} {incr chain} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set core_scan_in      [get_ports $core_scan_in]
set core_scan_out     [get_ports $core_scan_out]
set register_scan_in  [get_ports "scan_in\[$last\]"]
set register_scan_out [get_ports "scan_out\[$last\]"]

# Shift takes every port from the tester at 100 MHz, so one budget serves all.
if {$sdc_mode eq "shift"} {
  set tuple_delay    4000
  set result_delay   4000
  set register_delay 4000
  set test_delay     4000
} else {
  set tuple_delay    400
  set result_delay   500
  set register_delay 2000
  set test_delay     500
}

# Tuple input
set tuple_in [get_ports {s_tuple_tvalid s_tuple_tdata* s_tuple_tuser s_tuple_tlast}]
set_input_delay  -max $tuple_delay {*}$core_side $tuple_in
set_input_delay  -min 0            {*}$core_side $tuple_in
set_output_delay -max $tuple_delay {*}$core_side [get_ports s_tuple_tready]
set_output_delay -min 0            {*}$core_side [get_ports s_tuple_tready]

# Result output
set result_out [get_ports {m_result_tvalid m_result_tdata* m_result_tuser* m_result_tlast}]
set_output_delay -max $result_delay {*}$core_side $result_out
set_output_delay -min 0             {*}$core_side $result_out
set_input_delay  -max $result_delay {*}$core_side [get_ports m_result_tready]
set_input_delay  -min 0             {*}$core_side [get_ports m_result_tready]

# The top alone finds its reference among its own registers and the
# partitions' views, while flat timing takes it from every register of the
# engine. On top-15 flat timing missed setup by 4.3 ps from
# m_result_tready, the one input whose paths end in the top's own logic,
# where the top alone read at least +24.9 ps, so the two references stood
# at least 29.2 ps apart. The top's flow stages (TOP_FLOW set) therefore
# time that input 30 ps later. Sign-off reads the budget as written.
if {[info exists ::env(TOP_FLOW)]} {
  set_input_delay -max [expr {$result_delay + 30}] {*}$core_side [get_ports m_result_tready]
}

# Register port
set register_in  [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay  -max $register_delay {*}$register_side $register_in
set_input_delay  -min 0               {*}$register_side $register_in
set_output_delay -max $register_delay {*}$register_side $register_out
set_output_delay -min 0               {*}$register_side $register_out

# Test control and scan
set test_in [concat [get_ports {test_mode scan_en}] $core_scan_in]
set_input_delay  -max $test_delay {*}$core_side     $test_in
set_input_delay  -min 0           {*}$core_side     $test_in
set_output_delay -max $test_delay {*}$core_side     $core_scan_out
set_output_delay -min 0           {*}$core_side     $core_scan_out
set_input_delay  -max $test_delay {*}$register_side $register_scan_in
set_input_delay  -min 0           {*}$register_side $register_scan_in
set_output_delay -max $test_delay {*}$register_side $register_scan_out
set_output_delay -min 0           {*}$register_side $register_scan_out

# ============================================================================
# Asynchronous inputs and clock crossings
# ============================================================================

# Each reset pin is asynchronous and enters only its own two-flop
# synchroniser. Its arrival counts from its domain's clock edge, and the
# wire to the first stage is bounded to one core period instead of timed.
set_input_delay 0 -clock clk     [get_ports rst_n]
set_input_delay 0 -clock reg_clk [get_ports reg_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# clk and reg_clk are asynchronous. Every crossing is a request or
# acknowledge into a two-flop synchroniser, or data held stable while the
# request is high, so skew between them is bounded to one core period and
# hold is not checked.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
