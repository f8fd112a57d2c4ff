# Guard top constraints

# The flow reads this file with scan_en and test_mode free. The signoff modes
# set guard_mode first (func or shift).
if {![info exists ::guard_mode]} {
  set ::guard_mode flow
}
set guard_period [dict get {flow 889 func 889 shift 10000} $::guard_mode]
set fabric_period [dict get {flow 1250 func 1250 shift 10000} $::guard_mode]

# Create the guard and fabric clocks
create_clock -name guard_clk -period $guard_period [get_ports guard_clk]
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Apply on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Select the mode
if {$::guard_mode eq "func"} {
  # Functional mode: scan shift is off
  set_case_analysis 0 [get_ports scan_en]
  # Functional mode: test mode is off
  set_case_analysis 0 [get_ports test_mode]
} elseif {$::guard_mode eq "shift"} {
  # Shift mode: scan shift is on
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode: test mode is on, so the keys are cleared and the resets bypassed
  set_case_analysis 1 [get_ports test_mode]
}

# Group the ports by interface
set link_inputs [get_ports {link_req_valid[*] link_req_data[*] link_wr_valid[*] link_wr_data[*] link_wr_mac[*] link_wr_last[*] link_rsp_ready[*]}]
set link_outputs [get_ports {link_req_ready[*] link_wr_ready[*] link_rsp_valid[*] link_rsp_data[*] link_rsp_poison[*] link_rsp_tag[*] link_rsp_kind[*] link_rsp_last[*]}]
set fabric_inputs [get_ports {fabric_req_ready[*] fabric_wr_ready[*] fabric_rsp_valid[*] fabric_rsp_data[*] fabric_rsp_poison[*] fabric_rsp_tag[*] fabric_rsp_last[*]}]
set fabric_outputs [get_ports {fabric_req_valid[*] fabric_req_data[*] fabric_wr_valid[*] fabric_wr_data[*] fabric_wr_poison[*] fabric_wr_last[*] fabric_rsp_ready[*]}]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set guard_scan_inputs {}
set guard_scan_outputs {}
for {set chain 0} {$chain < 17} {incr chain} {
  lappend guard_scan_inputs "scan_in\[$chain\]"
  lappend guard_scan_outputs "scan_out\[$chain\]"
}
set test_inputs [get_ports [concat scan_en test_mode $guard_scan_inputs]]
set test_outputs [get_ports $guard_scan_outputs]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L [all_inputs]
set_load 5 $link_outputs
set_load 5 $fabric_outputs
set_load 5 $test_outputs
set_load 5 [get_ports scan_out[17]]
set_load 10 $ahb_outputs

# Budget the link side, PHY adjacent
source /opt/signoff/sdc.tcl
set guard_outside [at_mean_arrival guard_clk]
set_input_delay {*}$guard_outside -max 355 $link_inputs
set_input_delay {*}$guard_outside -min 0 $link_inputs
set_output_delay {*}$guard_outside -max 355 $link_outputs
set_output_delay {*}$guard_outside -min 0 $link_outputs

# Budget the fabric side
set_input_delay {*}$guard_outside -max 445 $fabric_inputs
set_input_delay {*}$guard_outside -min 0 $fabric_inputs
set_output_delay {*}$guard_outside -max 445 $fabric_outputs
set_output_delay {*}$guard_outside -min 0 $fabric_outputs

# Budget the scan ports of the guard chains
set_input_delay {*}$guard_outside -max 445 $test_inputs
set_input_delay {*}$guard_outside -min 0 $test_inputs
set_output_delay {*}$guard_outside -max 445 $test_outputs
set_output_delay {*}$guard_outside -min 0 $test_outputs

# Budget AHB-Lite on the fabric clock
set fabric_outside [at_mean_arrival fabric_clk]
set_input_delay {*}$fabric_outside -max 560 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0 $ahb_inputs
set_output_delay {*}$fabric_outside -max 560 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0 $ahb_outputs

# Budget the fabric-side scan chain
set_input_delay {*}$fabric_outside -max 560 [get_ports scan_in[17]]
set_input_delay {*}$fabric_outside -min 0 [get_ports scan_in[17]]
set_output_delay {*}$fabric_outside -max 560 [get_ports scan_out[17]]
set_output_delay {*}$fabric_outside -min 0 [get_ports scan_out[17]]

# Select the scan ports
set scan_outputs [get_ports scan_out[*]]
set scan_inputs [get_ports scan_in[*]]

# Give the flow's free test ports and scan enables the shift clock's timing.
# make scan-exceptions traces what these cover on the netlists, and the
# benches' scan_timing_check stops any stimulus that breaks the budget.
if {$::guard_mode eq "flow"} {
  # scan_out comes only from chain ends through lockup latches and the test_mode gate, read once a 10 ns shift cycle
  set_multicycle_path -setup 11 -to $scan_outputs
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 10 -to $scan_outputs
  # scan_in reaches only chain heads through buffers and changes only just after a 10 ns shift edge
  set_multicycle_path -setup 11 -from $scan_inputs
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 10 -from $scan_inputs
  # The crossing bounds would otherwise take scan_en and test_mode paths into the fabric domain at two guard periods
  set_max_delay -ignore_clock_latency [expr {11 * $guard_period}] -from [get_ports {scan_en test_mode}] -to [get_clocks fabric_clk]
  # scan_en changes only just after a 10 ns shift edge, so its paths get eleven guard periods
  set_multicycle_path -setup 11 -from [get_ports scan_en]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 10 -from [get_ports scan_en]
  # test_mode changes only in a held reset or eleven guard periods before an edge, so its paths get eleven too
  set_multicycle_path -setup 11 -from [get_ports test_mode]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 10 -from [get_ports test_mode]
  # SE pins see only scan_en, test_mode and the test_entered flops (D from test_mode), so their paths get eleven as well
  set_multicycle_path -setup 11 -to [get_pins -hierarchical */SE]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 10 -to [get_pins -hierarchical */SE]
  # Chain 17 shifts on fabric_clk, where eleven periods would be 13.75 ns, so its paths get eight (10 ns)
  set_multicycle_path -setup 8 -from [get_ports scan_in[17]]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 7 -from [get_ports scan_in[17]]
  # The chain's output likewise
  set_multicycle_path -setup 8 -to [get_ports scan_out[17]]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 7 -to [get_ports scan_out[17]]
  # And the fabric flops' SE pins, from the fabric side's own test_entered flop
  set_multicycle_path -setup 8 -from [get_clocks fabric_clk] -to [get_pins -hierarchical */SE]
  # Hold stays at the launch edge of those paths
  set_multicycle_path -hold 7 -from [get_clocks fabric_clk] -to [get_pins -hierarchical */SE]
}

# Reset ports, zero at the pin, so only the bounds below time them
set_input_delay -clock guard_clk 0 [get_ports guard_rst_n]
set_input_delay -clock fabric_clk 0 [get_ports fabric_rst_n]
# Guard reset is asynchronous and held for 8 cycles, and a later arrival only shifts the pulse, so give the 1,276 um row two guard periods (one stays inside each slice)
set_max_delay -ignore_clock_latency [expr {2 * $guard_period}] -from [get_ports guard_rst_n]
# Guard reset is asynchronous, so it has no hold relation to guard_clk
set_false_path -hold -from [get_ports guard_rst_n]
# Fabric reset is asynchronous and reaches only its synchronizer in the west column, beside its port: one fabric period
set_max_delay -ignore_clock_latency $fabric_period -from [get_ports fabric_rst_n]
# Fabric reset is asynchronous, so it has no hold relation to fabric_clk
set_false_path -hold -from [get_ports fabric_rst_n]

# Bridge crossings to the fabric clock: read data and error are held until the acknowledge has passed two fabric flops, so two guard periods bound them
set_max_delay -ignore_clock_latency [expr {2 * $guard_period}] -from [get_clocks guard_clk] -to [get_clocks fabric_clk]
# Bridge crossings to the guard clock: address and write data are held until the request has passed two guard flops, so two guard periods bound them
set_max_delay -ignore_clock_latency [expr {2 * $guard_period}] -from [get_clocks fabric_clk] -to [get_clocks guard_clk]
# The clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks guard_clk] -to [get_clocks fabric_clk]
# The clocks are asynchronous, so crossings have no hold relation
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks guard_clk]

unset ::guard_mode
