# Slice port timing on its Liberty view

source [file join [file dirname [info script]] port_arcs.tcl]
set work $::env(LIBERTY_WORK)
set corner $::env(LIBERTY_CORNER)

# Read the view alone, with the slice in a harness of its own ports
read_liberty $::env(LIBERTY_VIEW)
read_verilog $work/harness.v
link_design liberty_harness
puts "liberty_model: read $::env(LIBERTY_VIEW) at $corner"

# Clock the harness, time every input from the clock edge and load the outputs as the layout
source $work/harness_$corner.sdc
write_port_arcs $::env(LIBERTY_OUT) guard_clk $::env(LIBERTY_SKIPPED)
puts "liberty_model: done"
