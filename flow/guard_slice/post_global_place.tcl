# Slice after global placement

# Free the output registers for legalization and repair
if {[info exists ::guard_held_outputs]} {
  foreach name $::guard_held_outputs {
    set cell [[ord::get_db_block] findInst $name]
    if {$cell ne "NULL"} {
      $cell setPlacementStatus PLACED
    }
  }
  puts "post_global_place: [llength $::guard_held_outputs] output cells freed at the edges"
}

# Stitch the scan chains by location
source $::env(PROJECT_ROOT)/flow/common/scan_stitch.tcl

# Connect the new buffers' supplies
source $::env(PROJECT_ROOT)/flow/common/connect_supplies.tcl
