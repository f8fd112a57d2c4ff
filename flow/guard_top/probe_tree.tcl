# Top clock and slack probe, one corner

proc fail {message} {
  puts "probe: FAIL $message"
  exit 1
}

# Check the inputs
set corner $::env(PROBE_CORNER)
set parasitics $::env(PROBE_PARASITICS)
if {$corner ni {ss ff}} {
  fail "PROBE_CORNER is $corner, not ss or ff"
}
if {$parasitics ni {placement route spef}} {
  fail "PROBE_PARASITICS is $parasitics, not placement, route or spef"
}
foreach name {PROBE_ODB PROBE_LIBS PROBE_SDC PROBE_SLICE_LIB} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach path [concat $::env(PROBE_ODB) $::env(PROBE_SDC) $::env(PROBE_SLICE_LIB) $::env(PROBE_LIBS)] {
  if {![file readable $path]} {
    fail "$path is missing"
  }
}
set tag "probe: [file tail $::env(PROBE_ODB)] $corner"

# Read the database and one corner's cells
read_db $::env(PROBE_ODB)
foreach lib $::env(PROBE_LIBS) {
  read_liberty $lib
}
read_liberty $::env(PROBE_SLICE_LIB)

# Load the parasitics
proc load_parasitics {} {
  switch $::parasitics {
    placement {
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
    }
    route {
      # Route in the session with the flow's settings. Guides read back from
      # the global route's database give clock stages half the delay of both
      # the placement estimate and the routed top.
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      if {!$::routed} {
        set_global_routing_layer_adjustment M2-M7 0.25
        set_routing_layers -clock M4-M7
        set_routing_layers -signal M2-M7
        pin_access
        global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
        set ::routed 1
      }
      estimate_parasitics -global_routing
    }
    spef {
      read_spef $::env(PROBE_SPEF)
    }
  }
}
set routed 0
load_parasitics

# Read the functional constraints, with propagated clocks once the tree is
# built, then the parasitics again, since the SDC's loads come after the
# first read
set ::guard_mode func
set ::clock_tree_built [expr {[[ord::get_db_block] findInst guard_clk_trunk_0] ne "NULL"}]
read_sdc $::env(PROBE_SDC)
load_parasitics
puts "$tag: [llength [get_cells *]] instances, parasitics from $parasitics"

# Read the slice's insertion delay from its view, midway between its
# earliest and latest register
set handle [open $::env(PROBE_SLICE_LIB)]
set text [read $handle]
close $handle
set start [string first {pin("guard_clk")} $text]
set pin_text [string range $text $start [expr {$start + 1200}]]
if {$start < 0 || \
    ![regexp {min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $pin_text -> early] || \
    ![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $pin_text -> late]} {
  fail "no clock tree paths for guard_clk in $::env(PROBE_SLICE_LIB)"
}
set insertion [expr {($early + $late) / 2.0}]
puts [format "%s: slice view insertion %.1f ps (%.1f to %.1f)" $tag $insertion $early $late]

# Return the early, late and middle arrival of a clock pin
proc pin_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  return [list $early $late [expr {($early + $late) / 2.0}]]
}

# Report the slice pins
report_wns
set middles {}
set line {}
foreach slice {0 1 2 3 4 5 6 7} {
  lassign [pin_arrival [get_pins u_slice$slice/guard_clk]] early late middle
  lappend middles $middle
  lappend line [format "s%d %.1f/%.1f/%.1f" $slice $early $middle $late]
}
set slice_mean [expr {[tcl::mathop::+ {*}$middles] / 8.0}]
puts "$tag: slice pins early/middle/late [join $line {, }]"
puts [format "%s: slice pins middle mean %.1f spread %.1f ps" $tag $slice_mean \
  [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]]

# Report the trunk's end and each H-tree level's first buffer input
set block [ord::get_db_block]
set last_trunk -1
foreach inst [$block getInsts] {
  if {[regexp {^guard_clk_trunk_([0-9]+)$} [$inst getName] -> index]} {
    set last_trunk [expr {max($last_trunk, $index)}]
  }
}
if {$last_trunk < 0 && $parasitics ne "placement"} {
  fail "no trunk buffer"
}
if {$last_trunk < 0} {
  puts "$tag: no clock tree yet, ideal clocks"
} else {
  set trunk_end [get_pins guard_clk_trunk_$last_trunk/Y]
  lassign [pin_arrival $trunk_end] early late middle
  puts [format "%s: trunk of %d buffers ([get_property [get_cells guard_clk_trunk_0] ref_name]), middle arrival at its end %.1f ps" \
    $tag [expr {$last_trunk + 1}] $middle]
}

# Compare the top's guard registers with the slice pins plus the insertion
set target [expr {$slice_mean + $insertion}]
set offsets {}
foreach pin [all_registers -clock guard_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_slice* $name]} {
    continue
  }
  lassign [pin_arrival $pin] early late middle
  if {$late > 1e6} {
    continue
  }
  lappend offsets [expr {$middle - $target}]
}
set offsets [lsort -real $offsets]
set count [llength $offsets]
if {!$count} {
  fail "no top register on guard_clk"
}
puts [format "%s: %d top guard registers against slice pins plus insertion (%.1f ps): mean %+.1f, min %+.1f, max %+.1f, 5%% %+.1f, 95%% %+.1f ps" \
  $tag $count $target [expr {[tcl::mathop::+ {*}$offsets] / $count}] [lindex $offsets 0] [lindex $offsets end] \
  [lindex $offsets [expr {int(0.05 * $count)}]] [lindex $offsets [expr {int(0.95 * $count)}]]]
puts [format "%s: mean guard_clk register arrival %.1f ps" $tag [mean_clock_arrival guard_clk]]

# Return a start or end label: a port or slice pin without its bit, or a
# top instance's first level
proc endpoint_label {pin slice_numbers} {
  set name [get_full_name $pin]
  if {[regexp {^u_config_broadcast\.g_slice\\?\[([0-9]+)\\?\]} $name -> copy]} {
    return "u_config_broadcast copy $copy"
  }
  if {[regexp {^u_config_broadcast\.(relay_|u_relay_gate)} $name]} {
    return "u_config_broadcast relay"
  }
  if {[regexp {^u_guard_reset_sync\.copy\\?\[([0-9]+)\\?\]} $name -> copy]} {
    return "u_guard_reset_sync copy $copy"
  }
  regsub -all {\[[0-9]+\]} $name {} base
  if {[llength [get_ports -quiet $name]]} {
    return "port $base"
  }
  if {[regexp {^(u_slice[0-9]+)/(.*)$} $base -> slice pin_name]} {
    return [expr {$slice_numbers ? "$slice/$pin_name" : "u_slice*/$pin_name"}]
  }
  set cell [get_cells -of_objects $pin]
  if {[regexp {^DLL} [get_property $cell ref_name]]} {
    return "lockup latch"
  }
  regexp {^([^./]+(\.(west|east)_[a-z]+|\.g_entry|\.u_[a-z_]+)?)} $base -> label
  return $label
}

# Group failing endpoints by start and end
proc report_groups {side scene_label} {
  set groups [dict create]
  set total 0
  set tns 0.0
  set worst 0.0
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
      -slack_max 0] {
    set slack [get_property $end slack]
    set start [get_property $end startpoint]
    set stop [get_property $end endpoint]
    set start_label [endpoint_label $start 1]
    set end_label [endpoint_label $stop [string match u_slice* $start_label]]
    set key "$start_label -> $end_label"
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 0.0 [get_full_name $start] [get_full_name $stop]]
    }
    lassign [dict get $groups $key] count group_worst worst_start worst_end
    if {$slack < $group_worst} {
      set group_worst $slack
      set worst_start [get_full_name $start]
      set worst_end [get_full_name $stop]
    }
    dict set groups $key [list [expr {$count + 1}] $group_worst $worst_start $worst_end]
    incr total
    set tns [expr {$tns + $slack}]
    set worst [expr {min($worst, $slack)}]
  }
  puts [format "%s: %s %s failing endpoints %d WNS %.1f TNS %.1f ps" $::tag $scene_label $side $total $worst $tns]
  foreach key [lsort -command {apply {{a b} {
      expr {[lindex [dict get $::groups_sorted $a] 0] < [lindex [dict get $::groups_sorted $b] 0] ? 1 : -1}}}} \
      [dict keys [set ::groups_sorted $groups]]] {
    lassign [dict get $groups $key] count group_worst worst_start worst_end
    puts [format "%s: %s group %-60s %5d worst %7.1f ps (%s -> %s)" $::tag $side $key $count $group_worst \
      $worst_start $worst_end]
  }
}
report_groups max func
report_groups min func

# Count the slew misses
set slew_limit [sta::max_slew_check_limit]
set slew_slack [sta::max_slew_check_slack]
puts [format "%s: max slew violations %d, worst slew %.1f ps against %.1f ps" $tag \
  [sta::max_slew_violation_count] [expr {$slew_limit - $slew_slack}] $slew_limit]

# Print where the cells of each named pattern stand
if {[info exists ::env(PROBE_CELLS)]} {
  set dbu [$block getDbUnitsPerMicron]
  foreach pattern $::env(PROBE_CELLS) {
    set xs {}
    set ys {}
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend xs [expr {$x / double($dbu)}]
        lappend ys [expr {$y / double($dbu)}]
      }
    }
    if {![llength $xs]} {
      fail "no cell matches $pattern"
    }
    puts [format "%s: cells %s: %d, x %.1f to %.1f (mean %.1f), y %.1f to %.1f um" $tag $pattern [llength $xs] \
      [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
}

# Print the worst setup path through each named pin
if {[info exists ::env(PROBE_THROUGH)]} {
  foreach pin $::env(PROBE_THROUGH) {
    puts "$tag: worst setup path through $pin"
    report_checks -path_delay max -through [get_pins $pin] -format full_clock_expanded \
      -fields {input_pin slew capacitance fanout} -digits 1
  }
}
puts "$tag: done"
