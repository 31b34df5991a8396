# Last misses of the routed top, by swapping cells for another threshold
# variant of the same size. The kit's variants share footprint and pins, so
# the placement and the route stay as they are. Extraction drops the router's
# patches from the database it reads, so this stage only plans the swaps on
# its own extraction and writes them to 5_2_swap_plan.tcl, and
# bank_swap_apply.tcl makes them on the routed database as it was saved.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set ::eco_round swap
set ::eco_input 5_2_route
set ::eco_output 5_2_swap_plan
set plan {}
source [file join [file dirname [info script]] bank_eco_procs.tcl]
eco_start
set block [ord::get_db_block]

extract_and_read
report_summary "Swap, before"
report_round "Swap, before"

# Drivers of the nets whose loads miss the slew limit at either corner
set drivers [dict create]
foreach scene {slow fast} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes $scene -max_count 100000 -no_line_splits
  set text [sta::redirect_string_end]
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)\s*$} $line -> name limit slew slack]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "slew miss at $name, which is not a cell pin"
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getSigType] eq "CLOCK"} {
      error "slew miss at $name on clock net [$net getName]"
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set drivers [[$iterm getInst] getName] [list $name $scene $slew]
      }
    }
  }
}

# RVT goes to LVT and LVT to SLVT. The few SLVT cells this adds stay far
# inside the SLVT share that the specification allows (make slvt-share).
set swapped 0
dict for {name miss} $drivers {
  lassign $miss load scene slew
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L variant] &&
      ![regsub {_ASAP7_75t_L$} $master _ASAP7_75t_SL variant]} {
    puts "Driver $name ($master) of $load ($slew ps at $scene) has no faster variant"
    continue
  }
  replace_cell $name $variant
  lappend plan [list $name $variant]
  puts "Driver $name $master -> $variant, for $load at $slew ps ($scene)"
  incr swapped
}
puts "Swap: $swapped drivers to a faster variant"

report_round "Swap, slew"

# Port budgets again from the extracted tree, as the final stage and
# sign-off count them: the mean arrival moves the port paths by up to 15 ps
read_sdc $::env(FLOW_SDC)
report_round "Swap, port budgets from the extracted tree"

# Standard cells on the data part of a path, launching register and macros
# left out
proc path_cells {path_end} {
  set block [ord::get_db_block]
  set cells {}
  set first 1
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$first || [$pin is_top_level_port]} {
      set first 0
      continue
    }
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
      continue
    }
    if {[lsearch -exact $cells $inst] < 0} {
      lappend cells $inst
    }
  }
  return $cells
}

proc swap_to {inst from to} {
  set master [[$inst getMaster] getName]
  if {![regsub "_ASAP7_75t_${from}\$" $master "_ASAP7_75t_${to}" variant]} {
    return 0
  }
  replace_cell [$inst getName] $variant
  lappend ::plan [list [$inst getName] $variant]
  puts "  [$inst getName] $master -> $variant"
  return 1
}

# Setup misses at SS: the cells of each failing path one threshold faster,
# RVT before LVT
foreach {from to} {R L L SL} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -slack_max 0 -group_path_count 100 \
      -endpoint_path_count 1] {
    puts [format "Setup %.1f ps at %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
    lappend insts {*}[path_cells $path_end]
  }
  set changed 0
  foreach inst [lsort -unique $insts] {
    incr changed [swap_to $inst $from $to]
  }
  puts "Swap: $changed cells $from to $to for setup"
}

# Hold misses at FF: the buffers of each failing path one threshold slower,
# checked against setup afterwards
foreach {from to} {SL L L R} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100 \
      -endpoint_path_count 1] {
    puts [format "Hold %.1f ps at %s" [get_property $path_end slack] \
      [get_full_name [get_property $path_end endpoint]]]
    foreach inst [path_cells $path_end] {
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend insts $inst
      }
    }
  }
  set changed 0
  foreach inst [lsort -unique $insts] {
    incr changed [swap_to $inst $from $to]
  }
  puts "Swap: $changed buffers $from to $to for hold"
}

# A hold miss with no buffer left to slow: the leaf clock buffer of its
# capture register one threshold faster, which moves that leaf's registers
# earlier by a few ps at FF
set insts {}
foreach path_end [find_timing_paths -path_delay min -scenes fast -slack_max 0 -group_path_count 100 \
    -endpoint_path_count 1] {
  set endpoint [get_property $path_end endpoint]
  puts [format "Hold %.1f ps at %s" [get_property $path_end slack] [get_full_name $endpoint]]
  set register [[sta::sta_to_db_pin $endpoint] getInst]
  set clock_net [[$register findITerm CLK] getNet]
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend insts [$iterm getInst]
    }
  }
}
set changed 0
foreach inst [lsort -unique $insts] {
  incr changed [swap_to $inst L SL]
}
puts "Swap: $changed leaf clock buffers L to SL for hold"

# Clock skew through the hierarchy is held to 100 ps. The core reset
# synchronizer's two flops, the only sinks of the north margin's short tree,
# came 31.6 ps after every other register of the top at SS in run
# bank_closure6 (flat skew 104.2 ps). Each clock buffer whose loads are only
# registers more than 50 ps after the median of the top's registers, or such
# buffers, goes one threshold faster.
set arrivals {}
set register_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set late [get_property $pin arrival_max_rise]
  lappend arrivals $late
  dict set register_pins $iterm [list $late $pin]
}
set arrivals [lsort -real $arrivals]
set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
set late_pins [dict create]
dict for {iterm entry} $register_pins {
  lassign $entry late pin
  if {$late > $median + 50} {
    dict set late_pins $iterm $pin
    puts [format "Late clock at %s/%s: %.1f ps, median %.1f ps" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $late $median]
  }
}

proc only_late_loads {net late_pins} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr loads
    if {[dict exists $late_pins $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    if {![only_late_loads [[$inst findITerm Y] getNet] $late_pins]} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

set clock_buffers {}
foreach iterm [dict keys $late_pins] {
  set net [$iterm getNet]
  while {$net ne "NULL" && [only_late_loads $net $late_pins]} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    lappend clock_buffers $driver
    set net [[$driver findITerm A] getNet]
  }
}
set changed 0
foreach inst [lsort -unique $clock_buffers] {
  incr changed [expr {[swap_to $inst R L] || [swap_to $inst L SL]}]
}
puts "Swap: $changed clock buffers faster for late registers"
dict for {iterm pin} $late_pins {
  puts [format "Clock at %s/%s now %.1f ps" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [get_property $pin arrival_max_rise]]
}

report_summary "Swap, after"
report_round "Swap, after"

set stream [open $::env(RESULTS_DIR)/5_2_swap_plan.tcl w]
puts $stream "# Threshold swaps planned by flow/scripts/bank_swap.tcl, generated; do not edit"
foreach swap $plan {
  puts $stream [list replace_cell {*}$swap]
}
close $stream
puts "Plan of [llength $plan] swaps in 5_2_swap_plan.tcl"
save_stage 5_2_swap_plan.odb
