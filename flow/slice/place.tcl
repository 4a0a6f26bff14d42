source ../common/open.tcl
source ../common/mirror.tcl
set build $::env(SLICE_BUILD)
read_stage $build scan
set block [ord::get_db_block]
read_constraints $::env(SLICE_SDC)
apply_dont_use

# the slice routes on M2 to M6 and leaves M7 and above to the top
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
estimate_parasitics -placement

repair_design
detailed_placement
mirror_cells $block
check_placement
global_connect
check_supplies $block

# timing at the slow corner with the functional constraints
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout capacitance slew} \
  > $build/place_timing.txt
report_tns
report_wns
report_worst_slack -max
report_design_area
report_cell_usage

save_stage $build place
write_def $build/place.def
save_image -resolution 0.25 $build/smm_slice.png
