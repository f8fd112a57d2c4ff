# Block views for one corner

set corner $::env(VIEW_CORNER)
set suffix [dict get {WC ss TC tt BC ff} $corner]
set design $::env(DESIGN_NAME)
set view_dir $::env(VIEW_DIR)

# Read the block and this corner's libraries only. With several corners
# loaded, every view would take the slow corner's clock to output.
set stage $::env(VIEW_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
foreach lib [concat $::env(${corner}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}

# Read the extracted parasitics, or estimate them from the global routes of a
# block that is not routed yet
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
  read_spef $spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -global_routing
  puts "write_views: parasitics of $stage estimated from its global routes"
}

# Read the constraints without the clock port's driving cell, because
# write_timing_model would count it into every arc. The data inputs keep
# theirs, since the check arcs take the input slew of this session, and
# without it the views ask up to 31.7 ps less setup at SS than the slice's
# own timing. The output loads stay as well, although the clock-to-output
# arcs then read 22 ps late at SS. Without the loads they read up to 18 ps
# early against the slice's own timing, and a view must never be the
# optimistic side.
set ::dropped_drivers 0
rename ::set_driving_cell ::view_set_driving_cell
proc ::set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set kept {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] in $clock_ports} {
      incr ::dropped_drivers
    } else {
      lappend kept $port
    }
  }
  if {[llength $kept]} {
    ::view_set_driving_cell {*}[lrange $args 0 end-1] $kept
  }
}
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
rename ::set_driving_cell {}
rename ::view_set_driving_cell ::set_driving_cell
puts "write_views: driving cells left out on $::dropped_drivers clock ports"

# Report what the view is written from
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Write the timing view, then the abstract once
file mkdir $view_dir
set lib_file [file join $view_dir ${design}_$suffix.lib]
write_timing_model -library_name ${design}_$suffix -cell_name $design $lib_file
puts "write_views: wrote $lib_file"

# Write the registers' mean clock arrival beside the view. The slice's port
# delays count from it, so the top balances its own registers to it.
set mean_file [file join $view_dir ${design}_$suffix.mean]
set handle [open $mean_file w]
puts $handle [format %.1f [mean_clock_arrival guard_clk]]
close $handle
puts "write_views: wrote $mean_file"
if {$::env(VIEW_LEF)} {
  set lef_file [file join $view_dir $design.lef]
  write_abstract_lef -bloat_occupied_layers $lef_file
  puts "write_views: wrote $lef_file"
}
