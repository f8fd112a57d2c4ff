# Top power grid numbers (um)

# Bumps, checkerboard of VDD and VSS from half a pitch off the die origin
set grid_bump_pitch 50.0
set grid_bump_pad 16.0
set grid_feed_step 4.0

# M9 under each bump column, VDD west of the column and VSS east of it. Each
# net carries its bumps' current up to 50 um along the column, which needs
# about 8 um of M9. The deck allows 2.0 um at most, so each net gets four
# straps 3.4 um apart. The feed points sit 5 um from the column, on the
# second strap out.
set grid_m9_width 2.0
set grid_m9_straps 4
set grid_m9_strap_step 3.4
set grid_m9_pair_offset 5.0

# M8 pairs across the columns, VSS north of VDD
set grid_m8_width 2.0
set grid_m8_pitch 12.5
set grid_m8_vdd_at 9.5
set grid_m8_pair_gap 6.0

# M7 pairs over the slices' M6 supply pins, VSS east of VDD, at the floorplan's pitch
set grid_m7_width 0.544
set grid_m7_vdd_at 3.5
set grid_m7_pair_gap 1.6

# Top's own rows
set grid_m5_width 0.12
set grid_m5_pitch 5.4
set grid_m6_width 0.288
set grid_m6_pitch 5.4
set grid_rail_width 0.018

# Via cut pitches that keep the deck's V6 and V8 spacing
set grid_m6_m7_cut_pitch {0.34 0.08}
set grid_m8_m9_cut_pitch 0.114
