# Top clock trunk and H-tree

source $::env(PROJECT_ROOT)/flow/common/clone_gates.tcl
source $::env(TOP_FLOORPLAN_NUMBERS)

# Estimate clock wires on M5, as in the slice
set_wire_rc -clock -layer M5

# Tree buffer and repeater spacing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::tree_master [[ord::get_db] findMaster $::env(TOP_TREE_BUFFER)]
set ::tree_step $::env(TOP_TREE_STEP)
if {$::tree_master eq "NULL"} {
  utl::error FLW 950 "clock_tree: no cell $::env(TOP_TREE_BUFFER)"
}

# Place a clock buffer at x, y (um) on input and return its output net
proc tree_buffer {name x y input} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $::tree_master $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}

# Run a horizontal branch from x0 to x1 at y with evenly spaced repeaters,
# the last one at x1, and return the net of the last
proc tree_branch {name input x0 x1 y} {
  set count [expr {max(1, int(ceil(abs($x1 - $x0) / $::tree_step)))}]
  set net $input
  for {set index 1} {$index <= $count} {incr index} {
    set x [expr {$x0 + ($x1 - $x0) * $index / double($count)}]
    set net [tree_buffer ${name}_$index $x $y $net]
  }
  return $net
}

# Sort the guard clock's loads into slice pins and the top's own sinks
set clock_net [[$block findBTerm guard_clk] getNet]
set slice_pins {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} {
    utl::error FLW 951 "clock_tree: guard_clk is driven by [[$iterm getInst] getName]"
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend slice_pins [list [expr {$x / double($dbu)}] $iterm]
  } else {
    lappend top_sinks $iterm
  }
}
set slice_pins [lsort -real -index 0 $slice_pins]
if {[llength $slice_pins] != [llength $floorplan_slices]} {
  utl::error FLW 952 "clock_tree: [llength $slice_pins] slice clock pins on guard_clk"
}
puts "clock_tree: [llength $slice_pins] slice clock pins and [llength $top_sinks] top sinks on guard_clk"

# Rows along the north edge of the band: the trunk on top, then one row for
# each H-tree level, so that no two runs share a track. In the middle of the
# band the top's own wiring crowds the west half, and a west branch routed
# there picks up as much as 15 fF of coupling that the east ones do not,
# enough to put slice 0 112 ps after slice 7 at SS.
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set row_step $::env(TOP_TREE_ROW_STEP)
set spine_y [expr {$core_top - $row_step / 2.0}]
set level_rows [lmap level {1 2 3} {expr {$spine_y - $level * $row_step}}]
set pitch [expr {[lindex $floorplan_slices 1 1] - [lindex $floorplan_slices 0 1]}]
set center_x [expr {([lindex $slice_pins 0 0] + [lindex $slice_pins end 0]) / 2.0}]
set pin_box [[lindex [[$block findBTerm guard_clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]

# Carry the clock from its pin straight down to the spine, then along the
# spine to the middle of the row
foreach iterm [$clock_net getITerms] {
  $iterm disconnect
}
set length [expr {abs($center_x - $pin_x)}]
set count [expr {int(ceil($length / $::tree_step))}]
set net [tree_buffer guard_clk_trunk_0 $pin_x $spine_y $clock_net]
for {set index 1} {$index <= $count} {incr index} {
  set x [expr {$pin_x + ($center_x - $pin_x) * $index / double($count)}]
  set net [tree_buffer guard_clk_trunk_$index $x $spine_y $net]
}
puts "clock_tree: trunk of [expr {$count + 1}] buffers from the pin at x = [format %.1f $pin_x] um to x = [format %.1f $center_x] um"

# Fan out through three H-tree levels to the slice pins, two slice pitches,
# one and a half at each side
set nodes [list [list $center_x $net]]
set level 0
foreach offset [list [expr {2.0 * $pitch}] $pitch [expr {$pitch / 2.0}]] level_y $level_rows {
  incr level
  set next {}
  set index 0
  foreach node $nodes {
    lassign $node x net
    foreach side {-1 1} {
      set child_x [expr {$x + $side * $offset}]
      lappend next [list $child_x [tree_branch guard_clk_htree_${level}_$index $net $x $child_x $level_y]]
      incr index
    }
  }
  set nodes $next
}
set nodes [lsort -real -index 0 $nodes]

# Hang each slice pin on its leaf
set leaf_nets {}
foreach node $nodes pin $slice_pins {
  lassign $node node_x net
  lassign $pin pin_x iterm
  if {abs($node_x - $pin_x) > 1.0} {
    utl::error FLW 953 "clock_tree: leaf at [format %.2f $node_x] um misses [[$iterm getInst] getName] at [format %.2f $pin_x] um"
  }
  $iterm connect $net
  lappend leaf_nets $net
}

# Group the top's sinks: the west column on slice 0's leaf, the rest on the
# nearest leaf. The lockup latches after each slice's chains stay out of the
# groups and hang on that slice's feed, ahead of the tap delay chains. On a
# tap they would open about 900 ps after the falling edge at SS, and the
# half cycle left to the next slice's scan_in would then miss by about
# 45 ps in the functional mode.
set first_slice_x [lindex $floorplan_slices 0 1]
set groups [dict create]
set latches {}
foreach iterm $top_sinks {
  set inst [$iterm getInst]
  if {[string match DLL* [[$inst getMaster] getName]] && \
      [regexp {^u_slice([0-9]+)_scan_lockup\.} [$inst getName] -> latch_slice]} {
    lappend latches [list $iterm $latch_slice]
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  if {$x < $first_slice_x} {
    set group west
  } else {
    set group [expr {min([llength $nodes] - 1, max(0, int(round(($x - [lindex $nodes 0 0]) / $pitch))))}]
  }
  dict lappend groups $group [list $iterm $x $y]
}

# Feed the taps of each leaf from a buffer of their own beside the leaf
# buffer, on the same input. The slice pins then see equal loads, however
# many registers hang on their leaf.
set feeds [dict create]
foreach leaf [lsort -integer -unique [lmap group [dict keys $groups] {expr {$group eq "west" ? 0 : $group}}]] {
  set leaf_buffer [[[lindex $leaf_nets $leaf] getFirstOutput] getInst]
  set input [[$leaf_buffer findITerm A] getNet]
  lassign [$leaf_buffer getLocation] x y
  dict set feeds $leaf [tree_buffer guard_clk_feed_$leaf [expr {$x / double($dbu)}] \
    [expr {$y / double($dbu) - $row_step}] $input]
}
if {[dict size $feeds] != [llength $leaf_nets]} {
  puts "clock_tree: WARNING only [dict size $feeds] of [llength $leaf_nets] leaves carry taps, so their level 2 loads differ"
}

# Give each group a tap buffer at its centre, fed from its leaf's feed.
# cts.tcl adds delay in front of each tap once the subtrees are built.
set tap_nets {}
dict for {group sinks} $groups {
  set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / [llength $sinks]}]
  set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / [llength $sinks]}]
  set leaf [expr {$group eq "west" ? 0 : $group}]
  set tap [tree_buffer guard_clk_tap_$group $x $y [dict get $feeds $leaf]]
  foreach sink $sinks {
    [lindex $sink 0] connect $tap
  }
  lappend tap_nets [$tap getName]
  puts [format "clock_tree: tap %s on leaf %d at (%.1f, %.1f) um, %d sinks" $group $leaf $x $y [llength $sinks]]
}

# Hang the lockup latches on their slice's feed
foreach latch $latches {
  lassign $latch iterm latch_slice
  if {![dict exists $feeds $latch_slice]} {
    utl::error FLW 954 "clock_tree: no feed on leaf $latch_slice for [[$iterm getInst] getName]"
  }
  $iterm connect [dict get $feeds $latch_slice]
}
puts "clock_tree: [llength $latches] lockup latches on their slices' feeds"

# Route the trunk and the H-tree at five times the minimum width and three
# times the minimum spacing on M6 and M7, and keep the clock's upper nets on
# M5 to M7. The kit's width tables allow 1, 5, 9, 13 and 17 times the minimum
# on M4 to M7, so twice the width is illegal (the deck's M4.W.3 to M7.W.3),
# and the plain width puts the slice pins 137 ps later at global route. A
# wire above the minimum width needs 0.072 um to its neighbours, which three
# times the minimum spacing covers. The short drops on M4 and M5 keep the
# plain width, because there the wide rule leaves spacing markers at the
# slices' clock pins and Rect Only markers at the tree buffers, while on M6
# and M7 alone it routes clean.
set_routing_layers -clock M5-M7
create_ndr -name guard_clk_tree -width {M6:M7 *5} -spacing {M6:M7 *3}
set tree_nets 0
foreach tree_net [$block getNets] {
  if {[regexp {^guard_clk_(trunk|htree)_[0-9_]+_out$} [$tree_net getName]]} {
    assign_ndr -ndr guard_clk_tree -net [$tree_net getName]
    incr tree_nets
  }
}
puts "clock_tree: guard_clk_tree rule (five times the width, three times the spacing on M6 and M7) on $tree_nets trunk and H-tree nets, clock nets on M5 to M7"

# Build the subtrees below the taps and fabric_clk only. Without the list
# the tree builder would buffer the trunk again. Each gate drives its own
# group directly.
set fabric_net [[[$block findBTerm fabric_clk] getNet] getName]
set ::env(CTS_ARGS) [list -clk_nets [concat $tap_nets $fabric_net] \
  -buf_list $::env(CTS_BUF_LIST) -sink_clustering_enable -repair_clock_nets]
puts "clock_tree: tree builder on [llength $tap_nets] taps and $fabric_net"
global_connect
