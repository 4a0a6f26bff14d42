source ../common/open.tcl
source ../common/corners.tcl
source ../common/eco.tcl
set build $::env(SLICE_BUILD)
read_repair_corners $build cts
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
apply_dont_use
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

# The slice routes on M2 to M6 and leaves M7 and above to the top. Global
# routing derates each layer by a fifth: at the quarter that placement
# assumed, single gcells overflowed by one track in the channel between the
# first two macro columns and at the spine edge, both at mid-height.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.20

# global route, which stops on overflow
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "at global route"
report_port_skew

# Repairs on global route parasitics, each followed by an incremental route.
# Extraction reads some slews well above these estimates, so slew and load
# are repaired to 80% of their limits. The hold cells at the ports drive long
# wires, so the design is repaired again after them, and hold once more.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -hold -setup_margin 15 -hold_margin 10 -repair_tns 100 -max_buffer_percent 40 -verbose
repair_design -slew_margin 20 -cap_margin 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 40 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corners "after repair at global route"
report_port_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $build/route_timing.txt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> $build/route_timing.txt

# Fill goes in ahead of detailed routing, because the decap cells carry M1
# obstructions that the router must see. Each gap takes fill of its
# neighbours' Vt, so all three flavours are offered.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies $block

detailed_route -output_drc $build/route_drc.rpt -output_maze $build/logs/route_maze.log -verbose 1

# ASAP7 has no antenna rules, so the check is run and expected empty
check_antennas -report_file $build/route_antennas.rpt

set markers [router_markers $build/route_drc.rpt]
puts "router markers: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
report_cell_usage

save_stage $build route
if {$markers > 0} {
  error "detailed routing left $markers markers, listed in $build/route_drc.rpt"
}
