# Top clock tree: a trunk from the north pin to the middle of the spine and
# along it to one tap per column, register trees below the taps, and timing
# repair on the built tree
source [file join [file dirname [info script]] common.tcl]
load_stage 3_2_place.odb
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Spine between the partition rows, and the middle of each column
set die [$block getDieArea]
set core [$block getCoreArea]
set south_top 0
set north_bottom [microns [$die yMax]]
set column_x [dict create]
set column_channels [dict create]
foreach partition [macro_instances] {
  regexp {([0-9]+)$} [$partition getName] -> channel
  set column [expr {$channel % 4}]
  set box [$partition getBBox]
  dict set column_x $column [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  dict lappend column_channels $column $partition
  if {[$partition getOrient] eq "MX"} {
    set south_top [expr {max($south_top, [microns [$box yMax]])}]
  } else {
    set north_bottom [expr {min($north_bottom, [microns [$box yMin]])}]
  }
}
set spine_y [expr {($south_top + $north_bottom) / 2}]
set middle_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]

# Clock insertion inside a partition at a corner, the mean of the earliest
# and latest register in its timing view. A view written before the
# partition's tree was built has no usable insertion, so CHANNEL_INSERTION
# (ps) can stand in for it while the top is developed on such a view.
proc channel_insertion {corner} {
  if {[info exists ::env(CHANNEL_INSERTION)]} {
    puts "Partition insertion $::env(CHANNEL_INSERTION) ps, as set by CHANNEL_INSERTION"
    return $::env(CHANNEL_INSERTION)
  }
  set files $::env([string toupper $corner]_LIB_FILES)
  set view [lsearch -inline $files *nco_channel_$corner.lib]
  set stream [open $view]
  set text [read $stream]
  close $stream
  foreach bound {min max} {
    set pattern [format {timing_type : %s_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $bound]
    if {![regexp $pattern $text -> value]} {
      error "$view has no $bound clock tree path on its clock pin"
    }
    set $bound $value
  }
  if {$max - $min > 100} {
    error [format "%s gives the partition's registers %.0f to %.0f ps of insertion: no built tree" $view $min $max]
  }
  puts [format "Partition insertion %.1f to %.1f ps at the %s corner (%s)" $min $max $corner [file tail $view]]
  return [expr {($min + $max) / 2.0}]
}
set insertion [channel_insertion slow]
set insertions [dict create slow $insertion fast [channel_insertion fast]]

proc add_buffer {name master input x y} {
  set block [ord::get_db_block]
  set cell [[ord::get_db] findMaster $master]
  set inst [odb::dbInst_create $block $cell clkbuf_$name]
  set output [odb::dbNet_create $block clk_$name]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$cell getWidth] / 2}] \
    [expr {[ord::microns_to_dbu $y] - [$cell getHeight] / 2}]
  $inst setPlacementStatus PLACED
  return $output
}

# Sinks of clk: the partitions' clock pins, the registers and clock gates of
# the north and south margins, and those of the spine by the column nearest
# to each
proc nearest_column {x} {
  set nearest 0
  dict for {column center} $::column_x {
    if {abs($x - $center) < abs($x - [dict get $::column_x $nearest])} {
      set nearest $column
    }
  }
  return $nearest
}

set group_sinks [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  set x [microns $x]
  set y [microns $y]
  if {$y > $north_bottom} {
    dict lappend group_sinks north $iterm
    continue
  }
  if {$y < $south_top} {
    dict lappend group_sinks south $iterm
    continue
  }
  dict lappend group_sinks column[nearest_column $x] $iterm
}

proc centre {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + [microns $pin_x]}]
    set y [expr {$y + [microns $pin_y]}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

# Trunk: down from the north pin to the middle of the spine, then an H along
# the spine to the column taps
lassign [$clock_port getFirstPinLocation] found pin_x pin_y
set trunk_buffer $::env(CTS_TRUNK_BUF)
set north [add_buffer trunk_north $trunk_buffer $clock_net [microns $pin_x] \
  [expr {[microns [$core yMax]] - 1.0}]]
set spine [add_buffer trunk_spine $trunk_buffer $north $middle_x $spine_y]
set west_x [expr {([dict get $column_x 0] + [dict get $column_x 1]) / 2}]
set east_x [expr {([dict get $column_x 2] + [dict get $column_x 3]) / 2}]
set halves [dict create \
  0 [add_buffer trunk_west $trunk_buffer $spine $west_x $spine_y] \
  1 [add_buffer trunk_east $trunk_buffer $spine $east_x $spine_y]]

# Each column tap feeds a buffer beside each partition's clock pin and the
# root of the column's register tree
set branches {}
dict for {column center} $column_x {
  set tap [add_buffer column$column $trunk_buffer [dict get $halves [expr {$column / 2}]] $center $spine_y]
  set registers [add_buffer column${column}_registers $::env(CTS_ROOT_BUF) $tap $center $spine_y]
  foreach iterm [dict get $group_sinks column$column] {
    $iterm connect $registers
  }
  lappend branches [list column${column}_registers $registers {}]
  foreach partition [dict get $column_channels $column] {
    set iterm [$partition findITerm clk]
    lassign [$iterm getAvgXY] found x y
    set side [expr {[$partition getOrient] eq "MX" ? 1.5 : -1.5}]
    set name [string map {u_ ""} [$partition getName]]
    set net [add_buffer $name $::env(CTS_ROOT_BUF) $tap [microns $x] [expr {[microns $y] + $side}]]
    $iterm connect $net
    lappend branches [list $name $net [$partition getName]/clk]
  }
  puts [format "Column %d: tap at %.1f um, %d register and gate clock pins in the spine" $column $center \
    [llength [dict get $group_sinks column$column]]]
}

# Trunk nets at three times the width and twice the spacing on M4 to M7, for
# less resistance on their runs of 50 to 130 um between buffers. The ASAP7
# deck forbids a width at an even multiple of the minimum (M4.W.3 to M7.W.3),
# which the short wide pieces of a rule at twice the width broke beside the
# north clk pin.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach layer {M4 M5 M6 M7} {
  set rule [$tech findLayer $layer]
  lappend widths $layer [expr {3 * [microns [$rule getWidth]]}]
  lappend spacings $layer [expr {2 * [microns [$rule getSpacing]]}]
}
create_ndr -name trunk -width $widths -spacing $spacings
set trunk_nets [list $clock_net $north $spine {*}[dict values $halves]]
foreach column [dict keys $column_x] {
  lappend trunk_nets [$block findNet clk_column$column]
}
foreach net $trunk_nets {
  assign_ndr -ndr trunk -net [$net getName]
}
puts "Trunk rule on [llength $trunk_nets] nets: widths $widths"

# The port registers of the north and south margins hang on short branches of
# their own, from the trunk where it passes them
foreach {side source} [list north $north south $spine] {
  if {![dict exists $group_sinks $side]} {
    continue
  }
  set iterms [dict get $group_sinks $side]
  lassign [centre $iterms] x y
  set registers [add_buffer ${side}_registers $::env(CTS_ROOT_BUF) $source $x $y]
  foreach iterm $iterms {
    $iterm connect $registers
  }
  lappend branches [list ${side}_registers $registers {}]
  puts [format "%s margin: root at (%.1f, %.1f) um, %d register and gate clock pins" \
    [string totitle $side] $x $y [llength $iterms]]
}

# Register trees below the branch roots, behind the clock gates and on
# ctrl_clk. The trunk is left out, or the tree builder would buffer it again.
set tree_nets {}
foreach branch $branches {
  if {[lindex $branch 2] eq ""} {
    lappend tree_nets [[lindex $branch 1] getName]
  }
}
lappend tree_nets [[[$block findBTerm ctrl_clk] getNet] getName]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend tree_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
puts "Trees on [llength $tree_nets] nets: $tree_nets"

set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
sta::worst_slack_cmd max
clock_tree_synthesis -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(CTS_ROOT_BUF) \
  -sink_clustering_enable -clk_nets $tree_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Latest arrival at the slow corner of each branch's registers: the mean over
# the top's register clock pins below it, or the partition's clock pin plus
# its insertion
proc pin_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [expr {[$path arrival] * 1e12}]
}

# Register clock pins below a net, through the buffers and clock gates of the
# tree built below it
proc tree_registers {net} {
  set register_pins [dict create]
  foreach pin [all_registers -clock_pins] {
    dict set register_pins [sta::sta_to_db_pin $pin] $pin
  }
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[regexp {^(BUF|ICG)} $master]} {
          set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
          set output_net [[[$iterm getInst] findITerm $output] getNet]
          if {$output_net ne "NULL"} {
            lappend next $output_net
          }
        } elseif {[dict exists $register_pins $iterm]} {
          lappend found [dict get $register_pins $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc branch_pins {} {
  set ::branch_pins [dict create]
  foreach branch $::branches {
    lassign $branch name net pin
    if {$pin eq ""} {
      dict set ::branch_pins $name [tree_registers $net]
    } else {
      dict set ::branch_pins $name [get_pins $pin]
    }
  }
}

proc arrival {name} {
  set total 0.0
  set pins [dict get $::branch_pins $name]
  foreach pin $pins {
    set total [expr {$total + [pin_arrival $pin]}]
  }
  set mean [expr {$total / [llength $pins]}]
  if {[string match channel* $name]} {
    set mean [expr {$mean + $::insertion}]
  }
  return $mean
}

proc report_branches {title} {
  sta::worst_slack_cmd max
  puts "$title (slow corner, ps):"
  foreach branch $::branches {
    set name [lindex $branch 0]
    puts [format "  %-20s %5d pins %7.1f" $name [llength [dict get $::branch_pins $name]] [arrival $name]]
  }
}

branch_pins
report_branches "Branch arrivals before balancing"

# Balance: delay buffers go in ahead of each branch that arrives early, until
# each lies within the tolerance of the latest branch as the tree left it. The
# first round puts in one buffer a branch to measure its delay there, and each
# later round as many as the gap then needs, to the nearest whole buffer.
set tolerance $::env(CTS_BALANCE_TOLERANCE)
sta::worst_slack_cmd max
set target 0.0
foreach branch $branches {
  set target [expr {max($target, [arrival [lindex $branch 0]])}]
}
set step [dict create]
for {set round 1} {$round <= 6} {incr round} {
  set pending [dict create]
  foreach branch $branches {
    set name [lindex $branch 0]
    set time [arrival $name]
    set gap [expr {$target - $time}]
    if {$gap <= $tolerance} {
      continue
    }
    if {[dict exists $step $name]} {
      set count [expr {round($gap / [dict get $step $name])}]
    } else {
      set count 1
    }
    if {$count < 1} {
      continue
    }
    set head [$block findInst clkbuf_$name]
    lassign [$head getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell $::env(CTS_DELAY_BUF) -load_pins [get_pins clkbuf_$name/A] \
        -location [list [microns $x] [microns $y]] -buffer_name clkbuf_delay_$name -net_name clk_delay_$name
    }
    dict set pending $name [list $time $count]
  }
  if {![dict size $pending]} {
    break
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set inserted 0
  dict for {name entry} $pending {
    lassign $entry before count
    set gained [expr {([arrival $name] - $before) / $count}]
    if {$gained > 1.0} {
      dict set step $name $gained
    }
    incr inserted $count
  }
  puts [format "Round %d: %d delay buffers on %d branches, target %.1f ps" $round $inserted \
    [dict size $pending] $target]
}
report_branches "Branch arrivals after balancing"

detailed_placement
estimate_parasitics -placement

# Port budgets now count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_corners "Before repair"

# Setup first, then hold with a margin for flat timing
repair_timing -setup -repair_tns 100 -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_summary "Clock tree"
report_corners "Clock tree"
branch_pins
report_branches "Branch arrivals after repair"

# Spread of the clock arrival over the top's registers, and with the
# partitions' registers taken at their pin plus the insertion, at the slow
# corner (late) and the fast corner (early)
proc clock_spread {side} {
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set arrivals {}
  set channels {}
  foreach branch $::branches {
    lassign $branch name net pin
    foreach sink [dict get $::branch_pins $name] {
      set path [sta::vertex_worst_arrival_path_rf [lindex [$sink vertices] 0] rise $side]
      if {$pin eq ""} {
        lappend arrivals [expr {[$path arrival] * 1e12}]
      } else {
        lappend channels [expr {[$path arrival] * 1e12 + [dict get $::insertions $corner]}]
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set all [lsort -real [concat $arrivals $channels]]
  puts [format "Clock clk at %s: top registers %.1f to %.1f ps (spread %.1f), with the partitions' registers %.1f to %.1f ps (spread %.1f)" \
    $corner [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] \
    [lindex $all 0] [lindex $all end] [expr {[lindex $all end] - [lindex $all 0]}]]
}
clock_spread max
clock_spread min
report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast

save_stage 4_1_cts.odb
