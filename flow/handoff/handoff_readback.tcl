# Hand-off constraints read back in OpenSTA alone

set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
define_corners $corner
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# Read the written file between markers, so that any message it causes can be found
puts "handoff_readback: reading $::env(HANDOFF_SDC)"
read_sdc $::env(HANDOFF_SDC)
puts "handoff_readback: read"

set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
puts [format "handoff_readback: slack %s setup %.2f hold %.2f" $corner \
  [expr {$setup / [sta::unit_scale time]}] [expr {$hold / [sta::unit_scale time]}]]
puts "handoff_readback: done"
