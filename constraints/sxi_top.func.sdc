# =============================================================================
# sxi_top.func.sdc : top level, functional mode
# =============================================================================

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

set core_period 1111
set reg_period  20000

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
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

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers and store writes active,
# which test mode bypasses and blocks.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Port electrical
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# -----------------------------------------------------------------------------
# core_clk ports
# -----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

set fill_inputs [get_ports {fill_tdata[*] fill_tkeep[*] fill_tdest[*] fill_tuser[*] fill_tlast fill_tvalid}]
set_input_delay  {*}$core -max 450 $fill_inputs
set_input_delay  {*}$core -min 0   $fill_inputs
set_output_delay {*}$core -max 450 [get_ports fill_tready]
set_output_delay {*}$core -min 0   [get_ports fill_tready]

set desc_inputs [get_ports {desc_data[*] desc_valid}]
set_input_delay  {*}$core -max 500 $desc_inputs
set_input_delay  {*}$core -min 0   $desc_inputs
set_output_delay {*}$core -max 500 [get_ports desc_ready]
set_output_delay {*}$core -min 0   [get_ports desc_ready]

set result_outputs [get_ports {res*_data[*] res*_valid}]
set result_inputs  [get_ports {res*_ready}]
set_output_delay {*}$core -max 560 $result_outputs
set_output_delay {*}$core -min 0   $result_outputs
set_input_delay  {*}$core -max 560 $result_inputs
set_input_delay  {*}$core -min 0   $result_inputs

# Reset and the core_clk scan bits get 40% of the period. Bits 0 to 15 pass
# through to the lanes, 16 to 18 are the top's own chains.
set core_scan_in  {}
set core_scan_out {}
for {set bit 0} {$bit < 19} {incr bit} {
  lappend core_scan_in  "scan_in\[$bit\]"
  lappend core_scan_out "scan_out\[$bit\]"
}
set core_test_inputs  [get_ports [concat core_rst_n $core_scan_in]]
set core_test_outputs [get_ports $core_scan_out]
set_input_delay  {*}$core -max 444 $core_test_inputs
set_input_delay  {*}$core -min 0   $core_test_inputs
set_output_delay {*}$core -max 444 $core_test_outputs
set_output_delay {*}$core -min 0   $core_test_outputs

# -----------------------------------------------------------------------------
# reg_clk ports
# -----------------------------------------------------------------------------

set reg [at_mean_arrival reg_clk]

set register_inputs  [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay  {*}$reg -max 8000 $register_inputs
set_input_delay  {*}$reg -min 0    $register_inputs
set_output_delay {*}$reg -max 8000 $register_outputs
set_output_delay {*}$reg -min 0    $register_outputs

# Reset and scan bit 19, the reg_clk chain, get 40% of the period.
set_input_delay  {*}$reg -max 8000 [get_ports {reg_rst_n scan_in[19]}]
set_input_delay  {*}$reg -min 0    [get_ports {reg_rst_n scan_in[19]}]
set_output_delay {*}$reg -max 8000 [get_ports {scan_out[19]}]
set_output_delay {*}$reg -min 0    [get_ports {scan_out[19]}]

# -----------------------------------------------------------------------------
# Crossings
# -----------------------------------------------------------------------------

# The register bridge holds address and data stable while its toggle passes
# a 3-stage synchronizer, and the resets cross through 2 stages. A bound of
# one core_clk period keeps the held data ahead of the toggle.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Same bound in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
