# Port arcs of a block

# Write one line a port with the setup and hold requirement of an input and
# the late and early clock-to-output delay of an output, each for a rising
# and a falling data edge, in ps from the clock pin. The caller gives every
# input a delay against the clock and sets the clock uncertainty to zero, so
# that the required time at an input is the period less its setup
# requirement (max) or equals its hold requirement (min).
proc write_port_arcs {file_name clock_name skipped} {
  set period [get_property [get_clocks $clock_name] period]
  set scale [sta::unit_scale time]

  # Find the required times of every vertex
  get_property [sta::get_port_pin [lindex [all_inputs] 0]] slack_max

  set out [open $file_name w]
  puts $out [join {port direction setup_rise setup_fall hold_rise hold_fall late_rise late_fall early_rise early_fall} "\t"]
  set ports {}
  foreach port [all_inputs] {
    lappend ports input $port
  }
  foreach port [all_outputs] {
    lappend ports output $port
  }
  set count 0
  foreach {direction port} $ports {
    set name [get_full_name $port]
    if {$name in $skipped} {
      continue
    }
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set columns {}
    foreach side {max min} {
      foreach edge {rise fall} {
        lappend columns [edge_time $vertex $edge $side $direction $period $scale]
      }
    }
    if {$direction eq "input"} {
      set row [list $name $direction {*}$columns - - - -]
    } else {
      set row [list $name $direction - - - - {*}$columns]
    }
    puts $out [join $row "\t"]
    incr count
  }
  close $out
  puts "port_arcs: wrote $count ports to $file_name"
}

# Tightest required time of an input or extreme arrival of an output, "-" where no path
proc edge_time {vertex edge side direction period scale} {
  set found {}
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {$direction eq "input"} {
      set value [$path required]
    } else {
      set value [$path arrival]
    }
    # Skip the infinite required time of an unconstrained path
    if {abs($value) > 1e-6} {
      continue
    }
    set later [expr {$found eq "" || $value > $found}]
    set earlier [expr {$found eq "" || $value < $found}]
    if {($side eq "max") == ($direction eq "output") ? $later : $earlier} {
      set found $value
    }
  }
  $paths finish
  if {$found eq ""} {
    return -
  }
  if {$direction eq "input" && $side eq "max"} {
    return [format %.2f [expr {$period - $found / $scale}]]
  }
  return [format %.2f [expr {$found / $scale}]]
}
