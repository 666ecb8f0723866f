# GLOBAL ROUTE
# M2 loses most to cell pin access, and M5 and M6 carry the grid's straps over
# the cells and the macro rows. With 0.25 on M4 and 0.3 on M6 the horizontal
# layers overflowed 931 times over the macro rows west of the middle pair; with
# these values the router cleared every overflow in 12 extra iterations.
set routing_adjustments {M2 0.45 M3 0.3 M4 0.15 M5 0.3 M6 0.1 M7 0.25}
# Each extra iteration takes about a minute and a half at 250,000 cells.
set congestion_iterations 30

# TIMING REPAIR
# Repair with global-route parasitics takes the tree stage's margins. Setup
# repair stops after this many iterations. Hold repair may add 1% of the
# instances as buffers, about 3,000; on the database of commit 48355bc it took
# hold from -87.0 ps and -18.0 ns TNS to +4.6 ps with 2,683 buffers.
set route_setup_iterations 300
set route_buffer_percent 1

# DETAILED ROUTE
set detailed_route_iterations 64
# Detailed routing is most of the run time; it is pinned like the other stages.
set detailed_route_threads 10

# FILL
# Fillers only: decap cells placed after routing can break spacing to the wires.
# Each threshold flavor has its own implant, and the filler placer fills a gap
# only with a filler of its neighbours' flavor (DPL-0050 otherwise).
set filler_cells {}
foreach flavor {L R SL} {
  lappend filler_cells FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
set empty_gds_cells {fakeram.*}
