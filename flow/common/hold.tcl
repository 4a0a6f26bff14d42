# Hold pads are delay cells at each register pin that misses hold at either
# corner, so that no pad drives a long wire or delays the other loads of a
# shared net. The stock repair put them at the ports and on shared nets,
# where a weak pad on a long wire cost up to four times at the slow corner
# what it gave at the fast one. The slow corner's need counts at half, the
# ratio of these cells' delays at the two corners. Each round adds at most
# One cell a pin, picked by its delay at the fast corner into a register
# pin, and none where the slow corner's setup slack would drop below the
# margin at 2.7 times that delay. A path from an input port is padded right
# behind the port's own buffer, not at the register, whose other inputs
# would lose setup time to the pad; only where that net has no room is each
# register short of hold padded at its own pin, if the pin has the room.
#
# A level that holds hardened blocks sets two allowances (ps), since its
# own timing reads hold better than flat timing does in two places (see the
# top's corners.tcl): ::block_pin_hold_allowance for a path that ends at a
# block's input pin or starts at a block (its clock pin), and
# ::port_hold_allowance for any other path from an input port. Such a path
# is padded to the margin plus its allowance.
proc pad_hold {hold_margin setup_margin {parasitics -placement}} {
  set cells {HB4xp67_ASAP7_75t_L 38 HB3xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 23 HB1xp67_ASAP7_75t_L 16}
  set block [ord::get_db_block]
  set allowance [block_pin_hold_allowance]
  set port_allowance [port_hold_allowance]
  set total 0
  for {set round 1} {$round <= 5} {incr round} {
    set needs {}
    set ends {}
    foreach corner {slow fast} {
      set scale [expr {$corner eq "slow" ? 0.5 : 1.0}]
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max [expr {$hold_margin + max($allowance, $port_allowance)}]] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
          continue
        }
        set start [get_property $path startpoint]
        set margin $hold_margin
        if {[at_block_pin $pin] || [at_block_pin $start]} {
          set margin [expr {$hold_margin + $allowance}]
        } elseif {[get_property $start is_port]} {
          set margin [expr {$hold_margin + $port_allowance}]
        }
        if {[get_property $path slack] >= $margin} {
          continue
        }
        if {[get_property $start is_port]} {
          set port_net [[$block findBTerm [get_full_name $start]] getNet]
          set buffer [[lindex [$port_net getITerms] 0] getInst]
          set target [list net [[[$buffer findITerm Y] getNet] getName] [$buffer getName]/Y]
        } else {
          set target [list pin [get_full_name $pin] [get_full_name $pin]]
        }
        set need [expr {($margin - [get_property $path slack]) * $scale}]
        if {![dict exists $needs $target] || $need > [dict get $needs $target]} {
          dict set needs $target $need
        }
        if {[lindex $target 0] eq "net"} {
          set end [get_full_name $pin]
          if {![dict exists $ends $target $end] || $need > [dict get $ends $target $end]} {
            dict set ends $target $end $need
          }
        }
      }
    }
    if {[dict size $needs] == 0} {
      break
    }

    set added 0
    set blocked 0
    dict for {target need} $needs {
      lassign $target kind name timing_pin
      set pin [get_pins $timing_pin]
      set choice [pad_choice $cells $need [get_property $pin slack_max] $setup_margin]
      if {$choice ne ""} {
        place_pad $kind $name $pin $choice
        incr added
        continue
      }
      # Where the port's net has no room (it also feeds a clock gate's
      # enable, say), each register short of hold gets a pad at its own pin
      # if that pin has the room.
      if {$kind ne "net"} {
        incr blocked
        continue
      }
      dict for {end end_need} [dict get $ends $target] {
        set end_pin [get_pins $end]
        set choice [pad_choice $cells $end_need [get_property $end_pin slack_max] $setup_margin]
        if {$choice eq ""} {
          incr blocked
          continue
        }
        place_pad pin $end $end_pin $choice
        incr added
      }
    }
    # on extracted parasitics nothing is estimated: a pad sits at its pin,
    # so the wires that it splits keep nearly the extracted load
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
    incr total $added
    puts "hold pads, round $round: [dict size $needs] places short, $added pads added, $blocked held back by setup"
    if {$added == 0} {
      break
    }
  }
  puts "hold pads: $total in all"
}

# The pad for a need (ps) at a pin with room ps of setup slack: the smallest
# that meets the need, or HB1, none where 2.7 times its delay would take the
# pin's setup slack below the margin.
proc pad_choice {cells need room setup_margin} {
  foreach {cell delay} $cells {
    if {($delay <= $need + 4 || $cell eq "HB1xp67_ASAP7_75t_L") && 2.7 * $delay < $room - $setup_margin} {
      return $cell
    }
  }
  return ""
}

# a pad on a net behind its driver, or in front of one load pin
proc place_pad {kind name pin cell} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$kind eq "net"} {
    insert_buffer -buffer_cell $cell -net $name -location [list $x $y] \
      -buffer_name hold_pad -net_name hold_pad
  } else {
    insert_buffer -buffer_cell $cell -load_pins $pin -location [list $x $y] \
      -buffer_name hold_pad -net_name hold_pad
  }
}

# the level's allowance at hardened blocks' input pins, 0 where it sets none
proc block_pin_hold_allowance {} {
  if {[info exists ::block_pin_hold_allowance]} {
    return $::block_pin_hold_allowance
  }
  return 0
}

# the level's allowance on paths from input ports, 0 where it sets none
proc port_hold_allowance {} {
  if {[info exists ::port_hold_allowance]} {
    return $::port_hold_allowance
  }
  return 0
}

# The worst hold slack of the paths from input ports that end at no block
# pin, as {slack endpoint}, or {} where there is none.
proc worst_port_hold {} {
  foreach path [find_timing_paths -path_delay min -from [all_inputs] -sort_by_slack \
      -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port] || [at_block_pin $pin]} {
      continue
    }
    return [list [get_property $path slack] [get_full_name $pin]]
  }
  return {}
}

# whether a timing pin is a pin of a hardened block (a macro of class BLOCK)
proc at_block_pin {pin} {
  set term [sta::sta_to_db_pin $pin]
  if {$term eq "NULL" || $term eq ""} {
    return 0
  }
  return [[[$term getInst] getMaster] isBlock]
}

# input pins of the hardened blocks, found by query
proc block_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      if {[get_property $pin direction] eq "input"} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# hold pads kept from sizing and removal, or released again
proc hold_pads_fixed {fixed} {
  set pads [get_cells -quiet hold_pad*]
  if {[llength $pads] == 0} {
    return
  }
  if {$fixed} {
    set_dont_touch $pads
  } else {
    unset_dont_touch $pads
  }
}
