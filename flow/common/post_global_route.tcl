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
repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
global_connect

# Legalize the new buffers and route only the nets they changed
global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_routed_state "after repair"
