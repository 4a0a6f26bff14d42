# Closure margins on the ECO stage's own extraction, one corner a session
# as sign-off reads them. The ECO stage runs this after its last round, in
# each mode at the slow and fast corners and for clock slew at the typical
# corner, and fails
# when a margin is not met, so that a rebuild that lands a few ps away from
# the last one still passes sign-off. The margins and their derivation are
# in the specification, section "Closure margins":
#   setup at the slow corner          at least +10 ps
#   hold at the slow and fast corners at least +5 ps
#   register clock slew, typical      at most 57 ps (3 ps under 60 ps)
#
# Settings from the environment:
#   MARGIN_CORNERS  the level's corners script (corner_libraries)
#   MARGIN_DB       the database the ECO stage saved
#   MARGIN_SPEF     the ECO stage's last extraction
#   MARGIN_SDC      the mode's constraints, as sign-off reads them
#   MARGIN_MODE     the mode's name, for the report
#   MARGIN_CORNER   slow (setup and hold), fast (hold) or typical (clock slew)
#   MARGIN_REPORT   the file that gets one line per check

source ../common/open.tcl
source $::env(MARGIN_CORNERS)
source ../common/hold.tcl

set setup_floor 10.0
set hold_floor 5.0
set slew_ceiling 57.0

foreach name {MARGIN_CORNERS MARGIN_DB MARGIN_SPEF MARGIN_SDC MARGIN_MODE MARGIN_CORNER MARGIN_REPORT} {
  if {![info exists ::env($name)]} {
    error "margins: $name is not set"
  }
}
foreach path [list $::env(MARGIN_DB) $::env(MARGIN_SPEF) $::env(MARGIN_SDC)] {
  if {![file isfile $path]} {
    error "margins: $path is missing"
  }
}

set corner $::env(MARGIN_CORNER)
if {$corner ni {slow typical fast}} {
  error "margins: no corner $corner"
}
read_one_corner [file dirname $::env(MARGIN_DB)] [file rootname [file tail $::env(MARGIN_DB)]] $corner
read_spef $::env(MARGIN_SPEF)

# The port budgets refer to the register nearest the mean clock arrival on
# the built tree. As in sign-off, the constraints are read after the
# extraction, since the register they pick depends on it.
set ::clock_tree_built 1
read_constraints $::env(MARGIN_SDC)
set_propagated_clock [all_clocks]

proc worst_slack {kind} {
  set slack [sta::worst_slack_cmd $kind]
  if {$slack eq "" || abs($slack) > 1e-6} {
    error "margins: no $kind slack"
  }
  return [sta::time_sta_ui $slack]
}

set mode $::env(MARGIN_MODE)
set lines {}
set failed 0
proc judge {name value bar sense} {
  upvar lines lines failed failed mode mode
  set ok [expr {$sense eq "min" ? $value >= $bar : $value <= $bar}]
  set word [expr {$ok ? "pass" : "FAIL"}]
  set relation [expr {$sense eq "min" ? "at least" : "at most"}]
  lappend lines [format "%s %s %s: %.1f ps, %s %.1f ps" $word $mode $name $value $relation $bar]
  if {!$ok} {
    incr failed
  }
}

if {$corner eq "slow"} {
  judge "setup at slow" [worst_slack max] $setup_floor min
}
if {$corner in {slow fast}} {
  judge "hold at $corner" [worst_slack min] $hold_floor min
  # where the level holds hardened blocks, hold into their input pins is
  # judged with the level's allowance on top (flow/common/hold.tcl)
  set allowance [block_pin_hold_allowance]
  if {$allowance > 0} {
    set block_pins [block_input_pins]
    if {[llength $block_pins] == 0} {
      error "margins: an allowance at block pins is set, but no block input pins are timed"
    }
    set worst 1e30
    set at none
    foreach pin $block_pins {
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
        set at [get_full_name $pin]
      }
    }
    if {$worst >= 1e29} {
      error "margins: no hold slack at the block input pins"
    }
    judge "hold at $corner into block inputs ($at)" $worst [expr {$hold_floor + $allowance}] min
  }
  # and on paths from input ports, with the level's allowance there
  set port_allowance [port_hold_allowance]
  if {$port_allowance > 0} {
    set worst [worst_port_hold]
    if {[llength $worst] == 0} {
      error "margins: an allowance on port paths is set, but no path from an input port is timed"
    }
    judge "hold at $corner from input ports (to [lindex $worst 1])" [lindex $worst 0] \
      [expr {$hold_floor + $port_allowance}] min
  }
} else {
  set worst {0.0 none}
  set pins [register_clock_pins]
  if {[llength $pins] == 0} {
    error "margins: no register clock pins found"
  }
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew [get_full_name $pin]]
    }
  }
  judge "register clock slew at typical ([lindex $worst 1])" [lindex $worst 0] $slew_ceiling max
}

set report [open $::env(MARGIN_REPORT) a]
foreach line $lines {
  puts $line
  puts $report $line
}
close $report
if {$failed > 0} {
  error "margins: $failed of [llength $lines] checks in mode $mode at $corner missed"
}
puts "margins $mode $corner: all [llength $lines] checks met"
