# Level after global routing

# Report slew violations, slack and cell count on the global routes
proc report_routed_state {label} {
  set worst [expr {[sta::max_slew_check_limit] - [sta::max_slew_check_slack]}]
  puts [format "post_global_route: %s: %d pins over the slew limit, worst %.1f ps, %d cells" \
    $label [sta::max_slew_violation_count] $worst \
    [llength [[ord::get_db_block] getInsts]]]
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -min -digits 1
}

estimate_parasitics -global_routing
report_routed_state "before repair"

# Repair slew and capacitance on the global routes. The earlier repairs work
# on placement estimates, which read well under the routed wires of this grid.
# The ports in REPAIR_CONSTANT_PORTS are released from case analysis for it,
# because repair_design skips a net held constant and sign-off checks its
# slew in every mode (the slice's inverted test_mode net, 116 loads, read
# 1,986 ps at global route).
set constant_ports [get_ports -quiet [expr {[info exists ::env(REPAIR_CONSTANT_PORTS)] ? $::env(REPAIR_CONSTANT_PORTS) : ""}]]
if {[llength $constant_ports]} {
  unset_case_analysis $constant_ports
}
repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
if {[llength $constant_ports]} {
  set_case_analysis 0 $constant_ports
}
global_connect

# Legalize the new buffers and route only the nets they changed
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_routed_state "after repair"
