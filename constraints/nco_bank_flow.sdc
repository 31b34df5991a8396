# nco_bank, constraints for the implementation flow (ps, fF)
set_units -time ps -capacitance fF

# Core clock
create_clock -name clk -period 941.176 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Control port clock
create_clock -name ctrl_clk -period 8000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [get_clocks ctrl_clk]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set control_edge [at_mean_arrival ctrl_clk]

# West: samples
set_input_delay {*}$core_edge -max 375 [get_ports sample_in_*]
set_input_delay {*}$core_edge -min 0 [get_ports sample_in_*]

# East: DAC output
set_output_delay {*}$core_edge -max 420 [get_ports dac_*]
set_output_delay {*}$core_edge -min 0 [get_ports dac_*]

# South: hop requests and profile status
set_input_delay {*}$core_edge -max 610 [get_ports hop_req_*]
set_input_delay {*}$core_edge -min 0 [get_ports hop_req_*]
set_output_delay {*}$core_edge -max 610 [get_ports hop_status_*]
set_output_delay {*}$core_edge -min 0 [get_ports hop_status_*]

# North: control port
set_input_delay {*}$control_edge -max 4000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$control_edge -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$control_edge -max 4000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$control_edge -min 0 [get_ports {reg_ack reg_rdata*}]

# Scan enable and test mode are left free, so that one set of constraints
# repairs functional paths and shift paths (hold on SI) together. Both are
# static in every mode, so they get the whole period.
set_input_delay {*}$core_edge 0 [get_ports {scan_en test_mode}]

# North: scan chain ends keep the shift mode's 40% of the core period.
# Chain 55 is the ctrl_clk chain, so its ends count from ctrl_clk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 55} {incr chain} {
  lappend core_scan_inputs {*}[get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs {*}[get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_edge -max 376 $core_scan_inputs
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_output_delay {*}$core_edge -max 376 $core_scan_outputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_input_delay {*}$control_edge -max 376 [get_ports {scan_in[55]}]
set_input_delay {*}$control_edge -min 0 [get_ports {scan_in[55]}]
set_output_delay {*}$control_edge -max 376 [get_ports {scan_out[55]}]
set_output_delay {*}$control_edge -min 0 [get_ports {scan_out[55]}]

# Every crossing between the clocks enters a two-flop synchronizer or is data
# held stable while a synchronized handshake qualifies it. Each path is bounded
# to one core clock period, so skew between the bits stays well inside the two
# cycles of the synchronizer. Hold has no meaning between unrelated clocks.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ctrl_clk] -to [get_clocks clk]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ctrl_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ctrl_clk]

# The resets assert asynchronously at their reset synchronizers and are
# released through them. Each pin is bounded to one period of the clock of
# its synchronizer, and has no hold check. The input delay of zero only gives
# the pin its clock.
set_input_delay {*}$core_edge 0 [get_ports rst_n]
set_max_delay 941.176 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$control_edge 0 [get_ports ctrl_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ctrl_rst_n]
set_false_path -hold -from [get_ports ctrl_rst_n]
