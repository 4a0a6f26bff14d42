source ../common/open.tcl
source ../common/eco.tcl
source corners.tcl
source supplies.tcl
set build $::env(TOP_BUILD)
read_repair_corners $build 6_eco
set block [ord::get_db_block]
global_connect
check_supplies $block
check_regions $block

separate_net_names $block

# hand-off views, written ahead of extraction, which drops the router's patches
save_stage $build final
write_def $build/final.def
write_function_netlist $build/final.v

# extracted parasitics, read for each corner
extract $build final

# functional mode as sign-off reads it, then with the scan paths
set ::clock_tree_built 1
read_constraints $::env(TOP_SDC)
set_propagated_clock [all_clocks]
report_corners "functional mode, extracted"
report_port_skew
report_clock_arrivals
file mkdir $build/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $build/reports/final_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> $build/reports/final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators
unset_case_analysis [get_ports scan_en]
# a diagnostic, at the func period: the stage's record keeps the func figures
report_corners "with the scan paths, extracted" "scan paths at the func period, "

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis, so they take the extraction rules' figures.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -error_file $build/reports/ir_$net.rpt
}

report_design_area
report_cell_usage
