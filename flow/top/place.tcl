source ../common/open.tcl
source ../common/scan.tcl
source ../common/mirror.tcl
source supplies.tcl
set build $::env(TOP_BUILD)
read_stage $build 4_1_global
set block [ord::get_db_block]
read_liberty $::env(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
read_constraints $::env(TOP_SDC)
apply_dont_use

# Scan flops in place of the plain ones. The swap makes new instances,
# which join their module's placement region again.
set groups {}
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL"} {
    dict set groups [$inst getName] [$inst getGroup]
  }
}
set flops [swap_scan_flops $block]
set regrouped 0
foreach flop $flops {
  if {[dict exists $groups [$flop getName]]} {
    [dict get $groups [$flop getName]] addInst $flop
    incr regrouped
  }
}
puts "[llength $flops] top flops swapped for scan flops, $regrouped of them in regions"

proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {[$net getBTerms] eq ""} {
    set driver [[$net getFirstOutput] getInst]
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    set net [$input getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# The scan ports stand on the north edge. Each chain enters its slice
# straight from its scan input, as the RTL connects it, and the clk flops of
# the north strip close the chains 0 to 7; the other clk flops join the
# chain of the nearest slice.
set slice_centres {}
for {set k 0} {$k < 8} {incr k} {
  lappend slice_centres [flop_centre [$block findInst u_slice$k]]
}
set die_top [[$block getDieArea] yMax]
set north_strip [expr {$die_top - 14 * [$block getDbUnitsPerMicron]}]
for {set chain 0} {$chain < 9} {incr chain} {
  set members($chain) {}
}
set tails {}
foreach flop $flops {
  if {[clock_root $flop] eq "aclk"} {
    lappend members(8) $flop
    continue
  }
  lassign [flop_centre $flop] x y
  if {$y > $north_strip} {
    lappend tails [list $flop $x]
    continue
  }
  set nearest 0
  set best {}
  for {set k 0} {$k < 8} {incr k} {
    lassign [lindex $slice_centres $k] cx cy
    set distance [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set nearest $k
    }
  }
  lappend members($nearest) $flop
}
set tails [lmap item [lsort -integer -index 1 $tails] {lindex $item 0}]
set share [expr {([llength $tails] + 7) / 8}]
for {set k 0} {$k < 8} {incr k} {
  set tail($k) [lrange $tails [expr {$k * $share}] [expr {($k + 1) * $share - 1}]]
}
set tail(8) {}

# Chain k runs from its scan input through a buffer at the slice's first
# scan input, the slice's four chains, the top flops beside the slice and
# its tail flops to the port buffer of its scan output. A
# synchronizer flop never ends a chain, so those go first in their part.
set enable [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set enable [[$enable findITerm Y] getNet]
set strip [expr {3 * [$block getDbUnitsPerMicron]}]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set report [open $build/scan_chains.txt w]
puts $report "# chain position instance, top flops only; chains 0 to 7 pass through their slice first"
for {set chain 0} {$chain < 9} {incr chain} {
  set in_buffer [[lindex [[[$block findBTerm "scan_in\[$chain\]"] getNet] getITerms] 0] getInst]
  set in_net [[$in_buffer findITerm Y] getNet]
  set port [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set port_x [expr {([$port xMin] + [$port xMax]) / 2}]

  if {$chain < 8} {
    set slice_input [[$block findInst u_slice$chain] findITerm "scan_in\[0\]"]
    $slice_input disconnect
    set head_net [odb::dbNet_create $block scan_head$chain]
    $slice_input connect $head_net
    set head_buffer [odb::dbInst_create $block $buffer_master scan_head_buffer$chain]
    [$head_buffer findITerm Y] connect $head_net
    [$head_buffer findITerm A] connect $in_net
    set pin [$slice_input getBBox]
    set side [expr {$chain < 4 ? 1 : -1}]
    $head_buffer setLocation [expr {[$pin xMin] + $side * $strip}] [$pin yMin]
    $head_buffer setPlacementStatus PLACED
    set in_net [[[$block findInst u_slice$chain] findITerm "scan_out\[3\]"] getNet]
  }

  # body, beside the slice or the aclk block
  set ordered {}
  if {[llength $members($chain)] > 0} {
    set ordered [serpentine $members($chain) $strip]
  }
  set first {}
  set rest {}
  foreach flop $ordered {
    if {[string match {*reset_sync*} [$flop getName]]} {
      lappend first $flop
    } else {
      lappend rest $flop
    }
  }

  # tail, ending on the flop nearest the scan output
  set keyed [lmap flop $tail($chain) {list $flop [expr {-abs([lindex [flop_centre $flop] 0] - $port_x)}]}]
  set ordered [concat $first $rest [lmap item [lsort -integer -index 1 $keyed] {lindex $item 0}]]
  set out_driver [[[[$block findBTerm "scan_out\[$chain\]"] getNet] getFirstOutput] getInst]
  # back to the smallest buffer, whose inverting twin exists for an odd chain
  $out_driver swapMaster $buffer_master
  if {$chain == 8} {
    set tie [[[$out_driver findITerm A] getNet] getFirstOutput]
  }
  stitch_chain $block $in_net $out_driver $enable $ordered
  if {$chain == 8 && $tie ne "NULL"} {
    set tie_net [$tie getNet]
    odb::dbInst_destroy [$tie getInst]
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }

  set position 1
  foreach flop $ordered {
    puts $report "$chain $position [string map {\\ {}} [$flop getName]]"
    incr position
  }
  puts "chain $chain: [llength $ordered] top flops, ends in [[$out_driver getMaster] getName]"
}
close $report

# every port drives or is driven by one buffer, clocks aside until the tree
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || $name eq "clk" || $name eq "aclk"} {
    continue
  }
  set iterms [[$bterm getNet] getITerms]
  set cell ""
  if {[llength $iterms] == 1} {
    set cell [[[[lindex $iterms 0] getInst] getMaster] getName]
  }
  if {![regexp {^(BUF|INV)} $cell]} {
    error "port $name has no buffer of its own"
  }
}

# repair and legalize
estimate_parasitics -placement
repair_design
detailed_placement
mirror_cells $block
check_placement
global_connect
check_supplies $block

check_regions $block

# timing at the slow corner in the functional mode
estimate_parasitics -placement

# check_setup lists the reset inputs and their synchronizer's first stage,
# which set_max_delay bounds; those must have that bound, anything else fails
utl::teeStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -unconstrained_endpoints -loops -generated_clocks
set log [utl::teeStringEnd]
set section ""
foreach line [split $log "\n"] {
  set name [string trim $line]
  if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $name -> verb section]} {
    if {![regexp {input ports? missing set_input_delay|unconstrained endpoints?} $section]} {
      error "timing setup is not clean: $name"
    }
    continue
  }
  if {$name eq ""} {
    continue
  }
  if {[string match input* $section]} {
    set ends [find_timing_paths -from [get_ports $name] -unconstrained -path_delay max]
  } else {
    set ends [find_timing_paths -to [get_pins $name] -unconstrained -path_delay max]
  }
  if {$ends eq ""} {
    error "$name is not constrained"
  }
  foreach path_end $ends {
    if {[$path_end is_unconstrained] || ![$path_end is_path_delay]} {
      error "$name is not constrained"
    }
  }
  puts "$name is bound by set_max_delay"
}
report_checks -path_delay max -group_path_count 30 -fields {fanout cap slew} -digits 1 > $build/reports/place_paths.txt
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_worst_slack -max -digits 1
report_wns -digits 1
report_tns -digits 1
report_design_area
report_cell_usage -verbose -file $build/reports/place_cells.txt

save_stage $build 4_place
write_verilog $build/4_place.v
save_image -resolution 0.8 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Heat Maps/Placement Density} true} $build/smm_top.png
