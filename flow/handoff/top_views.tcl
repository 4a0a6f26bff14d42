source ../common/open.tcl
source ../top/corners.tcl
source ../common/views.tcl
set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_TOP)
set spef $::env(TOP_BUILD)/final.spef
read_one_corner $::env(TOP_BUILD) final $corner
read_spef $spef

# The model is written from a copy of the constraints without
# set_driving_cell, which it would otherwise count into every arc from a
# clock port. The SPEF is read again after the SDC, whose set_load leaves
# the loads timed wrongly.
set ::clock_tree_built 1
read_constraints $::env(MODEL_SDC)
views::free_scan_enable
set_propagated_clock [all_clocks]
read_spef $spef
report_corners "$corner, extracted"

# boundary timing model, then the late and early views; clk reaches the slices
set_clock_latency -source 0 [all_clocks]
set late_view $views/smm_top_$corner.lib
write_timing_model -library_name smm_top_$corner -cell_name smm_top $late_view
views::write $late_view $late_view $views/smm_top_${corner}_early.lib smm_top_$corner \
  ../../constraints/smm_top_common.tcl {clk} {rst_n aresetn}

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smm_top.lef
}
