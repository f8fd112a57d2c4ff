# Guard slice power grid

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the first rows east of the SRAM column
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core_x [expr {[[$block getCoreArea] xMin] / $dbu}]
set rows_x $core_x
foreach row [$block getRows] {
  set rows_x [expr {max($rows_x, [[$row getBBox] xMin] / $dbu)}]
}

# Offset the M5 pairs so that one pair lands just inside those rows. A pair
# in the macro halo would cross no rail and leave the rails beside the SRAMs
# fed from one end over 9.2 um.
set m5_pitch 2.7
set m5_offset [expr {fmod($rows_x + 0.2 - $core_x, $m5_pitch)}]

# Rails on M1 and M2, joined along their length
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_connect -grid core -layers {M1 M2}

# Straps, the M6 pairs being the slice's supply pins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.2
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Give the register file M5 pairs of its own, one over its middle, because
# it draws 6.2 mW through its M4 pins and under a single pair it is the
# worst node of the slice.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.9 -offset 0.188
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}

# Join the other macros' M4 rails to the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid macros -layers {M4 M5}
