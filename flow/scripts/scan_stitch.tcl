# Scan chains stitched by location, sourced by the placement stage.
# SCAN_CHAINS gives each clock domain and its number of chains, in the order
# that the free scan ports take them.

set block [ord::get_db_block]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc port_index {name} {
  regexp {\[([0-9]+)\]} $name -> index
  return $index
}

# A port is free when nothing inside the level uses it yet: a scan input with
# no load, a scan output driven by a tie cell, directly or through its buffer
proc free_scan_ports {block prefix} {
  set free {}
  foreach bterm [$block getBTerms] {
    if {![string match "${prefix}\\\[*" [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set used 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {$prefix eq "scan_in" || ![string match TIE* $master]} {
          set used 1
        }
        if {$prefix eq "scan_out" && [string match BUF* $master] && [$iterm isOutputSignal]} {
          set input [[[$iterm getInst] findITerm A] getNet]
          set used 0
          foreach driver [$input getITerms] {
            if {[$driver isOutputSignal] && ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
              set used 1
            }
          }
        }
      }
    }
    if {!$used} {
      lappend free [list [port_index [$bterm getName]] $bterm]
    }
  }
  set ports {}
  foreach entry [lsort -integer -index 0 $free] {
    lappend ports [lindex $entry 1]
  }
  return $ports
}

# Scan flops by clock domain, with their locations
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_source [$inst findITerm CLK]]
  if {$domain eq ""} {
    error "scan flop [$inst getName] has no clock port behind its clock pin"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $domain [list $inst $x $y]
}

# Registers known after reset: with the level's reset registers held asserted,
# their D input is constant and their clock passes. Each chain ends on one, so
# that no scan output is unknown after reset.
set reset_registers [dict get {
  nco_channel {reset}
  nco_bank {u_reset/core_pipe[1] u_reset/ctrl_pipe[1]}
} $::env(DESIGN_NAME)]
set held {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach register $reset_registers {
    if {$name eq $register || [string first "${register}\$" $name] == 0} {
      set pin [sta::find_pin "[$inst getName]/QN"]
      set_case_analysis 0 $pin
      lappend held $pin
    }
  }
}
if {[llength $held] != [llength $reset_registers]} {
  error "reset registers $reset_registers: found [llength $held]"
}

proc clock_passes {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/ENA"]] ne "1"} {
        return 0
      }
      set net [[$inst findITerm CLK] getNet]
    } else {
      set net [[$inst findITerm A] getNet]
    }
  }
  return 0
}

set known_after_reset [dict create]
foreach entries [dict values $domains] {
  foreach entry $entries {
    set inst [lindex $entry 0]
    set value [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/D"]]
    if {($value eq "0" || $value eq "1") && [clock_passes [$inst findITerm CLK]]} {
      dict set known_after_reset $inst 1
    }
  }
}
foreach pin $held {
  unset_case_analysis $pin
}
puts "[dict size $known_after_reset] scan flops are known after reset"

set scan_ins [free_scan_ports $block scan_in]
set scan_outs [free_scan_ports $block scan_out]
set wanted 0
foreach {domain count} $::env(SCAN_CHAINS) {
  incr wanted $count
}
if {[llength $scan_ins] != $wanted || [llength $scan_outs] != $wanted} {
  error "SCAN_CHAINS asks for $wanted chains; free ports: [llength $scan_ins] scan_in, [llength $scan_outs] scan_out"
}
if {[lsort [dict keys $domains]] ne [lsort [dict keys $::env(SCAN_CHAINS)]]} {
  error "scan flops are clocked from [dict keys $domains]; SCAN_CHAINS names [dict keys $::env(SCAN_CHAINS)]"
}

# Chains run out from the scan pins' edge and back, so start and end lie near it
set die [$block getDieArea]
set pins_north [expr {[lindex [[lindex $scan_ins 0] getFirstPinLocation] 2] > ([$die yMin] + [$die yMax]) / 2}]

# Scan ports get buffers as placement gave the others
set port_buffer BUFx2_ASAP7_75t_L

proc place_beside {inst bterm} {
  lassign [$bterm getFirstPinLocation] found x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Distance (um) from a scan input port within which a chain's first flop may lie
set start_reach 50

proc known_flops {order known_after_reset} {
  set known {}
  foreach inst $order {
    if {[dict exists $known_after_reset $inst]} {
      lappend known $inst
    }
  }
  return $known
}

set port 0
foreach {domain count} $::env(SCAN_CHAINS) {
  set flops [lsort -integer -index 1 [dict get $domains $domain]]
  set total [llength $flops]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $flops $first $last]
    set half [expr {[llength $strip] / 2}]
    set out [lsort -integer -index 2 -increasing [lrange $strip 0 [expr {$half - 1}]]]
    set back [lsort -integer -index 2 -decreasing [lrange $strip $half end]]
    if {$pins_north} {
      set out [lreverse $out]
      set back [lreverse $back]
    }
    set order {}
    foreach entry [concat $out $back] {
      lappend order [lindex $entry 0]
    }
    lappend orders $order
  }

  # A strip with no flop known after reset (on the top, one that holds only
  # spine registers) takes the known flop nearest its output port from
  # another chain of its domain that keeps at least one.
  for {set chain 0} {$chain < $count} {incr chain} {
    if {[llength [known_flops [lindex $orders $chain] $known_after_reset]]} {
      continue
    }
    set scan_out [lindex $scan_outs [expr {$port + $chain}]]
    lassign [$scan_out getFirstPinLocation] found port_x port_y
    set best ""
    for {set donor 0} {$donor < $count} {incr donor} {
      set known [known_flops [lindex $orders $donor] $known_after_reset]
      if {$donor == $chain || [llength $known] < 2} {
        continue
      }
      foreach inst $known {
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $inst
          set best_distance $distance
          set best_donor $donor
        }
      }
    }
    if {$best eq ""} {
      error "chain [[lindex $scan_ins [expr {$port + $chain}]] getName] has no flop that is known after reset,\
        and no other chain of $domain can give one"
    }
    set donor_order [lindex $orders $best_donor]
    set position [lsearch -exact $donor_order $best]
    lset orders $best_donor [lreplace $donor_order $position $position]
    lset orders $chain [concat [lindex $orders $chain] [list $best]]
    puts [format "Chain %s takes %s, %.1f um from its output port, from chain %s: its strip has no flop known after reset" \
      [[lindex $scan_ins [expr {$port + $chain}]] getName] [$best getName] [microns $best_distance] \
      [[lindex $scan_ins [expr {$port + $best_donor}]] getName]]
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set order [lindex $orders $chain]

    set scan_in [lindex $scan_ins $port]
    set scan_out [lindex $scan_outs $port]

    # The chain ends on the flop known after reset that lies nearest its
    # output port, which also keeps a synchronizer's first stage off the end
    lassign [$scan_out getFirstPinLocation] found port_x port_y
    set end ""
    foreach inst $order {
      if {![dict exists $known_after_reset $inst]} {
        continue
      }
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$end eq "" || $distance < $end_distance} {
        set end $inst
        set end_distance $distance
      }
    }
    if {$end eq ""} {
      error "chain [$scan_in getName] has no flop that is known after reset"
    }
    set position [lsearch -exact $order $end]
    set order [concat [lreplace $order $position $position] [list $end]]

    # A chain whose first flop lies more than start_reach from its input port
    # starts instead at the flop nearest that port, so that the port's net
    # stays short; the rest keeps its order. On the top, the ctrl_clk chain's
    # first flop lay 105 um from its pin, in the spine, and that net missed
    # setup at SS after three repairs.
    lassign [$scan_in getFirstPinLocation] found port_x port_y
    set start ""
    foreach inst [lrange $order 0 end-1] {
      lassign [$inst getLocation] x y
      set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
      if {$start eq "" || $distance < $start_distance} {
        set start $inst
        set start_distance $distance
      }
    }
    lassign [[lindex $order 0] getLocation] x y
    set first_distance [microns [expr {abs($x - $port_x) + abs($y - $port_y)}]]
    if {$first_distance > $start_reach && $start ne [lindex $order 0]} {
      set position [lsearch -exact $order $start]
      set order [concat [list $start] [lreplace $order $position $position]]
      puts [format "Chain %s starts at %s, %.1f um from its port, not %.1f um" [$scan_in getName] \
        [$start getName] [microns $start_distance] $first_distance]
    }
    set in_net [$scan_in getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block [$scan_in getName]]
      $scan_in connect $in_net
    }
    set input_buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] scan_port_input$port]
    place_beside $input_buffer $scan_in
    [$input_buffer findITerm A] connect $in_net
    set previous [odb::dbNet_create $block scan_chain_in$port]
    [$input_buffer findITerm Y] connect $previous
    set length 0.0
    set last_xy {}
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      lassign [$inst getLocation] x y
      if {$last_xy ne ""} {
        set length [expr {$length + [microns [expr {abs($x - [lindex $last_xy 0]) + abs($y - [lindex $last_xy 1])}]]}]
      }
      set last_xy [list $x $y]
    }

    # The output port leaves its tie for the chain's last flop. buffer_ports
    # skips tied outputs, so a port without a buffer gets one here, of the
    # kind that the other outputs got.
    set out_net [$scan_out getNet]
    set driver NULL
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    set shared [expr {[llength [$out_net getBTerms]] > 1}]
    if {$driver ne "NULL" && !$shared && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      set tie_net [[$buffer findITerm A] getNet]
      [$buffer findITerm A] disconnect
    } else {
      if {$shared} {
        set tie_net $out_net
        $scan_out disconnect
        set out_net [odb::dbNet_create $block scan_chain_out$port]
        $scan_out connect $out_net
      } else {
        set tie_net NULL
        if {$driver ne "NULL"} {
          set tie [$driver getInst]
          $driver disconnect
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
          }
        }
      }
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] \
        scan_port_output$port]
      place_beside $buffer $scan_out
      [$buffer findITerm Y] connect $out_net
    }
    [$buffer findITerm A] connect $previous

    # A tie left with nothing to drive goes
    if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
      set loads 0
      set ties {}
      foreach iterm [$tie_net getITerms] {
        if {[string match TIE* [[[$iterm getInst] getMaster] getName]]} {
          lappend ties [$iterm getInst]
        } else {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $tie_net
      }
    }

    puts [format "Chain %s -> %s: %s, %d flops, %s to %s, %.0f um flop to flop" \
      [$scan_in getName] [$scan_out getName] $domain [llength $order] \
      [[lindex $order 0] getName] [[lindex $order end] getName] $length]
    incr port
  }
}
