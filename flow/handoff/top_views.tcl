source ../common/open.tcl
source ../top/corners.tcl
set corner $::env(VIEW_CORNER)
set views $::env(HANDOFF_TOP)
set spef $::env(TOP_BUILD)/final.spef
read_one_corner $::env(TOP_BUILD) final $corner
read_spef $spef

# The model is written from a copy of the constraints without
# set_driving_cell, which it would otherwise count into every arc from a
# clock port. The SPEF is read again after the SDC, whose set_load leaves
# the loads timed wrongly.
set ::clock_tree_built 1
read_constraints $::env(MODEL_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
report_corners "$corner, extracted"

# boundary timing model
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name smm_top_$corner -cell_name smm_top $views/smm_top_$corner.lib

# A clock pin's min and max clock tree path in the model is the clock
# network's part of the latency to the sink whose whole latency is the
# least or the most. Where that sink is a slice's clock pin, the slice's
# own insertion delay is left out: on closure-10's top, clk's largest clock
# tree path read 446.8 ps at SS (a slice pin) and 581.5 ps at TT (a top
# register). Each clock's paths are written here as the whole latency to
# its sinks, slices' insertion included, as report_clock_latency gives it
# without the derates, which the model leaves out too. For a clock with no
# slice sink the two must agree, which is checked.
proc clock_latencies {} {
  unset_timing_derate
  utl::teeStringBegin
  report_clock_latency -include_internal_latency -digits 5
  set report [utl::teeStringEnd]
  set latencies {}
  set clock ""
  set edge ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} {
      set edge ""
    } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> edge to]} {
      if {$to ne $edge} {
        error "clock $clock: latency from $edge to $to"
      }
    } elseif {[regexp {^\s*([0-9.]+)\s+([0-9.]+)\s+latency$} $line -> min max]} {
      if {$clock eq "" || $edge eq ""} {
        error "a latency line outside a clock and edge: $line"
      }
      dict set latencies $clock $edge [list $min $max]
    }
  }
  foreach clock [dict keys $latencies] {
    if {[dict size [dict get $latencies $clock]] != 2} {
      error "clock $clock: not both edges' latency in the report"
    }
  }
  if {[dict size $latencies] == 0} {
    error "report_clock_latency gave no latency"
  }
  return $latencies
}

proc set_clock_tree_paths {path latencies} {
  set file [open $path]
  set text [read $file]
  close $file
  dict for {clock edges} $latencies {
    set start [string first "pin(\"$clock\") \x7b" $text]
    if {$start < 0} {
      error "$path has no pin $clock"
    }
    set end [string first "    pin(" $text [expr {$start + 1}]]
    if {$end < 0} {
      set end [string length $text]
    }
    set body [string range $text $start [expr {$end - 1}]]
    foreach {kind index} {min 0 max 1} {
      set pattern "(timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\) \\x7b\\s*values\\(\")(\[0-9.\]+)(\"\\);\\s*\\x7d\\s*cell_fall\\(scalar\\) \\x7b\\s*values\\(\")(\[0-9.\]+)(\")"
      if {![regexp $pattern $body -> a model_rise b model_fall c]} {
        error "$path: pin $clock has no $kind clock tree path"
      }
      set rise [lindex [dict get $edges rise] $index]
      set fall [lindex [dict get $edges fall] $index]
      puts [format "%s %s clock tree path: rise %.1f ps in the model, %.1f ps whole; fall %.1f, %.1f" \
        $clock $kind $model_rise $rise $model_fall $fall]
      if {$clock ne "clk" && (abs($rise - $model_rise) > 0.5 || abs($fall - $model_fall) > 0.5)} {
        error "$clock has no slice sink, yet its $kind clock tree path differs from the whole latency"
      }
      regsub $pattern $body "\\1$rise\\3$fall\\5" body
    }
    set text "[string range $text 0 [expr {$start - 1}]]$body[string range $text $end end]"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

set_clock_tree_paths $views/smm_top_$corner.lib [clock_latencies]

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smm_top.lef
}
