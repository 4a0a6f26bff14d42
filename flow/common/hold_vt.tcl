# Hold where a pad does not fit. pad_hold (flow/common/hold.tcl) holds a
# pad back where the least pad's delay at the slow corner would take the
# pin's setup slack below the margin. On such a pin the cell that drives
# its net is moved one threshold voltage slower (SLVT to LVT, LVT to RVT),
# which adds a few ps at the fast corner for about four times that at the
# slow one, less than the least pad costs. Registers and hold pads are
# left as they are. Each swap is timed at both corners and taken back where
# the setup slack through the driver would fall below the setup margin
# given, or the level's worst below that margin or what it was before.
# Paths are found and judged as pad_hold finds them, allowances included.
proc swap_hold_drivers {hold_margin setup_margin} {
  set allowance [block_pin_hold_allowance]
  set port_allowance [port_hold_allowance]
  set swapped 0
  set left {}
  for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    set left {}
    foreach corner {slow fast} {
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
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        if {[llength $driver] != 1} {
          dict set left [get_full_name $pin] "no single driving cell"
          continue
        }
        dict set drivers [get_full_name $driver] [get_full_name $pin]
      }
    }
    if {[dict size $drivers] == 0} {
      break
    }
    set count 0
    dict for {driver pin} $drivers {
      set cell [get_cells -of_objects [get_pins $driver]]
      set master [get_property $cell ref_name]
      set name [get_full_name $cell]
      if {[string match hold_pad* $name] || [[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        dict set left $pin "driven by $name, a hold pad or a register"
        continue
      }
      set slower [slower_vt $master]
      if {$slower eq "" || [llength [get_lib_cells -quiet */$slower]] == 0} {
        dict set left $pin "$master has no slower threshold voltage"
        continue
      }
      set worst_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      replace_cell $cell $slower
      set through [get_property [get_pins $driver] slack_max]
      set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$through < $setup_margin || $worst < min($worst_before, $setup_margin) - 0.01} {
        replace_cell $cell $master
        if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $worst_before - 0.01} {
          error "setup did not come back when $name went back to $master"
        }
        dict set left $pin [format "%s to %s leaves %.1f ps of setup through it" $master $slower $through]
        continue
      }
      puts [format "%s: %s to %s, %.1f ps of setup left through it" [get_full_name $cell] $master $slower $through]
      incr count
    }
    incr swapped $count
    if {$count == 0} {
      break
    }
  }
  dict for {pin reason} $left {
    puts "hold at $pin still under the padding target: $reason"
  }
  puts "hold drivers swapped to a slower threshold voltage: $swapped"
}

# the same cell one threshold voltage slower, or "" where there is none
proc slower_vt {master} {
  foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
    if {[string match *$from $master]} {
      return "[string range $master 0 end-[string length $from]]$to"
    }
  }
  return ""
}
