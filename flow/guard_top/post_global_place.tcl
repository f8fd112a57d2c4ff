# Top after global placement

# Check the slice chains and stitch the top's own chains
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Connect the latches' and buffers' supplies
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl
