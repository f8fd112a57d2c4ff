# Port loads fed from the pin

# Connect every logic load of a port's buffer tree that stands within reach
# um of the port's pin to the port net itself, and remove the buffers that
# are left without loads. Returns the number of loads moved.
proc feed_port_loads {port reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm $port]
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
      if {$net eq $port_net} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && abs($x - $pin_x) + abs($y - $pin_y) <= $reach * $dbu} {
        lappend near $iterm
      }
    }
  }

  # Move each load to the port net, then remove the buffers left unloaded
  foreach iterm $near {
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect $port_net
    puts "port_loads: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] fed from $port"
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
