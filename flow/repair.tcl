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

# The tree builder put two clumps of registers 45 um apart on one leaf of the
# layout of 414a197, whose far registers saw a clock slew of 143 ps at TT, and
# some clock gate clones with 16 sinks reached 74 ps against sign-off's 60. Such
# a net gets a copy of its driver, which takes the group of sinks farther from
# the driver. The groups come from two-means clustering of the sink locations,
# started from the extremes of the wider spread, so that two clumps part at the
# gap between them.
proc clock_net_halves {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  if {[llength $sinks] < 2} {
    return {}
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]

  # TWO MEANS
  for {set pass 0} {$pass < 20} {incr pass} {
    set halves [list {} {}]
    foreach sink $sinks {
      lassign $sink iterm x y
      set distances {}
      foreach centre $centres {
        lassign $centre cx cy
        lappend distances [expr {hypot($x - $cx, $y - $cy)}]
      }
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lset halves $side [concat [lindex $halves $side] [list $sink]]
    }
    if {![llength [lindex $halves 0]] || ![llength [lindex $halves 1]]} {
      return {}
    }
    set centres [lmap half $halves {
      list [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 1}]] / [llength $half]}] \
        [expr {[tcl::mathop::+ {*}[lmap sink $half {lindex $sink 2}]] / [llength $half]}]
    }]
  }
  return [list $halves $centres]
}

# Shortest distance in microns between a sink of one half and a sink of the other.
proc clock_net_gap {halves} {
  set gap ""
  foreach near [lindex $halves 0] {
    foreach far [lindex $halves 1] {
      set distance [expr {hypot([lindex $near 1] - [lindex $far 1], [lindex $near 2] - [lindex $far 2])}]
      if {$gap eq "" || $distance < $gap} {
        set gap $distance
      }
    }
  }
  return [micron $gap]
}

proc split_clock_net {net} {
  set block [ord::get_db_block]
  set output [$net getFirstOutput]
  set driver [$output getInst]
  set grouping [clock_net_halves $net]
  if {![llength $grouping]} {
    puts "split: [$net getName] has its sinks in one place and stays whole"
    return {}
  }
  lassign $grouping halves centres
  set sinks [concat {*}$halves]

  # FAR HALF
  lassign [$output getAvgXY] found driver_x driver_y
  set distances [lmap centre $centres {
    expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}
  }]
  set far [expr {[lindex $distances 1] > [lindex $distances 0] ? 1 : 0}]

  # COPY
  # A net split in an earlier stage keeps its copy's name taken.
  set suffix _split
  set index 1
  while {[$block findInst "[$driver getName]$suffix"] ne "NULL" || [$block findNet "[$net getName]$suffix"] ne "NULL"} {
    set suffix _split$index
    incr index
  }
  set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]$suffix"]
  foreach iterm [$driver getITerms] {
    if {![$iterm isInputSignal]} continue
    [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
  }
  set copy_net [odb::dbNet_create $block "[$net getName]$suffix"]
  $copy_net setSigType CLOCK
  [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
  foreach sink [lindex $halves $far] {
    set iterm [lindex $sink 0]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [lindex $centres $far] x y
  set master [$driver getMaster]
  $copy setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $copy setPlacementStatus PLACED
  puts "split: [$net getName] [llength [lindex $halves $far]] of [llength $sinks] sinks to [$copy getName] at [format %.1f [micron $x]] [format %.1f [micron $y]]"
  return $copy
}

# Clock nets whose slowest sink edge exceeds the limit at any loaded corner.
proc slow_clock_nets {limit} {
  set nets [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $limit} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getFirstOutput] eq "NULL"} continue
    dict set nets $net 1
  }
  return [dict keys $nets]
}
