# Each placed cell is flipped about its vertical axis where that shortens
# the half-perimeter wire length of its nets, in a fixed order.
#
# This takes the place of optimize_mirroring, which follows the same rule:
# nets by falling wire length, the cells with a pin on the edge of a net's
# box as candidates in that order, a flip kept unless the sum over the
# cell's nets grows. optimize_mirroring keeps its nets in a table keyed by
# their address in memory, so nets of equal length come in an order that
# can differ between two sessions: two top clock tree stages from equal
# databases, equal up to that step in every cell's place, orientation and
# connections, flipped 15,904 and 15,902 cells (runs/closure_runs.rst,
# "Top repeatability"). Here ties go by the net's database id, which the
# stage's earlier steps set alike.
#
# Nets of power or ground, special nets and nets of more than 100 cell pins
# are left out, as optimize_mirroring does.

proc mirror_hpwl {box} {
  expr {[$box dx] + [$box dy]}
}

proc mirror_cells {block} {
  set max_pins 100
  set flip {R0 MY MY R0 MX R180 R180 MX}
  # wire length of each counted net, by id
  set order {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] > $max_pins} {
      continue
    }
    set id [$net getId]
    set length($id) [mirror_hpwl [$net getTermBBox]]
    lappend order [list $id $length($id)]
  }
  # lsort is a merge sort, so equal lengths keep the order of their ids
  set order [lsort -integer -decreasing -index 1 [lsort -integer -index 0 $order]]

  set candidates {}
  foreach item $order {
    set net [odb::dbNet_getNet $block [lindex $item 0]]
    set box [$net getTermBBox]
    set xs [list [$box xMin] [$box xMax]]
    set ys [list [$box yMin] [$box yMax]]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[info exists seen([$inst getId])] || ![[$inst getMaster] isCore] || [$inst isFixed]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {$found && ([lsearch -exact $xs $x] >= 0 || [lsearch -exact $ys $y] >= 0)} {
        set seen([$inst getId]) 1
        lappend candidates $inst
      }
    }
  }

  set before_total 0
  foreach id [array names length] {
    incr before_total $length($id)
  }
  set count 0
  foreach inst $candidates {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [info exists length([$net getId])]} {
        lappend nets $net
      }
    }
    set before 0
    foreach net $nets {
      incr before $length([$net getId])
    }
    set orient [$inst getOrient]
    if {![dict exists $flip $orient]} {
      error "[$inst getName]: no flip for orientation $orient"
    }
    $inst setLocationOrient [dict get $flip $orient]
    set after 0
    foreach net $nets {
      set new([$net getId]) [mirror_hpwl [$net getTermBBox]]
      incr after $new([$net getId])
    }
    if {$after > $before} {
      $inst setLocationOrient $orient
    } else {
      foreach net $nets {
        set length([$net getId]) $new([$net getId])
      }
      incr count
    }
    array unset new
  }
  set after_total 0
  foreach id [array names length] {
    incr after_total $length($id)
  }
  puts [format "mirror_cells: %d of %d candidates flipped, wire length of the counted nets %.1f um to %.1f um" \
    $count [llength $candidates] [ord::dbu_to_microns $before_total] [ord::dbu_to_microns $after_total]]
  return $count
}
