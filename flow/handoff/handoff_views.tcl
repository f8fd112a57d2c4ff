# Hand-off netlists and constraints of one level

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out_dir $::env(HANDOFF_DIR)
set corners {SS TT FF}

read_db $::env(HANDOFF_ODB)
puts "handoff_views: read $::env(HANDOFF_ODB)"

# Write the netlists once, with every cell and the supplies, and without the
# cells that have no signal pin (fill, decap, well taps). Tie cells stay in
# both, because they drive the constant inputs.
if {$::env(HANDOFF_NETLISTS)} {
  set used {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set used [[$inst getMaster] getName] [$inst getMaster]
  }
  set physical {}
  dict for {name master} $used {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical $name
    }
  }
  write_verilog -include_pwr_gnd $out_dir/$level.pg.v
  write_verilog -remove_cells $physical $out_dir/$level.v
  puts "handoff_views: wrote $level.pg.v and $level.v without [llength $physical] masters: [lsort $physical]"
}

# Load every corner with its own parasitics, so that each port budget refers
# to the register nearest the mean arrival at all three
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# Read the mode's constraints with the tree built and write them resolved
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set sdc_file $out_dir/$level.$mode.sdc
write_sdc -no_timestamp $sdc_file
puts "handoff_views: wrote $sdc_file"

# Give the slack that the written file must reproduce, which also times the
# design for the arrivals below
foreach corner $corners {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  puts [format "handoff_views: slack %s %s setup %.2f hold %.2f" $mode $corner \
    [expr {$setup / [sta::unit_scale time]}] [expr {$hold / [sta::unit_scale time]}]]
}

# Report the clock arrival at each reference pin, where the port budgets
# count from, and at the slices' clock pins
set handle [open $sdc_file]
set written [read $handle]
close $handle
set pins {}
foreach {match pin} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}} $written] {
  lappend pins $pin
}
set pins [lsort -unique $pins]
foreach pin [get_pins -quiet u_slice*/guard_clk] {
  lappend pins [get_full_name $pin]
}
foreach pin_name $pins {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      lassign [$path tag] index corner edge clock
      puts [format "handoff_views: arrival %s %s %s %s %.1f" $pin_name $clock $corner $side \
        [expr {[$path arrival] / [sta::unit_scale time]}]]
    }
    $paths finish
  }
}
puts "handoff_views: done"
