# The flat or layout side has been read by the script sourced before this
# one. The view side reads the block's late and early views in a wrapper.
if {$side eq "view"} {
  suppress_msg 1212
  sta::redirect_string_begin
  set failed [catch {
    foreach lib $liberty {
      read_liberty $lib
    }
    if {$late_model eq $early_model} {
      read_liberty $late_model
    } else {
      read_liberty -max $late_model
      read_liberty -min $early_model
    }
    read_verilog $wrapper
    link_design ${cell}_wrapper
    set ::clock_tree_built 1
    read_sdc $sdc
  } message]
  set printed [string trim [sta::redirect_string_end]]

  # a line printed while reading is a pin or cell that the files disagree on
  if {$failed || $printed ne ""} {
    puts "liberty_views: reading the view printed:\n$printed\n$message"
    exit 1
  }
  set instance [get_cells -quiet $wrapper_instance]
  if {[llength $instance] != 1 || [get_property $instance ref_name] ne $cell} {
    puts "liberty_views: the wrapper holds no linked $cell cell"
    exit 1
  }
}

set stream [open $out/ports.txt w]
proc put {args} {
  puts $::stream [join $args "\t"]
  flush $::stream
}
put side $side

# clocks and the register that each one's port budgets count from
set clock_ports {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend clock_ports [get_full_name [get_property $clock sources]]
  put clock $name [expr {[get_property $clock is_propagated] ? 1 : 0}] \
    {*}[lmap rf {rise fall} {sta::time_sta_ui [$clock time $rf]}]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  put reference $clock $label {*}[lmap field {min_rise max_rise min_fall max_fall} {
    get_property $pin arrival_$field
  }]
}

# Every port, both edges, with the count of path ends beyond it. OpenSTA
# gives a port that reaches no endpoint a slack against a required time of
# 0, which must not be compared.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    set direction clock
    set ends 0
  } elseif {$direction eq "input"} {
    set ends [llength [get_fanout -from $port -flat -endpoints_only]]
  } else {
    set ends [llength [get_fanin -to $port -flat -startpoints_only]]
  }
  set row [list port $name $direction [sta::pin_case_logic_value $pin] $ends]
  foreach field {slack arrival} {
    foreach delay {max min} {
      foreach rf {rise fall} {
        lappend row [get_property $pin ${field}_${delay}_$rf]
      }
    }
  }
  lappend row [get_property $pin slew_max]
  put {*}$row
}
put whole [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]

# worst path of each port family, for reading a difference
close [open $out/port_paths.txt w]
set families {}
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  dict lappend families [regsub {\[[0-9]+\]$} [get_full_name $port] {}] $port
}
dict for {family ports} $families {
  foreach delay {max min} {
    set paths [open $out/port_paths.txt a]
    puts $paths "\n$family, $delay"
    close $paths
    if {[get_property [lindex $ports 0] direction] eq "input"} {
      report_checks -from $ports -path_delay $delay -format full_clock_expanded -digits 2 >> $out/port_paths.txt
    } else {
      report_checks -to $ports -path_delay $delay -format full_clock_expanded -digits 2 >> $out/port_paths.txt
    }
  }
}

# Clock latency to the register clock pins, both edges, once with the SDC's
# derates and once without, since the views' clock tree paths are written
# without them.
if {$side ne "view"} {
  foreach derate {derated plain} {
    if {$derate eq "plain"} {
      unset_timing_derate
    }
    foreach clock [all_clocks] {
      set times {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        foreach field {min_rise max_rise min_fall max_fall} {
          set value [get_property $pin arrival_$field]
          if {[string is double -strict $value] && abs($value) < 1e20} {
            dict lappend times $field $value
          }
        }
      }
      put latency [get_name $clock] $derate [llength [dict get $times max_rise]] \
        [tcl::mathfunc::min {*}[dict get $times min_rise]] [tcl::mathfunc::max {*}[dict get $times max_rise]] \
        [tcl::mathfunc::min {*}[dict get $times min_fall]] [tcl::mathfunc::max {*}[dict get $times max_fall]]
    }
  }
}

put done
close $stream
