# Top floorplan: keep-out, slice row and pins

source $::env(TOP_FLOORPLAN_NUMBERS)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDefUnits])}]
}

# Block the PLL keep-out and its margin for cells and every routing layer
lassign $floorplan_keepout_blocked keepout_x0 keepout_y0 keepout_x1 keepout_y1
create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer [$tech getLayers] {
  if {[$layer getType] == "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [to_dbu $keepout_x0] [to_dbu $keepout_y0] [to_dbu $keepout_x1] [to_dbu $keepout_y1]
  }
}

# Trim the rows that reach into the keep-out
set keepout_top [to_dbu $keepout_y1]
set keepout_east [to_dbu $keepout_x1]
set trimmed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_top || [$box xMin] >= $keepout_east} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set start [expr {$site_width * int(ceil(double($keepout_east - [$box xMin]) / $site_width)) + [$box xMin]}]
  set sites [expr {([$box xMax] - $start) / $site_width}]
  set name [$row getName]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $start [$box yMin] $orient HORIZONTAL $sites $site_width
  incr trimmed
}
puts "floorplan: keep-out blocked on every routing layer, $trimmed rows trimmed"

# Place the slices in one row, all R0 so their link pins face south
foreach entry $floorplan_slices {
  lassign $entry name x y orientation
  if {[$block findInst $name] == "NULL"} {
    error "floorplan: no instance $name in the netlist"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}
puts "floorplan: [llength $floorplan_slices] slices placed"

# Pin tracks
set die_top [lindex $floorplan_die 3]
set edge_layer M5
set west_layer M4
set edge_track {0.012 0.048}
set west_track {0.012 0.048}

proc on_track {value track} {
  lassign $track offset pitch
  return [format %.3f [expr {$offset + $pitch * round(($value - $offset) / $pitch)}]]
}

# Find the slice pin that a top port drives or reads
proc slice_pin_x {bterm} {
  set net [$bterm getNet]
  if {$net == "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] == "guard_slice"} {
      set box [$iterm getBBox]
      return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDefUnits]}]
    }
  }
  return ""
}

# Put link pins under their slice's pins and fabric pins above them
set west_pins {}
set scan_pins {}
set edge_pins 0
set unmatched {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  if {$type == "POWER" || $type == "GROUND"} {
    continue
  }
  if {[string match {scan_in\[*} $name] || [string match {scan_out\[*} $name]} {
    lappend scan_pins $name
    continue
  }
  if {[string match link_* $name] || [string match fabric_req_* $name] || \
      [string match fabric_wr_* $name] || [string match fabric_rsp_* $name]} {
    set x [slice_pin_x $bterm]
    if {$x == ""} {
      lappend unmatched $name
      continue
    }
    set y [expr {[string match link_* $name] ? 0.0 : $die_top}]
    place_pin -pin_name $name -layer $edge_layer -location [list [on_track $x $edge_track] $y] \
      -pin_size {0.024 0.240} -force_to_die_boundary
    incr edge_pins
  } else {
    lappend west_pins $name
  }
}
if {[llength $unmatched] > 0} {
  error "floorplan: [llength $unmatched] link or fabric ports reach no slice pin, first [lindex $unmatched 0]"
}
puts "floorplan: $edge_pins link and fabric pins placed over their slice pins"

# Put the scan pins on the north edge at their chains' ends
#
# On the west edge, a chain that ends at the east end of the row would reach
# its pin only through the band, since no horizontal layer crosses a slice.
# Chains 0 to 15 run from u_slice0 to the lockup latches of u_slice7. The
# guard chain starts in the west column and ends at the registers of slice 7,
# below the first 4 um of that slice's north edge, where no other pin stands.
set chains $::env(SCAN_CHAINS)
set first_slice [$block findInst [lindex $floorplan_slices 0 0]]
set last_slice [$block findInst [lindex $floorplan_slices end 0]]
set column_pin_x [expr {[lindex $floorplan_west_column 0] + 20.0}]
set unplaced {}
foreach name [lsort -dictionary $scan_pins] {
  regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain
  if {$chain < $chains} {
    set slice [expr {$direction eq "in" ? $first_slice : $last_slice}]
    set box [[$slice findITerm $name] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
  } elseif {$name eq "scan_out\[$chains\]"} {
    set x [expr {[lindex $floorplan_slices end 1] + 2.0}]
  } elseif {$chain <= $chains + 1} {
    set x $column_pin_x
    set column_pin_x [expr {$column_pin_x + 1.0}]
  } else {
    lappend unplaced $name
    continue
  }
  place_pin -pin_name $name -layer $edge_layer -location [list [on_track $x $edge_track] $die_top] \
    -pin_size {0.024 0.240} -force_to_die_boundary
}
if {[llength $unplaced] > 0} {
  error "floorplan: scan ports [join $unplaced {, }] have no place on the north edge"
}
puts "floorplan: [llength $scan_pins] scan pins on the north edge at their chains' ends"

# Put guard_clk on the north edge above the middle of the row, where the
# H-tree starts. Fed from the west edge, the clock would take about 560 ps at
# SS to reach the middle, and every port path into a slice would lose 10% of
# that trunk to the derates, since input delays counted from a register get
# no common path credit.
set first_clock [[$first_slice findITerm guard_clk] getBBox]
set last_clock [[$last_slice findITerm guard_clk] getBBox]
set clock_x [expr {([$first_clock xMin] + [$first_clock xMax] + [$last_clock xMin] + [$last_clock xMax]) / 4.0 / [$block getDefUnits]}]
set west_pins [lsearch -all -inline -not -exact $west_pins guard_clk]
place_pin -pin_name guard_clk -layer $edge_layer -location [list [on_track $clock_x $edge_track] $die_top] \
  -pin_size {0.024 0.240} -force_to_die_boundary
puts "floorplan: guard_clk on the north edge at x = [format %.3f $clock_x] um"

# Order the west edge: the fabric clock next to the keep-out, then resets, test and AHB
set west_order {fabric_clk guard_rst_n fabric_rst_n test_mode scan_en ahb_*}
set ordered {}
foreach pattern $west_order {
  foreach name [lsort -dictionary $west_pins] {
    if {[string match $pattern $name] && [lsearch -exact $ordered $name] < 0} {
      lappend ordered $name
    }
  }
}
foreach name $west_pins {
  if {[lsearch -exact $ordered $name] < 0} {
    error "floorplan: port $name has no place on the west edge"
  }
}

# Space the west pins evenly above the keep-out
lassign $floorplan_west_column column_x0 column_y0 column_x1 column_y1
set west_start [expr {$column_y0 + 2.0}]
set west_pitch [expr {min(1.0, ($column_y1 - 2.0 - $west_start) / [llength $ordered])}]
set y $west_start
foreach name $ordered {
  place_pin -pin_name $name -layer $west_layer -location [list 0.0 [on_track $y $west_track]] \
    -pin_size {0.240 0.024} -force_to_die_boundary
  set y [expr {$y + $west_pitch}]
}
puts "floorplan: [llength $ordered] pins on the west edge from y = $west_start um at $west_pitch um"
