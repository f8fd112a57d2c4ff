# Link output registers on the south edge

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

# Hold each link output's register and its inverter beside the port, in the
# rows along the south edge, while the rest is placed around them. The
# output budget leaves about 440 ps from the clock pin to the port, and a
# register placed with its fan-in used most of it on the wire to the edge.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set held {}
set logic {}
set shared {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || ![string match link_* [$bterm getName]]} {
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
  set row 0
  foreach cell $cells {
    if {[string match BUF* [[$cell getMaster] getName]]} {
      continue
    }
    set width [[$cell getMaster] getWidth]
    set cell_x [expr {max([$core xMin], min($x - $width / 2, [$core xMax] - $width))}]
    set cell_x [expr {[$core xMin] + (($cell_x - [$core xMin]) / $site_width) * $site_width}]
    $cell setLocation $cell_x [expr {[$core yMin] + $row * $row_height}]
    $cell setPlacementStatus LOCKED
    lappend held [$cell getName]
    incr row
  }
}
puts "place_outputs: [llength $held] cells held at the south edge"
if {[llength $logic]} {
  puts "place_outputs: [llength $logic] link outputs driven by logic, not held: [lrange [lsort $logic] 0 9]"
}
if {[llength $shared]} {
  puts "place_outputs: [llength $shared] link outputs on registers that also feed logic, not held: [lrange [lsort $shared] 0 9]"
}
set ::guard_held_outputs [lsort -unique $held]
