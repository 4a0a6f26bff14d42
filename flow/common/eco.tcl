# Helpers of the routed stages: net names apart from instance names,
# extraction read back for both corners, wires split where extracted slews
# run high, the reroute and its marker count, and the function netlist.

# A net that shares its name with an instance (a hold pad and its output
# net, both named by insert_buffer) breaks the netlist, where both are in
# one namespace, and the SPEF. Such nets take a suffix.
proc separate_net_names {block} {
  set instances {}
  foreach inst [$block getInsts] {
    dict set instances [$inst getName] 1
  }
  set renamed 0
  foreach net [$block getNets] {
    if {[dict exists $instances [$net getName]]} {
      set name [$net getName]_net
      if {[$block findNet $name] ne "NULL" || ![$net rename $name]} {
        error "net [$net getName] cannot take the name $name"
      }
      incr renamed
    }
  }
  puts "$renamed nets renamed apart from instances"
}

# one set of extraction rules for both corners
proc extract {build name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

# repair_design finds the extracted slews above its margin but sizes the
# repeaters on its own wire estimate, so it left a BUFx16f driving 150 um to
# out_data[181] at 319 ps, and the reroute took it to 333. Such loads and the
# far loads of new hold cells get a buffer halfway along the wire instead.
# Pins of hardened blocks are left out unless asked for: the slice leaves its
# SRAMs' pins alone, the top takes the slices' pins in.
# With a long reach in um, a load that far from its driver is split from half
# the slew limit: the reroute drops every wire, and on one slice build it took
# a 135 um writeback input from 198 to 358 ps against 320.
proc split_wires {block extracted {blocks 0} {long 0}} {
  set bound [expr {0.85 * [sta::max_slew_check_limit]}]
  set long_bound [expr {0.5 * [sta::max_slew_check_limit]}]
  set reach [expr {25 * [$block getDbUnitsPerMicron]}]
  set long_reach [expr {$long * [$block getDbUnitsPerMicron]}]
  set loads {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    if {!$blocks && [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    set net [$iterm getNet]
    set slew [get_property $pin slew_max]
    set slow [expr {$slew > $bound}]
    set was_extracted [dict exists $extracted [$net getName]]
    if {!$slow && $was_extracted && ($long == 0 || $slew <= $long_bound)} {
      continue
    }
    set source [lsearch -inline -not -exact [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""]
    if {$source eq ""} {
      continue
    }
    lassign [$source getAvgXY] - x0 y0
    lassign [$iterm getAvgXY] - x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set far [expr {$distance > $reach}]
    set hold [string match HB* [[[$source getInst] getMaster] getName]]
    set stretched [expr {$long > 0 && $was_extracted && $distance > $long_reach && $slew > $long_bound}]
    if {$slow || ($far && $hold) || $stretched} {
      dict lappend loads [$net getName] [list $iterm $pin]
    }
  }

  set microns [$block getDbUnitsPerMicron]
  dict for {name group} $loads {
    set source [lsearch -inline -not -exact [lmap term [[$block findNet $name] getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""]
    lassign [$source getAvgXY] - x0 y0
    set x 0
    set y 0
    foreach load $group {
      lassign [[lindex $load 0] getAvgXY] - x1 y1
      set x [expr {$x + $x1}]
      set y [expr {$y + $y1}]
    }
    set x [expr {($x0 + $x / [llength $group]) / 2.0 / $microns}]
    set y [expr {($y0 + $y / [llength $group]) / 2.0 / $microns}]
    set pins [lmap load $group {lindex $load 1}]
    puts [format "split %s at (%.1f, %.1f) for %d loads" $name $x $y [llength $pins]]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list $x $y] -buffer_name split_buffer -net_name split_net
  }
  return [dict size $loads]
}


# Edits start with the fill taken out and global routing open for the
# changes; the names of the nets that carry extracted parasitics and the
# cells' footprint come back, in that order.
proc begin_edits {block} {
  set extracted {}
  foreach net [$block getNets] {
    dict set extracted [$net getName] 1
  }
  remove_fillers
  global_route -start_incremental
  return [list $extracted [footprint $block]]
}

proc footprint {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# every signal wire dropped ahead of the reroute, with a count of the cells
# that the edits made new, resized or moved since the footprint before them
proc drop_signal_wires {block before} {
  set touched 0
  dict for {name cell} [footprint $block] {
    set filler [expr {[[[$block findInst $name] getMaster] getType] eq "CORE_SPACER"}]
    if {!$filler && !([dict exists $before $name] && [dict get $before $name] eq $cell)} {
      incr touched
    }
  }
  set dropped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr dropped
    }
  }
  puts "$touched cells new, resized or moved; wires of $dropped nets dropped"
}

# markers in a detailed router's report, none when it wrote no report
proc router_markers {report} {
  if {![file exists $report]} {
    return 0
  }
  set file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  return $markers
}

# the netlist without taps, fill and decap, which have no function
proc write_function_netlist {path} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $path
}
