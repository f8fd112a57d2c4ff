# Static drop of a level at the workload's power

source [file join [file dirname [info script]] power_estimate.tcl]

set level $::env(GRID_LEVEL)
set vdd $::env(GRID_VDD)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Charge the SRAMs and slices their stated power, since PSM adds a user power
# to the Liberty figure of the same instance rather than replacing it.
set stated [dict create]
foreach item [split $::env(GRID_STATED_POWER) ","] {
  lassign [split $item "="] master watts
  dict set stated $master $watts
}
set stated_total 0.0
set replaced_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $stated $master]} {
    continue
  }
  set cell [get_cells [$inst getName]]
  set liberty_watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  set watts [dict get $stated $master]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts - $liberty_watts}]
  set stated_total [expr {$stated_total + $watts}]
  set replaced_total [expr {$replaced_total + $liberty_watts}]
  puts [format "grid_analysis: %s (%s) charged %.3f mW in place of %.3f mW" [$inst getName] $master \
    [expr {$watts * 1e3}] [expr {$liberty_watts * 1e3}]]
}

# Take the M8 and M9 resistance from the extraction rules
if {[info exists ::env(GRID_LAYER_RC)] && $::env(GRID_LAYER_RC) ne ""} {
  source $::env(GRID_LAYER_RC)
}

set_pdnsim_net_voltage -net VDD -voltage $vdd
set_pdnsim_net_voltage -net VSS -voltage 0.0

# Write the feed points of each net
set sources [dict create VDD {} VSS {}]
if {$level eq "slice"} {
  # The top lands its M7 pairs on the M6 pins at a fixed pitch from the slice
  # origin. Feeding every micron of each pin instead gives the sign-off's view.
  set feed [expr {[info exists ::env(GRID_FEED)] ? $::env(GRID_FEED) : "landings"}]
  if {$feed ni {landings pins}} {
    error "grid_analysis: GRID_FEED must be landings or pins, not $feed"
  }
  set m7_pitch $::env(GRID_M7_PITCH)
  set m7_x [dict create VDD $::env(GRID_M7_VDD_X) VSS [expr {$::env(GRID_M7_VDD_X) + $::env(GRID_M7_PAIR_GAP)}]]
  set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
          continue
        }
        set x0 [expr {[$box xMin] / double($dbu)}]
        set x1 [expr {[$box xMax] / double($dbu)}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        if {$feed eq "pins"} {
          for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
            dict lappend sources $net_name [list $x $y]
          }
          continue
        }
        for {set x [dict get $m7_x $net_name]} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
          if {$x >= $x0 && $x <= $x1} {
            dict lappend sources $net_name [list $x $y]
          }
        }
      }
    }
  }
  set source_size 0.3
} else {
  set handle [open $::env(GRID_BUMPS)]
  set text [read $handle]
  close $handle
  foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> body]} {
      error "grid_analysis: no $net_name sources in $::env(GRID_BUMPS)"
    }
    foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body] {
      dict lappend sources $net_name [list $x $y]
    }
  }
  set source_size 1.0
}

set out $::env(POWER_OUT)
foreach net_name {VDD VSS} {
  set points [dict get $sources $net_name]
  if {[llength $points] == 0} {
    error "grid_analysis: no feed point found for $net_name"
  }
  set volts [expr {$net_name eq "VDD" ? $vdd : 0.0}]
  set handle [open $out.$net_name.vsrc w]
  foreach point $points {
    lassign $point x y
    puts $handle [format "%.3f, %.3f, %.3f, %.3f" $x $y $source_size $volts]
  }
  close $handle
  puts "grid_analysis: $net_name fed at [llength $points] points"
}

set total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] - $replaced_total + $stated_total}]
puts [format "grid_analysis: drawn %.3f mW, of which %.3f mW stated for macros or slices" [expr {$total * 1e3}] \
  [expr {$stated_total * 1e3}]]

# Solve each net
foreach net_name {VDD VSS} {
  analyze_power_grid -net $net_name -vsrc $out.$net_name.vsrc -voltage_file $out.$net_name.voltage.csv \
    -error_file $out.$net_name.errors
}

puts "grid_analysis: wrote $out.VDD.voltage.csv and $out.VSS.voltage.csv"
