# GLOBAL ROUTE
# M2 loses most to cell pin access, and M5 and M6 carry the grid's straps over
# the cells and the macro rows. With 0.25 on M4 and 0.3 on M6 the horizontal
# layers overflowed 931 times over the macro rows west of the middle pair.
# M6 is the only horizontal layer over the macro rows, and any reduction there
# sends nets round the macros. On run 043's clock tree database, 0.1 on M6 took
# the worst path's nets round u_sram_delay_1 and the first route failed setup by
# 242.9 ps (TNS 12.35 ns); with none it failed by 114.5 ps (TNS 4.39 ns), with no
# overflow after 13 extra iterations.
set routing_adjustments {M2 0.45 M3 0.3 M4 0.15 M5 0.3 M6 0.0 M7 0.25}
# Each extra iteration takes about a minute and a half at 250,000 cells.
set congestion_iterations 30

# TIMING REPAIR
# Repair with global-route parasitics takes the tree stage's margins. Setup
# repair stops after this many iterations. Hold repair may add 1% of the
# instances as buffers, about 3,000; on the database of commit 48355bc it took
# hold from -87.0 ps and -18.0 ns TNS to +4.6 ps with 2,683 buffers.
set route_setup_iterations 300
set route_buffer_percent 1
set scan_branch_cell HB1xp67_ASAP7_75t_R
# Logic cells this close to a repaired cell, in microns, may move to make room.
set legal_window 5.0

# DETAILED ROUTE
set detailed_route_iterations 64
# Detailed routing is most of the run time. It runs alone on 15 cores, pinned like
# the other stages.
set detailed_route_threads 14

# ECO
set typical_libraries {}
foreach flavor $threshold_names {
  foreach group {AO INVBUF OA SIMPLE} {
    set date [expr {$group eq "INVBUF" ? "220122" : "211120"}]
    lappend typical_libraries $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}_TT_nldm_${date}.lib.gz
  }
  lappend typical_libraries $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}_TT_nldm_220123.lib
}
# The nets that the round adds have no wire until the second extraction, and the
# margins cover them.
set eco_setup_margin 5.0
set eco_setup_iterations 300
set eco_hold_margin 8.0
# Sign-off limits the clock slew to 60 ps at TT, and the round's timer reads
# the worst of its corners. On the layout of 414a197 every clock net over 60 ps
# at TT read over 75 ps there, so the nets over 70 ps have their sinks split.
set eco_clock_slew 70.0

# FILL
# Fillers only: decap cells placed after routing can break spacing to the wires.
# Each threshold flavor has its own implant, and the filler placer fills a gap
# only with a filler of its neighbours' flavor (DPL-0050 otherwise).
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set empty_gds_cells {fakeram.*}
