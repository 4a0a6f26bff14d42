source ../common/open.tcl
source ../common/eco.tcl
source corners.tcl
source supplies.tcl
set build $::env(TOP_BUILD)
read_repair_corners $build 5_cts
set block [ord::get_db_block]

# The constraints pick the register nearest the mean clock arrival as the
# reference of the port budgets, so they are read once wires are estimated.
source $::env(SET_RC_TCL)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
apply_dont_use
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

# top signals up to M7, which they share with the straps over the slices;
# M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global route, which stops on overflow
file mkdir $build/reports
global_route -congestion_report_file $build/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners "at global route"
report_port_skew
report_clock_arrivals

# Repairs on global route parasitics, each followed by an incremental route.
# Extraction reads slews above these estimates, so slew and load are
# repaired to 80% of their limits. The hold pads from the tree stage stay,
# and only what routing took from their margin is padded again.
repair_design -slew_margin 20 -cap_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_design.rpt
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -max_buffer_percent 40 -skip_buffer_removal
unset_dont_use $hold_cells
pad_hold 10 30 -global_routing
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $hold_cells
hold_pads_fixed 1
repair_timing -setup -repair_tns 100 -max_buffer_percent 40 -skip_buffer_removal
hold_pads_fixed 0
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/reports/congestion_repair_timing.rpt
estimate_parasitics -global_routing
report_corners "after repair at global route"
report_port_skew
report_clock_arrivals

# Fill goes in ahead of detailed routing, because the decap cells carry M1
# obstructions that the router must see.
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
check_supplies $block
check_regions $block

detailed_route -output_drc $build/reports/route_drc.rpt -output_maze $build/logs/route_maze.log -verbose 1

# ASAP7 has no antenna rules, so the check is run and expected empty
check_antennas -report_file $build/reports/route_antennas.rpt

set markers [router_markers $build/reports/route_drc.rpt]
puts "router markers: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}
report_design_area
report_cell_usage

save_stage $build 6_route
if {$markers > 0} {
  error "detailed routing left $markers markers, listed in $build/reports/route_drc.rpt"
}
