source ../common/open.tcl
source ../common/mirror.tcl
source ../common/corners.tcl
set build $::env(SLICE_BUILD)
read_repair_corners $build place
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_constraints $::env(SLICE_SDC)
apply_dont_use

# The platform's *xp* pattern also bars its delay cells, which serve hold
# repair at about half the cells that plain buffers take.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_R]

set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# a buffer at every port that switches
buffer_ports -inputs -outputs

# Both modes hold scan_en by case analysis, so placement left its 5,379 loads
# on the port net. It gets its buffer tree here with the case analysis lifted.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# The platform estimates clock wires at 51 ohm/um, which suits no layer the
# tree uses. The trunks are expected on M5.
set_wire_rc -clock -layer M5

# The tree builder would give the SRAMs a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off the net for the
# build and hung on the register tree afterwards.
set clock_net [$block findNet clk]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

# one tree for clk, through the eleven clock gates, in buffers of the first Vt
set buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $buffers \
  -sink_clustering_enable -macro_clustering_size 11 -macro_clustering_max_diameter 150 \
  -repair_clock_nets

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The tree builder moves leaf buffers out of the macros' keep-outs, and some
# land up to 60 um from their flops (the X3 banks lie in short runs beside
# the macro columns). Each leaf buffer goes back to the centre of its loads,
# which puts the long wire on the branch above, where a larger buffer drives it.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set output [expr {[[$load getMaster] isSequential] ? "" : [$load findITerm Y]}]
    if {$output ne "" && $output ne "NULL" && [$output getNet] ne "NULL"} {
      set leaf 0
      break
    }
    lassign [centre [$load getBBox]] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$leaf || [llength $xs] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [centre [$driver getBBox]] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) > 10 * $dbu} {
    $driver setLocation [expr {round($x)}] [expr {round($y)}]
    incr moved
  }
}
puts "$moved leaf buffers moved to their loads"

# A few clock nets serve flops strewn along a macro column: in slice build 8
# the leaf under g_x3_quad[3] reached a flop 68 um from its buffer, and that
# flop's clock slew was the worst of the slice (57.8 ps at the typical
# corner, against 60). A leaf of flops only with a load more than 45 um from
# its buffer is split in two by position, the far group on a buffer of the
# same size fed from the same net, placed at that group's centre. A net that
# also drives buffers or clock gates keeps them, and its flops more than
# 45 um from its buffer move to such a buffer: on the first closure build a
# flop 52 um from a branch buffer of u_x0_gate read 58.7 ps at TT.
proc load_groups {loads} {
  # two groups by nearest seed, seeded with the two loads farthest apart
  set best {-1 0 0}
  foreach a $loads {
    foreach b $loads {
      set d [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
      if {$d > [lindex $best 0]} {
        set best [list $d $a $b]
      }
    }
  }
  set seeds [lrange $best 1 2]
  foreach pass {1 2 3} {
    set groups {{} {}}
    foreach load $loads {
      set distances [lmap seed $seeds {
        expr {abs([lindex $load 1] - [lindex $seed 1]) + abs([lindex $load 2] - [lindex $seed 2])}
      }]
      set index [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset groups $index [concat [lindex $groups $index] [list $load]]
    }
    set seeds [lmap group $groups {
      list centre [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}] \
        [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
    }]
  }
  return [list $groups $seeds]
}

# the leaf nets below a clock net through buffers, not through clock gates:
# nets that drive no buffer
proc leaves_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set below [[$inst findITerm Y] getNet]
      if {$below eq "NULL"} {
        continue
      }
      set deeper [leaves_below $below]
      if {[llength $deeper] == 0} {
        lappend found $below
      } else {
        lappend found {*}$deeper
      }
    }
  }
  return $found
}

# the buffer that drives a net, or none
proc buffer_driver {net} {
  if {[$net getFirstOutput] eq "NULL"} {
    return ""
  }
  set driver [[$net getFirstOutput] getInst]
  if {![string match BUF* [[$driver getMaster] getName]]} {
    return ""
  }
  return $driver
}

# of two groups of loads by position, the one farther from the driver and
# its centre
proc farther_group {loads driver_x driver_y} {
  lassign [load_groups $loads] groups seeds
  set distances [lmap seed $seeds {
    expr {abs([lindex $seed 1] - $driver_x) + abs([lindex $seed 2] - $driver_y)}
  }]
  set index [expr {[lindex $distances 0] > [lindex $distances 1] ? 0 : 1}]
  lassign [lindex $seeds $index] - x y
  return [list [lindex $groups $index] $x $y]
}

# loads moved to a copy of their driver, fed from the driver's input net and
# placed at (x, y); the new buffer and net are clkbuf_NAME and clknet_NAME
proc split_off {block driver group x y name} {
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_$name]
  set output [odb::dbNet_create $block clknet_$name]
  $output setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $output
  foreach load $group {
    set iterm [lindex $load 0]
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# database objects in the order of their names
proc by_name {objects} {
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $objects
}

# a load pin, its position and its distance from (x0, y0), in database units
proc located {iterm x0 y0} {
  lassign [centre [[$iterm getInst] getBBox]] x y
  list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]
}

# a net's input pins
proc input_terms {net} {
  lmap term [$net getITerms] {expr {[$term isInputSignal] ? $term : [continue]}}
}

set split 0
foreach net [by_name [$block getNets]] {
  set driver [buffer_driver $net]
  if {[$net getSigType] ne "CLOCK" || $driver eq ""} {
    continue
  }
  lassign [centre [$driver getBBox]] driver_x driver_y
  set loads {}
  set others 0
  set far 0
  foreach iterm [input_terms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] && ![string match clkload* [$inst getName]] || [string match ICG* $master]} {
      incr others
      continue
    }
    lappend loads [located $iterm $driver_x $driver_y]
    set far [expr {max($far, [lindex $loads end 3])}]
  }
  if {$far <= 45 * $dbu || ($others == 0 && [llength $loads] < 2)} {
    continue
  }
  if {$others == 0} {
    # the group farther from the buffer moves
    lassign [farther_group $loads $driver_x $driver_y] group x y
  } else {
    # A flop on a branch net is one buffer early against the flops on the
    # leaves below it, and a buffer of its own fed from the branch's net
    # left it so: on closure-6 u_merge.lane_depth[503] came 32 ps before the
    # mean at SS, the slice's earliest register. Such a far flop moves to
    # the nearest leaf below the branch instead, at the leaves' depth.
    set leaves_below [leaves_below $net]
    set moved_to_leaves 0
    foreach load $loads {
      if {[lindex $load 3] <= 45 * $dbu || [llength $leaves_below] == 0} {
        continue
      }
      lassign $load iterm x y
      set best {}
      foreach leaf $leaves_below {
        lassign [centre [[[$leaf getFirstOutput] getInst] getBBox]] leaf_x leaf_y
        set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $leaf $distance]
        }
      }
      $iterm disconnect
      $iterm connect [lindex $best 0]
      puts [format "%s: %s to leaf %s, %.1f um from its buffer" [$net getName] \
        [[$iterm getInst] getName] [[lindex $best 0] getName] [expr {[lindex $best 1] / double($dbu)}]]
      incr moved_to_leaves
    }
    if {$moved_to_leaves > 0} {
      continue
    }
    set group {}
    foreach load $loads {
      if {[lindex $load 3] > 45 * $dbu} {
        lappend group $load
      }
    }
    set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / [llength $group]}]
  }
  set buffer [split_off $block $driver $group $x $y split_$split]
  puts [format "%s split: %d of %d loads to %s, farthest load %.1f um from the buffer" [$net getName] \
    [llength $group] [expr {[llength $loads] + $others}] [$buffer getName] [expr {$far / double($dbu)}]]
  incr split
}
puts "$split clock nets split"

# The tree builder's delay buffers can feed clock gates far apart: on
# closure-6 delaybuf_1_clk, a BUFx12, fed five gates and one more delay
# buffer over 108 um of height (37.8 fF, 53 ps of slew at SS at this
# stage), and the four X3 gates' registers were the slice's latest, 62 ps
# after the mean once routed. A net of two or more clock gates and buffers
# only, with a load more than 45 um from its buffer, is split in two by
# position as a leaf is: the group farther from the buffer moves to a
# buffer of the same size, fed from the same net, at its centre.
set gate_splits 0
foreach net [by_name [$block getNets]] {
  # the tree builder's delay buffer nets are not all marked as clock nets
  set driver [buffer_driver $net]
  if {$driver eq ""} {
    continue
  }
  lassign [centre [$driver getBBox]] driver_x driver_y
  set gates {}
  set far 0
  set only_gates 1
  foreach iterm [input_terms $net] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master] && ![string match BUF* $master]} {
      set only_gates 0
      break
    }
    lappend gates [located $iterm $driver_x $driver_y]
    set far [expr {max($far, [lindex $gates end 3])}]
  }
  set masters [lmap gate $gates {[[[lindex $gate 0] getInst] getMaster] getName}]
  set gate_count [llength [lsearch -all $masters ICG*]]
  if {!$only_gates || $gate_count < 2 || $far <= 45 * $dbu} {
    continue
  }
  lassign [farther_group $gates $driver_x $driver_y] group x y
  set buffer [split_off $block $driver $group $x $y gates_$gate_splits]
  puts [format "%s split: %d of %d clock gates to %s, farthest gate %.1f um from the buffer" [$net getName] \
    [llength $group] [llength $gates] [$buffer getName] [expr {$far / double($dbu)}]]
  incr gate_splits
}
puts "$gate_splits nets of clock gates split"
detailed_placement

# the clock nets that reach registers with no clock gate on the way
proc ungated_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL"} {
        set leaves [concat $leaves [ungated_leaves $output]]
      }
    } elseif {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    lappend leaves $net
  }
  return $leaves
}
set leaves [ungated_leaves $clock_net]
puts "[llength $leaves] ungated leaf nets"

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# clock arrival at a pin by corner, in ps, midway between early and late;
# empty for a pin that no clock reaches (the ties on unused write masks)
proc arrival_at {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set arrivals [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $arrivals clk]} {
    return {}
  }
  return [dict map {corner seconds} [dict get $arrivals clk] {
    sta::time_sta_ui $seconds
  }]
}

proc feeding {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return $net
  }
  return [[[$driver getInst] findITerm A] getNet]
}

# The tree builder delays the ungated registers' trunk to match the gated
# branches and overshoots by about one delay buffer. Delay buffers come off
# that trunk while its registers stay later than the mean by more than half
# the delay of one (10 ps at the slow corner).
set trunk {}
set net [lindex $leaves 0]
while {[$net getFirstOutput] ne "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match delaybuf* [$driver getName]]} {
    lappend trunk $driver
  }
  set net [feeding $net]
}
set ungated {}
foreach leaf $leaves {
  foreach iterm [$leaf getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend ungated [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
}
while 1 {
  set sum 0.0
  foreach pin $ungated {
    set sum [expr {$sum + [dict get [arrival_at $pin] slow]}]
  }
  set late [expr {$sum / [llength $ungated] - [mean_clock_arrival clk slow]}]
  puts [format "ungated registers %+.1f ps from the mean, %d delay buffers on their trunk" $late [llength $trunk]]
  if {$late < 10 || [llength $trunk] == 0} {
    break
  }
  set buffer [lindex $trunk 0]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  set trunk [lrange $trunk 1 end]
  estimate_parasitics -placement
}

# register clock pins below a clock net, through buffers and clock gates
proc registers_below {net} {
  set pins {}
  if {$net eq "NULL"} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set pins [concat $pins [registers_below [[$inst findITerm Y] getNet]]]
    } elseif {[string match ICG* $master]} {
      set pins [concat $pins [registers_below [[$inst findITerm GCLK] getNet]]]
    } elseif {[[$inst getMaster] isSequential]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
  return $pins
}

# The tree builder also delays some gated branches too far. In one build
# u_alloc's beat registers, behind two delay buffers, came 40 ps after the
# mean here and 49.8 ps at sign-off, against 47.2 ps. A delay buffer comes
# off while the port registers below it are on average more than 20 ps
# late and all of them stay within 30 ps of the mean without it.
set inputs [lsearch -all -inline -not -exact [lmap port [all_inputs -no_clocks] {get_full_name $port}] scan_en]
set port_pins {}
foreach end [get_fanout -from [get_ports $inputs] -flat -endpoints_only -trace_arcs enabled] {
  dict set port_pins [get_full_name [get_cells -of_objects $end]]/CLK 1
}
foreach start [get_fanin -to [all_outputs] -flat -startpoints_only -trace_arcs enabled] {
  dict set port_pins [get_full_name $start] 1
}
while 1 {
  set mean [mean_clock_arrival clk slow]
  set best {}
  foreach buffer [$block getInsts] {
    if {![string match delaybuf* [$buffer getName]]} {
      continue
    }
    set offsets {}
    foreach pin [registers_below [[$buffer findITerm Y] getNet]] {
      if {[dict exists $port_pins [string map {\\ {}} $pin]]} {
        lappend offsets [expr {[dict get [arrival_at $pin] slow] - $mean}]
      }
    }
    if {[llength $offsets] == 0} {
      continue
    }
    set delay [expr {[dict get [arrival_at [$buffer getName]/Y] slow] - [dict get [arrival_at [$buffer getName]/A] slow]}]
    set late [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    set earliest [expr {[tcl::mathfunc::min {*}$offsets] - $delay}]
    set latest [expr {[tcl::mathfunc::max {*}$offsets] - $delay}]
    if {$late > 20 && $earliest > -30 && $latest < 30 && ($best eq "" || $late > [lindex $best 1])} {
      set best [list $buffer $late $delay [llength $offsets]]
    }
  }
  if {$best eq ""} {
    break
  }
  lassign $best buffer late delay count
  puts [format "%s off: %d port registers %+.1f ps from the mean, %.1f ps earlier without it" \
    [$buffer getName] $count $late $delay]
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  estimate_parasitics -placement
}

# Each SRAM gets a buffer of its own beside its clock pins, fed from the
# ungated tree above the leaf buffer nearest to it.
set hangers {}
foreach sram $srams {
  lassign [centre [[$sram findITerm rclk] getBBox]] pin_x pin_y
  set best ""
  foreach leaf $leaves {
    lassign [centre [[[$leaf getFirstOutput] getInst] getBBox]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  set parent [feeding [lindex $best 1]]
  set name [string map {.u_macro {} . _} [$sram getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx8_ASAP7_75t_L] clkbuf_sram_$name]
  set net [odb::dbNet_create $block clknet_sram_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$sram findITerm $pin] connect $net
  }
  # just outside the keep-out, on the side that the pins face
  set side [expr {[$sram getOrient] in {MY R180} ? 1 : -1}]
  $buffer setLocation [expr {$pin_x + $side * round(2.5 * $dbu)}] $pin_y
  $buffer setPlacementStatus PLACED
  dict set hangers $sram [list $buffer $parent [feeding $parent]]
}

# Each SRAM is balanced with the registers that launch into it, so that its
# hold checks see no more skew than a flop's would. The tap level and the
# buffer size are chosen by the arrival that they give at both corners,
# since the SRAMs lie from a few um to about 50 um from an ungated leaf.
set targets {}
foreach sram [dict keys $hangers] {
  set launch {}
  foreach start [get_fanin -to [get_pins [$sram getName]/*_in*] -flat -startpoints_only] {
    set name [get_full_name $start]
    set arrival [arrival_at $name]
    if {[string first / $name] > 0 && $arrival ne ""} {
      lappend launch $arrival
    }
  }
  foreach corner {slow fast} {
    set sum 0.0
    foreach arrival $launch {
      set sum [expr {$sum + [dict get $arrival $corner]}]
    }
    dict set targets $sram $corner [expr {$sum / [llength $launch]}]
  }
}

set trials {}
foreach level {1 2} {
  foreach size {BUFx4 BUFx8 BUFx12 BUFx16f} {
    dict for {sram hanger} $hangers {
      lassign $hanger buffer
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect [lindex $hanger $level]
      $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    }
    estimate_parasitics -placement
    dict for {sram hanger} $hangers {
      set arrival [arrival_at [$sram getName]/rclk]
      set slow [expr {[dict get $arrival slow] - [dict get $targets $sram slow]}]
      set fast [expr {[dict get $arrival fast] - [dict get $targets $sram fast]}]
      dict lappend trials $sram [list [expr {abs($slow) + abs($fast)}] $level $size $slow $fast]
    }
  }
}
dict for {sram hanger} $hangers {
  lassign $hanger buffer
  lassign [lindex [lsort -real -index 0 [dict get $trials $sram]] 0] error level size slow fast
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect [lindex $hanger $level]
  $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
  puts [format "%s: %s from %s, %+.1f ps slow, %+.1f ps fast from its launching registers" \
    [$sram getName] $size [[lindex $hanger $level] getName] $slow $fast]
}

detailed_placement
global_connect

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners "after the tree"
report_port_skew

repair_timing -setup -hold -hold_margin 10 -repair_tns 100 -max_buffer_percent 40 -verbose
detailed_placement
mirror_cells $block
check_placement
global_connect
check_supplies $block

estimate_parasitics -placement
check_constrained
report_corners "after repair"
report_port_skew
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} > $build/cts_timing.txt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {fanout capacitance slew} >> $build/cts_timing.txt
report_design_area
report_cell_usage

save_stage $build cts
