# Port registers at the edges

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

# Return the flop whose D pin is the only load of an input port, through at
# most two inverters or buffers, or NULL
proc input_register {bterm} {
  set net [$bterm getNet]
  for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || [llength [$net getBTerms]] != 1} {
      return "NULL"
    }
    set load [lindex $loads 0]
    set cell [$load getInst]
    set master [[$cell getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $cell : "NULL"}]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return "NULL"
    }
    set net "NULL"
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "NULL"
}

# Return the number of input pins and ports that a cell's output drives
proc output_loads {cell} {
  set loads 0
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      incr loads [llength [$net getBTerms]]
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr loads
        }
      }
    }
  }
  return $loads
}

# Put a cell in a row counted from its port's edge, under the port
proc hold_at_port {bterm cell row} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set north [expr {[$box yMin] > ([$core yMin] + [$core yMax]) / 2}]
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
  lappend ::guard_held_outputs [$cell getName]
}

set block [ord::get_db_block]
set ::guard_held_outputs {}

# Hold each link and fabric output's register and its inverter beside the
# port, in the rows along its edge, while the rest is placed around them.
# The link budget leaves about 440 ps from the clock pin to the port, and a
# register placed with its fan-in spends most of it on the wire to the edge.
# The fabric outputs on the north edge lose time on that wire the same way,
# over 100 ps on the longest.
set logic {}
set shared {}
set outputs 0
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
  if {[output_loads [lindex $cells 0]] > 1} {
    lappend shared [$bterm getName]
    continue
  }
  set row 0
  foreach cell $cells {
    if {[string match BUF* [[$cell getMaster] getName]]} {
      continue
    }
    hold_at_port $bterm $cell $row
    incr outputs
    incr row
  }
}

# Hold each register that an input port alone feeds in the third row from
# its edge. Placed with its fan-out, such a register can stand over 100 um
# from its pin, and that wire then takes over a third of the port's 440 ps
# budget.
set inputs 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || ![regexp {^(link|fabric)_} [$bterm getName]]} {
    continue
  }
  set flop [input_register $bterm]
  if {$flop ne "NULL"} {
    hold_at_port $bterm $flop 2
    incr inputs
  }
}

puts "place_ports: $outputs output cells and $inputs input registers held at the link and fabric edges"
if {[llength $logic]} {
  puts "place_ports: [llength $logic] outputs driven by logic, not held: [lrange [lsort $logic] 0 9]"
}
if {[llength $shared]} {
  puts "place_ports: [llength $shared] outputs on registers that also feed logic, not held: [lrange [lsort $shared] 0 9]"
}
set ::guard_held_outputs [lsort -unique $::guard_held_outputs]

# Free the scan enable driver that scan_keep held through the floorplan
# Its input net can be shared with functional logic, and timing-driven
# placement then stops on the held load (RSZ-3006). The enable net itself
# stays held until the chains are stitched.
unset_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $::env(SCAN_ENABLE_NET)] -filter "direction == output"]]
puts "place_ports: freed the driver of $::env(SCAN_ENABLE_NET)"
