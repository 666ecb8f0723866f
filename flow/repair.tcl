proc location_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc fixed_in_place {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Legalization after repair moves the cells that the repair added or resized
# and the plain logic cells within legal_window of them; flops, macros and clock
# tree cells stay. The procedure returns the signal nets of every repaired or
# moved cell.
proc legalize_repaired {label} {
  global masters_before detail_max_displacement legal_window legalization_report
  set block [ord::get_db_block]
  set window [dbu $legal_window]

  # REPAIRED CELLS
  set repaired {}
  set near [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [$inst getMaster]} continue
    lappend repaired $inst
    lassign [location_of $inst] x y
    dict set near [expr {$x / $window}],[expr {$y / $window}] 1
  }

  # HOLD THE REST
  set locked {}
  set free {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [$inst getMaster]} continue
    lassign [location_of $inst] x y
    set column [expr {$x / $window}]
    set row [expr {$y / $window}]
    set movable 0
    if {![fixed_in_place $inst]} {
      foreach dx {-1 0 1} {
        foreach dy {-1 0 1} {
          if {[dict exists $near [expr {$column + $dx}],[expr {$row + $dy}]]} {
            set movable 1
          }
        }
      }
    }
    if {$movable} {
      lappend free $inst
    } else {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst [concat $repaired $free] {
    dict set before $inst [location_of $inst]
  }
  detailed_placement -max_displacement $detail_max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # DISPLACEMENT
  set moved 0
  set far 0
  set largest 0.0
  set changed $repaired
  foreach inst [concat $repaired $free] {
    lassign [dict get $before $inst] x0 y0
    lassign [location_of $inst] x1 y1
    set distance [micron [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
    if {$distance == 0} continue
    incr moved
    if {$distance > 10.0} {
      incr far
    }
    if {$distance > $largest} {
      set largest $distance
    }
    lappend changed $inst
  }
  set nets [dict create]
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      dict set nets $net 1
    }
  }
  set line "$label repaired [llength $repaired] free [llength $free] held [llength $locked] moved $moved over_10um $far largest_um [format %.1f $largest] nets [dict size $nets]"
  puts "legalize: $line"
  set file [open $legalization_report a]
  puts $file $line
  close $file
  return [dict keys $nets]
}

# A net keeps its global route when only its cells move, so each net of a moved
# cell is reconnected, which makes the incremental route redo it.
proc reroute_nets {nets} {
  foreach net $nets {
    set iterms [$net getITerms]
    if {![llength $iterms]} continue
    set iterm [lindex $iterms 0]
    $iterm disconnect
    $iterm connect $net
  }
}

# Hold repair delays a driver's whole net. Where a scan input shares its net with
# functional loads that have no setup slack to give, hold repair at global route
# stayed 2,000 iterations on one such endpoint of the layout of 98c3ac6, whose
# clock came 143 ps after its scan neighbour's at FF. Each scan input that misses
# hold on a shared net first gets a delay cell of its own.
proc branch_scan_inputs {margin delay_cell} {
  set count 0
  set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
  foreach path $paths {
    set pin [$path pin]
    if {![string match */SI [get_full_name $pin]]} continue
    set net [get_nets -of_objects $pin]
    if {[llength [get_pins -of_objects $net -filter "direction == input"]] < 2} continue
    set inst [[sta::sta_to_db_pin $pin] getInst]
    lassign [location_of $inst] x y
    # The resizer appends a number to both names.
    insert_buffer -buffer_cell $delay_cell -load_pins $pin -location [list [micron $x] [micron $y]] \
      -buffer_name scan_branch_ -net_name scan_branch_net_
    incr count
  }
  puts "repair: $count scan inputs branched"
  return $count
}
