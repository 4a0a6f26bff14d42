source ../common/open.tcl
set build $::env(SLICE_BUILD)
read_stage $build eco
set block [ord::get_db_block]

global_connect
check_placement
check_supplies $block

save_stage $build final
write_def $build/final.def

# the netlist without taps, fill and decap, which have no function
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

report_design_area
report_cell_usage
