source ../common/open.tcl
source ../common/corners.tcl
source ../common/eco.tcl
source hold_check.tcl
source ../common/hold.tcl
set build $::env(SLICE_BUILD)

# One round a session. The first edits the routed slice; a second, when the
# first leaves less than the closure margins, edits the first one's result,
# read from its database and SPEF, so that it can be run again alone.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
read_repair_corners $build [expr {$round == 1 ? "route" : "eco"}]
set block [ord::get_db_block]
set ::clock_tree_built 1
apply_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M6 -clock M4-M6

# Extracted parasitics read higher slews than global routing estimated, most
# on the writeback inputs, where a BUFx2 input buffer at the south edge drives
# 120 um or more to the station. The routed slice is repaired on its own
# extraction, one set of rules for both corners. A second round reads the
# extraction that ended the first, of the same database.
if {$round == 1} {
  extract $build eco_before
} else {
  file copy -force $build/eco_after.txt $build/eco_after_round1.txt
  foreach corner {slow fast} {
    read_spef -corner $corner $build/eco_after.spef
  }
}

# The port budgets refer to the register nearest the mean clock arrival,
# which the constraints pick from the parasitics loaded when they are read.
# Sign-off reads them after its extraction; read before it, they picked
# another register on the first closure build, 14 ps later at FF, and the
# stage passed a writeback input that sign-off found 5.1 ps short of hold.
read_constraints $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
report_corners "round $round: routed, extracted"
if {$round == 1} {
  report_check_types -max_slew -max_capacitance -violators > $build/eco_before.txt
}

proc worst_clock_slew {} {
  set worst {0.0 none}
  foreach pin [register_clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  return $worst
}

# leaf clock buffers
# The reroute drops the clock wires too. Their slew at the sinks is mostly
# wire, and the leaf under g_x3_quad[3] went from 63 to 67 ps at the slow
# corner on a route of the same shape. Leaf buffers with a register sink over
# 50 ps at the slow corner (about 45 ps at typical) get one drive size up in
# place before any repair, so hold and setup are repaired on the new clock;
# the first round does this, the second starts from its clock.
proc upsize_leaves {} {
  set larger {BUFx8 BUFx10 BUFx10 BUFx12 BUFx12 BUFx16f BUFx12f BUFx16f BUFx16f BUFx24}
  set leaves {}
  foreach pin [register_clock_pins] {
    if {[get_property $pin slew_max] > 50} {
      set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      dict set leaves [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  foreach name [dict keys $leaves] {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(BUFx[0-9]+f?)(_.*)$} $master - size variant] || ![dict exists $larger $size]} {
      error "clock buffer $name ($master) has no larger size"
    }
    replace_cell [get_cells $name] [dict get $larger $size]$variant
    puts "clock buffer $name from $master to [dict get $larger $size]$variant"
  }
}
if {$round == 1} {
  upsize_leaves
}
puts [format "register clock slew before the ECO: %.1f ps (%s)" {*}[worst_clock_slew]]

# One round: edits on the last extraction, a new route of every signal net,
# and a new extraction; it returns the count of slew and capacitance
# violators on that extraction.
proc eco_round {block build round} {
  lassign [begin_edits $block] extracted before
  repair_design -slew_margin 15 -cap_margin 15
  repair_timing -setup -setup_margin 15 -repair_tns 100 -max_buffer_percent 5 -verbose

  # The shift mode leaves scan_en free and times its hold at every scan
  # flop's SE pin and clock gate's test pin, so the hold repair and the
  # stage's own hold check see those paths too. Their setup is timed at the
  # shift period, not here.
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -verbose

  # The hold repair leaves a writeback input short when its port buffer
  # drives a repeater on a long wire (wb_in_data[105] at -3.0 ps at FF on
  # closure-3, with 223 ps of setup to spare), so the paths that it leaves
  # get a delay cell behind the port buffer or at the register pin.
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
  pad_hold 8 15 ""
  apply_dont_use
  unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]

  # The halves of a split wire carry no parasitics until the slice is
  # extracted again, so they read fast. Splitting ahead of the hold repair
  # made it add two hold cells on out_data[61] and cost 28 ps of setup. The
  # split loads had 36 ps of hold or more on the last extraction.
  # The wires split here are those whose slew is over 85% of the limit and
  # the far loads of new hold cells, so no repair_design follows the hold
  # repair, as at the top: on the resumed closure-3 build one did in the
  # second round, and it stopped (RSZ-0074) building a buffer tree from the
  # incremental global route of a net that the hold repair had just changed
  # (_13850_, an AO21 driving two gates), in a session of its own too.
  puts "wires split: [split_wires $block $extracted]"
  report_corners "round $round: edits, before the reroute"
  detailed_placement
  filler_placement $::env(FILL_CELLS)
  check_placement

  # The detailed router routes every net that has a guide. With the old
  # wires left in place beside the touched nets, its first pass reported
  # 1.37 million markers, so every signal wire is dropped and the slice is
  # routed again along the guides, which global routing renews for the nets
  # whose cells are new, resized or moved.
  drop_signal_wires $block $before
  global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
  global_connect
  check_supplies $block

  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  check_antennas -report_file $build/eco_antennas.rpt

  set markers [router_markers $build/eco_drc.rpt]
  puts "round $round router markers: $markers"
  if {![design_is_routed]} {
    error "the design has unrouted nets"
  }
  if {$markers > 0} {
    error "detailed routing left $markers markers, listed in $build/eco_drc.rpt"
  }

  # A hold pad and its output net share a name, which the SPEF cannot tell
  # apart: reading it back lost those nets' parasitics (STA-1652 on every
  # pad net on the resumed closure-3 build). The stage is saved ahead of
  # extraction, which rewrites the wires without the router's patch shapes
  # (46,940 in the DEF before, 2,028 after).
  separate_net_names $block
  save_stage $build eco

  extract $build eco_after
  report_corners "round $round: after the ECO, extracted"
  report_check_types -max_slew -max_capacitance -violators -scenes {slow fast} > $build/eco_after.txt
  set report [open $build/eco_after.txt]
  set violators [regexp -all -line {\(VIOLATED\)\s*$} [read $report]]
  close $report
  puts "round $round slew and capacitance violators: $violators"
  return $violators
}

# The reroute drops every wire, so a wire can come back slower than the one
# that the edits were judged on: a clean rebuild's first round took a 135 um
# writeback input from 198 to 358 ps against 320, and the hold of
# wb_in_data[177] to +1.1 ps. A second round, on the new extraction and in a
# session of its own, is run when the first leaves a slew or capacitance
# violator, or less hold or setup than the closure margins that the stage is
# held to at its end (hold +5 ps at both corners, setup +10 ps at the slow
# corner). The first round then ends here, naming the second in
# eco_next.txt; the Makefile runs it.
set violators [eco_round $block $build $round]
set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
set next [open $build/eco_next.txt w]
if {$round == 1 && ($violators > 0 || [worst_hold] < 5.0 || $setup < 10.0)} {
  puts $next "round 2"
  close $next
  puts [format "round 1 leaves %d violators, hold %.1f ps, setup %.1f ps: a second round follows" \
    $violators [worst_hold] $setup]
  exit 0
}
puts $next "done"
close $next

report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $build/eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> $build/eco_timing.txt
report_design_area

# electrical check on the extraction
if {$violators > 0} {
  error "$violators slew or capacitance violators left, listed in $build/eco_after.txt"
}

# hold on the extraction, which no earlier stage checks, to the closure
# margin; the margins in both modes and the typical clock slew are checked
# after this script, one session each (flow/common/margins.tcl)
check_hold 5.0

# Signoff allows 60 ps at register clock pins at the typical corner, and the
# worst of them read at least 1.10 times that at the slow corner.
set worst [worst_clock_slew]
puts [format "register clock slew after the ECO: %.1f ps (%s)" {*}$worst]
if {[lindex $worst 0] > 66.0} {
  error [format "register clock slew %.1f ps at %s is over 66 ps at the slow corner" {*}$worst]
}
