set supply_voltage 0.7
set bump_pitch 50.0
set bump_offset 25.0
set bump_pad 16.0
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set row_end_gap 0.3
set row_end_reach 1.5
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch 5.4
set m7_width 0.544
set m7_spacing 0.5
set m7_pitch 10.8
set m8_width 2.0
set m8_spacing 3.0
set m8_pitch 10.0
set m9_width 2.0
set m9_spacing 1.0
set m9_straps_per_rail 3
set macro_m5_width 0.12
set macro_m5_pitch 2.7
set m6_m7_cut_pitch {0.34 0.08}
set m8_m9_cut_pitch 0.114

# The platform leaves M8 and M9 without resistance; these are the extraction rules' values.
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
