# Procedures of the ECO rounds on the routed top, shared by bank_eco_round.tcl
# and bank_eco4.tcl to bank_eco7.tcl, and of the top's global route
# (bank_global_route.tcl). Each round names ::eco_round, ::eco_input and
# ::eco_output before it sources this file.

# The round's input database with the flow's libraries, constraints and
# routing settings; extraction into each corner on its own, as in the final
# stage, writes ::spef
proc eco_start {} {
  load_stage $::eco_input.odb
  source $::env(FASTROUTE_TCL)
  define_process_corner -ext_model_index 0 X
  set ::spef $::env(OBJECTS_DIR)/$::eco_output.spef
  if {[info exists ::eco_open_m7] && $::eco_open_m7} {
    open_m7_over_partitions
  }
}

# The global router counts the top routing layer over a block as blocked,
# since no layer above it is left for a turn there, so with M2 to M7 it routes
# no net over a partition (runs/bank_closure4.rst). M8 goes into its range
# with no capacity at all: M7 over the partitions then counts as free, and no
# guide lies on M8, so the top still routes on M2 to M7 as the plan has it.
proc open_m7_over_partitions {} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
  set_global_routing_layer_adjustment M8 1.0
}

proc extract_and_read {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}

# Slew violators at a scene, each pin once
proc slew_violators {scene} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  set pins [dict create]
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s.*\(VIOLATED\)\s*$} $line -> pin]} {
      dict set pins $pin 1
    }
  }
  return [dict size $pins]
}

proc report_round {title} {
  report_corners $title
  set violators 0
  foreach corner {slow fast} {
    set count [slew_violators $corner]
    puts [format "%s at %s: %d slew violators" $title $corner $count]
    incr violators $count
  }
  puts [format "%s: %d clock pins over 55 ps of slew at slow" $title [llength [slow_clock_pins]]]
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  return $violators
}

# Clock pins whose slew at SS passes 55 ps, against the 60 ps limit at TT
proc slow_clock_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[get_property $pin slew_max] > 55} {
      lappend pins $pin
    }
  }
  return $pins
}

# A buffer halfway along the wire from a pin's driver to the pin, for that
# pin alone, where the two lie at least min_distance (um) apart. Gives the
# distance, or -1 where nothing went in.
proc buffer_halfway {pin cell name min_distance} {
  set load [sta::sta_to_db_pin $pin]
  if {$load eq "NULL" || $load eq ""} {
    return -1
  }
  set source NULL
  foreach iterm [[$load getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set source $iterm
    }
  }
  if {$source eq "NULL"} {
    return -1
  }
  lassign [$source getAvgXY] found x1 y1
  lassign [$load getAvgXY] found x2 y2
  set distance [microns [expr {abs($x1 - $x2) + abs($y1 - $y2)}]]
  if {$distance < $min_distance} {
    return -1
  }
  insert_buffer -buffer_cell $cell -load_pins [list $pin] \
    -location [list [microns [expr {($x1 + $x2) / 2}]] [microns [expr {($y1 + $y2) / 2}]]] \
    -buffer_name $name -net_name $name
  return $distance
}

# Legal placement of the new and resized cells alone: every cell that the
# route had, at its size, stays where it was
proc legalize_changed {routed_insts} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_insts $name] && [lindex [dict get $routed_insts $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $routed_insts $name]} {
      $inst setPlacementStatus [lindex [dict get $routed_insts $name] 1]
    }
  }
}

proc round_misses {violators} {
  set misses [expr {$violators + [llength [slow_clock_pins]]}]
  foreach corner {slow fast} {
    if {[sta::worst_slack -max -scene $corner] < 0} {
      incr misses
    }
    if {[sta::worst_slack -min -scene $corner] < 0} {
      incr misses
    }
  }
  return $misses
}


# Cells that the round added or resized against the routed placement
proc count_changes {routed_insts} {
  set added 0
  set resized 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_insts $name]} {
      incr added
    } elseif {[lindex [dict get $routed_insts $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "Round $::eco_round: $added cells added, $resized resized"
}

# Rows of partitions as {bottom top} in um
proc partition_rows {} {
  set rows [dict create]
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    dict set rows [list [microns [$box yMin]] [microns [$box yMax]]] 1
  }
  return [lsort -real -index 0 [dict keys $rows]]
}

# A global route with M7 open over the partitions is judged before the
# detailed one: no guide may lie on M8, and for every net whose pins lie on
# both sides of a row of partitions the length of its guides is given against
# the half perimeter of its pins. A crossing that still runs round the
# partitions shows as a ratio well over 1.
proc report_row_crossings {title} {
  set rows [partition_rows]
  set on_m8 0
  set crossings {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides [$net getGuides]
    set length 0
    foreach guide $guides {
      if {[[$guide getLayer] getName] eq "M8"} {
        incr on_m8
      }
      set box [$guide getBox]
      incr length [expr {max([$box dx], [$box dy])}]
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $ys] < 2} {
      continue
    }
    set low [microns [tcl::mathfunc::min {*}$ys]]
    set high [microns [tcl::mathfunc::max {*}$ys]]
    foreach row $rows {
      lassign $row bottom top
      if {$low < $bottom + 2.0 && $high > $top - 2.0} {
        set span [expr {[microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]] + $high - $low}]
        lappend crossings [list [$net getName] [expr {[microns $length] / $span}] $span]
        break
      }
    }
  }
  set crossings [lsort -real -decreasing -index 1 $crossings]
  puts "$title: [llength $crossings] nets cross a row of partitions"
  foreach crossing [lrange $crossings 0 14] {
    lassign $crossing name ratio span
    puts [format "  %-40s guides %.2f times the half perimeter of %.1f um" $name $ratio $span]
  }
  if {$on_m8 > 0} {
    error "$title: $on_m8 guides on M8"
  }
}

# The whole top routed again, saved, extracted and judged. A full global
# route, or the end of the incremental one that the round started; any
# further arguments go to global_route.
proc route_again {full_global_route {verbose 0} args} {
  set block [ord::get_db_block]

  # The trunk rule's 0.048 um wire meets the 0.024 um clk pin in shapes that
  # the router leaves as three Rect Only markers, so the nets that reach a pin
  # take the default rule.
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {$net ne "NULL" && [$net getNonDefaultRule] ne "NULL"} {
      puts "Default rule again on [$net getName], which reaches a pin"
      $net setNonDefaultRule NULL
    }
  }

  # With only the changed nets' wires destroyed, the router took every net
  # again over the old wires (274,000 violations at 30% of its first pass). So
  # every signal wire goes, and the whole top is routed again.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set options [list -congestion_report_file $::env(REPORTS_DIR)/${::eco_output}_congestion.rpt]
  if {$verbose} {
    lappend options -verbose
  }
  lappend options {*}$args
  if {$full_global_route} {
    global_route {*}$options
  } else {
    global_route -end_incremental {*}$options
  }
  if {[info exists ::eco_open_m7] && $::eco_open_m7} {
    report_row_crossings "Round $::eco_round, global route"
  }
  # The detailed router takes its layers from set_routing_layers, so M8 leaves
  # the range again before it runs
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_output}_drc.rpt -verbose 1
  save_stage $::eco_output.odb

  extract_and_read
  report_summary "Round $::eco_round, routed"
  report_round "Round $::eco_round, routed"
}
