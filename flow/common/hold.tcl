# Hold pads are delay cells at each register pin that misses hold at either
# corner, so that no pad drives a long wire or delays the other loads of a
# shared net. The stock repair put them at the ports and on shared nets,
# where a weak pad on a long wire cost up to four times at the slow corner
# what it gave at the fast one. The slow corner's need counts at half, the
# ratio of these cells' delays at the two corners. Each round adds at most
# One cell a pin, picked by its delay at the fast corner into a register
# pin, and none where the slow corner's setup slack would drop below the
# margin at 2.7 times that delay. A path from an input port is padded right
# behind the port's own buffer, never at the register, whose other inputs
# would lose setup time to the pad.
#
# A level that holds hardened blocks sets ::block_pin_hold_allowance (ps):
# a path that ends at a block's input pin is then padded to the margin plus
# that allowance, since the block's timing model reads hold there better than
# flat timing does (see block_pin_hold_allowance in the top's corners.tcl).
proc pad_hold {hold_margin setup_margin {parasitics -placement}} {
  set cells {HB4xp67_ASAP7_75t_L 38 HB3xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 23 HB1xp67_ASAP7_75t_L 16}
  set block [ord::get_db_block]
  set allowance [block_pin_hold_allowance]
  set total 0
  for {set round 1} {$round <= 5} {incr round} {
    set needs {}
    foreach corner {slow fast} {
      set scale [expr {$corner eq "slow" ? 0.5 : 1.0}]
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max [expr {$hold_margin + $allowance}]] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
          continue
        }
        set margin $hold_margin
        if {[at_block_pin $pin]} {
          set margin [expr {$hold_margin + $allowance}]
        }
        if {[get_property $path slack] >= $margin} {
          continue
        }
        set start [get_property $path startpoint]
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
      set room [get_property $pin slack_max]
      set choice ""
      foreach {cell delay} $cells {
        if {($delay <= $need + 4 || $cell eq "HB1xp67_ASAP7_75t_L") && 2.7 * $delay < $room - $setup_margin} {
          set choice $cell
          break
        }
      }
      if {$choice eq ""} {
        incr blocked
        continue
      }
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {$kind eq "net"} {
        insert_buffer -buffer_cell $choice -net $name -location [list $x $y] \
          -buffer_name hold_pad -net_name hold_pad
      } else {
        insert_buffer -buffer_cell $choice -load_pins $pin -location [list $x $y] \
          -buffer_name hold_pad -net_name hold_pad
      }
      incr added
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

# the level's allowance at hardened blocks' input pins, 0 where it sets none
proc block_pin_hold_allowance {} {
  if {[info exists ::block_pin_hold_allowance]} {
    return $::block_pin_hold_allowance
  }
  return 0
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
