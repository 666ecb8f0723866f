source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/settings/route_repair.tcl

# CORNERS
suppress_message STA 1212
define_corners slow fast
foreach library $stdcell_libraries {
  read_liberty -corner slow $library
}
foreach library $fast_libraries {
  read_liberty -corner fast $library
}
foreach master $macro_masters {
  read_liberty -corner slow $out/lib/$master.lib
  read_liberty -corner fast $out/lib/$master.lib
}
set ::clock_tree_built 1
read_db $out/6_1_global_route.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints func
set_parasitic_estimates
set_wire_rc -clock -layer $clock_wire_layer

# PARASITICS FROM THE GUIDES
# This session has the routes only as the guides in the database, so the
# resizer estimates the nets it changes from placement, and the design is
# routed again once it is legal.
estimate_parasitics -global_routing
set summary [open $out/reports/6_1_repair_summary.txt w]
puts $summary "before_setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "before_setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "before_hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "before_hold_tns_ps [format %.1f [total_negative_slack -min]]"
flush $summary

# TIMING REPAIR
# With both dont-use lists, flops and gates too, set ahead of repair_design,
# setup repair stopped at its first move with an assertion in
# dbDatabase::commitEco. With only the resizer's list, set after it, as here, it
# ran through.
repair_design
set_dont_use $resizer_dont_use
repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_setup_tns -max_passes $repair_setup_passes \
  -max_iterations $route_setup_iterations -skip_last_gasp -verbose
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $route_buffer_percent -verbose
detailed_placement -max_displacement $detail_max_displacement
check_placement -verbose
connect_supplies
check_supplies

# GLOBAL ROUTE
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -variable ::route_transcript [list global_route -congestion_iterations $congestion_iterations \
  -congestion_report_file $out/reports/6_1_repair_congestion.rpt -allow_congestion -verbose]
set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $::route_transcript]
if {![llength $totals]} {
  error "global_route gave no congestion report"
}
set overflow [lindex $totals end]
puts $summary "overflow $overflow"
flush $summary
if {$overflow > 0} {
  error "global route overflow $overflow"
}
estimate_parasitics -global_routing

# REPORTS
check_constraints func
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/reports/6_1_repair_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/reports/6_1_repair_hold_paths.txt
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $summary "instances [llength [$block getInsts]]"
close $summary
tee -file $out/reports/6_1_repair_area.txt {report_design_area}
save_stage 6_1_repair
