# ECO round 4 on the routed top: strong drivers on every net that crosses a
# row of partitions, and the scan connections between the north scan ports
# and their chains buffered at planned points.
#
# Rounds 1 to 3 repaired the long nets with repair_design and repair_timing.
# Both size a new buffer on an estimate without its wire (EST-0027), and no
# cell can stand over a partition, so legal placement puts a buffer meant for
# the middle of a crossing at one of its ends. After round 3 every setup miss
# and every slew miss but one at SS lay on a net that crosses a row, driven by
# such a BUFx2 over 96 to 124 um of M7. This round plans those nets instead:
#
# - A scan connection between a north scan port and its chain end (a
#   partition's scan pin or a spine flop) loses the buffers between the one
#   beside its port and the one beside its chain end. It gets a strong buffer
#   where it leaves the spine under its port, so that it crosses the north row
#   straight up or down on M7, and one every 90 um along the straight line
#   from there to its chain end, which lies in the spine. The buffer that
#   drives the crossing or the first stretch is made strong too.
# - Every other net that crosses a row and is driven by a buffer gets the
#   strong buffer in its place. Nets that a gate or a partition drives across
#   a row are listed and left to the repairs.
# - repair_design then repairs slew and capacitance on the other nets on
#   their extracted parasitics, with the planned nets held.
#
# The whole top is then routed again, as in round 3.
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] bank_eco_procs.tcl]
set ::clock_tree_built 1
set ::eco_round 4
set ::eco_input 5_2_eco3
set ::eco_output 5_2_eco4
eco_start
set block [ord::get_db_block]

# The strong buffer, the longest stretch that one drives along the spine, and
# how near a buffer must stand to a port or chain end to count as beside it
set ::strong_buffer BUFx16f_ASAP7_75t_R
set ::stretch 90.0
set ::beside 12.0
set ::planned [dict create]

set ::rows [partition_rows]
puts "Rows of partitions: $::rows"

# Location of a pin or a port in um
proc location {pin} {
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

proc port_location {port} {
  set box [[sta::sta_to_db_port $port] getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# The timing net of a database net, found by its name
proc timing_net {net} {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1} {
    error "no single timing net named [$net getName]"
  }
  return $found
}

proc port_net {port} {
  return [timing_net [[sta::sta_to_db_port $port] getNet]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}

proc cell_pin {cell direction} {
  return [get_pins -of_objects $cell -filter "direction == $direction"]
}

# Leaf pins of a net in one direction, the ports aside
proc net_pins {net direction} {
  return [get_pins -of_objects $net -filter "direction == $direction"]
}

# A scan connection: the buffers from the port to the chain end, each with a
# single load, and the chain end's pin (the driver for an output, the load
# for an input). Empty where the port fans out.
proc scan_connection {port} {
  set buffers {}
  set net [port_net $port]
  if {[get_property $port direction] eq "output"} {
    while {1} {
      if {[llength [net_pins $net input]] + [llength [get_ports -quiet -of_objects $net]] != 1} {
        return {}
      }
      set driver [net_pins $net output]
      set cell [get_cells -of_objects $driver]
      if {![is_buffer $cell]} {
        return [list $buffers $driver]
      }
      lappend buffers $cell
      set net [get_nets -of_objects [cell_pin $cell input]]
      if {[llength [net_pins $net input]] != 1} {
        # The buffer shares its input with other loads: it is the chain end
        return [list [lrange $buffers 0 end-1] [cell_pin $cell output] $cell]
      }
    }
  }
  while {1} {
    set loads [net_pins $net input]
    if {[llength $loads] != 1} {
      return {}
    }
    set cell [get_cells -of_objects $loads]
    if {![is_buffer $cell]} {
      return [list $buffers $loads]
    }
    lappend buffers $cell
    set net [get_nets -of_objects [cell_pin $cell output]]
  }
}

# The row that a stretch from a to b crosses, or {} where it crosses none
proc crossed_row {a b} {
  set low [expr {min([lindex $a 1], [lindex $b 1])}]
  set high [expr {max([lindex $a 1], [lindex $b 1])}]
  foreach row $::rows {
    lassign $row bottom top
    if {$low < $bottom + 2.0 && $high > $top - 2.0} {
      return $row
    }
  }
  return {}
}

proc make_strong {cell} {
  set inst [sta::sta_to_db_inst $cell]
  set master [$inst getMaster]
  if {[$master getName] eq $::strong_buffer} {
    return 0
  }
  $inst swapMaster [[ord::get_db] findMaster $::strong_buffer]
  return 1
}

# Planned points from a (the port's side) to b (the chain end), with a
# crossing point under a where a row lies between them
proc planned_points {a b} {
  set points {}
  set start $a
  set row [crossed_row $a $b]
  if {$row ne {}} {
    lassign $row bottom top
    if {[lindex $a 1] > [lindex $b 1]} {
      set start [list [lindex $a 0] [expr {$bottom - 1.5}]]
    } else {
      set start [list [lindex $a 0] [expr {$top + 1.5}]]
    }
    lappend points $start
  }
  set pieces [expr {max(1, int(ceil([distance $start $b] / $::stretch)))}]
  for {set k 1} {$k < $pieces} {incr k} {
    set f [expr {double($k) / $pieces}]
    lappend points [list [expr {[lindex $start 0] + $f * ([lindex $b 0] - [lindex $start 0])}] \
      [expr {[lindex $start 1] + $f * ([lindex $b 1] - [lindex $start 1])}]]
  }
  return $points
}

# Insert buffers at points, given in the order of the signal, ahead of the
# load pin; returns the first buffer's input pin. insert_buffer appends a
# number to the name that it is given, so each new buffer is found as the
# driver of the load that it took.
proc buffer_chain {points load prefix} {
  set k [llength $points]
  foreach point [lreverse $points] {
    set name ${prefix}_$k
    insert_buffer -buffer_cell $::strong_buffer -load_pins [list $load] -location $point \
      -buffer_name $name -net_name $name
    set cell [get_cells -of_objects [net_pins [get_nets -of_objects $load] output]]
    if {![string match ${name}* [get_full_name $cell]]} {
      error "buffer $name did not go in ahead of [get_full_name $load]"
    }
    set load [cell_pin $cell input]
    dict set ::planned [get_full_name $cell] $point
    incr k -1
  }
  return $load
}

extract_and_read
report_summary "Round $::eco_round, before"
report_round "Round $::eco_round, before"

# Placement as routed, to find what this round changes
set routed_insts [dict create]
foreach inst [$block getInsts] {
  dict set routed_insts [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

# 1. The scan connections
set plans {}
set removed {}
set planned_nets {}
foreach port [get_ports {scan_in* scan_out*}] {
  set name [get_full_name $port]
  set connection [scan_connection $port]
  if {$connection eq {}} {
    puts "Scan connection of $name: fans out, left as routed"
    continue
  }
  lassign $connection buffers end end_cell
  set port_xy [port_location $port]
  set end_xy [location $end]
  # The buffer beside the port and the one beside the chain end stay; the
  # rest go, with any hold buffers among them, since hold is repaired again
  # below
  set port_side {}
  set end_side {}
  set middle $buffers
  if {[llength $middle] > 0 && [distance [location [cell_pin [lindex $middle 0] input]] $port_xy] <= $::beside} {
    set port_side [lrange $middle 0 0]
    set middle [lrange $middle 1 end]
  }
  if {[llength $middle] > 0 && [distance [location [cell_pin [lindex $middle end] input]] $end_xy] <= $::beside} {
    set end_side [lrange $middle end end]
    set middle [lrange $middle 0 end-1]
  }
  # A buffer that shares its input with other loads ends the connection
  if {$end_cell ne ""} {
    lappend end_side $end_cell
  }
  if {[llength $port_side] == 0} {
    puts "Scan connection of $name: no buffer beside its port, left as routed"
    continue
  }
  set port_anchor [lindex $port_side end]
  set a [location [cell_pin $port_anchor input]]
  if {[llength $end_side] > 0} {
    set end_anchor [lindex $end_side 0]
    set b [location [cell_pin $end_anchor input]]
  } else {
    set end_anchor {}
    set b $end_xy
  }
  set points [planned_points $a $b]
  if {[llength $middle] == 0 && [llength $points] == 0} {
    continue
  }
  lappend plans [list $name $port $port_anchor $end_anchor $end $points [llength $middle]]
  foreach cell $middle {
    lappend removed [get_full_name $cell]
  }
}
if {[llength $removed] > 0} {
  remove_buffers {*}$removed
}
puts "Round $::eco_round: [llength $removed] buffers removed from [llength $plans] scan connections"

set strong 0
set added 0
foreach plan $plans {
  lassign $plan name port port_anchor end_anchor end points removed_count
  set prefix eco_[string map {[ "" ] ""} $name]
  if {[get_property $port direction] eq "output"} {
    # Chain end to port: a strong driver at the chain end
    if {$end_anchor ne {}} {
      incr strong [make_strong $end_anchor]
      set driver_xy [location [cell_pin $end_anchor output]]
    } else {
      set points [linsert $points end [location $end]]
    }
    buffer_chain [lreverse $points] [cell_pin $port_anchor input] $prefix
  } else {
    # Port to chain end: the port's buffer drives the crossing
    incr strong [make_strong $port_anchor]
    if {$end_anchor ne {}} {
      set load [cell_pin $end_anchor input]
    } else {
      set load $end
    }
    buffer_chain $points $load $prefix
  }
  incr added [llength $points]
  puts [format "Scan connection of %s: %d buffers removed, %d planned at %s" $name $removed_count \
    [llength $points] [lmap p $points {format "(%.1f, %.1f)" {*}$p}]]
}
puts "Round $::eco_round: $added planned buffers on scan connections, $strong drivers made strong"

# The nets of the scan connections are held through the repairs below
foreach port [get_ports {scan_in* scan_out*}] {
  set connection [scan_connection $port]
  if {$connection eq {}} {
    continue
  }
  foreach cell [lindex $connection 0] {
    foreach pin [get_pins -of_objects $cell] {
      lappend planned_nets [get_nets -of_objects $pin]
    }
  }
}

# 2. Every other net that crosses a row and is driven by a buffer gets the
#    strong buffer
set resized 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ni {SIGNAL}} {
    continue
  }
  set driver NULL
  set points {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    lappend points [list [microns $x] [microns $y]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [llength $points] < 2 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set ys [lmap p $points {lindex $p 1}]
  if {[crossed_row [list 0 [tcl::mathfunc::min {*}$ys]] [list 0 [tcl::mathfunc::max {*}$ys]]] eq {}} {
    continue
  }
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match eco_* [$inst getName]] || [string match eco_* [$net getName]]} {
    continue
  }
  # Clock nets are the tree's
  set driver_pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
  if {[llength $driver_pin] != 1} {
    error "no single timing pin for the driver of [$net getName]"
  }
  if {[llength [get_property $driver_pin clocks]] > 0} {
    puts "Crossing net [$net getName] carries a clock: left to the tree"
    continue
  }
  if {[regexp {^BUFx([0-9]+)f?_ASAP7_75t_[A-Z]+$} $master -> drive]} {
    if {$drive < 12} {
      $inst swapMaster [[ord::get_db] findMaster $::strong_buffer]
      incr resized
      puts "Strong driver of crossing net [$net getName]: [$inst getName] was $master"
    }
  } else {
    # A gate or a partition drives it; its timing is the repairs' to judge
    puts "Crossing net [$net getName] is driven by $master [$inst getName]: left as routed"
  }
}
puts "Round $::eco_round: $resized crossing drivers resized"

# 3. Slew and capacitance on the other nets, on their extracted parasitics
set_dont_touch $planned_nets
repair_design -slew_margin 25 -cap_margin 10
unset_dont_touch $planned_nets

# Hold on what changed: the planned nets have no parasitics yet, which makes
# them faster than routed, so this judges their hold on the safe side
report_corners "Round $::eco_round, planned (no wire on new nets)"
if {[sta::worst_slack -min -scene fast] < 0} {
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
}

legalize_changed $routed_insts
check_placement -verbose

# How far legal placement took each planned buffer from its point
set moved 0
dict for {name point} $::planned {
  set xy [location [cell_pin [get_cells $name] input]]
  set shift [distance $xy $point]
  set moved [expr {max($moved, $shift)}]
  if {$shift > 10.0} {
    puts [format "Planned buffer %s stands %.1f um from its point (%.1f, %.1f)" $name $shift {*}$point]
  }
}
puts [format "Round %d: planned buffers stand at most %.1f um from their points" $::eco_round $moved]
global_connect
estimate_parasitics -placement
report_corners "Round $::eco_round, legal placement (estimate)"
report_checks -path_delay max -scenes slow -to [get_ports scan_out*] -group_path_count 5 -format end
report_checks -path_delay max -scenes slow -from [get_ports scan_in*] -group_path_count 5 -format end

count_changes $routed_insts

# A dry run, with ECO4_DRY_RUN naming a database to write, reports the
# planned connections in full and stops before the route
if {[info exists ::env(ECO4_DRY_RUN)]} {
  puts "Round $::eco_round: dry run, no route"
  report_checks -path_delay max -scenes slow -to [get_ports scan_out*] -fields {cap slew} -format full_clock_expanded
  report_checks -path_delay max -scenes slow -from [get_ports scan_in*] -fields {cap slew} -format full_clock_expanded
  write_db $::env(ECO4_DRY_RUN)
  exit
}

# As in the other rounds, the whole top routed again, here on a full global
# route
route_again 1
