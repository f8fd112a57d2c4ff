# Slice grid trial

read_db $::env(TRIAL_IN)

# Remove the database's grid and build the trial's in its place. The trial
# writes a database of its own, because the power session reports more than
# twice the power on a grid rebuilt inside it.
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }

  # Drop the old pin shapes too, or pdngen leaves out every M6 strap on them
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
pdngen -reset

# Build the flow's own grid when asked, else the trial's numbers
if {[info exists ::env(TRIAL_PDN_TCL)] && $::env(TRIAL_PDN_TCL) ne ""} {
  puts "grid_trial: $::env(TRIAL_PDN_TCL)"
  source $::env(TRIAL_PDN_TCL)
  pdngen
  write_db $::env(TRIAL_OUT)
  puts "grid_trial: wrote $::env(TRIAL_OUT)"
  exit
}

set m2_rails $::env(TRIAL_M2)
set m5_width $::env(TRIAL_M5_WIDTH)
set m5_pitch $::env(TRIAL_M5_PITCH)
set m5_offset $::env(TRIAL_M5_OFFSET)
set m6_width $::env(TRIAL_M6_WIDTH)
set m6_pitch $::env(TRIAL_M6_PITCH)
set m6_offset $::env(TRIAL_M6_OFFSET)
puts "grid_trial: M2 rails $m2_rails, M5 $m5_width at $m5_pitch from $m5_offset, M6 $m6_width at $m6_pitch from $m6_offset"
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
if {$m2_rails} {
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
} else {
  add_pdn_connect -grid core -layers {M1 M5}
}
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing 0.096 -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M5 M6}

# Optional M5 pairs of its own over the register file
set regfile_pitch [expr {[info exists ::env(TRIAL_RF_M5_PITCH)] ? $::env(TRIAL_RF_M5_PITCH) : 0}]
if {$regfile_pitch > 0} {
  define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
  add_pdn_stripe -grid regfile -layer M5 -width $m5_width -spacing 0.072 -pitch $regfile_pitch \
    -offset $::env(TRIAL_RF_M5_OFFSET)
  add_pdn_connect -grid regfile -layers {M4 M5}
  add_pdn_connect -grid regfile -layers {M5 M6}
}

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

write_db $::env(TRIAL_OUT)
puts "grid_trial: wrote $::env(TRIAL_OUT)"
