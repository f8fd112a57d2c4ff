# Slice port timing on the layout

source [file join [file dirname [info script]] port_arcs.tcl]
set work $::env(LIBERTY_WORK)
set corner $::env(LIBERTY_CORNER)

# Read the routed block, one corner's libraries and sign-off's parasitics
read_db $::env(LIBERTY_ODB)
foreach lib $::env(LIBERTY_LIBS) {
  read_liberty $lib
}
read_spef $::env(LIBERTY_SPEF)
puts "liberty_layout: read $::env(LIBERTY_ODB) and $::env(LIBERTY_SPEF) at $corner"

# Read the functional constraints with the tree built. The clock port keeps
# an ideal edge, because the view's arcs count from the clock pin, while the
# data inputs keep the driving cell that sets their slew.
set clock_ports {guard_clk}
rename ::set_driving_cell ::layout_set_driving_cell
proc ::set_driving_cell {args} {
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni $::clock_ports} {
      lappend kept $port
    }
  }
  ::layout_set_driving_cell {*}[lreplace $args end end $kept]
}
set ::clock_tree_built 1
read_sdc $::env(LIBERTY_SDC)
rename ::set_driving_cell {}
rename ::layout_set_driving_cell ::set_driving_cell

# Keep the loads for the view's session
write_sdc -no_timestamp $work/layout_$corner.sdc

# Take out the uncertainty. The required time at an input does not depend on
# its input delay, so the budgets stay as they are.
set_clock_uncertainty -setup 0 [get_clocks guard_clk]
set_clock_uncertainty -hold 0 [get_clocks guard_clk]

# Measure with the constraints' derates, then without them as the view was written
write_port_arcs $work/layout_ocv_$corner.tsv guard_clk $::env(LIBERTY_SKIPPED)
unset_timing_derate
write_port_arcs $work/layout_$corner.tsv guard_clk $::env(LIBERTY_SKIPPED)
puts "liberty_layout: done"
