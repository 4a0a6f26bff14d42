# view in its wrapper; flat_timing.tcl has read the flat design
if {$side eq "view"} {
  suppress_msg 1212
  sta::redirect_string_begin
  set failed [catch {
    foreach lib $liberty {
      read_liberty $lib
    }
    read_liberty -max $late_model
    read_liberty -min $early_model
    read_verilog $wrapper
    link_design $wrapper_module
    set ::clock_tree_built 1
    read_sdc $sdc
  } message]
  set printed [string trim [sta::redirect_string_end]]

  # a line printed while reading is a pin or cell that the files disagree on
  if {$failed || $printed ne ""} {
    puts "top_views: reading the view printed:\n$printed\n$message"
    exit 1
  }
  if {[llength [get_cells -quiet u_top]] != 1 || [get_property [get_cells u_top] ref_name] ne "smm_top"} {
    puts "top_views: the wrapper holds no linked smm_top cell"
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
  put clock $name [expr {[get_property $clock is_propagated] ? 1 : 0}]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  put reference $clock $label [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# every port, both edges
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin [sta::find_pin $name]
  set direction [get_property $port direction]
  if {$name in $clock_ports} {
    set direction clock
  }
  set row [list port $name $direction [sta::pin_case_logic_value $pin]]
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

# Clock latency to the register clock pins, once with the SDC's derates and
# once without, since the view's clock tree paths are written without them.
if {$side eq "flat"} {
  foreach derate {derated plain} {
    if {$derate eq "plain"} {
      unset_timing_derate
    }
    foreach clock [all_clocks] {
      set early {}
      set late {}
      foreach pin [all_registers -clock $clock -clock_pins] {
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
      }
      put latency [get_name $clock] $derate [llength $early] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]
    }
  }
}

put done
close $stream
