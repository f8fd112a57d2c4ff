# Flat timing of guard_top with its slices

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag "flat_timing: $mode $corner"

proc fail {message} {
  puts "flat_timing: FAIL $::mode $::corner $message"
  exit 1
}

# Check the inputs
foreach name {FLAT_TOP_NETLIST FLAT_SLICE_NETLIST FLAT_TOP_SPEF FLAT_SLICE_SPEF} {
  if {![file readable $::env($name)]} {
    fail "$name $::env($name) is missing"
  }
}
set libs $::env(FLAT_LIBS)
if {![llength $libs]} {
  fail "no Liberty files for $corner"
}

# Read this corner's cells
foreach lib $libs {
  if {![file readable $lib]} {
    fail "Liberty $lib is missing"
  }
  read_liberty $lib
}
puts "$tag: read [llength $libs] Liberty files"

# Link the top with the slice's own netlist
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
if {[catch {link_design -no_black_boxes guard_top} message]} {
  fail "guard_top did not link: $message"
}
if {![sta::network_is_linked]} {
  fail "guard_top did not link"
}

# Check that every slice is linked to its netlist, not to a view
for {set slice 0} {$slice < 8} {incr slice} {
  set instance [get_cells -quiet u_slice$slice]
  if {![llength $instance]} {
    fail "no instance u_slice$slice"
  }
  if {[get_property $instance ref_name] ne "guard_slice" || ![get_property $instance is_hierarchical]} {
    fail "u_slice$slice is not linked to the guard_slice netlist"
  }
}
set leaves [get_cells -hierarchical -quiet *]
puts "$tag: linked guard_top, [llength $leaves] instances"

# Find leaf cells without a Liberty cell
set unlinked 0
foreach instance $leaves {
  if {![get_property $instance is_hierarchical] && [$instance liberty_cell] eq "NULL"} {
    incr unlinked
    if {$unlinked <= 10} {
      puts "$tag: unlinked [get_full_name $instance] ([get_property $instance ref_name])"
    }
  }
}
if {$unlinked} {
  fail "$unlinked leaf instances have no Liberty cell"
}

# Annotate the top's own nets first, then each slice. OpenSTA joins a slice's
# port nets to the top's only in this order; read the other way round, every
# net across a slice boundary keeps the top's part alone.
read_spef $::env(FLAT_TOP_SPEF)
for {set slice 0} {$slice < 8} {incr slice} {
  read_spef -path u_slice$slice $::env(FLAT_SLICE_SPEF)
}
puts "$tag: read the top SPEF and the slice SPEF eight times"

# Read the mode's constraints with the tree counted as built
set ::clock_tree_built 1
set sdc [file join $::env(PROJECT_ROOT) constraints guard_top.$mode.sdc]
if {[info exists ::env(FLAT_SDC)]} {
  set sdc $::env(FLAT_SDC)
}
if {![file readable $sdc]} {
  fail "constraints $sdc are missing"
}
read_sdc $sdc

# Widen the derate on the slices' SRAMs as the slice's own constraints do.
# The top's constraints name no SRAM, so flat timing would otherwise time
# their typical view at the standard 5%.
set macros [get_lib_cells {*/fakeram7_64x256 */fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macros
set_timing_derate -late 1.10 -cell_delay $macros
set_timing_derate -early 1.10 -cell_check $macros
set_timing_derate -late 1.10 -cell_check $macros

# Count the drivers without parasitics, leaving out outputs that drive no
# net (the tree builder's dummy loads)
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set section ""
set unannotated 0
set partial ""
foreach line [split $text "\n"] {
  if {[regexp {^Found \d+ unannotated drivers} $line]} {
    set section unannotated
  } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
    set section partial
  } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {![llength $pin] || [$pin net] ne "NULL"} {
      incr unannotated
    }
  }
}
if {$section ne "partial"} {
  fail "parasitic annotation report not understood"
}
set bound $::env(FLAT_UNANNOTATED_MAX)
puts "$tag: unannotated drivers $unannotated, partially annotated $partial (bound $bound each)"
if {$unannotated > $bound || $partial > $bound} {
  fail "$unannotated unannotated and $partial partially annotated drivers, bound $bound"
}

# Count registers that no clock reaches. OpenSTA passes no edge through a
# clock gate whose test enable is held high, so in shift mode most registers
# stay untimed here although sign-off times them.
set registers [all_registers -clock_pins]
set unclocked 0
foreach pin $registers {
  if {![llength [get_property $pin clocks]]} {
    incr unclocked
  }
}
puts "$tag: [llength $registers] registers, $unclocked unclocked"

# Name the part of the design that holds a pin
proc part {pin} {
  if {[regexp {^(u_slice\d+)/} [get_full_name $pin] -> slice]} {
    return $slice
  }
  return top
}

# Find the worst path that starts in one part and ends in another. A search
# with -through on the 11,544 slice pins runs for over half an hour, so the
# worst path to each of the worst endpoints is scanned instead. A path that
# leaves a slice and comes back into the same slice is not counted.
set depth $::env(FLAT_CROSSING_DEPTH)
proc crossing {side} {
  set ends [find_timing_paths -path_delay $side -group_path_count $::depth -endpoint_path_count 1 -sort_by_slack]
  foreach end $ends {
    set from [get_property $end startpoint]
    set to [get_property $end endpoint]
    if {[part $from] ne [part $to]} {
      return [list [list $from $to] [format "slack %.1f from %s to %s" [get_property $end slack] [get_full_name $from] [get_full_name $to]]]
    }
  }
  return [list {} "none among the worst [llength $ends] endpoints"]
}

set summary [list "$tag: registers [llength $registers] unclocked $unclocked"]
set crossings {}
foreach side {max min} check {setup hold} {
  set wns [worst_slack -$side]
  set tns [total_negative_slack -$side]
  lappend summary [format "%s: %s wns %.1f tns %.1f" $tag $check $wns $tns]
  puts "$tag: $check slack found, scanning $depth endpoints for a crossing path"
  lassign [crossing $side] points text
  lappend summary "$tag: $check crossing $text"
  lappend crossings $points
}

# Write the reports
set report $::env(FLAT_REPORT)
file mkdir [file dirname $report]
sta::redirect_file_begin $report
puts "Flat timing of guard_top, mode $mode, corner $corner"
puts ""
foreach line $summary {
  puts $line
}
foreach side {max min} check {setup hold} points $crossings {
  puts ""
  puts "== $check endpoints"
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end
  puts ""
  puts "== $check worst path"
  report_checks -path_delay $side -fields {slew cap fanout} -digits 1
  puts ""
  puts "== $check worst crossing path"
  if {[llength $points]} {
    report_checks -from [lindex $points 0] -to [lindex $points 1] -path_delay $side -fields {slew cap fanout} -digits 1
  }
}
sta::redirect_file_end

# Print the summary last, so that the log shows it only for a whole report
foreach line $summary {
  puts $line
}
puts "$tag: report $report"
