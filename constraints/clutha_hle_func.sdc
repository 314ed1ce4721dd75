set memory_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_64x64}]

# core clock
create_clock -name clk -period 943 [get_ports clk]

# axi clock
# axi_clk comes from the chip's divider with its rising edges on every second clk edge, so both clocks start at 0
# and every path between them is timed against one core period.
create_clock -name axi_clk -period 1886 -waveform {0 943} [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so their own delays take twice the derate
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# scan enable
if {![info exists ::scan_enable_free] || !$::scan_enable_free} {
  # Functional mode holds scan shift off. The flow sets ::scan_enable_free to leave scan_en switching, so that
  # repair also sees the shift paths.
  set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# request stream
set request_inputs [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core_outside -max 424 $request_inputs
set_input_delay {*}$core_outside -min 0 $request_inputs
set_output_delay {*}$core_outside -max 377 [get_ports req_ready]
set_output_delay {*}$core_outside -min 0 [get_ports req_ready]

# result stream
set result_outputs [get_ports {res_valid res_data[*]}]
set_output_delay {*}$core_outside -max 472 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs
set_input_delay {*}$core_outside -max 377 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]

# axi4-lite
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready
  s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*]
  s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 755 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 755 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets
# Both resets are synchronous to their own clock and are given half of its period.
set_input_delay {*}$core_outside -max 472 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 943 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# scan
# Chains 0 to 14 shift on clk and chain 15 on axi_clk. In func mode the scan ports keep half a core period; the
# shift SDC gives every port 4 ns of the 10 ns shift period.
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
  scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max 472 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 472 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$axi_outside -max 472 [get_ports {scan_in[15]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$axi_outside -max 472 [get_ports {scan_out[15]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[15]}]

# sensor alarm
# The stop stays within four core cycles when the alarm's net, the capture flop's set-to-output delay, the leg from
# the capture flop to the synchronizer's first stage and that stage's setup fit in one core period at SS with the
# setup uncertainty (the plan, Budgets). The alarm's net and the leg are bounded here.
set alarm_source [get_pins u_sensor/alarm]
set alarm_set [get_pins {u_sensor_interface.u_alarm_capture.captured_q*/SETN}]
set alarm_capture [get_cells {u_sensor_interface.u_alarm_capture.captured_q*}]
set alarm_first_stage [get_pins {u_sensor_interface.u_alarm_sync.stage1_q*/D}]
# The droop alarm is asynchronous and sets its capture flop directly. Its net is bounded to 300 ps, the first
# part of the four-cycle stop.
set_max_delay 300 -ignore_clock_latency -from $alarm_source -to $alarm_set
# the alarm has no hold relation to clk
set_false_path -hold -from $alarm_source -to $alarm_set
# The set reaches the first stage through the capture flop's set-to-output arc, which the timer does not follow,
# so that leg is bounded on the flop's clocked path instead: clock to output and the wire and inverter to the
# first stage's D within 300 ps, the second part of the four-cycle stop. The clocked path's hold check stays.
set_max_delay 300 -ignore_clock_latency -from $alarm_capture -to $alarm_first_stage
