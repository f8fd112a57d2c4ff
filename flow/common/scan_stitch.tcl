# Scan chain stitching by location

# List the scan flops whose names match pattern
proc scan_flops {{pattern {.*}}} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF[HL]x} [[$inst getMaster] getName]] && [regexp $pattern [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# Split flops into chains of equal length, one vertical stripe each. A chain
# runs south down the stripe's west half and north up its east half, so both
# ends sit near the north edge. Flops in leading (synchronizer first stages)
# go to the front of their chain, because a chain must never end on one.
proc scan_order {flops chains leading} {
  set placed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend placed [list $x $y $inst]
  }
  set placed [lsort -integer -index 0 $placed]
  set total [llength $placed]
  set ordered {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $placed [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set up [lsort -integer -increasing -index 1 [lrange $stripe $half end]]
    set first {}
    set rest {}
    foreach entry [concat $down $up] {
      set inst [lindex $entry 2]
      if {$inst in $leading} {
        lappend first $inst
      } else {
        lappend rest $inst
      }
    }
    lappend ordered [concat $first $rest]
  }
  return $ordered
}

# Order the flops of one chain up and down columns of width (in database
# units), west to east, with the flops in leading at the front
proc scan_snake {flops width leading} {
  set columns [dict create]
  foreach inst $flops {
    lassign [$inst getLocation] x y
    dict lappend columns [expr {$x / $width}] [list $y $inst]
  }
  set first {}
  set rest {}
  set direction -increasing
  foreach column [lsort -integer [dict keys $columns]] {
    foreach entry [lsort -integer -index 0 $direction [dict get $columns $column]] {
      set inst [lindex $entry 1]
      if {$inst in $leading} {
        lappend first $inst
      } else {
        lappend rest $inst
      }
    }
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  return [concat $first $rest]
}

# Rebuild a scan flop on its plain twin, keeping its name, place and nets
proc scan_unscan {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^SDF([HL])x([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    utl::error FLW 924 "scan_stitch: [$inst getName] ($master) is no scan flop"
  }
  set plain [[ord::get_db] findMaster DFF${edge}QNx${drive}_$suffix]
  if {$plain eq "NULL"} {
    utl::error FLW 925 "scan_stitch: no plain twin for [$inst getName] ($master)"
  }
  set block [ord::get_db_block]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial] && $pin ni {SE SI}} {
      lappend nets $pin [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $plain $name]
  foreach {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  puts "scan_stitch: $name kept off the chains as [$plain getName]"
}

# Return the input port that clocks a flop, through buffers, inverters and
# clock gates, or an empty string
proc scan_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Return the lockup latch that a block's scan_out pin reaches through
# buffers, or an empty string. Timing-driven placement may have resized the
# latch, so any drive strength and threshold of master_name is taken.
proc scan_find_lockup {instance chain master_name} {
  set family "^[regsub {x[0-9]+_.*$} $master_name {}]x\[0-9\]+_"
  set net [[$instance findITerm "scan_out\[$chain\]"] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[regexp $family [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $load
      }
      if {[regexp {^BUF} [[$load getMaster] getName]]} {
        set next [[$load findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

# Return the net on an instance pin, creating one if the pin is open
proc scan_pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Return the net on a port, creating one if the port is open
proc scan_port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
}

# Remove the tie cells that drive net
proc scan_remove_ties {net} {
  foreach iterm [$net getITerms] {
    set tie [$iterm getInst]
    if {[$iterm isOutputSignal] && [regexp {^TIE} [[$tie getMaster] getName]]} {
      $iterm disconnect
      odb::dbInst_destroy $tie
    }
  }
}

# Drive an output port from a flop's QN, through the port buffer if
# buffer_ports placed one, else through a new buffer
proc scan_drive_port {name inst buffer_master} {
  set block [ord::get_db_block]
  set port_net [scan_port_net $name]
  set driver "NULL"
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set input [$driver findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect [scan_pin_net $inst QN]
    scan_remove_ties $tie_net
    return
  }
  if {$driver ne "NULL" && ![regexp {^TIE} [[$driver getMaster] getName]]} {
    utl::error FLW 921 "scan_stitch: $name is driven by [$driver getName], not a tie cell"
  }
  scan_remove_ties $port_net

  # Name the buffer without the port's brackets. The SPEF readers do not find
  # the pins of an instance named after a port bit (scan_out[4]_scan_buffer),
  # and the chain-end nets would then go unannotated.
  set buffer_name "[string map {[ _ ] {}} $name]_scan_buffer"
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] $buffer_name]
  [$buffer findITerm A] connect [scan_pin_net $inst QN]
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
}

# Return the net that a chain's first flop reads from an input port. The
# port meets only a buffer placed at its pin, because sign-off requires a
# buffer at every port, and a port wired straight to a flop's SI would have
# none.
proc scan_receive_port {name buffer_master} {
  set block [ord::get_db_block]
  set port_net [scan_port_net $name]
  set clean [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] ${clean}_scan_buffer]
  set net [odb::dbNet_create $block ${clean}_scan_net]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set box [[$block findBTerm $name] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Return the net that an input port drives, past its port buffer if it has one
proc scan_buffered_port {name} {
  set net [scan_port_net $name]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    return [[[lindex $loads 0] findITerm Y] getNet]
  }
  return $net
}

# Put a gate on test_net in front of the buffer that drives an output port
proc scan_gate_port {name master test_net} {
  set block [ord::get_db_block]
  set buffer "NULL"
  foreach iterm [[scan_port_net $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  if {$buffer eq "NULL" || ![regexp {^BUF} [[$buffer getMaster] getName]]} {
    utl::error FLW 935 "scan_stitch: $name is not driven by a buffer"
  }
  set input [$buffer findITerm A]
  set chain_net [$input getNet]
  set clean [string map {[ _ ] {}} $name]
  set gated [odb::dbNet_create $block ${clean}_gated]
  set gate [odb::dbInst_create $block $master ${clean}_test_gate]
  $input disconnect
  $input connect $gated
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $test_net
  [$gate findITerm Y] connect $gated
  $gate setLocation {*}[$buffer getLocation]
  $gate setPlacementStatus PLACED
}

# Connect one chain: SE to the enable net, SI from the previous QN
proc scan_connect {flops scan_in scan_out enable_net buffer_master} {
  set previous [scan_receive_port $scan_in $buffer_master]
  foreach inst $flops {
    [$inst findITerm SE] connect $enable_net
    [$inst findITerm SI] connect $previous
    set previous [scan_pin_net $inst QN]
  }
  scan_drive_port $scan_out [lindex $flops end] $buffer_master
}

# Stitch this level's chains
if {[info exists ::env(SCAN_CHAINS)]} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set chains $::env(SCAN_CHAINS)

  # Keep the scan enable qualifiers off the chains. They must hold their value
  # through shift, and a shifted zero would stop the chains part-way.
  set excluded_pattern {(^|[./])[^./]*test_entered_reg$}
  if {[info exists ::env(SCAN_EXCLUDED_FLOPS)]} {
    set excluded_pattern $::env(SCAN_EXCLUDED_FLOPS)
  }
  set excluded [scan_flops $excluded_pattern]
  if {![llength $excluded]} {
    utl::error FLW 927 "scan_stitch: no scan flop matches $excluded_pattern"
  }
  foreach inst $excluded {
    scan_unscan $inst
  }

  set flops [scan_flops]
  set leading [scan_flops $::env(SCAN_LEADING_FLOPS)]
  puts "scan_stitch: [llength $flops] scan flops, [llength $leading] synchronizer first stages"
  if {![llength $leading]} {
    utl::error FLW 923 "scan_stitch: no flop matches $::env(SCAN_LEADING_FLOPS)"
  }

  # Free the enable nets, kept through the floorplan, for their loads and buffering
  set enable_nets {}
  foreach name $::env(SCAN_ENABLE_NET) {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 922 "scan_stitch: no net $name"
    }
    lappend enable_nets $net
    unset_dont_touch [get_nets $name]
    unset_dont_touch [get_cells -of_objects [get_pins -of_objects [get_nets $name] -filter "direction == output"]]
  }

  if {![info exists ::env(SCAN_BLOCK_MASTER)]} {
    # Split this level's flops into equal chains on one enable
    set chain 0
    foreach order [scan_order $flops $chains $leading] {
      if {[lindex $order end] in $leading} {
        utl::error FLW 928 "scan_stitch: chain $chain would end on [[lindex $order end] getName]"
      }
      scan_connect $order "scan_in\[$chain\]" "scan_out\[$chain\]" [lindex $enable_nets 0] $::env(SCAN_BUFFER_CELL)
      puts "scan_stitch: chain $chain, [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
      incr chain
    }
  } else {
    # Check the block chains, which the RTL carries from one block to the next
    # through a lockup latch on the block's clock
    set clock_ports $::env(SCAN_CLOCK_PORTS)
    if {[llength $clock_ports] != [llength $enable_nets]} {
      utl::error FLW 929 "scan_stitch: SCAN_CLOCK_PORTS and SCAN_ENABLE_NET differ in length"
    }
    set instances {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $::env(SCAN_BLOCK_MASTER)} {
        lappend instances $inst
      }
    }
    if {![llength $instances]} {
      utl::error FLW 931 "scan_stitch: no instance of $::env(SCAN_BLOCK_MASTER)"
    }
    foreach inst $instances {
      set clock_net [[$inst findITerm [lindex $clock_ports 0]] getNet]
      for {set chain 0} {$chain < $chains} {incr chain} {
        if {[[$inst findITerm "scan_in\[$chain\]"] getNet] eq "NULL"} {
          utl::error FLW 926 "scan_stitch: [$inst getName]/scan_in\[$chain\] is open"
        }
        set pin_net [[$inst findITerm "scan_out\[$chain\]"] getNet]
        if {$pin_net eq "NULL"} {
          utl::error FLW 926 "scan_stitch: [$inst getName]/scan_out\[$chain\] is open"
        }
        set latch [scan_find_lockup $inst $chain $::env(SCAN_LOCKUP_CELL)]
        if {$latch eq ""} {
          set loads [lmap iterm [$pin_net getITerms] {string cat [[$iterm getInst] getName] " (" [[[$iterm getInst] getMaster] getName] ")"}]
          utl::error FLW 934 "scan_stitch: [$inst getName]/scan_out\[$chain\] reaches no $::env(SCAN_LOCKUP_CELL), its net holds [join $loads {, }]"
        }
        if {[[$latch findITerm CLK] getNet] ne $clock_net} {
          utl::error FLW 937 "scan_stitch: [$latch getName] is not clocked from [$clock_net getName]"
        }
      }
    }
    puts "scan_stitch: chains 0 to [expr {$chains - 1}] pass [llength $instances] blocks, [expr {[llength $instances] * $chains}] lockup latches, left as the RTL wired them"

    # Sort this level's own flops by the port that clocks them
    set domains [dict create]
    foreach port $clock_ports {
      dict set domains $port {}
    }
    foreach inst $flops {
      set port [scan_clock_root $inst]
      if {![dict exists $domains $port]} {
        utl::error FLW 932 "scan_stitch: [$inst getName] is clocked from '$port', not from $clock_ports"
      }
      dict lappend domains $port $inst
    }

    # Stitch one chain for each clock after the block chains
    set width [expr {20 * [$block getDbUnitsPerMicron]}]
    set chain $chains
    foreach port $clock_ports enable_net $enable_nets {
      set domain_flops [dict get $domains $port]
      if {![llength $domain_flops]} {
        utl::error FLW 933 "scan_stitch: no scan flop on $port"
      }
      set order [scan_snake $domain_flops $width $leading]
      if {[lindex $order end] in $leading} {
        utl::error FLW 928 "scan_stitch: chain $chain would end on [[lindex $order end] getName]"
      }
      scan_connect $order "scan_in\[$chain\]" "scan_out\[$chain\]" $enable_net $::env(SCAN_BUFFER_CELL)
      puts "scan_stitch: chain $chain on $port and [$enable_net getName], [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
      incr chain
    }

    # Hold this level's chain outputs low outside test mode, as the RTL holds the block chains
    set gate_master [$db findMaster $::env(SCAN_GATE_CELL)]
    if {$gate_master eq "NULL"} {
      utl::error FLW 936 "scan_stitch: no cell $::env(SCAN_GATE_CELL)"
    }
    set test_net [scan_buffered_port $::env(SCAN_TEST_PORT)]
    for {set gated $chains} {$gated < $chain} {incr gated} {
      scan_gate_port "scan_out\[$gated\]" $gate_master $test_net
    }
    puts "scan_stitch: scan_out\[$chains\] to scan_out\[[expr {$chain - 1}]\] gated by [$test_net getName]"
  }
}
