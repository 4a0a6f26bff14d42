source ../common/corners.tcl
source ../common/hold.tcl

# The flow reads the slice's late view for setup and its early view for
# hold. On closure-14's routed top (make boundary-views), hold at the slice
# pins read at most 10.8 ps better than flat timing of the same netlists
# (u_slice2/export_data[25], func at SS; 6.3 ps at FF), most of it the port
# budgets' reference register (11.2 ps later at SS at the top alone), and
# at most 8.5 ps from a slice output (u_slice3/wb_out_data[157]). Paths
# into the slice's inputs and paths that a slice launches are therefore
# padded and judged 11 ps above the top's own margins (flow/common/hold.tcl,
# flow/common/margins.tcl). closure-14 ran with 9 ps, from 8.8 ps on
# closure-12's top; the slice's earlier views read up to 67 ps better and
# took 16 ps.
set ::block_pin_hold_allowance 11

# An input port's budget counts from the register nearest the mean clock
# arrival. The top alone leaves the slices' registers out of that mean and
# flat timing takes them in, so the two pick other reference registers. On
# closure-8's routed top the top's pick (u_spine_mid/stat_error_out[4])
# came 4.6 ps later at FF than flat timing's (a u_slice6 register), and hold
# from wb_in_valid[0] read +7.07 ps at the top against +3.18 ps flat. The
# sign and size follow the balance of the top's tree against the slices'
# (closure-6: the top's registers 15.5 ps before the slices' at FF, here
# 2.0 ps), so every other path from an input port is padded and judged 8 ps
# above the top's own margins.
set ::port_hold_allowance 8

# The SRAM's typical view is read too, since the constraints derate it by
# name although the top holds none.
proc corner_libraries {corner} {
  set lists {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
  return [concat $::env([dict get $lists $corner]) $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib]
}

# the slice's late and early view at each corner
proc block_views {corner} {
  return [list $::env(SLICE_VIEWS)/smm_slice_$corner.lib $::env(SLICE_VIEWS)/smm_slice_${corner}_early.lib]
}

# The flow times the scan paths together with the functional ones, so that
# hold is repaired on the chains too. Sign-off holds scan_en at 0 in the
# func mode and leaves it free in the shift mode, which times its setup and
# hold from the port to every scan flop's SE pin and clock gate's test pin
# at the shift period. The flow runs at the func period, so it checks only
# the enable's hold.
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
