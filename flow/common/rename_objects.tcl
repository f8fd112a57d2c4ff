# Object names after routing

# Rename what the extracted parasitics cannot name: every net that shares its
# name with an instance gets an _out suffix, and every instance named after a
# port bit (scan_out[4]_scan_buffer) loses the brackets. Verilog readers
# refuse a net named after an instance, and the SPEF readers do not find
# the pins of an instance named after a port bit, which leaves its nets
# without parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
set nets 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_out
    incr nets
  }
}
set insts 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^scan_(in|out)\[[0-9]+\]_} $name]} {
    $inst rename [string map {[ _ ] {}} $name]
    incr insts
  }
}
puts "rename_objects: $nets nets and $insts instances renamed"

# Write the database and the netlist again
write_db $::env(RESULTS_DIR)/6_final.odb
write_verilog -remove_cells [find_physical_only_masters] $::env(RESULTS_DIR)/6_final.v
puts "rename_objects: wrote 6_final.odb and 6_final.v"

# Extract the parasitics again under the new names
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/6_final.spef
puts "rename_objects: wrote 6_final.spef"
