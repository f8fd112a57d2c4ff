# Placed database checks for CI

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(GUARD_ODB) 2_floorplan.sdc
set failures 0

proc ci_result {passed message} {
  upvar failures failures
  if {$passed} {
    puts "ci_checks: ok   $message"
  } else {
    puts "ci_checks: FAIL $message"
    incr failures
  }
}

# Check the flow's constraints, with scan_en free. The mode
# files hold test_mode at 1 in shift, where OpenSTA passes no clock through a
# clock gate whose SE is held high, so their endpoints are judged by signoff.
read_sdc $::env(GUARD_SDC)
set report $::env(OBJECTS_DIR)/ci_check_setup.txt
check_setup -verbose > $report
set lines [split [string trim [read [set handle [open $report]]]] \n]
close $handle
ci_result [expr {[llength $lines] == 0}] "check_setup is clean ([lindex $lines 0])"

# Read every mode's constraints; a name that matches nothing warns (STA-0366 and kin), and the caller fails on it
foreach sdc $::env(GUARD_SDCS) {
  puts "ci_checks: reading $sdc"
  read_sdc $sdc
}

# Legalize a globally placed database, so that overlaps are real
if {[info exists ::env(GUARD_LEGALIZE)]} {
  detailed_placement
  write_db $::env(GUARD_LEGALIZE)
}

# Check the macros: inside the core, on the grid, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set placed [expr {[$inst getPlacementStatus] in {LOCKED FIRM PLACED}}]
  ci_result [expr {$inside && $on_grid && $placed}] "macro [$inst getName] legal ([$inst getPlacementStatus], [$inst getOrient])"
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      ci_result 0 "macro [$inst getName] overlaps [$other getName]"
    }
  }
}
ci_result [expr {[llength $macros] == 5}] "[llength $macros] macros"

# Check every supply pin and both grids
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
ci_result [expr {[llength $open] == 0}] "every supply pin connected ([llength $open] open[expr {[llength $open] ? ", first [lindex $open 0]" : ""}])"
foreach net {VDD VSS} {
  set code [catch {check_power_grid -net $net} message]
  ci_result [expr {$code == 0}] "check_power_grid -net $net $message"
}

if {$failures} {
  puts "ci_checks: FAILED $failures checks"
  exit 1
}
puts "ci_checks: all checks passed"
