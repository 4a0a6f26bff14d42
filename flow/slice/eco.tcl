source ../common/open.tcl
source ../common/corners.tcl
set build $::env(SLICE_BUILD)
read_repair_corners $build route
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
apply_dont_use
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
set_routing_layers -signal M2-M6 -clock M4-M6

# Extracted parasitics read higher slews than global routing estimated, most
# on the writeback inputs that cross half the slice behind a hold cell. The
# routed slice is repaired on its own extraction, one set of rules for both
# corners.
proc extract {build name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $build/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/$name.spef
  }
}

extract $build eco_before
report_corners "routed, extracted"
report_check_types -max_slew -max_capacitance -violators > $build/eco_before.txt

proc footprint {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# edits
remove_fillers
global_route -start_incremental
set before [footprint $block]
repair_design -slew_margin 15 -cap_margin 15
repair_timing -setup -setup_margin 15 -repair_tns 100 -max_buffer_percent 5 -verbose
repair_timing -hold -hold_margin 8 -max_buffer_percent 5 -verbose
repair_design -slew_margin 15 -cap_margin 15
detailed_placement
filler_placement $::env(FILL_CELLS)
check_placement

# The detailed router routes every net that has a guide. With the old wires
# left in place beside the touched nets, its first pass reported 1.37 million
# markers, so every signal wire is dropped and the slice is routed again
# along the guides, which global routing renews for the nets whose cells are
# new, resized or moved.
set after [footprint $block]
set touched 0
dict for {name cell} $after {
  set filler [expr {[[[$block findInst $name] getMaster] getType] eq "CORE_SPACER"}]
  if {!$filler && !([dict exists $before $name] && [dict get $before $name] eq $cell)} {
    incr touched
  }
}
set dropped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr dropped
  }
}
puts "$touched cells new, resized or moved; wires of $dropped nets dropped"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
global_connect
check_supplies $block

detailed_route -output_drc $build/eco_drc.rpt -verbose 1
check_antennas -report_file $build/eco_antennas.rpt

set markers 0
if {[file exists $build/eco_drc.rpt]} {
  set report [open $build/eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
puts "router markers: $markers"
if {![design_is_routed]} {
  error "the design has unrouted nets"
}

# The stage is saved ahead of extraction, which rewrites the wires without
# the router's patch shapes (46,940 in the DEF before, 2,028 after).
save_stage $build eco

extract $build eco_after
report_corners "after the ECO, extracted"
report_check_types -max_slew -max_capacitance -violators > $build/eco_after.txt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $build/eco_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> $build/eco_timing.txt
report_design_area

if {$markers > 0} {
  error "detailed routing left $markers markers, listed in $build/eco_drc.rpt"
}
