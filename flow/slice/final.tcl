source ../common/open.tcl
source ../common/eco.tcl
set build $::env(SLICE_BUILD)
read_stage $build eco
set block [ord::get_db_block]

global_connect
check_placement
check_supplies $block

save_stage $build final
write_def $build/final.def

write_function_netlist $build/final.v

report_design_area
report_cell_usage
