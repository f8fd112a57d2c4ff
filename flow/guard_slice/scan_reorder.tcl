# Scan chain order by clock net

# Return the scan flop whose SI the net reaches through buffers, and the
# buffers passed on the way
proc reorder_next {net} {
  set pending [list $net]
  set passed {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI" && [regexp {^SDF} $master]} {
        return [list $inst $passed]
      }
      if {[regexp {^BUF} $master] && ![string match *_scan_buffer [$inst getName]]} {
        lappend passed $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list "" $passed]
}

proc reorder_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc reorder_clock_net {inst} {
  return [[$inst findITerm CLK] getNet]
}

# Count the hops of an order whose two flops share a clock net
proc reorder_shared {order} {
  set shared 0
  for {set index 1} {$index < [llength $order]} {incr index} {
    if {[reorder_clock_net [lindex $order $index]] eq [reorder_clock_net [lindex $order [expr {$index - 1}]]]} {
      incr shared
    }
  }
  return $shared
}

# Reorder each chain so that flops on one clock net follow each other. The
# chains keep their flops, ends and lengths. Ordered by location alone, about
# two hops in three join flops on different leaf nets, up to 60 ps apart
# after the tree, and each such hop needs hold buffers.
set block [ord::get_db_block]
set passed_buffers {}
set hops 0
set shared_before 0
set shared_after 0
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set in_buffer [$block findInst "scan_in_${chain}_scan_buffer"]
  if {$in_buffer eq "NULL"} {
    utl::error FLW 941 "scan_reorder: no input buffer on chain $chain"
  }
  set start [[$in_buffer findITerm Y] getNet]
  set order {}
  set net $start
  while {1} {
    lassign [reorder_next $net] inst passed
    lappend passed_buffers {*}$passed
    if {$inst eq ""} {
      break
    }
    lappend order $inst
    set net [reorder_output_net $inst]
  }
  set out_buffer [$block findInst "scan_out_${chain}_scan_buffer"]
  if {[llength $order] < 2 || $out_buffer eq "NULL"} {
    utl::error FLW 940 "scan_reorder: chain $chain has [llength $order] flops or no output buffer"
  }

  # Keep the synchronizer first stages at the front
  set leading {}
  set rest {}
  foreach inst $order {
    if {![llength $rest] && [regexp $::env(SCAN_LEADING_FLOPS) [$inst getName]]} {
      lappend leading $inst
    } else {
      lappend rest $inst
    }
  }

  # Group the rest by clock net, groups in order of their first flop
  set groups [dict create]
  foreach inst $rest {
    dict lappend groups [reorder_clock_net $inst] $inst
  }
  set reordered $leading
  dict for {clock_net members} $groups {
    lappend reordered {*}$members
  }
  incr hops [expr {[llength $order] - 1}]
  incr shared_before [reorder_shared $order]
  incr shared_after [reorder_shared $reordered]

  # Connect each SI to the previous flop, and the output buffer to the last
  set previous $start
  foreach inst $reordered {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [reorder_output_net $inst]
  }
  set input [$out_buffer findITerm A]
  $input disconnect
  $input connect $previous
  lappend passed_buffers {*}[lindex [reorder_next $previous] 1]
}

# Remove the buffers that the old hops left without loads, until none is left
set names [lsort -unique [lmap inst $passed_buffers {$inst getName}]]
set removed 0
set found 1
while {$found} {
  set found 0
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]]} {
      continue
    }
    set loads 0
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      incr removed
      set found 1
    }
  }
}
puts "scan_reorder: $hops hops, $shared_before on one clock net before and $shared_after after, $removed buffers removed"
