# =============================================================================
# sxi_lane.func.sdc : lane partition, functional mode
# =============================================================================

# Times in ps, capacitance in fF.

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------

set period 1111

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

# Functional mode holds the scan enable low.
set_case_analysis 0 [get_ports scan_en]
# Functional mode lets the store wrappers write, which test mode blocks.
set_case_analysis 0 [get_ports test_mode]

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

# Jobs from the dispatcher register at the west end of the spine. The
# dispatcher's send decision (credit, fill order, lane select) follows its
# register, and column 3 sits about 450 um away: about 650 ps to the lane
# pin after repair. Inside the lane the job goes straight into the job
# queue's head register, which needs under 300 ps.
set job_inputs [get_ports {job_valid job_data[*]}]
set_input_delay {*}$core -max 750 $job_inputs
set_input_delay {*}$core -min 0   $job_inputs

# Fill writes from the column register, which sits in the spine right under
# the lane: clock to output 60 ps and at most 60 um of wire along the edge.
set write_inputs [get_ports {wr_valid wr_store[*] wr_row[*] wr_keep[*] wr_data[*]}]
set_input_delay {*}$core -max 250 $write_inputs
set_input_delay {*}$core -min 0   $write_inputs

# The column merge computes out_ready from both lanes' out_valid in the same
# cycle. out_valid leaves the lane by 250 ps (output delay 830 below), and
# the merge with 50 um of wire each way takes 150 ps.
set_input_delay {*}$core -max 400 [get_ports out_ready]
set_input_delay {*}$core -min 0   [get_ports out_ready]

# Credits return from the switch register at the east end, as far from
# column 0 as the dispatcher is from column 3.
set_input_delay {*}$core -max 450 [get_ports {out_credit[*]}]
set_input_delay {*}$core -min 0   [get_ports {out_credit[*]}]

# Reset from the top's reset pipeline, configuration straps and scan data,
# at 40% of the period as at the top's own pins.
set static_inputs [get_ports {core_rst_n cfg_lane[*] scan_in[*]}]
set_input_delay {*}$core -max 444 $static_inputs
set_input_delay {*}$core -min 0   $static_inputs

# Credits go back to the dispatcher and the distributor at the west end:
# about 330 ps of wire and a credit counter with setup, 170 ps.
set credit_outputs [get_ports {job_credit wr_credit}]
set_output_delay {*}$core -max 500 $credit_outputs
set_output_delay {*}$core -min 0   $credit_outputs

# Busy goes to the status register at the spine centre, at most 230 um away.
set_output_delay {*}$core -max 400 [get_ports evt_busy]
set_output_delay {*}$core -min 0   [get_ports evt_busy]

# out_valid must leave the lane by 250 ps, so that out_ready can return
# through the column merge within the same cycle.
set_output_delay {*}$core -max 830 [get_ports out_valid]
set_output_delay {*}$core -min 0   [get_ports out_valid]

# Beats go through the column merge's 2:1 select and up to 450 um of spine
# wire to the merge register at the east end. They leave the lane's output
# register directly, so the lane needs under 300 ps.
set beat_outputs [get_ports {out_port[*] out_data[*]}]
set_output_delay {*}$core -max 600 $beat_outputs
set_output_delay {*}$core -min 0   $beat_outputs

set_output_delay {*}$core -max 444 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
