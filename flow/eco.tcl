source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl
source $::env(FLOW_DIR)/repair.tcl

set step $::env(FLOW_ECO_STEP)

# The detailed route runs in a session of its own, so that the router's memory
# does not come on top of the timer's three corners.
if {$step ne "route"} {
  # CORNERS
  # Sign-off judges hold at TT as well, so the round repairs at all three corners.
  suppress_message STA 1212
  define_corners slow typical fast
  foreach library $stdcell_libraries {
    read_liberty -corner slow $library
  }
  foreach library $typical_libraries {
    read_liberty -corner typical $library
  }
  foreach library $fast_libraries {
    read_liberty -corner fast $library
  }
  foreach master $macro_masters {
    foreach corner {slow typical fast} {
      read_liberty -corner $corner $out/lib/$master.lib
    }
  }
  set ::clock_tree_built 1
  proc extract_corners {} {
    global out platform_dir
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/6_3_eco.spef
    foreach corner {slow typical fast} {
      read_spef -corner $corner $out/6_3_eco.spef
    }
    file delete $out/6_3_eco.spef
  }

  proc report_slack {summary label} {
    foreach corner {slow typical fast} {
      puts $summary "${label}_setup_wns_ps_$corner [format %.1f [worst_slack -max -corner $corner]]"
      puts $summary "${label}_hold_wns_ps_$corner [format %.1f [worst_slack -min -corner $corner]]"
    }
    puts $summary "${label}_setup_tns_ps [format %.1f [total_negative_slack -max]]"
    puts $summary "${label}_hold_tns_ps [format %.1f [total_negative_slack -min]]"
    flush $summary
  }
}

if {$step eq "repair"} {
  read_db $out/6_2_route.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  read_constraints func
  set_thread_count $detailed_route_threads

  # EXTRACTION
  # One extraction from the platform's rules serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_corners

  set summary [open $out/reports/6_3_eco_summary.txt w]
  report_slack $summary before

  # REPAIR
  # The layer values serve only the resizer's buffering limits. It has no estimate
  # for the nets it adds, so their wires count as nothing until the second
  # extraction.
  set_parasitic_estimates
  set_wire_rc -clock -layer $clock_wire_layer
  set block [ord::get_db_block]
  set masters_before [dict create]
  foreach inst [$block getInsts] {
    dict set masters_before [$inst getName] [$inst getMaster]
  }
  proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
      set names {}
      foreach iterm [$net getITerms] {
        lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      }
      foreach bterm [$net getBTerms] {
        lappend names [$bterm getName]
      }
      dict set pins [$net getName] [lsort $names]
    }
    return $pins
  }
  set pins_before [net_pins]
  set legalization_report $out/reports/6_3_legalization.txt
  file delete $legalization_report
  global_route -start_incremental

  # CLOCK NET SPLIT
  set split_count 0
  foreach net [slow_clock_nets $eco_clock_slew] {
    split_clock_net $net
    incr split_count
  }

  unset_case_analysis [get_ports {test_mode scan_en}]
  repair_design
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  set_dont_use $resizer_dont_use
  repair_timing -setup -setup_margin $eco_setup_margin -max_passes $repair_setup_passes \
    -max_iterations $eco_setup_iterations -skip_last_gasp -verbose
  unset_dont_use $hold_delay_cells
  branch_scan_inputs $eco_hold_margin $scan_branch_cell
  repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $route_buffer_percent -verbose

  # LEGALIZATION
  # The router keeps every wire it finds, so each net whose cells were added,
  # resized or moved loses its wire and is routed again.
  set nets [legalize_repaired eco]
  # Repair also removes buffers, which moves pins between nets without touching a
  # cell that remains.
  set pins_after [net_pins]
  set changed [dict create]
  foreach net $nets {
    dict set changed [$net getName] 1
  }
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getSigType] in {POWER GROUND}} continue
      if {![dict exists $changed $name]} {
        lappend nets $net
        dict set changed $name 1
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  reroute_nets $nets
  global_route -end_incremental -congestion_report_file $out/reports/6_3_congestion.rpt

  # GUIDES AND WIRES
  # Given the routed database, the detailed router reported millions of
  # violations from 20% of its first iteration, whether every net or only the
  # changed ones kept their guides. Every signal and clock wire is destroyed,
  # and the router routes the whole block again from the guides, as the route
  # stage does.
  set unguided 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $summary "split_clock_nets $split_count"
  puts $summary "rerouted_nets [dict size $changed]"
  if {$unguided} {
    error "$unguided nets have no global route"
  }
  check_placement -verbose
  report_slack $summary repaired
  puts $summary "instances [llength [$block getInsts]]"
  close $summary
  save_stage 6_3_eco_repair
} elseif {$step eq "route"} {
  read_db $out/6_3_eco_repair.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_thread_count $detailed_route_threads

  # DETAILED ROUTE
  detailed_route -droute_end_iter $detailed_route_iterations -output_drc $out/reports/6_3_eco_drc.rpt -verbose 1
  set markers 0
  if {[file exists $out/reports/6_3_eco_drc.rpt]} {
    set file [open $out/reports/6_3_eco_drc.rpt]
    set markers [regexp -all {violation type} [read $file]]
    close $file
  }
  set summary [open $out/reports/6_3_eco_route.txt w]
  puts $summary "router_violations $markers"
  close $summary
  save_stage 6_3_eco
} else {
  read_db $out/6_3_eco.odb
  read_constraints func

  # ROUTED SLACK
  define_process_corner -ext_model_index 0 X
  extract_corners
  set summary [open $out/reports/6_3_eco_routed.txt w]
  report_slack $summary routed
  close $summary
  report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/reports/6_3_eco_setup_paths.txt
  report_checks -path_delay min -group_path_count 3 -digits 1 > $out/reports/6_3_eco_hold_paths.txt
}
