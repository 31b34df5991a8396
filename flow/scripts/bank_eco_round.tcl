# One ECO round on the routed top: repair on the extracted parasitics,
# legal placement of what changed, and the route again. Sourced by
# bank_eco1.tcl to bank_eco3.tcl, which name the databases.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] bank_eco_procs.tcl]
set ::clock_tree_built 1
# The route of a round, like the flow's first, has M7 open over the partitions
set ::eco_open_m7 1
eco_start
set block [ord::get_db_block]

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
  # A round with ::eco_full_route set routes the whole top globally afresh
  # instead of ending an incremental global route
  set incremental [expr {!([info exists ::eco_full_route] && $::eco_full_route)}]
  if {$incremental} {
    global_route -start_incremental
  }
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
  set full_global_route [expr {!$incremental}]
  if {[info exists ::eco_repair_legal] && $::eco_repair_legal} {
    if {$incremental} {
      global_route -end_incremental
    }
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
  count_changes $routed_insts
  route_again $full_global_route
}
