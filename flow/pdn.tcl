source $::env(FLOW_DIR)/lib.tcl
load_stage 2_floorplan

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 under every row, M5 and M6 straps at the rail pitch, M7
# every other M6 pitch, and the M8 and M9 mesh that the bumps feed.
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [micron [$core xMin]]
set core_bottom [micron [$core yMin]]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3

# ROW END STRAPS
# Rows beside a macro end at its halo, up to 5 um from the nearest M5 strap, and
# the cells there hang on a long M2 rail. Run 040's worst drop was such a row end.
# Each macro side whose row ends lie farther than 1.5 um from a periodic strap
# gets a pair of its own just beyond the halo.
set pair_width [expr {2 * $m5_width + $m5_spacing}]
set row_end_offsets {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  # A periodic pair that the halo edge crosses keeps only its outer strap.
  set right_end [expr {[micron [$box xMax]] + $macro_halo}]
  set phase [expr {fmod($right_end - $core_left - 0.3, $m5_pitch)}]
  set pair_start [expr {$right_end - $phase}]
  if {($phase > 0 && $phase < $pair_width) || $m5_pitch - $phase > $row_end_reach} {
    set pair_left [expr {max($right_end, $pair_start + $pair_width) + $row_end_gap}]
    lappend row_end_offsets [format %.3f [expr {$pair_left - $core_left}]]
  }
  set left_end [expr {[micron [$box xMin]] - $macro_halo}]
  set phase [expr {fmod($left_end - $core_left - 0.3, $m5_pitch)}]
  set pair_start [expr {$left_end - $phase}]
  if {$phase < $pair_width || $phase - $pair_width > $row_end_reach} {
    set pair_right [expr {$phase < $pair_width ? $pair_start : $left_end}]
    set pair_left [expr {$pair_right - $row_end_gap - $pair_width}]
    lappend row_end_offsets [format %.3f [expr {$pair_left - $core_left}]]
  }
}
foreach offset [lsort -real -unique $row_end_offsets] {
  add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch [expr {2 * ($m5_width + $m5_spacing)}] -number_of_straps 1 -offset $offset -snap_to_grid
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset 1.0
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m8_pitch -offset 1.0

# M9 runs under the bump columns, alternating VDD and VSS, so that every bump
# pad covers straps of its own rail. Straps of one column come from one call,
# because pdngen drops straps of another call that lie this close.
set die_width [micron [[$block getDieArea] xMax]]
set group_width [expr {2 * $m9_straps_per_rail * $m9_width + (2 * $m9_straps_per_rail - 1) * $m9_spacing}]
for {set column $bump_offset} {$column < $die_width} {set column [expr {$column + $bump_pitch}]} {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing \
    -pitch [expr {2 * ($m9_width + $m9_spacing)}] -number_of_straps $m9_straps_per_rail \
    -offset [expr {$column - $group_width / 2 + $m9_width / 2 - $core_left}] -starts_with POWER
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7, and M8 and M9, break the cut spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# MACRO GRID
# M5 straps cross each macro's M4 supply pins.
set macro_cells {}
foreach inst [macro_instances] {
  lappend macro_cells [[$inst getMaster] getName]
}
define_pdn_grid -name macros -macro -cells [lsort -unique $macro_cells] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width $macro_m5_width -pitch $macro_m5_pitch -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CHECKS
foreach net {VDD VSS} {
  check_power_grid -net $net
}
check_supplies

# TOP STRAPS
# The drop analysis feeds each bump into the M9 straps of its rail under it.
set report [open $out/reports/top_straps.txt w]
set die [$block getDieArea]
puts $report "die [micron [$die xMin]] [micron [$die yMin]] [micron [$die xMax]] [micron [$die yMax]]"
puts $report "bumps $bump_pitch $bump_offset $bump_pad"
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      puts $report "strap $net M9 [micron [$box xMin]] [micron [$box yMin]] [micron [$box xMax]] [micron [$box yMax]]"
    }
  }
}
close $report

save_stage 3_pdn
save_picture 3_pdn
