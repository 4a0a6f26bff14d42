# timing groups on output pins in the kit's Liberty
suppress_msg 1212

set figures [open $out/figures.txt w]
proc record {args} {
  puts $::figures [join $args "\t"]
  flush $::figures
}
record mode $mode
record corner $corner

proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

# A warning while reading means a cell, pin or net that the files don't
# agree on, so any line that a read prints stops the run.
proc quietly {what command} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  set lines [lsearch -all -inline -not -exact [split [string trim $text] \n] ""]
  if {$failed} {
    lappend lines $message
  }
  if {[llength $lines]} {
    stop "$what printed [llength $lines] lines, the first:\n  [join [lrange $lines 0 4] "\n  "]"
  }
}

proc finite {value} {
  return [expr {[string is double -strict $value] && abs($value) < 1e20}]
}

# design
foreach lib $liberty {
  quietly "reading $lib" {read_liberty $lib}
}
foreach netlist $netlists {
  quietly "reading $netlist" {read_verilog $netlist}
}
quietly "linking smm_top" {link_design smm_top}
foreach {instance spef} $parasitics {
  if {$instance eq ""} {
    continue
  }
  set cell [get_cells -quiet $instance]
  if {$cell eq "" || [get_property $cell ref_name] ne "smm_slice" || ![llength [get_cells -quiet $instance/*]]} {
    stop "$instance is no linked smm_slice"
  }
}

proc read_parasitics {} {
  foreach {instance spef} $::parasitics {
    if {$instance eq ""} {
      quietly "reading $spef for the top" {read_spef $spef}
    } else {
      quietly "reading $spef for $instance" {read_spef -path $instance $spef}
    }
  }
}

# clocks are propagated, so the port budgets follow the built tree
read_parasitics
set ::clock_tree_built 1
quietly "reading $sdc" {read_sdc $sdc}

# The shift mode's constraints leave scan_en free, so it is timed from the
# port to the SE pin of every scan flop and clock gate. The self-test's bad
# input gives it a late arrival, on the same clock reference as the SDC's
# (the procedure that the SDC itself calls), so that only the late arrival
# changes and its early one stays the SDC's.
if {[info exists scan_en_delay]} {
  set_input_delay {*}[at_mean_arrival clk] -max $scan_en_delay [get_ports scan_en]
}

# The SDC's set_load on the top's ports is timed wrongly until the SPEF
# is read again after it.
read_parasitics

# every driver with a load is annotated
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
    set least 2
  } elseif {[set port [get_ports -quiet $name]] ne ""} {
    set net [get_nets -quiet -of_objects $port]
    set least 1
  } else {
    lappend missing $name
    continue
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] >= $least} {
    lappend missing $name
  }
}
record unannotated [llength $missing]
if {[llength $missing]} {
  stop "[llength $missing] loaded drivers have no parasitics, the first: [join [lrange $missing 0 4] {, }]"
}

# whole design
foreach {check delay} {setup max hold min} {
  record $check \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]] \
    [sta::endpoint_violation_count $delay]
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $out/paths.txt
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $out/paths.txt

# scan_en in shift: every SE pin that it reaches, in both levels, has a
# setup and a hold slack, which the whole-design figures above include
if {$mode eq "shift"} {
  set flops 0
  set gates 0
  set untimed {}
  set worst_setup 1e30
  set worst_hold 1e30
  foreach pin [get_fanout -from [get_ports scan_en] -flat -endpoints_only] {
    set name [get_full_name $pin]
    if {![string match */SE $name]} {
      stop "scan_en reaches $name, which is no SE pin"
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr gates
    } else {
      incr flops
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![finite $setup] || ![finite $hold]} {
      lappend untimed $name
      continue
    }
    set worst_setup [expr {min($worst_setup, $setup)}]
    set worst_hold [expr {min($worst_hold, $hold)}]
  }
  if {$flops == 0} {
    stop "scan_en reaches no scan flop"
  }
  record scan_en $flops $gates [llength $untimed] $worst_setup $worst_hold {*}[lrange $untimed 0 2]
  report_checks -from [get_ports scan_en] -path_delay min_max -format full_clock_expanded >> $out/paths.txt
}

# Uncertainty is read back from the worst clk path, signed as the report
# gives it, because OpenSTA has no query for it.
proc uncertainty {delay} {
  sta::redirect_string_begin
  report_checks -path_delay $delay -path_group clk -group_path_count 1 -format full_clock
  set text [sta::redirect_string_end]
  if {[regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+clock uncertainty} $text -> value]} {
    return $value
  }
  stop "no clock uncertainty in the worst clk path ($delay)"
}
record clock clk [get_property [get_clocks clk] period] [uncertainty max] [uncertainty min]

# register clock pins by instance, the SRAM's apart
set sram_cells [get_cells -quiet -hierarchical * -filter "ref_name == $memory"]
set sram_names [lmap cell $sram_cells {get_full_name $cell}]
if {[llength $sram_cells] != 88} {
  stop "found [llength $sram_cells] $memory instances, not 88"
}
proc instance_of {name} {
  return [string range $name 0 [string last / $name]-1]
}
proc level_of {name} {
  if {[regexp {^(u_slice\d+)/} $name -> instance]} {
    return $instance
  }
  return top
}

# mean early and late clock arrival at each slice's registers
set early_arrivals {}
set late_arrivals {}
foreach pin [all_registers -clock clk -clock_pins] {
  set name [get_full_name $pin]
  if {[instance_of $name] in $sram_names} {
    continue
  }
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {[finite $early] && [finite $late]} {
    dict lappend early_arrivals [level_of $name] $early
    dict lappend late_arrivals [level_of $name] $late
  }
}
set slices [lsort -dictionary [lsearch -all -inline [dict keys $early_arrivals] u_slice*]]
foreach instance $slices {
  set early [dict get $early_arrivals $instance]
  set late [dict get $late_arrivals $instance]
  record mean $instance [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] \
    [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] [llength $early]
}

# Leaf pins just across a slice pin: the loads inside for an input, the
# loads outside for an output, looking into a neighbouring slice where the
# top net goes straight on to it.
proc loads_across {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin direction] eq "input"} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  set loads {}
  if {$net eq ""} {
    return $loads
  }
  foreach other [get_pins -quiet -of_objects $net] {
    if {[get_property $other direction] ne "input" || [get_full_name $other] eq $name} {
      continue
    }
    if {[get_property $other is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $other]]
      if {$inner ne ""} {
        foreach load [get_pins -quiet -of_objects $inner] {
          if {[get_property $load direction] eq "input" && ![get_property $load is_hierarchical]} {
            lappend loads $load
          }
        }
      }
    } else {
      lappend loads $other
    }
  }
  return $loads
}

# Keep the lower or the higher value under a key; true when it was kept.
proc keep {table key value order} {
  upvar $table found
  if {![dict exists $found $key]
      || ($order eq "low" && $value < [dict get $found $key])
      || ($order eq "high" && $value > [dict get $found $key])} {
    dict set found $key $value
    return 1
  }
  return 0
}

# Slack of each slice's port families, and the latest and earliest time at
# the pins: arrival for an input, required time for an output.
foreach table {worst_setup worst_hold worst_setup_pin worst_hold_pin} {
  set $table {}
}
foreach instance $slices {
  foreach table {loads setup hold late early} {
    set $table {}
  }
  foreach pin [get_pins $instance/*] {
    set port [file tail [get_full_name $pin]]
    if {$port eq "clk"} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    set key [list [lindex [split $port _] 0] $direction]
    dict incr loads $key 0
    foreach load [loads_across $pin] {
      dict incr loads $key
      foreach rf {rise fall} {
        set setup_slack [get_property $load slack_max_$rf]
        set hold_slack [get_property $load slack_min_$rf]
        if {[finite $setup_slack]} {
          keep setup $key $setup_slack low
          if {[keep worst_setup $key $setup_slack low]} {
            dict set worst_setup_pin $key $load
          }
          set arrival [get_property $load arrival_max_$rf]
          if {$direction eq "in"} {
            keep late $key $arrival high
          } else {
            keep late $key [expr {$arrival + $setup_slack}] low
          }
        }
        if {[finite $hold_slack]} {
          keep hold $key $hold_slack low
          if {[keep worst_hold $key $hold_slack low]} {
            dict set worst_hold_pin $key $load
          }
          set arrival [get_property $load arrival_min_$rf]
          if {$direction eq "in"} {
            keep early $key $arrival low
          } else {
            keep early $key [expr {$arrival - $hold_slack}] high
          }
        }
      }
    }
  }
  foreach key [lsort [dict keys $loads]] {
    set row [list port $instance {*}$key [dict get $loads $key]]
    foreach table {setup hold late early} {
      lappend row [expr {[dict exists [set $table] $key] ? [dict get [set $table] $key] : "-"}]
    }
    record {*}$row
  }
}

# worst path through each port family, over all eight slices
foreach {check delay} {setup max hold min} {
  dict for {key pin} [set worst_${check}_pin] {
    set name [get_full_name $pin]
    record worst_$check {*}$key [dict get [set worst_$check] $key] $name
    set stream [open $out/paths.txt a]
    puts $stream "\n$check through the [join $key { }] ports, worst at $name"
    close $stream
    report_checks -through $pin -path_delay $delay -format full_clock_expanded >> $out/paths.txt
  }
}
