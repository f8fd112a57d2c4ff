# Static drop of a level at the workload's power

source [file join [file dirname [info script]] power_estimate.tcl]

set level $::env(GRID_LEVEL)
set vdd $::env(GRID_VDD)
set scale $::env(GRID_SCALE)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
if {![string is double -strict $scale] || $scale <= 0} {
  error "grid_analysis: GRID_SCALE must be a positive number, not '$scale'"
}

# Read the landing vias, one row each
set handle [open $::env(GRID_LANDINGS)]
gets $handle header
if {$header ne "slice\tnet\tx_um\ty_um\tlocal_x_um\tlocal_y_um\twidth_um\theight_um"} {
  error "grid_analysis: $::env(GRID_LANDINGS) does not start with the landing header"
}
set landings [dict create]
while {[gets $handle line] >= 0} {
  set fields [split $line "\t"]
  if {[llength $fields] != 8} {
    error "grid_analysis: unparsed landing line '$line'"
  }
  lassign $fields name net_name x y local_x local_y width height
  dict lappend landings $name,$net_name [list $x $y $local_x $local_y $width $height]
}
close $handle
set slice_names [lsort -unique [lmap key [dict keys $landings] {lindex [split $key ,] 0}]]
if {[llength $slice_names] != 8} {
  error "grid_analysis: landings name [llength $slice_names] slices, not 8"
}

# Charge the SRAMs their stated power and every instance the scale. PSM adds a
# user power to the Liberty figure of the same instance rather than replacing
# it, so each user power is the difference.
set stated [dict create]
foreach item [split $::env(GRID_STATED_POWER) ","] {
  if {$item eq ""} {
    continue
  }
  lassign [split $item "="] master watts
  dict set stated $master $watts
}
set stated_total 0.0
set replaced_total 0.0
set scaled 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "guard_slice" || [[[$inst getMaster] getLib] getName] eq "grid_landing"} {
    continue
  }
  if {![dict exists $stated $master] && $scale == 1.0} {
    continue
  }
  set cell [sta::find_instance [$inst getName]]
  if {$cell eq "NULL" || $cell eq ""} {
    error "grid_analysis: [$inst getName] is not in the timing network"
  }
  set liberty_watts [lindex [sta::instance_power $cell [sta::cmd_scene]] 3]
  if {[dict exists $stated $master]} {
    set watts [dict get $stated $master]
    set stated_total [expr {$stated_total + $watts}]
    set replaced_total [expr {$replaced_total + $liberty_watts}]
    puts [format "grid_analysis: %s (%s) charged %.3f mW in place of %.3f mW" [$inst getName] $master \
      [expr {$watts * 1e3}] [expr {$liberty_watts * 1e3}]]
  } else {
    set watts $liberty_watts
  }
  if {$watts * $scale != $liberty_watts} {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$watts * $scale - $liberty_watts}]
    incr scaled
  }
}
set own_total [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] - $replaced_total + $stated_total}]
puts [format "grid_analysis: scale %.3f, %d instances given a user power" $scale $scaled]

# Take the M8 and M9 resistance from the extraction rules
if {[info exists ::env(GRID_LAYER_RC)] && $::env(GRID_LAYER_RC) ne ""} {
  source $::env(GRID_LAYER_RC)
}

set_pdnsim_net_voltage -net VDD -voltage $vdd
set_pdnsim_net_voltage -net VSS -voltage 0.0

set sources [dict create VDD {} VSS {}]
if {$level eq "slice"} {
  # Feed the slice at the landing vias, which every slice must share
  set reference [lindex $slice_names 0]
  foreach net_name {VDD VSS} {
    set points [lsort [lmap row [dict get $landings $reference,$net_name] {lrange $row 2 3}]]
    foreach name $slice_names {
      set other [lsort [lmap row [dict get $landings $name,$net_name] {lrange $row 2 3}]]
      if {$other ne $points} {
        error "grid_analysis: $name has other $net_name landings than $reference, so one slice solve cannot stand for both"
      }
    }
    foreach row [dict get $landings $reference,$net_name] {
      lassign $row x y local_x local_y width height
      dict lappend sources $net_name [list $local_x $local_y [expr {min($width, $height)}]]
    }
  }
  set total [expr {$own_total * $scale}]
  puts [format "grid_analysis: drawn %.3f mW at scale %.3f (%.3f mW at 1.0), of which %.3f mW stated for macros" \
    [expr {$total * 1e3}] $scale [expr {$own_total * 1e3}] [expr {$stated_total * 1e3}]]
} else {
  # Sink each slice's current at its landing vias, on the sink cells that
  # grid_landings.tcl put there: an equal share at each via of the net, or the
  # share that the slice's own solve feeds through it
  set slice_watts [expr {$::env(GRID_SLICE_MW) * 1e-3}]
  set spread [expr {[info exists ::env(GRID_SPREAD)] ? $::env(GRID_SPREAD) : ""}]
  set fractions [dict create]
  if {$spread ne ""} {
    set handle [open $spread]
    gets $handle
    while {[gets $handle line] >= 0} {
      lassign [split $line "\t"] net_name local_x local_y fraction
      dict set fractions [format "%s,%.4f,%.4f" $net_name $local_x $local_y] $fraction
    }
    close $handle
    puts "grid_analysis: current at each via as the slice's solve feeds it, from $spread"
  }
  set sinks [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(u_slice[0-7])_landing_(VDD|VSS)_([0-9]+)$} [$inst getName] -> name net_name index]} {
      dict lappend sinks $name,$net_name [list $index [$inst getName]]
    }
  }
  foreach name $slice_names {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "grid_analysis: the landings name $name, which [$block getName] does not hold"
    }
    foreach net_name {VDD VSS} {
      set iterm [$inst findITerm $net_name]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        error "grid_analysis: $name/$net_name is still on the grid, so its current would be sunk at its pins too"
      }
      set names [expr {[dict exists $sinks $name,$net_name] ? [dict get $sinks $name,$net_name] : {}}]
      set rows [dict get $landings $name,$net_name]
      if {[llength $names] != [llength $rows]} {
        error "grid_analysis: $name has [llength $names] $net_name sink cells against [llength $rows] landing vias"
      }

      # Sink cell N stands on the Nth landing of its slice and net
      set drawn 0.0
      foreach item $names {
        lassign $item index sink
        lassign [lindex $rows [expr {$index - 1}]] x y local_x local_y
        if {$spread eq ""} {
          set fraction [expr {1.0 / [llength $rows]}]
        } else {
          set key [format "%s,%.4f,%.4f" $net_name $local_x $local_y]
          if {![dict exists $fractions $key]} {
            error "grid_analysis: $spread gives no share for the $net_name landing at ($local_x, $local_y)"
          }
          set fraction [dict get $fractions $key]
        }
        set_pdnsim_inst_power -inst $sink -power [expr {$slice_watts * $scale * $fraction}]
        set drawn [expr {$drawn + $fraction}]
      }
      if {abs($drawn - 1.0) > 1e-3} {
        error "grid_analysis: the $net_name shares of $name add up to $drawn, not 1"
      }
      puts [format "grid_analysis: %s %s sunk at %d landing vias, %.3f mW in all" $name $net_name [llength $rows] \
        [expr {$slice_watts * $scale * 1e3}]]
    }
  }
  set total [expr {($own_total + [llength $slice_names] * $slice_watts) * $scale}]
  puts [format "grid_analysis: drawn %.3f mW at scale %.3f, own cells %.3f mW and slices %d x %.3f mW at 1.0" \
    [expr {$total * 1e3}] $scale [expr {$own_total * 1e3}] [llength $slice_names] [expr {$slice_watts * 1e3}]]

  # Feed the bumps across their pads
  set handle [open $::env(GRID_BUMPS)]
  set text [read $handle]
  close $handle
  foreach net_name {VDD VSS} {
    if {![regexp "sources\\.$net_name = \\\[(.*?)\n\\\]" $text -> body]} {
      error "grid_analysis: no $net_name sources in $::env(GRID_BUMPS)"
    }
    foreach {- x y} [regexp -all -inline {\["M9", ([-0-9.]+), ([-0-9.]+)\]} $body] {
      dict lappend sources $net_name [list $x $y 1.0]
    }
  }
}

# Write the feed points of each net
set out $::env(POWER_OUT)
foreach net_name {VDD VSS} {
  set points [dict get $sources $net_name]
  if {[llength $points] == 0} {
    error "grid_analysis: no feed point found for $net_name"
  }
  set volts [expr {$net_name eq "VDD" ? $vdd : 0.0}]
  set handle [open $out.$net_name.vsrc w]
  foreach point $points {
    lassign $point x y size
    puts $handle [format "%.4f, %.4f, %.3f, %.3f" $x $y $size $volts]
  }
  close $handle
  puts "grid_analysis: $net_name fed at [llength $points] points"
}

# Solve each net, writing every branch current when asked
foreach net_name {VDD VSS} {
  set currents {}
  if {[info exists ::env(GRID_CURRENTS)] && $::env(GRID_CURRENTS)} {
    set currents [list -enable_em -em_outfile $out.$net_name.currents.csv]
  }
  analyze_power_grid -net $net_name -vsrc $out.$net_name.vsrc -voltage_file $out.$net_name.voltage.csv \
    -error_file $out.$net_name.errors {*}$currents
}

puts "grid_analysis: wrote $out.VDD.voltage.csv and $out.VSS.voltage.csv"
