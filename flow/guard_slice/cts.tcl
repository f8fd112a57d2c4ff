# Slice after the clock tree

# Return the clock pins of registers and clock gates on the buffered tree
# below root. Only buffers are followed, so a pin never sits behind a gate.
proc ungated_sinks {root} {
  set sinks {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[regexp {^(SDF|DFF|ICG)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Return the late clock arrivals at the register clock pins, SRAMs left out
proc register_arrivals {side} {
  set srams {}
  foreach entry $::sram_clock_pins {
    lappend srams "[lindex $entry 0]/[lindex $entry 1]"
  }
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[get_full_name $pin] in $srams} {
      continue
    }
    set time [get_property $pin arrival_${side}_rise]
    if {$time ne "" && $time < 1e9} {
      lappend times $time
    }
  }
  return [lsort -real $times]
}

# Report the clock arrival at the registers and at each SRAM clock pin, late
# and early over the loaded corners
proc report_clock_arrivals {label} {
  foreach side {max min} {
    set times [register_arrivals $side]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts [format "clock_arrival: %s %s registers %d mean %.1f min %.1f max %.1f spread %.1f ps" \
      $label $side [llength $times] $mean [lindex $times 0] [lindex $times end] \
      [expr {[lindex $times end] - [lindex $times 0]}]]
    foreach entry $::sram_clock_pins {
      set pin [get_pins "[lindex $entry 0]/[lindex $entry 1]"]
      set time [get_property $pin arrival_${side}_rise]
      puts [format "clock_arrival: %s %s %s %.1f ps (%+.1f from the register mean)" \
        $label $side [get_full_name $pin] $time [expr {$time - $mean}]]
    }
  }
}

# Read the committed constraints again with the tree built, so that the port
# budgets count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(GUARD_SDC)
estimate_parasitics -placement

# Hang each SRAM clock pin on the tree through a buffer of its own beside
# the pin, fed from one of the ungated leaf nets nearest to it. Each of the
# six nearest nets is tried and the one that brings the pin closest to the
# registers' mean arrival is kept. A choice by distance and estimated
# arrival alone can leave an SRAM clock pin about 90 ps late, and its port
# inputs then need hold buffers.
set times [register_arrivals max]
set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set buffers 0
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name net_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  lassign [$iterm getAvgXY] found pin_x pin_y

  # Collect the nearest ungated leaf nets
  set candidates {}
  foreach sink [ungated_sinks [$block findNet $net_name]] {
    lassign [$sink getAvgXY] found x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [$sink getNet]]
  }
  if {![llength $candidates]} {
    utl::error FLW 931 "cts: no ungated clock pin under $net_name for $inst_name/$pin_name"
  }
  set nets {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    set net [lindex $candidate 1]
    if {$net ni $nets} {
      lappend nets $net
    }
    if {[llength $nets] == 6} {
      break
    }
  }

  # Place the pin's buffer beside it
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_[incr buffers]]
  set buffered [odb::dbNet_create $block sram_clock_net_$buffers]
  $buffered setSigType CLOCK
  [$buffer findITerm Y] connect $buffered
  $iterm connect $buffered
  $buffer setLocation [expr {$pin_x + 2000}] $pin_y
  $buffer setPlacementStatus PLACED

  # Try each net and keep the best
  set best ""
  foreach net $nets {
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set time [get_property [get_pins "$inst_name/$pin_name"] arrival_max_rise]
    puts [format "cts: %s/%s from %s arrives at %.1f ps (%+.1f from the register mean)" \
      $inst_name $pin_name [$net getName] $time [expr {$time - $mean}]]
    if {$best eq "" || abs($time - $mean) < [lindex $best 0]} {
      set best [list [expr {abs($time - $mean)}] $net]
    }
    [$buffer findITerm A] disconnect
  }
  [$buffer findITerm A] connect [lindex $best 1]
  puts [format "cts: %s/%s behind %s on %s, %.1f ps from the register mean" \
    $inst_name $pin_name [$buffer getName] [[lindex $best 1] getName] [lindex $best 0]]
}
estimate_parasitics -placement

# Reorder the chains by leaf net, so that most hops need no hold buffer
source $::env(PROJECT_ROOT)/flow/guard_slice/scan_reorder.tcl
estimate_parasitics -placement

# Report the tree and slack before repair
report_clock_arrivals built
report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
puts "cts: slack before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Repair the copied gates' enable nets, then setup and hold with the hold
# margin, and legalize. Setup repair here and at global route works on every
# failing endpoint, because with the flow's TNS_END_PERCENT of 10, hundreds of
# endpoints of the routed slice stay failing.
set ::env(TNS_END_PERCENT) 100
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Report slack after repair
puts "cts: slack after repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_clock_arrivals repaired
