# Clock gate cloning

# Split the registers of a clock gate into groups of at most limit, each
# within span (half the perimeter of its bounding box), by halving the longer
# side of their bounding box at the median. The span is needed as well as the
# count, because a copy whose few registers lie far apart gives the far one a
# slow clock edge (181 ps at TT over 86 um) that arrives late against the mean.
proc split_sinks {sinks limit span} {
  set xs [lsort -integer [lmap sink $sinks {lindex $sink 1}]]
  set ys [lsort -integer [lmap sink $sinks {lindex $sink 2}]]
  set extent [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $limit && ($extent <= $span || [llength $sinks] < 2)} {
    return [list $sinks]
  }
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $half end] $limit $span]]
}

# Give every group of gated registers its own copy of the gate, placed at
# the group's centre, and size every gate to drive its group without a tree.
# A gate with a buffer tree behind it has its clock pin well ahead of its
# registers (about 190 ps for a hundred), which leaves its enable that much
# less time. The copies share the enable and test enable
# nets, so the function is unchanged.
set block [ord::get_db_block]
set limit $::env(GATE_CLONE_SINKS)
set span [expr {round($::env(GATE_CLONE_SPAN) * [$block getDbUnitsPerMicron])}]
set master [[ord::get_db] findMaster $::env(GATE_CLONE_MASTER)]
if {$master eq "NULL"} {
  utl::error FLW 932 "clone_gates: no cell $::env(GATE_CLONE_MASTER)"
}
set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
  }
  $gate swapMaster $master
  set groups [split_sinks $sinks $limit $span]
  if {[llength $groups] < 2} {
    continue
  }
  incr gates

  # Keep the first group on the gate, and move the gate to its centre
  set number 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$number == 0} {
      $gate setLocation $x $y
      incr number
      continue
    }
    set copy [odb::dbInst_create $block $master "[$gate getName]_copy$number"]
    foreach pin {CLK ENA SE} {
      set source [[$gate findITerm $pin] getNet]
      if {$source ne "NULL"} {
        [$copy findITerm $pin] connect $source
      }
    }
    set net [odb::dbNet_create $block "[$output getName]_copy$number"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr number
    incr copies
  }
}
puts "clone_gates: $copies copies of $gates clock gates, at most $limit registers a gate within $::env(GATE_CLONE_SPAN) um, each a [$master getName]"

# Move an enable's cells that a port reaches to the enable's gate copies.
# Before the tree a gate is one cell with one clock net, so the placer puts
# it and its enable's cells beside the enable's register inputs. The copies
# above go to their registers, but the enable's cells stay behind, so a port
# such as link_rsp_ready would run across the slice to them and back to the
# gate copies at its own edge. Moved to the copies, the cells keep the port's
# path at that edge.

# Return the net's driving instance, or "" for a port or an open net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Whether a port drives the net, directly or through buffers
proc port_fed {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Return the combinational cells of the enable's cone that feed nothing else,
# at most four deep, and whether a port reaches any of them
proc enable_cone {inst depth} {
  set cells [list $inst]
  set fed 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[port_fed $net]} {
      set fed 1
      continue
    }
    set driver [net_driver $net]
    if {$driver eq "" || $depth >= 3 || [$driver isFixed]} {
      continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]] || [$master isBlock]} {
      continue
    }
    if {[llength [$net getITerms]] != 2} {
      continue
    }
    lassign [enable_cone $driver [expr {$depth + 1}]] more more_fed
    lappend cells {*}$more
    set fed [expr {$fed || $more_fed}]
  }
  return [list $cells $fed]
}

# Only where the level asks for it (GATE_CLONE_PORT_ENABLES): the slice
set moved 0
set seen [dict create]
set move_enables [expr {[info exists ::env(GATE_CLONE_PORT_ENABLES)] && $::env(GATE_CLONE_PORT_ENABLES)}]
foreach gate [expr {$move_enables ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set enable [[$gate findITerm ENA] getNet]
  if {$enable eq "NULL" || [dict exists $seen [$enable getName]]} {
    continue
  }
  dict set seen [$enable getName] 1
  set driver [net_driver $enable]
  set loads {}
  set gates_only 1
  foreach iterm [$enable getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lappend loads $iterm
    if {[[$iterm getMTerm] getName] ne "ENA"} {
      set gates_only 0
    }
  }
  if {$driver eq "" || !$gates_only || [llength $loads] < 2 || [$driver isFixed]} {
    continue
  }
  set master [$driver getMaster]
  if {[$master isSequential] || [string match ICG* [$master getName]]} {
    continue
  }
  lassign [enable_cone $driver 0] cells fed
  if {!$fed} {
    continue
  }
  set x 0
  set y 0
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] gate_x gate_y
    incr x $gate_x
    incr y $gate_y
  }
  set x [expr {$x / [llength $loads]}]
  set y [expr {$y / [llength $loads]}]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  foreach cell $cells {
    lassign [$cell getLocation] old_x old_y
    $cell setLocation $x $y
    puts [format "clone_gates: moved %s of the enable of %d gate copies from (%.1f, %.1f) to (%.1f, %.1f) um" \
      [$cell getName] [llength $loads] [expr {$old_x / $dbu}] [expr {$old_y / $dbu}] \
      [expr {$x / $dbu}] [expr {$y / $dbu}]]
    incr moved
  }
}
puts "clone_gates: $moved cells of port-fed enables moved to their gate copies"
detailed_placement
