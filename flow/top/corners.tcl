source ../common/corners.tcl
source ../common/hold.tcl

# The flow reads the slice's late view for setup and its early view for
# hold, and its port budgets count from the top's own registers, since the
# slices' registers are out of its sight; flat timing counts from the
# register nearest the mean of all. Hold through a slice pin therefore
# reads better in the flow than flat by the gap between the two reference
# registers, and by what the views leave out. Paths into the slice's
# inputs and paths that a slice launches are padded and judged this
# allowance above the top's own margins (flow/common/hold.tcl,
# flow/common/margins.tcl). make boundary-views measures the gap on the
# routed top, and fails, as the closure run's boundary-allowance step does,
# where it exceeds this allowance. The figures of the current build are in
# the specification's Closure margins.
set ::block_pin_hold_allowance 9

# Every other path from an input port has the same gap between reference
# registers, whose sign and size follow the balance of the top's registers
# against the slices' (the clock tree stage balances them to the slices'
# mean register latency), so it is padded and judged this allowance above
# the top's own margins.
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

# The slice's registers' mean clock latency from its clk pin, as the slice's
# views step writes it beside the views. The midway point of the view's
# earliest and latest clock tree path is no stand-in for it, since those
# are taken over every clock sink, the SRAMs included (views/smm_slice).
proc slice_register_latency {corner} {
  set path $::env(SLICE_VIEWS)/smm_slice_${corner}_latency.tsv
  if {![file exists $path]} {
    error "no slice register latency $path"
  }
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  set rows [lsearch -all -inline -not -glob $lines "#*"]
  if {[lindex $rows 0] ne [join {clock registers earliest mean latest} "\t"]} {
    error "$path: no heading line of clock, registers, earliest, mean and latest"
  }
  set found {}
  foreach row [lrange $rows 1 end] {
    set fields [split $row "\t"]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 3]]} {
      error "$path: a line that is not a clock's latency: $row"
    }
    if {[lindex $fields 0] eq "clk"} {
      lappend found [lindex $fields 3]
    }
  }
  if {[llength $found] != 1} {
    error "$path: [llength $found] lines for clk, not one"
  }
  return [lindex $found 0]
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
      [expr {[dict get $at_slices $corner] + [slice_register_latency $corner]}] $clk_mean \
      [expr {$clk_mean - [dict get $at_slices $corner] - [slice_register_latency $corner]}]]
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
