source ../common/open.tcl
source corners.tcl
source supplies.tcl
source ../common/mirror.tcl
set build $::env(TOP_BUILD)
read_repair_corners $build 4_place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_flow_constraints
apply_dont_use

# The platform's *xp* pattern also bars its delay cells, which the hold
# pads need. Only the LVT ones are freed, whose delay at the slow corner is
# the lowest multiple of that at the fast one short of SLVT, and only for the
# hold repairs: left free, repair_design split the counters' reset fanout
# with an HB3, which cost 100 ps of setup once extracted.
set hold_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]

set_routing_layers -signal M2-M7 -clock M4-M7

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x * $dbu) - $width / 2}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

proc centre_um {box} {
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most limit items, split at the median of the longer side.
# Each item is a list of an object and its x and y.
proc bisect {items limit} {
  if {[llength $items] <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $limit] [bisect [lrange $sorted $half end] $limit]]
}

proc mean_xy {items} {
  set x 0.0
  set y 0.0
  foreach item $items {
    set x [expr {$x + [lindex $item 1]}]
    set y [expr {$y + [lindex $item 2]}]
  }
  list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

# The loads of a net and the buffers between, down through every buffer
# that does not drive a port.
proc buffered_loads {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && [llength [[$output getNet] getBTerms]] == 0} {
        lappend buffers $inst
        lappend pending [$output getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

# The buffers behind a net give way to a tree: one BUFx4f for each group of
# at most 20 nearby loads, then one BUFx6f for each group of at most 8, until
# the net drives 8 or fewer.
proc fanout_tree {net name} {
  set block [ord::get_db_block]
  lassign [buffered_loads $net] loads buffers
  foreach iterm $loads {
    $iterm disconnect
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  set items [lmap iterm $loads {list $iterm {*}[centre_um [[$iterm getInst] getBBox]]}]
  set cell BUFx4f_ASAP7_75t_L
  set limit 20
  set level 0
  while {[llength $items] > 8 || $level == 0} {
    set master [[ord::get_db] findMaster $cell]
    set next {}
    set index 0
    foreach group [bisect $items $limit] {
      set buffer [odb::dbInst_create $block $master ${name}_${level}_$index]
      set output [odb::dbNet_create $block ${name}_${level}_$index]
      [$buffer findITerm Y] connect $output
      foreach item $group {
        [lindex $item 0] connect $output
      }
      lassign [mean_xy $group] x y
      place_at $buffer $x $y
      lappend next [list [$buffer findITerm A] $x $y]
      incr index
    }
    set items $next
    set cell BUFx6f_ASAP7_75t_L
    set limit 8
    incr level
  }
  foreach item $items {
    [lindex $item 0] connect $net
  }
  puts "[$net getName]: [llength $buffers] buffers replaced by a tree of $level levels over [llength $loads] loads"
}

# Split by repair_design against the fanout limit, the control reset (592
# loads) and the raster port's ready (90) became chains of BUFx2 buffers with
# 32 loads each, 400 ps deep, and missed setup by up to 30.5 ps. Every net
# above 32 loads, counted through its buffers, gets a tree instead.
set roots {}
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {[$net getSigType] ne "SIGNAL" || $driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set input [$inst findITerm A]
  if {[string match BUF* [[$inst getMaster] getName]] && [llength [[$input getNet] getBTerms]] == 0} {
    continue
  }
  if {[string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads [lindex [buffered_loads $net] 0]
  set clock_pins [lsearch -all [lmap iterm $loads {[$iterm getMTerm] getName}] CLK]
  if {[llength $loads] > 32 && [llength $clock_pins] == 0} {
    lappend roots $net
  }
}
set index 0
foreach net $roots {
  fanout_tree $net fanout_tree_$index
  incr index
}

# The scan enable reaches every flop, and the placement left it unbuffered
# while case analysis held it. The flow times it from here on.
estimate_parasitics -placement
repair_design
detailed_placement

# The slices and the top's registers hang on one trunk of the project's own,
# so every clock pin is taken off the port net first.
set clock_net [[$block findBTerm clk] getNet]
set slices {}
set sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  if {[[[$iterm getInst] getMaster] getName] eq "smm_slice"} {
    lappend slices [$iterm getInst]
  } else {
    lappend sinks $iterm
  }
  $iterm disconnect
}
puts "[llength $slices] slices and [llength $sinks] top clock pins taken off the port net"

# Buffers in a straight line from one point to another, none more than
# reach um from the last, the final one at the far end. Returns its output net.
proc clock_run {name net x0 y0 x1 y1 {reach 90.0}} {
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set stages [expr {max(1, int(ceil($length / $reach)))}]
  for {set i 1} {$i <= $stages} {incr i} {
    set buffer [odb::dbInst_create $::block $master clkbuf_spine_${name}_$i]
    set output [odb::dbNet_create $::block clknet_spine_${name}_$i]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    place_at $buffer [expr {$x0 + ($x1 - $x0) * $i / $stages}] [expr {$y0 + ($y1 - $y0) * $i / $stages}]
    set net $output
  }
  return $net
}

# Spine trunk: a binary tree up the middle of the spine, from the clk port to
# the middle of the die, then to the middle of each column half and to each
# row of slices, so every slice pin sees the same buffers and wire.
# Once routed, the two halves of the first trunk came out 45 ps apart at the
# slow corner: the router took M5 for one half and M7 for the other, and
# each 88 um run's wire was up to 30 ps of a 50 ps stage. Below the middle
# the runs are buffered every 45 um, so that the wire is a small part of
# each stage, and every trunk net gets double spacing, which cuts the
# coupling that differed between the halves. Double width is not in the
# layers' width tables.
set west_edge [ord::dbu_to_microns [[[$block findInst u_slice0] getBBox] xMax]]
set east_edge [ord::dbu_to_microns [[[$block findInst u_slice4] getBBox] xMin]]
set spine_x [expr {($west_edge + $east_edge) / 2}]
for {set row 0} {$row < 4} {incr row} {
  set row_y($row) [lindex [centre_um [[[$block findInst u_slice$row] findITerm clk] getBBox]] 1]
  set east_y [lindex [centre_um [[[$block findInst u_slice[expr {$row + 4}]] findITerm clk] getBBox]] 1]
  if {abs($east_y - $row_y($row)) > 1.0} {
    error "slices $row and [expr {$row + 4}] have their clock pins at different heights"
  }
}
lassign [centre_um [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set root [clock_run root $clock_net $port_x 1.0 $port_x 1.0]
set middle_y [expr {($row_y(1) + $row_y(2)) / 2}]
set middle [clock_run middle $root $port_x 1.0 $spine_x $middle_y]
foreach {half first second} {low 0 1 high 2 3} {
  set half_y [expr {($row_y($first) + $row_y($second)) / 2}]
  set half_net [clock_run $half $middle $spine_x $middle_y $spine_x $half_y 45.0]
  foreach row [list $first $second] {
    set row_net($row) [clock_run row$row $half_net $spine_x $half_y $spine_x $row_y($row) 45.0]
    foreach k [list $row [expr {$row + 4}]] {
      [[$block findInst u_slice$k] findITerm clk] connect $row_net($row)
    }
  }
}
set slice_pins [lmap inst $slices {string cat [$inst getName] /clk}]

create_ndr -name spine_trunk -spacing {M4:M7 *2}
set trunk_nets 0
foreach net [$block getNets] {
  if {[string match clknet_spine_* [$net getName]]} {
    assign_ndr -ndr spine_trunk -net [$net getName]
    incr trunk_nets
  }
}
puts "$trunk_nets trunk nets on double spacing"

# One tree from the middle of the die served every top register: ten
# levels, 500 ps of insertion, and 154 ps of spread once extracted. The top's
# registers now take the trunk at the tap nearest them, each row's and the
# middle's, behind one buffer a tap so that the slice pins keep equal loads.
# Each band gets a tree of its own, and each clock gate a root of its own,
# since the tree builder does not balance a gated branch against the rest.
set taps [list row0 $row_net(0) $row_y(0) row1 $row_net(1) $row_y(1) middle $middle $middle_y \
  row2 $row_net(2) $row_y(2) row3 $row_net(3) $row_y(3)]
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
foreach {tap net y} $taps {
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_band_$tap]
  set output [odb::dbNet_create $block clknet_band_$tap]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at $buffer $spine_x $y
  set band_net($tap) $output
  set band_y($tap) $y
}

proc new_root {name net x y} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster BUFx12_ASAP7_75t_L] clkbuf_group_$name]
  set output [odb::dbNet_create $::block clknet_group_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  return $output
}

set groups {}
set gated_nets {}
foreach iterm $sinks {
  set inst [$iterm getInst]
  lassign [centre_um [$inst getBBox]] x y
  set nearest ""
  foreach {tap net tap_y} $taps {
    if {$nearest eq "" || abs($y - $tap_y) < abs($y - $band_y($nearest))} {
      set nearest $tap
    }
  }
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set name gate[llength $gated_nets]
    set gated [[$inst findITerm GCLK] getNet]
    lappend gated_nets [$gated getName]
    set pins {}
    foreach load [$gated getITerms] {
      if {[$load getIoType] eq "INPUT"} {
        lappend pins [[$load getInst] getName]/[[$load getMTerm] getName]
      }
    }
    set net [new_root $name $band_net($nearest) $x $y]
    $iterm connect $net
    dict set groups $name [list [[[$net getFirstOutput] getInst] findITerm A] $pins $x $y]
  } else {
    if {![dict exists $groups $nearest]} {
      set net [new_root $nearest $band_net($nearest) $spine_x $band_y($nearest)]
      dict set groups $nearest [list [[[$net getFirstOutput] getInst] findITerm A] {} $spine_x $band_y($nearest)]
      set group_net($nearest) $net
    }
    $iterm connect $group_net($nearest)
    set entry [dict get $groups $nearest]
    lset entry 1 [concat [lindex $entry 1] [list [$inst getName]/[[$iterm getMTerm] getName]]]
    dict set groups $nearest $entry
  }
}
dict for {name entry} $groups {
  puts "clock group $name: [llength [lindex $entry 1]] registers"
}
detailed_placement

# trees of the top's register bands, of the gated branches and of aclk, in
# buffers of the first Vt
set tree_nets [concat [lmap tap [array names group_net] {$group_net($tap) getName}] $gated_nets \
  [[[$block findBTerm aclk] getNet] getName]]
puts "trees on [join $tree_nets {, }]"
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -repair_clock_nets -clk_nets [join $tree_nets " "]
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# The tree builder hangs a few registers on branch nets beside the leaf
# buffers, at the far end of a long wire (130 ps of clock slew at TT on the
# first routed top). Each such group gets a leaf buffer at its centre.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set regrouped 0
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]] || [string match clknet_spine_* [$net getName]]} {
    continue
  }
  set buffers 0
  set hung {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend hung $iterm
    } elseif {[string match clkbuf_* [$inst getName]]} {
      incr buffers
    }
  }
  if {$buffers == 0 || [llength $hung] == 0} {
    continue
  }
  set x 0.0
  set y 0.0
  foreach iterm $hung {
    lassign [centre_um [[$iterm getInst] getBBox]] sink_x sink_y
    set x [expr {$x + $sink_x / [llength $hung]}]
    set y [expr {$y + $sink_y / [llength $hung]}]
  }
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_regroup_$regrouped]
  set output [odb::dbNet_create $block clknet_regroup_$regrouped]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $hung {
    $iterm disconnect
    $iterm connect $output
  }
  place_at $buffer $x $y
  puts "[llength $hung] registers on [$net getName] moved behind [$buffer getName]"
  incr regrouped
}
detailed_placement
estimate_parasitics -placement

# Buffers in series are added ahead of the loads, or taken off, until the
# mean clock arrival of the clock's registers crosses the target at the slow
# corner. Of the last two counts, the one nearer the target at both corners
# is kept. The mean moves with the arrival at the loads, so only that is
# measured on the way.
proc tune_delay {prefix loads pins target x y} {
  set probe [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]
  set start [arrival_at $probe]
  set mean [mean_arrival $pins]
  foreach corner {slow fast} {
    dict set offset $corner [expr {[dict get $mean $corner] - [dict get $start $corner]}]
  }
  set trials {}
  set direction ""
  while 1 {
    set arrival [arrival_at $probe]
    set slow [expr {[dict get $arrival slow] + [dict get $offset slow] - [dict get $target slow]}]
    set fast [expr {[dict get $arrival fast] + [dict get $offset fast] - [dict get $target fast]}]
    set count [llength $::chain($prefix)]
    lappend trials [list [expr {abs($slow) + abs($fast)}] $count]
    if {$slow < 0 && $direction ne "down" && $count < 60} {
      set direction up
      for {set step 0} {$step < max(1, int(-$slow / 40))} {incr step} {
        add_delay $prefix $loads $x $y
      }
      estimate_parasitics -placement
    } elseif {$slow >= 0 && $direction ne "up" && $count > 0} {
      set direction down
      remove_delay $prefix $loads
      estimate_parasitics -placement
    } else {
      break
    }
  }
  if {$slow > 20 && $count == 0} {
    puts [format "warning: %s registers are %.1f ps late at the slow corner with no delay" $prefix $slow]
  }
  set best [lindex [lsort -real -index 0 [lrange $trials end-1 end]] 0 1]
  if {$best > $count} {
    add_delay $prefix $loads $x $y
    estimate_parasitics -placement
  } elseif {$best < $count} {
    remove_delay $prefix $loads
    estimate_parasitics -placement
  }
  set mean [mean_arrival $pins]
  set slow [expr {[dict get $mean slow] - [dict get $target slow]}]
  set fast [expr {[dict get $mean fast] - [dict get $target fast]}]
  puts [format "%s: %d delay buffers, registers %+.1f ps slow, %+.1f ps fast from the target" \
    $prefix $best $slow $fast]
}

# delay buffers in series ahead of a clock group's root, kept in ::chain
proc add_delay {prefix loads x y} {
  set block [ord::get_db_block]
  set name ${prefix}_delay_[llength $::chain($prefix)]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[lindex $loads 0] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  lappend ::chain($prefix) $buffer
}

proc remove_delay {prefix loads} {
  set buffer [lindex $::chain($prefix) end]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set ::chain($prefix) [lrange $::chain($prefix) 0 end-1]
}

# Each group of the top's clk registers is delayed until it is clocked
# together with the slices' registers, which lie the slice's mean register
# latency (its views' latency file) behind the slice pins. The aclk tree is delayed at its root to match
# the clk registers that exchange data with the register block. All are
# tuned again once the delay buffers are legalized.
puts [format "slice register latency %.1f ps slow, %.1f ps fast" [slice_register_latency slow] \
  [slice_register_latency fast]]
set neighbours [register_block_neighbours]
puts "[llength $neighbours] clk registers exchange data with the aclk registers"
set aclk_roots {}
foreach iterm [[[$block findBTerm aclk] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend aclk_roots $iterm
  }
}
lassign [centre_um [[lindex [[$block findBTerm aclk] getBPins] 0] getBBox]] aclk_x aclk_y
set aclk_pins [lmap pin [all_registers -clock aclk -clock_pins] {get_full_name $pin}]
set chain(aclk) {}
dict for {name entry} $groups {
  set chain($name) {}
}
foreach round {1 2} {
  set at_slices [mean_arrival $slice_pins]
  set target [dict map {corner time} $at_slices {expr {$time + [slice_register_latency $corner]}}]
  dict for {name entry} $groups {
    lassign $entry root pins x y
    tune_delay $name [list $root] $pins $target $x $y
  }
  tune_delay aclk $aclk_roots $aclk_pins [mean_arrival $neighbours] $aclk_x 2.0
  if {$round == 1} {
    # The tree builder evens out its leaves with dummy loads, which pushed
    # some input port registers to 37 ps behind the mean. A port path has no
    # common clock path with its reference, so every picosecond there is hold
    # margin lost at both corners. The dummy loads on the branches to port
    # registers more than 10 ps late at the slow corner are taken off again.
    set mean [mean_clock_arrival clk slow]
    set leaf_nets {}
    foreach pin [input_port_registers] {
      set net [[sta::sta_to_db_pin [get_pins $pin]] getNet]
      dict set leaf_nets [$net getId] [list $net $pin]
    }
    set dummies {}
    foreach {id item} $leaf_nets {
      lassign $item net pin
      if {[dict get [arrival_at $pin] slow] - $mean <= 10} {
        continue
      }
      while {[llength [$net getBTerms]] == 0} {
        foreach iterm [$net getITerms] {
          if {[string match clkload* [[$iterm getInst] getName]]} {
            dict set dummies [[$iterm getInst] getName] [$iterm getInst]
          }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL"} {
          set input [[$driver getInst] findITerm CLK]
        }
        if {$input eq "NULL"} {
          break
        }
        set net [$input getNet]
      }
    }
    dict for {name inst} $dummies {
      odb::dbInst_destroy $inst
    }
    estimate_parasitics -placement
    puts "[dict size $dummies] dummy loads removed above late port registers"
  }
  detailed_placement
  estimate_parasitics -placement
}
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners "after the tree"
report_port_skew
report_clock_arrivals

# Setup first, then hold pads of the project's own with a margin for
# routing, then the stock repair for what they left, and setup again with
# the pads untouched: sized up for a setup path beside them, the pads on
# the scan inputs gave back all of their hold margin. The port paths have no common clock path with
# their reference register, so they carry the full derate of the tree on
# both checks.
repair_timing -setup -repair_tns 100 -max_buffer_percent 40
unset_dont_use $hold_cells
pad_hold 15 40
repair_timing -hold -hold_margin 5 -max_buffer_percent 10
set_dont_use $hold_cells
hold_pads_fixed 1
repair_timing -setup -repair_tns 100 -max_buffer_percent 40 -skip_buffer_removal
hold_pads_fixed 0
detailed_placement
mirror_cells $block
check_placement
global_connect
check_supplies $block
check_regions $block

estimate_parasitics -placement
report_corners "after repair"
report_port_skew
report_clock_arrivals
file mkdir $build/reports
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $build/reports/cts_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> $build/reports/cts_paths.txt
report_design_area
report_cell_usage

save_stage $build 5_cts
