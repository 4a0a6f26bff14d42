# Each arrival is the rise at a register clock pin, midway between early and
# late, so the derates add nothing to the spread. The session has sourced
# flat_timing.tcl first, whose procs and SRAM list are used here.
proc arrival_at {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[finite $early] && [finite $late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

proc record_spread {clock group arrivals} {
  if {![dict size $arrivals]} {
    record arrival $clock $group 0
    return
  }
  set order [lsort -real -stride 2 -index 1 $arrivals]
  set times [dict values $arrivals]
  record arrival $clock $group [dict size $arrivals] [lindex $order 1] [lindex $order end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $order 0] [lindex $order end-1]
}

# flops by level, SRAM clock pins apart
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set groups($clock) {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    if {[instance_of $name] in $sram_names} {
      continue
    }
    set time [arrival_at $pin]
    if {$time ne ""} {
      dict set groups($clock) [level_of $name] $name $time
      set register_clock([instance_of $name]) [list $clock $name $time]
    }
  }
}
foreach cell $sram_cells {
  foreach pin [get_pins -of_objects $cell] {
    if {![get_property $pin is_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      set time [arrival_at $pin]
      if {$time ne ""} {
        dict set groups([get_name $clock]) sram [get_full_name $pin] $time
      }
    }
  }
}
foreach clock [lsort [array names groups]] {
  dict for {group arrivals} $groups($clock) {
    record_spread $clock $group $arrivals
  }
}

# clk registers that the aclk register block sends to or receives from
if {[info exists groups(aclk)] && [info exists groups(clk)]} {
  set neighbours {}
  foreach pin [concat \
      [get_fanout -from [all_registers -clock aclk -output_pins] -endpoints_only -flat] \
      [get_fanin -to [all_registers -clock aclk -data_pins] -startpoints_only -flat]] {
    set cell [instance_of [get_full_name $pin]]
    if {[info exists register_clock($cell)]} {
      lassign $register_clock($cell) clock name time
      if {$clock eq "clk"} {
        dict set neighbours $name $time
      }
    }
  }
  record_spread clk aclk_partners $neighbours
}

# pins more than half the skew target from their clock's mean, farthest first
foreach clock [lsort [array names groups]] {
  set arrivals {}
  dict for {group pins} $groups($clock) {
    set arrivals [dict merge $arrivals $pins]
  }
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set far {}
  dict for {name time} $arrivals {
    set distance [expr {abs($time - $mean)}]
    if {$distance > $skew_limit / 2.0} {
      lappend far [list $name $distance]
    }
  }
  set far [lsort -real -decreasing -index 1 $far]
  record outliers $clock [llength $far] {*}[lmap item [lrange $far 0 2] {lindex $item 0}]
}
