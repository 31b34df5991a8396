# One ECO round on the routed top: repair on the extracted parasitics,
# legal placement of what changed, and the route again. Sourced by
# bank_eco1.tcl and bank_eco2.tcl, which name the databases.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
load_stage $::eco_input.odb
source $::env(FASTROUTE_TCL)
set block [ord::get_db_block]

# Extracted parasitics, read into each corner on its own as in the final stage
define_process_corner -ext_model_index 0 X
set ::spef $::env(OBJECTS_DIR)/$::eco_output.spef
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

extract_and_read
report_summary "Round $::eco_round, before"
set misses [round_misses [report_round "Round $::eco_round, before"]]

if {$misses == 0} {
  puts "Round $::eco_round: nothing to repair, the database passes on unchanged"
  save_stage $::eco_output.odb
} else {
  # Placement and nets as routed, to find what the repairs touch
  set routed_insts [dict create]
  foreach inst [$block getInsts] {
    dict set routed_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
  }

  # New nets have no parasitics until the route is extracted again (EST-0027),
  # so the figures from here to the route are estimates and the next round
  # judges on the new extraction.
  #
  # The route that follows lays some nets other than the repair estimated:
  # after the closure runs' rounds, slew came out up to 21% over the repair's
  # target (0.349 ns against 0.288 at a margin of 10%), hence 25%.
  global_route -start_incremental
  repair_design -slew_margin 25 -cap_margin 10
  repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)

  # repair_design leaves clock nets alone. A clock pin whose slew at SS passes
  # 55 ps lies far from the leaf buffer that the tree builder gave it: it gets
  # a clock buffer halfway along that wire, ahead of hold repair. The closure
  # runs had one such pin, the ctrl_clk synchronizer's second stage in the
  # spine on a leaf of the north margin 100 um away: 66.7 ps at SS and
  # 60.57 ps at TT, where the limit is 60 ps.
  set clock_buffers 0
  foreach pin [slow_clock_pins] {
    set slew [get_property $pin slew_max]
    set distance [buffer_halfway $pin $::env(CTS_DELAY_BUF) eco_clock 0]
    if {$distance >= 0} {
      puts [format "Clock buffer halfway to %s, %.1f ps at SS, %.1f um from its driver" \
        [get_full_name $pin] $slew $distance]
      incr clock_buffers
    }
  }
  puts "Round $::eco_round: $clock_buffers clock buffers halfway to far clock pins"
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

  # A setup miss that repair leaves on a long net gets a buffer halfway along
  # it, ahead of its endpoint alone. It was written for the ctrl_clk chain's
  # first flop, which stitching once took from the spine, 105 um from its
  # scan_in pin, and where repair_timing left 272 ps of slew at the flop.
  set midway 0
  foreach path [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100 \
      -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    if {[buffer_halfway $endpoint BUFx4_ASAP7_75t_R eco_midway 50] >= 0} {
      incr midway
      puts "Buffer halfway to [get_full_name $endpoint]"
    }
  }
  puts "Round $::eco_round: $midway buffers halfway along long nets"
  report_corners "Round $::eco_round, repaired (estimate)"

  legalize_changed $routed_insts

  # Repair leaves the nets that it makes without parasitics (EST-0027), so a
  # buffer is sized as if it drove no wire, and no cell can stand over a
  # partition, so legal placement puts a buffer meant for the middle of a
  # crossing at one of its ends. In round 2, a BUFx2 that repair added stood
  # in the spine and drove 124 um of wire over u_channel1 to the north margin
  # (196 ps of slew; scan_out[26] at -157.7 ps once routed). A round with eco_repair_legal set estimates every net on the
  # legal placement and repairs again on that estimate, then legalizes what
  # changed. Rounds 1 and 2 repair once, as they ran. The second repair
  # runs outside the incremental global route, whose trees stopped it
  # (GRT-0703 on placement estimates, RSZ-0074 on its own), and the round then
  # routes the whole top globally again.
  set full_global_route 0
  if {[info exists ::eco_repair_legal] && $::eco_repair_legal} {
    global_route -end_incremental
    estimate_parasitics -placement
    report_corners "Round $::eco_round, legal placement (estimate)"
    repair_design -slew_margin 25 -cap_margin 10
    repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN)
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
    legalize_changed $routed_insts
    estimate_parasitics -placement
    report_corners "Round $::eco_round, repaired on the legal placement (estimate)"
    set full_global_route 1
  }
  check_placement -verbose
  global_connect
  set added 0
  set resized 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $routed_insts $name]} {
      incr added
    } elseif {[lindex [dict get $routed_insts $name] 0] ne [[$inst getMaster] getName]} {
      incr resized
    }
  }
  puts "Round $::eco_round: $added cells added, $resized resized"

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
  # every signal wire goes, and the whole top is routed again on the guides of
  # the incremental global route.
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$full_global_route} {
    global_route -congestion_report_file $::env(REPORTS_DIR)/${::eco_output}_congestion.rpt
  } else {
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${::eco_output}_congestion.rpt
  }
  detailed_route -output_drc $::env(REPORTS_DIR)/${::eco_output}_drc.rpt -verbose 1
  save_stage $::eco_output.odb

  extract_and_read
  report_summary "Round $::eco_round, routed"
  report_round "Round $::eco_round, routed"
}
