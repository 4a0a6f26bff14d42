source ../common/open.tcl
source ../common/eco.tcl
source ../common/hold_vt.tcl
source corners.tcl
source supplies.tcl
set build $::env(TOP_BUILD)
read_repair_corners $build 6_route
set block [ord::get_db_block]
apply_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
file mkdir $build/reports

# The routed top is timed on its own extraction, as sign-off times it. On
# top-route-4 this found one pin over the slew limit (a BUFx3 of the spine
# driving a long wire, 0.328 ns at SS) and hold misses of up to 3.5 ps at FF
# on writeback inputs whose capture registers sit under a late gated branch.
separate_net_names $block
extract $build eco_before
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
report_corners "routed, extracted"
report_check_types -max_slew -max_capacitance -violators > $build/reports/eco_before.txt

# edits, on the extracted parasitics: setup repaired to a 10 ps margin with
# the hold pads kept, hold pads at the registers that miss hold by less than
# 8 ps at either corner, a slower driver where a pad has no room, then wires
# split where the slow corner's slew is above 85% of the limit, the slices'
# pins included. Setup was +7.4 ps after the route stage's repairs on the
# build of top-route-5, on global route parasitics.
lassign [begin_edits $block] extracted before
hold_pads_fixed 1
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_buffer_percent 2 -skip_buffer_removal
hold_pads_fixed 0
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
pad_hold 8 30 ""
apply_dont_use
# Where a pad is held back by setup, the pin's driver goes one threshold
# voltage slower if 20 ps of setup stays (the margin of 10 ps and as much
# again for what the reroute moves).
swap_hold_drivers 8 20
puts "wires split: [split_wires $block $extracted 1]"
report_corners "edits, before the reroute"
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_eco.rpt
global_connect
check_supplies $block
check_regions $block

# The router routes every net of a database read from disk again. With the
# old wires left in place and only the touched nets' wires dropped, its first
# pass on top-route-4 stood at 412,691 violations by 40%, so every signal
# wire is dropped and the top is routed again along the guides, which global
# routing renews for the nets whose cells are new, resized or moved.
drop_signal_wires $block $before

detailed_route -output_drc $build/reports/eco_drc.rpt -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt

set markers [router_markers $build/reports/eco_drc.rpt]
puts "router markers: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
# the hold pads' nets named apart from the pads before the database is
# saved, so that the SPEF written from it reads back onto it
separate_net_names $block
save_stage $build 6_eco
if {$markers > 0} {
  error "detailed routing left $markers markers, listed in $build/reports/eco_drc.rpt"
}

# the result on a new extraction
extract $build eco_after
report_corners "after the ECO, extracted"
report_check_types -max_slew -max_capacitance -violators -scenes {slow fast} > $build/reports/eco_after.txt
set report [open $build/reports/eco_after.txt]
set violators [regexp -all -line {\(VIOLATED\)\s*$} [read $report]]
close $report
puts "slew and capacitance violators after the ECO: $violators"
if {$violators > 0} {
  error "$violators slew or capacitance violators left, listed in $build/reports/eco_after.txt"
}
