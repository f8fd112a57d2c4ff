# Clock gate cloning

# Split the registers of a clock gate into groups of at most limit, each
# within span (half the perimeter of its bounding box), by halving the longer
# side of their bounding box at the median. With the count alone, one copy of
# the first routed slice drove 9 registers over 86 um, and its far register
# saw a clock slew of 181 ps at TT and arrived 105 ps after the mean.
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
# One gate with a hundred registers behind it got a buffer tree of its own,
# and its clock pin sat about 190 ps ahead of the registers, which left its
# enable that much less time. The copies share the enable and test enable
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
detailed_placement
