# Liberty by corner, from the platform's lists; the SRAM has a typical view
# only, which stands in at every corner under the SDC's own derate
proc corner_libraries {corner} {
  set lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  return [concat $::env([dict get $lists $corner]) $::env(ADDITIONAL_LIBS)]
}

# A level with hardened blocks names each block's late view, which times
# setup, and its early view, which times hold (block_views in its corners
# script).
proc read_corner_libraries {corner args} {
  foreach lib [corner_libraries $corner] {
    read_liberty {*}$args $lib
  }
  if {[llength [info procs block_views]] > 0} {
    foreach {late early} [block_views $corner] {
      read_liberty {*}$args -max $late
      read_liberty {*}$args -min $early
    }
  }
}

proc read_lefs {} {
  source $::env(PLATFORM_TCL)
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}

# slow and fast in one session, so that repairs see setup and hold together
proc read_repair_corners {build name} {
  read_lefs
  define_corners slow fast
  foreach corner {slow fast} {
    read_corner_libraries $corner -corner $corner
  }
  read_db $build/$name.odb
}

# one corner alone, for views and sign-off figures
proc read_one_corner {build name corner} {
  read_lefs
  read_corner_libraries $corner
  read_db $build/$name.odb
}

# A prefix keeps a diagnostic's lines apart from the stage's figures, which
# the stage record takes from the last unprefixed lines (flow/common/stage.py).
proc report_corners {title {prefix ""}} {
  puts "== $title"
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts [format "%s%s: setup wns %.1f tns %.1f, hold wns %.1f tns %.1f" $prefix $name \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}

# Registers at the ports against the registers' mean arrival, by corner, as
# the port budgets assume. Signoff allows 5% of the period (ASAP7) or 30 ps.
proc report_port_skew {} {
  set arrivals {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    dict set arrivals [get_full_name $pin] $corners
  }
  set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
  set ports {}
  foreach end [get_fanout -from [get_ports $inputs] -flat -endpoints_only -trace_arcs enabled] {
    dict set ports [get_full_name [get_cells -of_objects $end]]/CLK 1
  }
  foreach start [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
    dict set ports [get_full_name $start] 1
  }
  set period [sta::time_sta_ui [[sta::find_clock clk] period]]
  set bar [expr {max(0.05 * $period, 30.0)}]
  foreach corner [sta::scenes] {
    set times [lmap {pin corners} $arrivals {sta::time_sta_ui [dict get $corners $corner]}]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst {0.0 none}
    set over 0
    dict for {pin corners} $arrivals {
      if {[dict exists $ports $pin]} {
        set offset [expr {[sta::time_sta_ui [dict get $corners $corner]] - $mean}]
        if {abs($offset) > abs([lindex $worst 0])} {
          set worst [list $offset $pin]
        }
        if {abs($offset) > $bar} {
          incr over
        }
      }
    }
    puts [format "%s: clock arrival %.1f to %.1f ps, mean %.1f ps over %d registers" $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean [llength $times]]
    puts [format "%s: port registers worst %+.1f ps from the mean (%s), %d over %.1f ps" \
      $corner {*}$worst $over $bar]
  }
}

# register clock pins: flops, not clock gates and not hardened blocks
proc register_clock_pins {} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [[[sta::sta_to_db_pin $pin] getInst] getMaster]
    if {![$cell isBlock] && ![string match ICG* [$cell getName]]} {
      lappend pins $pin
    }
  }
  return $pins
}
