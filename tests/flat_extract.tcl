# timing groups on output pins in the kit's Liberty
suppress_message STA 1212

foreach lib $::env(FLAT_LIBERTY) {
  read_liberty $lib
}
read_db $::env(FLAT_DATABASE)

# the netlist without taps, fill and decap, which have no timing model
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(FLAT_NETLIST)

# Routed wires are extracted. A database without them gets placement
# estimates, with clock wires on M5 as the top flow estimates them.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLAT_RCX_RULES)
  write_spef $::env(FLAT_SPEF)
  puts "parasitics: extracted from $routed routed nets"
} else {
  source $::env(FLAT_SET_RC)
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $::env(FLAT_SPEF)
  puts "parasitics: estimated from placement, the database has no routed net"
}
