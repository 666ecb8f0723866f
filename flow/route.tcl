source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
set step $::env(FLOW_ROUTE_STEP)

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

if {$step eq "global"} {
  read_db $out/5_2_cts.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_constraints func
  set_parasitic_estimates
  set_wire_rc -clock -layer $clock_wire_layer

  # GLOBAL ROUTE
  # The router is allowed to finish with congestion so that the overflow and the
  # timing are reported, and the stage then stops on any overflow.
  foreach {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  tee -variable ::route_transcript [list global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $out/reports/6_1_congestion.rpt -allow_congestion -verbose]
  set totals [regexp -all -inline -line {^Total\s.*\s(\d+)\s*$} $::route_transcript]
  if {![llength $totals]} {
    error "global_route gave no congestion report"
  }
  set overflow [lindex $totals end]
  estimate_parasitics -global_routing
  set summary [open $out/reports/6_1_global_route_summary.txt w]
  puts $summary "overflow $overflow"
  flush $summary
  if {$overflow > 0} {
    error "global route overflow $overflow"
  }

  # NO TIMING REPAIR
  # The route repair stage (make route-repair) repairs from the saved guides, in a
  # session of its own. Its second global route still overflows, so detailed
  # routing starts from this stage's database.
  connect_supplies
  check_supplies

  # REPORTS
  check_constraints func
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/reports/6_1_global_route_setup_paths.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $out/reports/6_1_global_route_hold_paths.txt
  puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
  puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
  puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
  puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
  puts $summary "instances [llength [[ord::get_db_block] getInsts]]"
  close $summary
  tee -file $out/reports/6_1_global_route_area.txt {report_design_area}
  save_stage 6_1_global_route
} else {
  read_db $out/6_1_global_route.odb
  set_thread_count $detailed_route_threads

  # DETAILED ROUTE
  set_routing_layers -signal $signal_layers -clock $clock_layers
  detailed_route -droute_end_iter $detailed_route_iterations -output_drc $out/reports/6_2_route_drc.rpt -verbose 1
  set markers 0
  if {[file exists $out/reports/6_2_route_drc.rpt]} {
    set file [open $out/reports/6_2_route_drc.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
  }
  set summary [open $out/reports/6_2_route_summary.txt w]
  puts $summary "router_violations $markers"
  close $summary
  save_stage 6_2_route
}
