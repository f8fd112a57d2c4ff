# Top grid trial

read_db $::env(TRIAL_IN)

# Remove the database's grid and its pins at the die edge, or pdngen leaves
# out every strap that lands on an old pin
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
pdngen -reset
set ::env(TOP_GRID_TCL) $::env(TRIAL_GRID_TCL)
source $::env(TRIAL_PDN_TCL)
pdngen

write_db $::env(TRIAL_OUT)
puts "grid_trial: wrote $::env(TRIAL_OUT)"
