source ../common/open.tcl
source grid.tcl
set build $::env(SLICE_BUILD)
read_stage $build macros
set block [ord::get_db_block]

# taps every 25 um keep every cell within 12.5 um of one in its row, and
# each piece of row left beside a macro keep-out ends in taps
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid: M1 rails, doubled on M2 as the kit's own grid does so
# that vias can reach the M5 straps; the M6 straps are the slice's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 {*}$strap_m5
add_pdn_stripe -grid core -layer M6 {*}$strap_m6
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM grid: M5 straps across each macro, down to its M4 bars and up to M6
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -orient {R0 MX MY R180} \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE
add_pdn_stripe -grid sram -layer M5 {*}$strap_sram
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# The cell rows between two SRAM columns end at the keep-outs, and the core
# strap that falls in a keep-out is cut there, so a row end can lie up to a
# whole pitch from its nearest strap on thin M1 and M2 rails. Clock buffers
# gather at those ends, beside the SRAM clock pins: slice-signoff-7 missed
# static IR drop there (1.06% VDD, 1.43% VSS at 4.4 um from the straps).
# Each row end farther than half a pitch from a strap of either supply gets
# a strap pair of its own over the end of the row.
proc strap_centres {block net} {
  set dbu [$block getDbUnitsPerMicron]
  set centres {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M5" &&
          [$wire getDY] > [$wire getDX]} {
        lappend centres [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  return $centres
}

proc nearest_strap {centres x row_y0 row_y1} {
  set best ""
  foreach centre $centres {
    lassign $centre cx y0 y1
    if {$y0 < $row_y1 && $y1 > $row_y0 && ($best eq "" || abs($cx - $x) < $best)} {
      set best [expr {abs($cx - $x)}]
    }
  }
  return $best
}

set dbu [$block getDbUnitsPerMicron]
set reach [expr {round([dict get $strap_m5 -pitch] / 2.0 * $dbu)}]
set core [$block getCoreArea]
set centres [dict create VDD [strap_centres $block VDD] VSS [strap_centres $block VSS]]
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach x [list [$box xMin] [$box xMax]] side {1 -1} {
    foreach net {VDD VSS} {
      set distance [nearest_strap [dict get $centres $net] $x [$box yMin] [$box yMax]]
      if {$distance eq "" || $distance > $reach} {
        dict set ends [list $x $side] 1
      }
    }
  }
}
if {[dict size $ends] > 0} {
  pdngen -ripup
  set pair [expr {[dict get $strap_m5 -width] * 2 + [dict get $strap_m5 -spacing]}]
  foreach end [dict keys $ends] {
    lassign $end x side
    # the pair's outer edge 0.5 um inside the row end
    set first [expr {$side > 0 ? $x / double($dbu) + 0.5 : $x / double($dbu) - 0.5 - $pair}]
    set offset [expr {$first - [$core xMin] / double($dbu)}]
    puts [format "row end at x %.3f um: extra strap pair from %.3f um" [expr {$x / double($dbu)}] $first]
    add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 -width] \
      -spacing [dict get $strap_m5 -spacing] -pitch [expr {([$core dx]) / double($dbu)}] \
      -offset [format %.3f $offset] -number_of_straps 1
  }
  pdngen
}

check_supplies $block

save_stage $build pdn
