# =============================================================================
# sxi_lane.shift.sdc : lane partition, scan shift mode
# =============================================================================

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set period 10000

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# -----------------------------------------------------------------------------
# Derates
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The memories have a typical view only, which every corner uses, so they
# carry twice the derate of the characterized cells.
foreach macro {fakeram_256x64 fakeram7_256x32} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Test mode blocks the store writes for the whole shift. scan_en stays a
# timed input, so that shift and capture paths are both checked.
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

# Every port gets 40% of the shift period, as at the top's test pins.
set budget [expr {0.4 * $period}]

set inputs [get_ports {core_rst_n scan_en scan_in[*] cfg_lane[*] job_valid job_data[*]
  wr_valid wr_store[*] wr_row[*] wr_keep[*] wr_data[*] out_ready out_credit[*]}]
set_input_delay {*}$core -max $budget $inputs
set_input_delay {*}$core -min 0       $inputs

set_output_delay {*}$core -max $budget [all_outputs]
set_output_delay {*}$core -min 0       [all_outputs]
