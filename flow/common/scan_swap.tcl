# Scan flop swap

# Swap every plain flop for its scan twin, keeping its name and nets. The SE
# and SI pins stay open until the chains are stitched after placement.
set block [ord::get_db_block]
set db [ord::get_db]
set swapped [dict create]
set refused {}
set lockups 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> edge drive suffix]} {
    set scan_master [$db findMaster SDF${edge}x${drive}_$suffix]
    if {$scan_master eq "NULL"} {
      lappend refused "[$inst getName] ($master)"
      continue
    }

    # Record the nets, then rebuild the instance on the scan master
    set name [$inst getName]
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    dict incr swapped "$master -> [$scan_master getName]"
  } elseif {[info exists ::env(SCAN_LOCKUP_CELL)] && $master eq $::env(SCAN_LOCKUP_CELL)} {
    incr lockups
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend refused "[$inst getName] ($master)"
  }
}

# Report the swap and stop on any flop without a scan twin
dict for {pair count} $swapped {
  puts "scan_swap: $count $pair"
}
if {[llength $refused]} {
  utl::error FLW 910 "scan_swap: [llength $refused] sequential cells without a scan twin, first [lindex $refused 0]"
}
puts "scan_swap: [tcl::mathop::+ 0 {*}[dict values $swapped]] flops swapped"
if {$lockups} {
  puts "scan_swap: $lockups lockup latches ($::env(SCAN_LOCKUP_CELL)) left as they are"
}
