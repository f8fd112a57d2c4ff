# Port loads fed from a buffer at the pin

# Feed every logic load of a port's buffer tree that stands within reach um
# of the port's pin from a new buffer of the given master at the pin, and
# remove the buffers that are left without loads. The port net drives the
# new buffer and the rest of its tree, so no logic meets the port without a
# buffer between. Returns the number of loads moved.
proc feed_port_loads {port reach buffer_master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 957 "port_loads: no port $port"
  }
  set master [[ord::get_db] findMaster $buffer_master]
  if {$master eq "NULL"} {
    utl::error FLW 958 "port_loads: no master $buffer_master"
  }
  set port_net [$bterm getNet]
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Find the loads beside the pin behind buffers
  set near {}
  set nets [list $port_net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && abs($x - $pin_x) + abs($y - $pin_y) <= $reach * $dbu} {
        lappend near $iterm
      }
    }
  }
  if {![llength $near]} {
    return 0
  }

  # Place the new buffer at the pin, inside the core; the ECO's detailed
  # placement legalizes it
  set buffer [odb::dbInst_create $block $master port_buffer_$port]
  set feed_net [odb::dbNet_create $block ${port}_near]
  $feed_net setSigType SIGNAL
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $pin_x))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $pin_y))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $port_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $feed_net
    }
  }
  puts "port_loads: [$buffer getName] ($buffer_master) added at the pin of $port"

  # Move each load to the new buffer, then remove the buffers left unloaded
  foreach iterm $near {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $feed_net
    puts "port_loads: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from [$buffer getName]"
    while {$net ne $port_net} {
      set loads 0
      set driver "NULL"
      foreach other [$net getITerms] {
        if {[$other isInputSignal]} {
          incr loads
        } elseif {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
      if {$loads || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set input_net "NULL"
      foreach other [$driver getITerms] {
        if {[$other isInputSignal]} {
          set input_net [$other getNet]
        }
      }
      puts "port_loads: removed [$driver getName], left without loads"
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $input_net
    }
  }
  return [llength $near]
}
