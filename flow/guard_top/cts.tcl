# Top after the clock tree

source $::env(PROJECT_ROOT)/flow/guard_top/report_stage.tcl

# Time the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the slice's insertion delay as its registers' mean clock arrival,
# written beside each view, because the slice's port delays count from that
# mean. The midpoint of the view's earliest and latest clock tree paths sits
# about 10 ps after the mean at SS and FF. A view without the mean falls
# back to that midpoint.
proc view_insertion {path mean_path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  set start [string first {pin("guard_clk")} $text]
  set pin_text [string range $text $start [expr {$start + 1200}]]
  if {$start < 0 || \
      ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $pin_text -> early] || \
      ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $pin_text -> late]} {
    utl::error FLW 960 "cts: no clock tree paths for guard_clk in $path"
  }
  if {[file exists $mean_path]} {
    set handle [open $mean_path]
    set insertion [string trim [read $handle]]
    close $handle
    puts [format "cts: slice register mean %.1f ps from %s, clock tree paths %.1f to %.1f ps" \
      $insertion $mean_path $early $late]
    return $insertion
  }
  utl::warn FLW 964 "cts: no register mean in $mean_path, the midpoint of the clock tree paths stands in"
  set insertion [expr {($early + $late) / 2.0}]
  puts [format "cts: slice insertion delay %.1f ps (%.1f to %.1f) from %s" $insertion $early $late $path]
  return $insertion
}
set insertion [dict create slow [view_insertion $::env(SLICE_SS_LIB) $::env(SLICE_SS_MEAN)] \
  fast [view_insertion $::env(SLICE_FF_LIB) $::env(SLICE_FF_MEAN)]]

# Return the register and latch clock pins below net, through buffers and
# clock gates
proc tap_registers {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB|ICG)} $master]} {
        set output [[$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF|DLL|DHL)} $master]} {
        lappend pins "[$inst getName]/CLK"
      }
    }
  }
  return $pins
}

# Return the arrival at pin midway between early and late at one corner.
# With both corners loaded the late arrival is the slow corner's and the
# early one the fast corner's, and the constraints derate every path by 5%
# each way, so dividing by the derate gives the midpoint that sign-off takes.
proc corner_arrival {pin corner} {
  if {$corner eq "slow"} {
    return [expr {[get_property [get_pins $pin] arrival_max_rise] / 1.05}]
  }
  return [expr {[get_property [get_pins $pin] arrival_min_rise] / 0.95}]
}

# Return the mean arrival over pins at one corner
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [corner_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Return each corner's mean arrival over pins less its target
proc tap_errors {pins targets} {
  dict map {corner target} $targets {
    expr {[mean_arrival $pins $corner] - $target}
  }
}

# Print the slice pin arrivals at both corners
proc report_slice_pins {label} {
  foreach corner {slow fast} {
    set times [lmap pin [get_pins u_slice*/guard_clk] {corner_arrival [get_full_name $pin] $corner}]
    puts [format "cts: %s %s slice pins %s, spread %.1f ps" $label $corner \
      [join [lmap time $times {format %.1f $time}] " "] \
      [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }
}

# Find each tap, its registers and its slice
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps {}
foreach inst [$block getInsts] {
  if {[regexp {^guard_clk_tap_(.+)$} [$inst getName] -> group]} {
    set slice [expr {$group eq "west" ? 0 : $group}]
    set pins [tap_registers [[$inst findITerm Y] getNet]]
    if {![llength $pins]} {
      utl::error FLW 961 "cts: no register below [$inst getName]"
    }
    lappend taps [list $inst $slice $pins]
  }
}
if {![llength $taps]} {
  utl::error FLW 962 "cts: no guard_clk tap found"
}

# Give every lockup latch a clock buffer of its own beside it. The tree
# builder leaves each latch at the end of a long subtree net, where its
# clock slew reaches well over 100 ps at SS and the latch clock pins exceed
# the 60 ps clock slew limit at TT.
set latch_master [[ord::get_db] findMaster $::env(TOP_LATCH_CLOCK_BUFFER)]
set latch_buffers 0
set latch_pins {}
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    utl::error FLW 963 "cts: [$inst getName] has no clock"
  }
  set buffer [odb::dbInst_create $block $latch_master latch_clock_buffer_$latch_buffers]
  set output [odb::dbNet_create $block latch_clock_net_$latch_buffers]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  $clock_pin disconnect
  $clock_pin connect $output
  [$buffer findITerm Y] connect $output
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend latch_pins "[$inst getName]/CLK"
  incr latch_buffers
}
puts "cts: $latch_buffers lockup latches on clock buffers of their own"
global_connect
estimate_parasitics -placement

# Aim the taps past the slices' registers by the lockup latches' share of
# the register mean. The port delays count from the top register nearest the
# mean of all of them, and the latches on the feeds arrive about 270 ps before
# the taps' registers at SS, which pulls that mean several picoseconds ahead
# of the taps' own.
set tap_count [tcl::mathop::+ {*}[lmap entry $taps {llength [lindex $entry 2]}]]
set slice_clock_pins [lmap pin [get_pins u_slice*/guard_clk] {get_full_name $pin}]
set latch_shift [dict map {corner delay} $insertion {
  expr {[llength $latch_pins] ? [llength $latch_pins] / double($tap_count) * \
    ([mean_arrival $slice_clock_pins $corner] + $delay - [mean_arrival $latch_pins $corner]) : 0.0}
}]
puts [format "cts: %d lockup latches and %d tap registers, taps aimed %.1f ps slow and %.1f ps fast past the slices" \
  [llength $latch_pins] $tap_count [dict get $latch_shift slow] [dict get $latch_shift fast]]

# Delay each tap by a chain of buffers until its registers' mean arrival
# meets the slice's pin arrival plus its insertion delay. A buffer adds less
# at FF, relative to SS, than the slice's tree does, so no chain meets both
# corners exactly. The count is the one with the smaller of the two misses.
# The chain runs from the feed to the tap, so it also repeats the long wire
# to the west column.
report_slice_pins built
set delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]
foreach entry $taps {
  lassign $entry tap slice pins
  set targets [dict map {corner delay} $insertion {
    expr {[corner_arrival u_slice$slice/guard_clk $corner] + $delay + [dict get $latch_shift $corner]}
  }]
  set steps [dict create slow $::env(TOP_DELAY_STAGE_PS) fast [expr {0.6 * $::env(TOP_DELAY_STAGE_PS)}]]
  set feed [[$tap findITerm A] getNet]
  lassign [[[$feed getFirstOutput] getInst] getLocation] feed_x feed_y
  lassign [$tap getLocation] tap_x tap_y
  set chain {}
  set errors [tap_errors $pins $targets]
  for {set round 1} {$round <= 5} {incr round} {

    # Pick the count change that leaves the smaller worst miss
    set best 0
    set best_miss 1e9
    for {set change [expr {-[llength $chain]}]} {$change <= 40} {incr change} {
      set miss 0.0
      dict for {corner error} $errors {
        set miss [expr {max($miss, abs($error + $change * [dict get $steps $corner]))}]
      }
      if {$miss < $best_miss} {
        set best $change
        set best_miss $miss
      }
    }

    # Aim short at first, since the stage delay is only a guess until measured
    set count [expr {$round == 1 ? int(round(0.7 * $best)) : $best}]
    if {$count == 0} {
      break
    }

    # Add buffers at the tap end of the chain, or take them off there
    for {set index 0} {$index < $count} {incr index} {
      set name "[$tap getName]_delay_[expr {[llength $chain] + 1}]"
      set buffer [odb::dbInst_create $block $delay_master $name]
      set net [odb::dbNet_create $block ${name}_out]
      $net setSigType CLOCK
      set input [[$tap findITerm A] getNet]
      [$tap findITerm A] disconnect
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $net
      [$tap findITerm A] connect $net
      lappend chain $buffer
    }
    for {set index 0} {$index > $count && [llength $chain]} {incr index -1} {
      set buffer [lindex $chain end]
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm Y] getNet]
      [$tap findITerm A] disconnect
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      [$tap findITerm A] connect $input
      set chain [lrange $chain 0 end-1]
    }

    # Spread the chain evenly from the feed to the tap
    set total [llength $chain]
    set step 0
    foreach buffer $chain {
      incr step
      set x [expr {round($feed_x + ($tap_x - $feed_x) * $step / ($total + 1.0))}]
      set y [expr {round($feed_y + ($tap_y - $feed_y) * $step / ($total + 1.0))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    estimate_parasitics -placement

    # Measure each corner's delay per buffer
    set before $errors
    set errors [tap_errors $pins $targets]
    dict for {corner error} $errors {
      set change [expr {($error - [dict get $before $corner]) / $count}]
      if {$change > 0} {
        dict set steps $corner $change
      }
    }
    puts [format "cts: %s round %d, %d delay buffers, off target by %.1f ps slow, %.1f ps fast" \
      [$tap getName] $round $total [dict get $errors slow] [dict get $errors fast]]
  }
  puts [format "cts: %s balanced with %d delay buffers, %d registers, mean arrival %.1f ps slow, %.1f ps fast, target %.1f and %.1f ps" \
    [$tap getName] [llength $chain] [llength $pins] [mean_arrival $pins slow] [mean_arrival $pins fast] \
    [dict get $targets slow] [dict get $targets fast]]
}
global_connect
estimate_parasitics -placement
set top_pins [concat $latch_pins {*}[lmap entry $taps {lindex $entry 2}]]
puts [format "cts: top registers' mean %.1f ps slow, %.1f ps fast, slices' registers %.1f and %.1f ps" \
  [mean_arrival $top_pins slow] [mean_arrival $top_pins fast] \
  [expr {[mean_arrival $slice_clock_pins slow] + [dict get $insertion slow]}] \
  [expr {[mean_arrival $slice_clock_pins fast] + [dict get $insertion fast]}]]

# Read the constraints again with the taps balanced, so that the port
# budgets count from the registers' mean clock arrival. Read before the
# balancing, they would take their reference register from the unbalanced tree.
set ::clock_tree_built 1
read_sdc $::env(TOP_FLOW_SDC)

# Report the tree and slack before repair
report_slice_pins balanced
report_top_clock built
report_top_stage "cts before repair"

# Repair slew, setup and hold with the hold margin
repair_design_helper
repair_timing_helper

# Delay the port paths into the slices that still miss hold at FF. The
# repair buffers a path only where its SS setup slack covers the whole hold
# miss, and on these it never does, because their input delays take no
# common path credit from the reference register. So each round adds one
# delay cell in front of every such slice pin whose setup slack still pays
# for the cell, and leaves the pins that fail setup as they are.
set hold_margin $::env(HOLD_SLACK_MARGIN)
set setup_cost $::env(TOP_HOLD_SETUP_COST_PS)
set hold_cells 0
set hold_pins [dict create]
for {set round 1} {$round <= 8} {incr round} {
  set failing {}
  foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $hold_margin] {
    set pin [get_full_name [get_property $end endpoint]]
    set start [get_full_name [get_property $end startpoint]]
    if {[regexp {^u_slice[0-9]+/} $pin] && [string first / $start] < 0} {
      lappend failing $pin
    }
  }
  set chosen {}
  foreach pin $failing {
    if {[get_property [get_pins $pin] slack_max] - $setup_cost >= 0} {
      lappend chosen $pin
    }
  }
  puts "cts: hold round $round, [llength $failing] port pins into the slices below $hold_margin ps, [llength $chosen] with setup room"
  if {![llength $chosen]} {
    break
  }
  set index 0
  foreach pin $chosen {
    set net [get_nets -of_objects [get_pins $pin]]
    set driver [get_cells -of_objects [get_pins -of_objects $net -filter "direction==output"]]
    lassign [[[ord::get_db_block] findInst [get_full_name $driver]] getLocation] x y
    insert_buffer -buffer_cell $::env(TOP_HOLD_BUFFER) -load_pins [get_pins $pin] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name port_hold_${round}_$index -net_name port_hold_${round}_${index}_net
    dict incr hold_pins $pin
    incr index
    incr hold_cells
  }
  estimate_parasitics -placement
}
puts "cts: $hold_cells delay cells on [dict size $hold_pins] slice pins"

# Legalize
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report after repair
report_slice_pins repaired
report_top_clock repaired
report_top_stage "cts after repair"
