# Guard slice constraints

# The flow reads this file with scan_en free, so that shift paths get hold
# repair too. The signoff modes set guard_mode first (func or shift).
if {![info exists ::guard_mode]} {
  set ::guard_mode flow
}
set period [dict get {flow 889 func 889 shift 10000} $::guard_mode]

# Create the guard clock
create_clock -name guard_clk -period $period [get_ports guard_clk]
set_clock_uncertainty -setup 27 [get_clocks guard_clk]
set_clock_uncertainty -hold 8 [get_clocks guard_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the derate on the SRAMs, which have a typical view only
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
# Raise their checks at both ends, since an early factor under one would shorten hold
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# Select the mode
if {$::guard_mode eq "func"} {
  # Functional mode: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::guard_mode eq "shift"} {
  # Shift mode: scan shift is on
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: test mode is on, so the keys are cleared and the reset bypassed
  set_case_analysis 1 [get_ports test_mode]
} else {
  # Flow mode: test mode is off as in functional mode. test_mode is static
  # within a test, so neither sign-off mode times a path from it. Timed free
  # at the guard period, its reset bypass would put hundreds of endpoints of
  # the placed slice under repair (u_fabric_egress queue words).
  set_case_analysis 0 [get_ports test_mode]
}

# Group the ports by edge
set link_inputs [get_ports {link_req_valid link_req_data[*] link_wr_valid link_wr_data[*] link_wr_mac[*] link_wr_last link_rsp_ready}]
set link_outputs [get_ports {link_req_ready link_wr_ready link_rsp_valid link_rsp_data[*] link_rsp_poison link_rsp_tag[*] link_rsp_kind[*] link_rsp_last}]
set fabric_inputs [get_ports {fabric_req_ready fabric_wr_ready fabric_rsp_valid fabric_rsp_data[*] fabric_rsp_poison fabric_rsp_tag[*] fabric_rsp_last}]
set fabric_outputs [get_ports {fabric_req_valid fabric_req_data[*] fabric_wr_valid fabric_wr_data[*] fabric_wr_poison fabric_wr_last fabric_rsp_ready}]
set config_inputs [get_ports {cfg_valid cfg_addr[*] cfg_data[*] err_ready}]
set band_inputs [get_ports {scan_en test_mode scan_in[*]}]
set band_outputs [get_ports {cfg_busy err_valid err_data[*] scan_out[*]}]

# Drive the inputs from the top's port buffers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]

# Load the outputs with the top's buffer and its wire
set_load 2 $link_outputs
set_load 8 $fabric_outputs
set_load 8 $band_outputs

# Budget the link side, 6 um from the top's edge
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival guard_clk]
set_input_delay {*}$outside -max 450 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 420 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Budget the fabric side, across the top's 40 um band
set_input_delay {*}$outside -max 555 $fabric_inputs
set_input_delay {*}$outside -min 0 $fabric_inputs
set_output_delay {*}$outside -max 515 $fabric_outputs
set_output_delay {*}$outside -min 0 $fabric_outputs

# Budget the configuration bus and err_ready from the top's registers beside
# the slice (the broadcast copy and the error channel stage)
set_input_delay {*}$outside -max 200 $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs

# Budget the error channel outputs, busy and test ports like the fabric side
set_input_delay {*}$outside -max 515 $band_inputs
set_input_delay {*}$outside -min 0 $band_inputs
set_output_delay {*}$outside -max 515 $band_outputs
set_output_delay {*}$outside -min 0 $band_outputs

# Give scan_en, free in the flow, and the scan enables the shift clock's timing.
# make scan-exceptions traces what these cover on the netlists, and the
# benches' scan_timing_check stops any stimulus that breaks the budget.
if {$::guard_mode eq "flow"} {
  # scan_en changes only just after a 10 ns shift edge, so its paths get eleven guard periods
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  # SE pins see only scan_en, test_mode and test_entered (D from test_mode), so their paths get eleven as well
  set_multicycle_path -setup 11 -to [get_pins -hierarchical */SE]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 10 -to [get_pins -hierarchical */SE]
}

# Reset port, zero at the pin, so only the bounds below time it
set_input_delay -clock guard_clk 0 [get_ports guard_rst_n]
# Reset is asynchronous into reset_sync (and its test bypass). One period from the slice's pin leaves the top a second period for the wire along the row.
set_max_delay -ignore_clock_latency $period -from [get_ports guard_rst_n]
# Reset is asynchronous, so it has no hold relation to guard_clk
set_false_path -hold -from [get_ports guard_rst_n]

unset ::guard_mode
