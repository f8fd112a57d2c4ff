# Top power grid

source $::env(TOP_GRID_TCL)
source $::env(TOP_BUMPS_TCL)
source $::env(TOP_FLOORPLAN_NUMBERS)
set core [[ord::get_db_block] getCoreArea]
set core_x [expr {[$core xMin] / double([[ord::get_db_block] getDefUnits])}]
set core_y [expr {[$core yMin] / double([[ord::get_db_block] getDefUnits])}]

# Connect every supply pin, the slices' included
add_global_connection -net {VDD} -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net {VSS} -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name {CORE} -power {VDD} -ground {VSS}

# Rails and straps of the top's own rows
define_pdn_grid -name {top} -voltage_domains {CORE}
add_pdn_stripe -grid {top} -layer {M1} -width $grid_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid {top} -layer {M2} -width $grid_rail_width -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid {top} -layer {M5} -width $grid_m5_width -spacing 0.072 -pitch $grid_m5_pitch -offset 0.300
add_pdn_stripe -grid {top} -layer {M6} -width $grid_m6_width -spacing 0.096 -pitch $grid_m6_pitch -offset 0.513

# M7 pairs over the whole top, at the same offset on every slice
add_pdn_stripe -grid {top} -layer {M7} -width $grid_m7_width -spacing [expr {$grid_m7_pair_gap - $grid_m7_width}] \
  -pitch $floorplan_m7_pitch -offset [expr {$grid_m7_vdd_at - $core_x}] -starts_with POWER

# M8 pairs across the bump columns
add_pdn_stripe -grid {top} -layer {M8} -width $grid_m8_width -spacing [expr {$grid_m8_pair_gap - $grid_m8_width}] \
  -pitch $grid_m8_pitch -offset [expr {$grid_m8_vdd_at - $core_y}] -starts_with POWER -extend_to_boundary

# M9 group under each bump column, VDD straps west of it and VSS east. pdngen
# drops straps from a second stripe command on the same layer, so one command
# repeats each net in its net list.
set m9_group [expr {(2 * $grid_m9_straps - 1) * $grid_m9_strap_step}]
set m9_offset [expr {[lindex $bump_columns 0] - $core_x - $m9_group / 2.0}]
set m9_nets [concat [lrepeat $grid_m9_straps VDD] [lrepeat $grid_m9_straps VSS]]
add_pdn_stripe -grid {top} -layer {M9} -width $grid_m9_width -spacing [expr {$grid_m9_strap_step - $grid_m9_width}] \
  -pitch $grid_bump_pitch -offset $m9_offset -nets $m9_nets -extend_to_boundary

# Check that the bumps' feed points land on an M9 strap
set fed 0
for {set strap 0} {$strap < $grid_m9_straps} {incr strap} {
  if {abs(($strap + 0.5) * $grid_m9_strap_step - $grid_m9_pair_offset) < $grid_m9_width / 2.0} {
    set fed 1
  }
}
if {!$fed} {
  error "pdn: no M9 strap under the feed points $grid_m9_pair_offset um from each bump column"
}

# Vias of the top grid
add_pdn_connect -grid {top} -layers {M1 M2}
add_pdn_connect -grid {top} -layers {M2 M5}
add_pdn_connect -grid {top} -layers {M5 M6}
add_pdn_connect -grid {top} -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch
add_pdn_connect -grid {top} -layers {M7 M8}
add_pdn_connect -grid {top} -layers {M8 M9} -cut_pitch $grid_m8_m9_cut_pitch

# Land M7 on each slice's M6 supply pins. The halo is 1 um on the north
# side, because the band's first row has its VDD rail 2.07 um above the
# slices. A 2 um halo would stop the M5 and M6 straps 0.07 um short of that
# rail, which would then be fed only along its length and drop many times
# more than the next row.
define_pdn_grid -name {slice} -voltage_domains {CORE} -macro -cells {guard_slice} \
  -halo {2.0 2.0 2.0 1.0}
add_pdn_connect -grid {slice} -layers {M6 M7} -cut_pitch $grid_m6_m7_cut_pitch
