set_thread_count $::env(FLOW_THREADS)
source ../common/views.tcl
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_db $::env(SLICE_PLACED)

# one corner a session, or the fast view gets the slow clock-to-output
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach {group date} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# a slice with a clock tree is timed through it, as the routed views are
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set ::clock_tree_built 1
}

# The constraints are read without set_driving_cell, which the model would
# otherwise count into every arc from the clock port.
read_sdc $views/constraints/smm_slice_func.sdc
views::free_scan_enable
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Before its clock tree the slice has no insertion delay and no clock
# slew to speak of, so the model stands as both views.
set_clock_latency -source 0 [all_clocks]
set late_view $views/smm_slice_$corner.lib
write_timing_model -library_name smm_slice_$corner -cell_name smm_slice $late_view
if {[info exists ::clock_tree_built]} {
  views::write $late_view $late_view $views/smm_slice_${corner}_early.lib smm_slice_$corner \
    ../../constraints/smm_slice_common.tcl {} {}
} else {
  views::copy_model $late_view $late_view $views/smm_slice_${corner}_early.lib smm_slice_$corner
}
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smm_slice.lef
}

# the registers' clock latency, which the top balances its own registers to
# (none before the slice's clock tree)
views::write_latency $views/smm_slice_${corner}_latency.tsv smm_slice $corner \
  ../../constraints/smm_slice_common.tcl flow/top/slice_views.tcl
