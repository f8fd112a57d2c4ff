# Top before global placement

# Free the scan enable drivers that scan_keep held through the floorplan.
# Timing-driven placement buffers scan_en, and a held load on it stops the
# repair (RSZ-3006). The enable nets stay held until the chains are stitched.
foreach name $::env(SCAN_ENABLE_NET) {
  unset_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
  puts "pre_global_place: freed the driver of $name"
}

# Keep top cells out of the channels between slices
#
# Left free, the placer spreads band logic down the channels and repair
# buffers for long nets stand in them, each one a detour round a slice, since
# no horizontal layer crosses a slice. The channels hold no rows, and the
# global placer, which does not see rows, is kept out of them by a blockage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "guard_slice"} {
    lappend slice_boxes [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set slice_boxes [lsort -integer -index 0 $slice_boxes]
for {set index 1} {$index < [llength $slice_boxes]} {incr index} {
  set west [lindex $slice_boxes [expr {$index - 1}] 1]
  set east [lindex $slice_boxes $index 1]
  set x0 [expr {[$west xMax] / double($dbu)}]
  set x1 [expr {[$east xMin] / double($dbu)}]
  set y0 [expr {max([$west yMin], [$east yMin]) / double($dbu)}]
  set y1 [expr {min([$west yMax], [$east yMax]) / double($dbu)}]
  create_blockage -region [list $x0 $y0 $x1 $y1]
  puts [format "pre_global_place: channel (%.3f, %.3f) to (%.3f, %.3f) um blocked" $x0 $y0 $x1 $y1]
}

# Hold the registers beside each slice
#
# Each slice's configuration copy is fixed in a box above its cfg_* and
# err_* pins, and its error channel stage with its handshake cells in a box
# toward the log, while the rest is placed, so that their inverters and
# buffers follow them. A region at this point makes the global placer
# diverge (GPL-0305), so the region is made after global placement.
source $::env(PROJECT_ROOT)/flow/guard_top/slice_registers.tcl
dict for {slice place} [slice_register_places 1] {
  lassign $place x0 y0 x1 y1 cells
  set columns 13
  set rows [expr {int(ceil([llength $cells] / double($columns)))}]
  set index 0
  foreach inst $cells {
    set x [expr {$x0 + ($index % $columns + 0.25) * ($x1 - $x0) / $columns}]
    set y [expr {$y0 + ($index / $columns + 0.25) * ($y1 - $y0) / $rows}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    incr index
  }
  puts [format "pre_global_place: %s registers, %d cells held in (%.1f, %.1f) to (%.1f, %.1f) um" \
    $slice [llength $cells] $x0 $y0 $x1 $y1]
}
