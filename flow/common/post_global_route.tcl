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

# Take the buffers off the trees of the ports in REBUFFER_PORTS
# The placement repair can chain such a tree across the level and back (on
# the slice, link_rsp_ready to the merge's ready flops and then to the output
# gate's enable beside the pin), and no later repair takes the chain apart.
# repair_design below buffers each tree again from the loads where they now
# stand.
if {[info exists ::env(REBUFFER_PORTS)]} {
  foreach port $::env(REBUFFER_PORTS) {
    set buffers {}
    set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
    while {[llength $nets]} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [[$inst getMaster] getType] eq "CORE"
            && [string match BUF* [[$inst getMaster] getName]]} {
          lappend buffers [$inst getName]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {[llength $buffers]} {
      remove_buffers {*}$buffers
    }
    puts "post_global_route: took [llength $buffers] buffers off the tree of $port"
  }
  estimate_parasitics -global_routing
}

# Repair slew and capacitance on the global routes. The earlier repairs work
# on placement estimates, which read well under the routed wires of this grid.
# The ports in REPAIR_CONSTANT_PORTS are released from case analysis for it,
# because repair_design skips a net held constant and sign-off checks its
# slew in every mode. The slice's inverted test_mode net, for one, has 116
# loads.
set constant_ports [get_ports -quiet [expr {[info exists ::env(REPAIR_CONSTANT_PORTS)] ? $::env(REPAIR_CONSTANT_PORTS) : ""}]]
if {[llength $constant_ports]} {
  unset_case_analysis $constant_ports
}
repair_design -verbose -slew_margin $::env(GRT_SLEW_MARGIN)
if {[llength $constant_ports]} {
  set_case_analysis 0 $constant_ports
}

# Repair setup and hold here when the stock step skips it
# (SKIP_INCREMENTAL_REPAIR), so that the route of what the repairs changed
# can end with congestion and be routed again in full. The stock step stops
# at GRT-0116 instead, when its incremental route after the hold buffers
# leaves even a small overflow (one track in three gcells is enough to stop
# it).
if {[info exists ::env(GRT_REPAIR_TIMING)] && $::env(GRT_REPAIR_TIMING)} {
  estimate_parasitics -global_routing
  repair_timing_helper
}
global_connect

# Legalize the new cells and route only the nets they changed. Where that
# route ends with overflow (GRT-0116), route every net again, and stop if
# overflow remains.
global_route -start_incremental
detailed_placement
if {[catch {global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt} message]} {
  if {![string match *GRT-0116* $message]} {
    error $message
  }
  puts "post_global_route: the incremental route left overflow, routing every net again"
  if {[catch {global_route -congestion_iterations 100 \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_full_route.rpt} message]} {
    utl::error FLW 960 "post_global_route: the full route after the repairs failed: $message"
  }
}
check_placement -verbose
puts "post_global_route: no overflow after the repairs"

estimate_parasitics -global_routing
report_routed_state "after repair"
