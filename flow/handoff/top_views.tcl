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
set late_view $views/smm_top_$corner.lib
set early_view $views/smm_top_${corner}_early.lib
write_timing_model -library_name smm_top_$corner -cell_name smm_top $late_view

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

# OpenSTA writes the model with the derates set aside, with no driver at
# the ports, and with each output arc from the latest arrival alone, which
# also counts the SDC's set_load twice (about 26 ps at SS). The late view
# (read_liberty -max) and the early view (read_liberty -min) are both
# rewritten from the model with the port figures found below: first as the
# model was written, then with the constraints' drivers, then with their
# derates too.
proc port_figures {ports} {
  global figure_pins
  set figures {}
  foreach name $ports {
    set pin [sta::find_pin [dict get $figure_pins $name]]
    foreach field {slack_max arrival_max slack_min arrival_min} {
      foreach rf {rise fall} {
        set value [get_property $pin ${field}_$rf]
        if {![string is double -strict $value] || abs($value) > 1e20} {
          set value ""
        }
        dict set figures $name ${field}_$rf $value
      }
    }
  }
  return $figures
}

# one kind of command from the block's constraints, run again
proc repeat_constraints {command} {
  set file [open ../../constraints/smm_top_common.tcl]
  set lines [split [read $file] "\n"]
  close $file
  set found 0
  foreach line $lines {
    if {[string match "$command *" $line]} {
      uplevel #0 $line
      incr found
    }
  }
  if {$found == 0} {
    error "no $command in the constraints"
  }
}

# An input port's arrival property leaves out its driver's delay, which
# the paths and the consumer count, so every input is read at its one load.
# A clock port may have several, which see the same driver. A data input
# with no load or several gets no figures, and an arc on it stops the step.
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
set figure_pins {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set pin $name
  if {[get_property $port direction] eq "input"} {
    set loads [get_pins -quiet -of_objects [get_nets -quiet $name] -filter "direction == input"]
    if {[llength $loads] == 0 || ([llength $loads] > 1 && $name ni $clock_ports)} {
      continue
    }
    set pin [get_full_name [lindex $loads 0]]
  }
  dict set figure_pins $name $pin
}
set ports [dict keys $figure_pins]

# as the model was written
unset_timing_derate
set latencies [clock_latencies]
set undriven [port_figures $ports]

# The SDC's drivers give every data and clock port a slew, worth 6 to 18 ps
# of clock latency at SS, which the figures must hold. The driver's own
# delay is taken out, so that the consumer's driver is not counted twice.
repeat_constraints set_driving_cell
set nominal [port_figures $ports]

# derated
repeat_constraints set_timing_derate
set derated [port_figures $ports]

proc figure {figures port field} {
  set value ""
  if {[dict exists $figures $port $field]} {
    set value [dict get $figures $port $field]
  }
  if {$value eq ""} {
    error "$port has an arc in the model and no $field"
  }
  return $value
}

proc driver_delay {figures clock field} {
  global undriven
  return [expr {[figure $figures $clock $field] - [figure $undriven $clock $field]}]
}

# The resets are bound by set_max_delay -ignore_clock_latency, which the
# model turns into a setup arc less the clock latency, about 700 ps too
# short at SS. Their bound is set to 0 here, so that the slack is minus
# the arrival, the derated delay and the library setup time, and their arcs
# hold no clock latency.
set resets [get_ports {rst_n aresetn}]
set_max_delay -ignore_clock_latency 0 -from $resets
set reset_figures [port_figures [lmap port $resets {get_full_name $port}]]

# The consumer's set_timing_derate -cell_delay applies to the model's
# clock-to-output arcs and not to its checks, which have no -cell_check
# derate. A check is therefore moved by the change in slack and port
# arrival from the model's conditions to the derated ones with drivers,
# and its clock port's driver delay is taken out.
proc margin {kind port rf written clock} {
  global undriven derated reset_figures
  if {[dict exists $reset_figures $port]} {
    if {$kind ne "setup"} {
      error "$port: a $kind arc on a reset"
    }
    return [expr {-[figure $reset_figures $port slack_max_$rf] - [figure $reset_figures $port arrival_max_$rf]}]
  }
  if {$kind eq "setup"} {
    set slack_change [expr {[figure $undriven $port slack_max_$rf] - [figure $derated $port slack_max_$rf]}]
    set arrival_change [expr {[figure $undriven $port arrival_max_$rf] - [figure $derated $port arrival_max_$rf]}]
    return [expr {$written + $slack_change + $arrival_change + [driver_delay $derated $clock arrival_min_rise]}]
  }
  set slack_change [expr {[figure $undriven $port slack_min_$rf] - [figure $derated $port slack_min_$rf]}]
  set arrival_change [expr {[figure $undriven $port arrival_min_$rf] - [figure $derated $port arrival_min_$rf]}]
  return [expr {$written + $slack_change - $arrival_change - [driver_delay $derated $clock arrival_max_rise]}]
}

# table value at one load, linear as OpenSTA reads it
proc at_load {loads values load} {
  set last [expr {[llength $loads] - 1}]
  set i 0
  while {$i < $last - 1 && $load > [lindex $loads [expr {$i + 1}]]} {
    incr i
  }
  lassign [lrange $loads $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# Each output arc is moved to the nominal latest (late view) or earliest
# (early view) arrival at the port's load, SDC load included, less the
# clock port's driver delay.
set file [open $late_view]
set lines [split [read -nonewline $file] "\n"]
close $file
set late {}
set early {}
set moved {setup {} hold {} late {} early {}}
foreach line $lines {
  set late_line $line
  set early_line $line
  if {[regexp {^library \(smm_top_\w+\) \{$} $line]} {
    set early_line "library (smm_top_${corner}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
    set table ""
  } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
  } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> clock]} {
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
    set table ""
  } elseif {[regexp {^\s*(\w+)\(\w+\) \{$} $line -> table]} {
  } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> index]} {
    set loads [split [string map {" " ""} $index] ","]
  } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail]} {
    set values [split $text ","]
    set rf [lindex [split $table _] [expr {[string match cell_* $table] ? 1 : 0}]]
    if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
      set kind [string map {_rising ""} $type]
      set value [format %.5f [margin $kind $pin $rf [lindex $values 0] $clock]]
      dict lappend moved $kind [expr {$value - [lindex $values 0]}]
      set late_line "$head$value$tail"
      set early_line $late_line
    } elseif {$type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set load [expr {$capacitance + [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $pin] max]]}]
      set written [at_load $loads $values $load]
      foreach {view delay} {late max early min} {
        set arrival [expr {[figure $nominal $pin arrival_${delay}_$rf] - [driver_delay $nominal $clock arrival_${delay}_rise]}]
        dict lappend moved $view [expr {$arrival - $written}]
        set shifted [lmap value $values {format %.5f [expr {$value + $arrival - $written}]}]
        set ${view}_line "$head[join $shifted ,]$tail"
      }
    }
  }
  lappend late $late_line
  lappend early $early_line
}
foreach {view text} [list $late_view $late $early_view $early] {
  set file [open $view w]
  puts $file [join $text "\n"]
  close $file
}
dict for {kind changes} $moved {
  if {[llength $changes] == 0} {
    error "no $kind arc was moved"
  }
  puts [format "%s arcs moved: %d, by %.1f to %.1f ps" $kind [llength $changes] \
    [tcl::mathfunc::min {*}$changes] [tcl::mathfunc::max {*}$changes]]
}
set_clock_tree_paths $late_view $latencies
set_clock_tree_paths $early_view $latencies

# The output arcs are right only while every cell on a path has the same
# derate, since the consumer scales a whole arc by one factor.
set ratios {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach rf {rise fall} {
    set late_arrival [dict get $derated $name arrival_max_$rf]
    set nominal_arrival [dict get $nominal $name arrival_max_$rf]
    if {$late_arrival ne "" && $nominal_arrival ne ""} {
      lappend ratios [expr {$late_arrival / $nominal_arrival}]
    }
  }
}
puts [format "late arrival at the outputs over nominal: %.4f to %.4f" \
  [tcl::mathfunc::min {*}$ratios] [tcl::mathfunc::max {*}$ratios]]
foreach port $clock_ports {
  puts [format "%s driver: %.1f ps nominal, %.1f to %.1f ps derated" $port \
    [driver_delay $nominal $port arrival_max_rise] [driver_delay $derated $port arrival_min_rise] \
    [driver_delay $derated $port arrival_max_rise]]
}

# abstract, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/smm_top.lef
}
