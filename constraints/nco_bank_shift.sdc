# nco_bank, scan shift mode (ps, fF)
set_units -time ps -capacitance fF

# Shift clocks on both clock ports
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan enable and test mode high: scan flops take SI, clock gates are held
# open and both resets reach their registers past the synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set control_edge [at_mean_arrival ctrl_clk]

# Core clock ports, 40% of the shift period each way. Chain 55 is the
# ctrl_clk chain, so its two ends go with the control clock ports.
set core_inputs [get_ports {rst_n sample_in_* hop_req_*}]
set core_outputs [get_ports {dac_* hop_status_*}]
for {set chain 0} {$chain < 55} {incr chain} {
  lappend core_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 4000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 4000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs

# In test mode each synchronizer's output is not selected, so the state of
# its two flops reaches no register and the release of a reset pin at their
# reset inputs has nothing to meet. The pins stay timed into the reset
# pipelines through the bypass. scripts/flat_timing.tcl shows in shift mode
# that no path leaves these flops.
set_false_path -from [get_ports {rst_n ctrl_rst_n}] \
  -to [get_pins {u_reset/u_core_sync/*/RESETN u_reset/u_ctrl_sync/*/RESETN}]

# Control clock ports
set control_inputs [get_ports {ctrl_rst_n reg_req reg_write reg_addr* reg_wdata* scan_in[55]}]
set_input_delay {*}$control_edge -max 4000 $control_inputs
set_input_delay {*}$control_edge -min 0 $control_inputs
set control_outputs [get_ports {reg_ack reg_rdata* scan_out[55]}]
set_output_delay {*}$control_edge -max 4000 $control_outputs
set_output_delay {*}$control_edge -min 0 $control_outputs

# Chains stay within one clock domain, and the functional crossings are not
# used while shifting. They stay bounded to one shift period and have no hold
# check between the unrelated clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]
