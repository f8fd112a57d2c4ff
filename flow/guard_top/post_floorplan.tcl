# Top after the floorplan

# Swap the flops for scan flops
source $::env(PROJECT_ROOT)/flow/common/scan_swap.tcl

# Read the constraints again on the scan flops
# The multicycle to the SE pins is expanded when the synthesized netlist is
# read, before the swap, so it holds the clock gates' pins only, and the
# placement repair would chase the scan enable paths.
read_sdc $::env(TOP_FLOW_SDC)
puts "post_floorplan: constraints read again with [llength [get_pins -hierarchical */SE]] SE pins in the design"
