# Slice extraction before the ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Load the routed slice
load_design 5_2_route_pre_eco.odb 5_1_grt.sdc

# Extract it and write the parasitics that eco.tcl reads. The database must
# not be written after this, because extraction rewrites the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_2_eco_before.spef
puts "eco_extract: wrote 5_2_eco_before.spef"
