# The flat side is sourced after flat_timing.tcl, in its session. The view
# side reads the top's netlist with each slice as its Liberty view, in
# openroad, so that the slice LEF marks smm_slice as a block and the port
# budgets count from the top's own registers, as in the top's flow.
if {$side eq "view"} {
  suppress_message STA 1212

  proc stop {message} {
    puts "boundary_views: $message"
    exit 1
  }

  # design
  foreach lef $lefs {
    read_lef $lef
  }
  foreach lib $liberty {
    read_liberty $lib
  }
  if {$late_view eq $early_view} {
    read_liberty $late_view
  } else {
    read_liberty -max $late_view
    read_liberty -min $early_view
  }
  read_verilog $netlist
  link_design smm_top
  set slices [get_cells -quiet u_slice*]
  if {[llength $slices] != 8} {
    stop "found [llength $slices] slice instances, not 8"
  }
  foreach cell $slices {
    if {[get_property $cell ref_name] ne "smm_slice" || [llength [get_cells -quiet [get_full_name $cell]/*]]} {
      stop "[get_full_name $cell] is not a leaf smm_slice"
    }
  }

  # parasitics before the constraints, so that the budgets count from the
  # built tree, and again after them for the SDC's port loads
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc $sdc

  # The shift mode leaves scan_en free, as flat timing does, and the slice
  # views carry its arcs.
  read_spef $spef

  # every loaded net of the top annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    stop "no parasitic annotation report"
  }
  set missing {}
  foreach line [lrange [split [string trim $annotation] \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    # a driving port has no pin on its net, a driving pin one
    set driver [get_pins -quiet $name]
    set own [llength $driver]
    if {!$own} {
      set driver [get_ports -quiet $name]
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$driver eq "" || ($net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] > $own)} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    stop "[llength $missing] loaded drivers have no parasitics, the first: [join [lrange $missing 0 4] {, }]"
  }
}

set boundary [open $out/boundary.txt w]
proc put {args} {
  puts $::boundary [join $args "\t"]
  flush $::boundary
}
put side $side $mode $corner
foreach {check delay} {setup max hold min} {
  put $check [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# worst slack over the leaf pins that paths through a slice pin pass
proc through {loads delay} {
  set worst "-"
  foreach load $loads {
    foreach rf {rise fall} {
      set slack [get_property $load slack_${delay}_$rf]
      if {[string is double -strict $slack] && abs($slack) < 1e20 && ($worst eq "-" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Flat timing reaches a slice pin through the leaf pins on either side of
# it. A view's pin is itself a leaf pin, and its case value is kept.
foreach cell [get_cells u_slice*] {
  set instance [get_full_name $cell]
  foreach pin [get_pins $instance/*] {
    set port [file tail [get_full_name $pin]]
    if {$port eq "clk"} {
      continue
    }
    set direction [expr {[get_property $pin direction] eq "input" ? "in" : "out"}]
    if {$side eq "flat"} {
      set loads [loads_across $pin]
      set held -
    } else {
      set loads [list $pin]
      set held [sta::pin_case_logic_value $pin]
    }
    put pin $instance $port $direction [through $loads max] [through $loads min] $held
  }
}

# registers that the port budgets count from
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock label
  set pin $::clock_arrival::chosen($key)
  put reference $clock $label [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

if {$side eq "view"} {
  report_checks -path_delay max -group_path_count 1 -format full_clock_expanded > $out/paths.txt
  report_checks -path_delay min -group_path_count 1 -format full_clock_expanded >> $out/paths.txt
}
put done
close $boundary
