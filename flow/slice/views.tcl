source ../common/open.tcl
source ../common/corners.tcl
source ../common/views.tcl
set build $::env(SLICE_BUILD)
set views $build/views
set corner $::env(VIEW_CORNER)
read_one_corner $build final $corner

# one extraction a session, with the platform's only rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/smm_slice_$corner.spef
read_spef $views/smm_slice_$corner.spef

# The constraints are a copy without set_driving_cell, which the model would
# otherwise count into every arc from the clock port. The SPEF is read again
# after them, since set_load in the SDC leaves the loads timed wrongly.
set ::clock_tree_built 1
read_constraints $views/constraints/smm_slice_func.sdc
views::free_scan_enable
set_propagated_clock [all_clocks]
read_spef $views/smm_slice_$corner.spef
report_corners "$corner, extracted"
report_port_skew
report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $views/smm_slice_$corner.timing.txt

# boundary timing model, then the late and early views
set_clock_latency -source 0 [all_clocks]
set late_view $views/smm_slice_$corner.lib
write_timing_model -library_name smm_slice_$corner -cell_name smm_slice $late_view
views::write $late_view $late_view $views/smm_slice_${corner}_early.lib smm_slice_$corner \
  ../../constraints/smm_slice_common.tcl {} {}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smm_slice.lef
}

# the registers' clock latency, which the top balances its own registers to
views::write_latency $views/smm_slice_${corner}_latency.tsv smm_slice $corner \
  ../../constraints/smm_slice_common.tcl flow/slice/views.tcl
