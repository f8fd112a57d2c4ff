# Output registers at the edges

# Return the flop and the inverters or buffers between it and a port, or
# an empty list when the port is driven by logic
proc output_register {bterm} {
  set net [$bterm getNet]
  set cells {}
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [linsert $cells 0 $driver]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    lappend cells $driver
    set net [[$driver findITerm A] getNet]
  }
  return {}
}

# Hold each link and fabric output's register and its inverter beside the
# port, in the rows along its edge, while the rest is placed around them.
# The link budget leaves about 440 ps from the clock pin to the port, and a
# register placed with its fan-in used most of it on the wire to the edge
# (link_rsp_data, -51.2 ps routed). The fabric outputs on the north edge
# lost 123 ps on one wire the same way (fabric_wr_data[44] at placement).
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set held {}
set logic {}
set shared {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![regexp {^(link|fabric)_} [$bterm getName]]} {
    continue
  }
  set cells [output_register $bterm]
  if {![llength $cells]} {
    lappend logic [$bterm getName]
    continue
  }
  # Leave a register that also feeds logic where the placer puts it
  set flop [lindex $cells 0]
  set flop_net "NULL"
  foreach iterm [$flop getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set flop_net [$iterm getNet]
    }
  }
  set loads [llength [$flop_net getBTerms]]
  foreach iterm [$flop_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 1} {
    lappend shared [$bterm getName]
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
  set row 0
  foreach cell $cells {
    if {[string match BUF* [[$cell getMaster] getName]]} {
      continue
    }
    set width [[$cell getMaster] getWidth]
    set cell_x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site_width) * $site_width}]
    if {$north} {
      set cell_y [expr {[$core yMin] + (([$core yMax] - [$core yMin]) / $row_height - 1 - $row) * $row_height}]
    } else {
      set cell_y [expr {[$core yMin] + $row * $row_height}]
    }
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus LOCKED
    lappend held [$cell getName]
    incr row
  }
}
puts "place_outputs: [llength $held] cells held at the link and fabric edges"
if {[llength $logic]} {
  puts "place_outputs: [llength $logic] outputs driven by logic, not held: [lrange [lsort $logic] 0 9]"
}
if {[llength $shared]} {
  puts "place_outputs: [llength $shared] outputs on registers that also feed logic, not held: [lrange [lsort $shared] 0 9]"
}
set ::guard_held_outputs [lsort -unique $held]
