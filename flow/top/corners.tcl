source ../common/corners.tcl

# The slice has a view for each corner. The SRAM's typical view is read too,
# since the constraints derate it by name although the top holds none.
proc corner_libraries {corner} {
  set lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  return [concat $::env([dict get $lists $corner]) $::env(SLICE_VIEWS)/smm_slice_$corner.lib \
    $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
}

# The flow times the scan paths together with the functional ones, so that
# hold is repaired on the chains too. Sign-off holds scan_en in each mode.
# The enable itself changes only between shift and capture, and sign-off
# times its setup at the shift period, so the flow checks only its hold.
proc read_flow_constraints {} {
  read_constraints $::env(TOP_SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_wire_rc -clock -layer M5
  # The counters' reset fanout left one buffer with 94 loads, whose pins read
  # 0.335 ns of slew at FF once extracted. Repairs split such nets.
  set_max_fanout 32 [current_design]
}

# the slice's own insertion delay, midway between its earliest and latest
# registers, which lies within a few ps of their mean
proc slice_insertion {corner} {
  set file [open $::env(SLICE_VIEWS)/smm_slice_$corner.lib]
  set view [read $file]
  close $file
  if {![regexp {time_unit\s*:\s*"1ps"} $view]} {
    error "the slice's $corner view is not in ps"
  }
  set times {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [format {timing_type : %s;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $type]
    if {![regexp $pattern $view -> time]} {
      error "the slice's $corner view has no $type on clk"
    }
    lappend times $time
  }
  return [expr {([lindex $times 0] + [lindex $times 1]) / 2}]
}

# clock arrival at a pin by corner in ps, midway between early and late
proc arrival_at {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  set clock [dict keys $arrivals]
  if {[llength $clock] != 1} {
    error "$pin is reached by [llength $clock] clocks"
  }
  return [dict map {corner seconds} [dict get $arrivals $clock] {
    sta::time_sta_ui $seconds
  }]
}

proc mean_arrival {pins} {
  set sums {}
  foreach pin $pins {
    dict for {corner time} [arrival_at $pin] {
      if {![dict exists $sums $corner]} {
        dict set sums $corner 0.0
      }
      dict set sums $corner [expr {[dict get $sums $corner] + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
}

# clock arrival at the slices' pins, the top's registers of each clock and
# the clk registers that exchange data with the register block
proc report_clock_arrivals {} {
  set slices [lmap inst [get_cells u_slice*] {string cat [get_full_name $inst] /clk}]
  set at_slices [mean_arrival $slices]
  foreach corner {slow fast} {
    set times [lmap pin $slices {dict get [arrival_at $pin] $corner}]
    set clk_mean [mean_clock_arrival clk $corner]
    puts [format "%s: clk at the slice pins %.1f to %.1f ps, slice registers at %.1f ps, top registers at %.1f ps (%+.1f)" \
      $corner [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [expr {[dict get $at_slices $corner] + [slice_insertion $corner]}] $clk_mean \
      [expr {$clk_mean - [dict get $at_slices $corner] - [slice_insertion $corner]}]]
    set aclk_mean [mean_clock_arrival aclk $corner]
    set neighbours [dict get [mean_arrival [register_block_neighbours]] $corner]
    puts [format "%s: aclk registers at %.1f ps, clk registers beside them at %.1f ps (%+.1f)" \
      $corner $aclk_mean $neighbours [expr {$aclk_mean - $neighbours}]]
  }
}

# clk registers on paths to and from the aclk registers, as pins
proc register_block_neighbours {} {
  set clk_pins {}
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clk_pins $pin 1
  }
  set aclk_pins [get_pins -of_objects [get_cells -of_objects [all_registers -clock aclk -clock_pins]] \
    -filter "direction == input"]
  set found {}
  foreach start [get_fanin -to $aclk_pins -flat -startpoints_only -trace_arcs enabled] {
    if {[dict exists $clk_pins $start]} {
      dict set found $start 1
    }
  }
  set aclk_outputs [get_pins -of_objects [get_cells -of_objects [all_registers -clock aclk -clock_pins]] \
    -filter "direction == output"]
  foreach end [get_fanout -from $aclk_outputs -flat -endpoints_only -trace_arcs enabled] {
    foreach pin [get_pins -of_objects [get_cells -of_objects $end]] {
      if {[dict exists $clk_pins $pin]} {
        dict set found $pin 1
      }
    }
  }
  return [dict keys $found]
}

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
proc pad_hold {hold_margin setup_margin {parasitics -placement}} {
  set cells {HB4xp67_ASAP7_75t_L 38 HB3xp67_ASAP7_75t_L 30 HB2xp67_ASAP7_75t_L 23 HB1xp67_ASAP7_75t_L 16}
  set block [ord::get_db_block]
  set total 0
  for {set round 1} {$round <= 5} {incr round} {
    set needs {}
    foreach corner {slow fast} {
      set scale [expr {$corner eq "slow" ? 0.5 : 1.0}]
      foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max $hold_margin] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} {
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
        set need [expr {($hold_margin - [get_property $path slack]) * $scale}]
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

# Registers that capture from an input port, by their clock pins
proc input_port_registers {} {
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  set found {}
  foreach end [get_fanout -from [get_ports $inputs] -flat -endpoints_only -trace_arcs enabled] {
    set clock [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    if {[llength $clock] == 1} {
      dict set found [get_full_name $clock] 1
    }
  }
  return [dict keys $found]
}
