# Slice before global routing

# Move each macro onto the M4 track grid, so that its M4 pins sit on tracks,
# to avoid DRT-0255. Pins 6 to 24 nm off track get access points outside
# the router's guides, where detailed routing cannot reach them. Every shift
# is under 25 nm, within the macros' 96 nm M4 supply stripes, so the grid's
# vias on those stripes still land. A macro at the core's edge moves
# inwards.
set block [ord::get_db_block]
set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
set origin [lindex $tracks 0]
set pitch [expr {[lindex $tracks 1] - $origin}]
set core [$block getCoreArea]
set limit [expr {25 * [$block getDbUnitsPerMicron] / 1000}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }

  # Measure the offset of a signal pin's centre from the track below it
  set offset ""
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lassign [$iterm getAvgXY] found x centre
      set offset [expr {($centre - $origin) % $pitch}]
      break
    }
  }
  if {$offset eq "" || $offset == 0} {
    continue
  }

  # Shift to the nearer track, or to the other one at the core's edge
  set shift [expr {$offset <= $pitch / 2 ? -$offset : $pitch - $offset}]
  set box [$inst getBBox]
  if {[$box yMin] + $shift < [$core yMin] || [$box yMax] + $shift > [$core yMax]} {
    set shift [expr {$shift < 0 ? $shift + $pitch : $shift - $pitch}]
  }
  if {abs($shift) > $limit} {
    utl::error FLW 940 "global_route: [$inst getName] would move $shift dbu, beyond its supply stripes"
  }
  lassign [$inst getLocation] x y
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $shift}]
  $inst setPlacementStatus $status
  puts "global_route: [$inst getName] moved $shift dbu onto the M4 tracks"
}

# Leave more of M2 and M3 free for pin access. Otherwise detailed routing
# spends its passes on end-of-line keep-outs on M2 and spacing on M3, at 42%
# and 50% global-route usage against 23%, 34% and 3% on M4 to M6.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35

# Repair setup on every failing endpoint, as after the tree
set ::env(TNS_END_PERCENT) 100
