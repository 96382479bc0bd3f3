# =============================================================================
# sxi_top.shift.sdc : top level, scan shift mode
# =============================================================================

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set period 10000

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk  -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk reg_clk}]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories sit inside the lanes and are loaded only in a flat session.
# They have a typical view only, so they carry twice the cell derate.
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set cells [get_lib_cells -quiet */$macro]
  if {[llength $cells]} {
    set_timing_derate -early 0.90 -cell_delay $cells
    set_timing_derate -late  1.10 -cell_delay $cells
  }
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode bypasses the reset synchronizers and blocks the store writes for
# the whole shift. scan_en stays a timed input, so that shift and capture
# paths are both checked.
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set reg  [at_mean_arrival reg_clk]

# Every port gets 40% of the shift period on the clock of its logic.
set budget [expr {0.4 * $period}]

set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in  "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}

set core_inputs [get_ports [concat $core_scan_in core_rst_n scan_en \
  {fill_tdata[*] fill_tkeep[*] fill_tdest[*] fill_tuser[*] fill_tlast fill_tvalid} \
  {desc_data[*] desc_valid res*_ready}]]
set core_outputs [get_ports [concat $core_scan_out \
  {fill_tready desc_ready res*_data[*] res*_valid}]]
set_input_delay  {*}$core -max $budget $core_inputs
set_input_delay  {*}$core -min 0       $core_inputs
set_output_delay {*}$core -max $budget $core_outputs
set_output_delay {*}$core -min 0       $core_outputs

set reg_inputs  [get_ports {reg_rst_n scan_in[19] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {scan_out[19] reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max $budget $reg_inputs
set_input_delay  {*}$reg -min 0       $reg_inputs
set_output_delay {*}$reg -max $budget $reg_outputs
set_output_delay {*}$reg -min 0       $reg_outputs

# scan_en reaches the flops and clock gates of both clocks.
set_input_delay  {*}$reg -max $budget [get_ports scan_en] -add_delay
set_input_delay  {*}$reg -min 0       [get_ports scan_en] -add_delay

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The register bridge and reset crossings keep the functional bound of one
# core_clk period, since the clocks stay asynchronous in shift. The bound
# starts at registers because scan_en carries an input delay on both clocks,
# and its sinks on one clock must not count as a crossing from the other.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock core_clk -clock_pins] -to [get_clocks reg_clk]
# Same bound in the other direction.
set_max_delay 1111 -ignore_clock_latency -from [all_registers -clock reg_clk -clock_pins] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
