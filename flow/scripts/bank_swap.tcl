# Last slew misses of the routed top, by swapping each driver for its next
# faster threshold variant. The kit's variants share footprint and pins, so
# the placement and the route stay as they are and need no ECO round.
source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
set ::eco_round swap
set ::eco_input 5_2_route
set ::eco_output 5_2_swap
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

report_summary "Swap, after"
report_round "Swap, after"
save_stage 5_2_swap.odb
