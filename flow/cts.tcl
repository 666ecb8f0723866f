source $::env(FLOW_DIR)/lib.tcl
source $::env(FLOW_DIR)/settings/cts.tcl
source $::env(FLOW_DIR)/repair.tcl

# CORNERS
# The fakeram macros have only a typical view, which serves both corners.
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
read_db $out/5_1_scan.odb
read_constraints func
set_parasitic_estimates
# The platform estimates clock wires at 51 ohm/um, nearly three times what M5,
# which carries the tree, has.
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $resizer_dont_use

# MACRO CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the flops that feed them. Their clock pins are taken off here and
# given buffers of their own on the register tree once it is built.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [macro_instances] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni $clock_ports} continue
    lappend macro_clocks [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clocks] macro clock pins taken off the tree"

# CLOCK PORT BUFFERS
# The constraints drive each input, the clocks too, from a BUFx2 at the pin. A
# root buffer beside the pin keeps that weak driver off the long wire to the
# tree's centre, which cost over 100 ps of insertion delay.
set core [$block getCoreArea]
foreach port $clock_ports {
  set net [$block findNet $port]
  set box [[$block findBTerm $port] getBBox]
  set master [[ord::get_db] findMaster $clock_root_buffer]
  set buffer [odb::dbInst_create $block $master "${port}_root_buffer"]
  set root [odb::dbNet_create $block "${port}_root"]
  $root setSigType CLOCK
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $root
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $root
  set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# CLOCK GATE CLONES
# A gate with many registers gets a deep tree of its own, so its CLK pin is
# clocked well ahead of the registers that drive its enable, and the tree
# builder balances that subtree against the free branches by its mean arrival
# only. A gate whose registers spread wide gets leaf buffers far from them (one
# with 60 registers had 159 ps of slew). Each gate is split by location into
# clones on the same CLK, ENA and SE nets, until no group has more than
# clock_gate_max_sinks loads or spreads wider than clock_gate_max_span, and each
# gate is placed at the centre of its group.
source $::env(FLOW_DIR)/clone_clock_gates.tcl
detailed_placement -max_displacement $detail_max_displacement

# ENABLE TREES
# The clones share their gate's enable net, which now needs a buffer tree.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $detail_max_displacement

# CLOCK TREE
# The tree is built without non-default rules, because repair_timing after the
# tree stops on them (ODB-0445) in this OpenROAD.
# Only the root nets get a tree; the gates are its sinks like the registers.
set root_nets {}
foreach port $clock_ports {
  lappend root_nets ${port}_root
}
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size $clock_sink_cluster_size \
  -sink_clustering_max_diameter $clock_sink_cluster_diameter \
  -macro_clustering_size $clock_gate_cluster_size -macro_clustering_max_diameter $clock_gate_cluster_diameter \
  -apply_ndr none -repair_clock_nets

# A leaf is a tree buffer that drives register clock pins and reaches its clock
# port through buffers only, so that no clock gate sits ahead of a macro. The
# clock net repair may put a buffer of another size on the trunk, so any BUF cell
# counts on the way up.
proc ungated_root {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set inst $driver
  }
}

set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_buffers} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set drives_registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
      set drives_registers 1
      break
    }
  }
  if {!$drives_registers} continue
  set root [ungated_root $inst]
  if {$root eq ""} continue
  lassign [$inst getLocation] x y
  dict lappend leaves $root [list $x $y $output $inst]
}

# A macro's clock pin loads a leaf as much as forty registers do, so each macro
# gets a copy of the nearest leaf buffer beside its pin, on that leaf's input.
foreach item $macro_clocks {
  lassign $item iterm clock
  lassign [$iterm getAvgXY] found macro_x macro_y
  set best ""
  set best_distance 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf x y net buffer
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  set macro [$iterm getInst]
  set buffer [odb::dbInst_create $block [$best getMaster] "[$macro getName]_clock_buffer"]
  set net [odb::dbNet_create $block "[$macro getName]_clock"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$best findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  set box [$macro getBBox]
  set master [$buffer getMaster]
  if {$macro_x - [$box xMin] < [$box xMax] - $macro_x} {
    set x [expr {[$box xMin] - [dbu $macro_halo] - [$master getWidth]}]
  } else {
    set x [expr {[$box xMax] + [dbu $macro_halo]}]
  }
  $buffer setLocation $x [expr {$macro_y - [$master getHeight]}]
  $buffer setPlacementStatus PLACED
  puts "cts: [$macro getName] on a copy of [$best getName], [format %.1f [micron $best_distance]] um away"
}

detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement

# CONSTRAINTS AFTER THE TREE
# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints func
estimate_parasitics -placement

# CLOCK NET SPLIT
# The layout of 414a197 had 36 clock pins over sign-off's 60 ps at TT. Gate
# clones with up to 16 registers were estimated here at up to 112 ps at SS, and
# two leaves held two clumps of registers 38 and 44 um apart, which this estimate
# put at 50 ps and extraction at up to 143 ps at TT. A net is split when its
# estimate exceeds clock_split_slew or its registers part in two groups more
# than clock_split_gap apart.
for {set pass 1} {$pass <= 2} {incr pass} {
  set split_nets [dict create]
  foreach net [slow_clock_nets $clock_split_slew] {
    dict set split_nets $net slew
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL" || [dict exists $split_nets $net]} continue
    set registers 1
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] findITerm SI] eq "NULL"} {
        set registers 0
        break
      }
    }
    if {!$registers} continue
    set grouping [clock_net_halves $net]
    if {[llength $grouping] && [clock_net_gap [lindex $grouping 0]] > $clock_split_gap} {
      dict set split_nets $net gap
    }
  }
  if {![dict size $split_nets]} break
  dict for {net reason} $split_nets {
    puts "cts: split for $reason"
    split_clock_net $net
  }
  puts "cts: pass $pass split [dict size $split_nets] clock nets"
  detailed_placement -max_displacement $detail_max_displacement
  estimate_parasitics -placement
}

# SKEW TRIM
# The leaves still end up over 100 ps apart, the late ones at the far end of
# long branches. Each leaf buffer whose registers arrive a whole step or more
# before a high percentile of the leaves' mean arrivals at the slow corner gets
# a chain of delay buffers in front of it, so that a few late leaves do not set
# the target.
source $::env(FLOW_DIR)/trim_clock_skew.tcl
detailed_placement -max_displacement $detail_max_displacement
estimate_parasitics -placement
report_clock_skew -setup > $out/reports/5_2_cts_skew_before_repair.txt
report_clock_skew -hold >> $out/reports/5_2_cts_skew_before_repair.txt
report_clock_latency >> $out/reports/5_2_cts_skew_before_repair.txt

# TIMING REPAIR
# Setup repair here mends what the tree moved.
set setup_slack [worst_slack -max]
if {$setup_slack > -$setup_repair_limit} {
  repair_timing -setup -setup_margin $setup_margin -repair_tns $repair_setup_tns -max_passes $repair_setup_passes \
    -max_iterations $setup_repair_iterations -skip_last_gasp
} else {
  puts "cts: setup repair skipped at WNS [format %.1f $setup_slack] ps"
}
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $repair_buffer_percent
detailed_placement -max_displacement $detail_max_displacement
optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies

# REPORTS
estimate_parasitics -placement
check_constraints func
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 > $out/reports/5_2_cts_setup_paths.txt
report_checks -path_delay min -group_path_count 3 -digits 1 > $out/reports/5_2_cts_hold_paths.txt
set summary [open $out/reports/5_2_cts_summary.txt w]
puts $summary "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $summary "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $summary "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $summary "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $summary "instances [llength [$block getInsts]]"
close $summary
report_clock_skew -setup > $out/reports/5_2_cts_skew.txt
report_clock_skew -hold >> $out/reports/5_2_cts_skew.txt
report_clock_latency >> $out/reports/5_2_cts_skew.txt
tee -file $out/reports/5_2_cts_area.txt {report_design_area}
set clock_report_file $out/reports/5_2_cts_clock_tree.txt
source [file join [file dirname $::env(FLOW_DIR)] scripts clock_report.tcl]

save_stage 5_2_cts
save_picture 5_2_cts
