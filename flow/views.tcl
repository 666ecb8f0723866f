source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/settings/route.tcl

set view $::env(FLOW_VIEW)
set views $out/views
file mkdir $views
set ::clock_tree_built 1

if {$view eq "abstract"} {
  # ABSTRACT
  load_stage 6_final
  write_abstract_lef -bloat_occupied_layers $views/$design_name.lef
} elseif {$view eq "corner"} {
  # CORNER
  # Each corner's timing model is written in a session of its own. With several
  # corners loaded, the fast model takes the slow clock-to-output, which hides
  # hold misses at the top.
  set corner $::env(FLOW_VIEW_CORNER)
  set stdcell_libraries [dict get [dict create SS $stdcell_libraries TT $typical_libraries FF $fast_libraries] $corner]
  load_stage 6_final

  # CLOCK DRIVE
  # write_timing_model counts a clock port's driving cell into every arc of the
  # model, so this session reads the constraints with the clock ports undriven.
  proc set_driving_cell {args} {
    global clock_ports
    set ports {}
    foreach port [lindex $args end] {
      if {[get_full_name $port] ni $clock_ports} {
        lappend ports $port
      }
    }
    ::sta::set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
  read_constraints func

  # PARASITICS
  # The platform has one set of extraction rules, which serves every corner.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views/${design_name}_$corner.spef
  read_spef $views/${design_name}_$corner.spef

  # TIMING MODEL
  write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views/${design_name}_$corner.lib
} else {
  # CONSTRAINTS
  # One mode a session, as the modes' case analysis would otherwise pile up. The
  # port delays take their reference pins at all three corners, as the SDC's
  # procedure picks them, and write_sdc writes plain SDC commands.
  set mode $::env(FLOW_MODE)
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
    foreach timing_corner {slow typical fast} {
      read_liberty -corner $timing_corner $out/lib/$master.lib
    }
  }
  read_db $out/6_final.odb
  foreach {timing_corner corner} {slow SS typical TT fast FF} {
    read_spef -corner $timing_corner $views/${design_name}_$corner.spef
  }
  read_constraints $mode
  write_sdc -no_timestamp $views/${design_name}_$mode.sdc
}
