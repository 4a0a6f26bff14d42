# Late and early Liberty views of a hardened level, rewritten from the model
# that write_timing_model gives. OpenSTA writes that model with the derates
# set aside, with no driver at the ports, with each output arc from the
# latest arrival alone, which also counts the SDC's set_load twice (about
# 26 ps at SS), and with each clock's tree path up to the sinks of this
# level only. Its setup and hold arcs are scalars, found at one slew. The
# late view (read_liberty -max) and the early view (read_liberty -min) are
# both rewritten with the port figures found here: first as the model was
# written, then at a range of slews at the data inputs, then with the
# constraints' drivers, then with their derates too.
namespace eval views {
  variable pins {}
  variable undriven {}
  variable nominal {}
  variable derated {}
  variable resets {}
  variable swept {}

  # Slews at a data pin (ps) that the setup and hold arcs are written at.
  # A scalar arc holds the constraint at the SDC driver's slew alone, and
  # a slice input behind a long top wire read setup up to 87 ps better
  # than flat timing at SS (alloc_data[126] into a hold buffer).
  variable slews {5 10 20 40 80 160 320}
}

# whole clock latency by clock and edge, min and max, without the derates,
# which the model leaves out too
proc views::clock_latencies {} {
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

# A clock pin's min and max clock tree path in the model is the clock
# network's part of the latency to the sink whose whole latency is the
# least or the most. Where that sink is a hardened block's clock pin, the
# block's own insertion delay is left out: on closure-10's top, clk's
# largest clock tree path read 446.8 ps at SS (a slice pin) and 581.5 ps at
# TT (a top register). Each clock's paths are written as the whole latency
# to its sinks with the driver's slew at the clock port, less the driver's
# own delay. Without that slew the slice's paths read 13.7 ps short of its
# registers' arrival at SS. For a clock that reaches no hardened block the
# model must agree with the latency without a driver, which is checked.
proc views::set_clock_tree_paths {path model_latencies latencies block_clocks} {
  set file [open $path]
  set text [read $file]
  close $file
  dict for {clock edges} $latencies {
    set plain [dict get $model_latencies $clock]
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
      set plain_rise [lindex [dict get $plain rise] $index]
      set plain_fall [lindex [dict get $plain fall] $index]
      puts [format "%s %s clock tree path: rise %.1f ps in the model, %.1f ps whole, %.1f ps driven; fall %.1f, %.1f, %.1f" \
        $clock $kind $model_rise $plain_rise $rise $model_fall $plain_fall $fall]
      if {$clock ni $block_clocks && (abs($plain_rise - $model_rise) > 0.5 || abs($plain_fall - $model_fall) > 0.5)} {
        error "$clock reaches no hardened block, yet its $kind clock tree path differs from the whole latency"
      }
      regsub $pattern $body "\\1$rise\\3$fall\\5" body
    }
    set text "[string range $text 0 [expr {$start - 1}]]$body[string range $text $end end]"
  }
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# An input port's arrival property leaves out its driver's delay, which
# the paths and the consumer count, so every input is read at its one load.
# A clock port may have several, which see the same driver. A data input
# with no load or several gets no figures, and an arc on it stops the step.
proc views::find_pins {clock_ports} {
  variable pins {}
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
    dict set pins $name $pin
  }
}

proc views::port_figures {ports} {
  variable pins
  set figures {}
  foreach name $ports {
    set pin [sta::find_pin [dict get $pins $name]]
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

# one kind of command from the level's constraints, run again, on the
# given ports in place of all inputs where they are given
proc views::repeat_constraints {constraints command {ports ""}} {
  set file [open $constraints]
  set lines [split [read $file] "\n"]
  close $file
  set found 0
  foreach line $lines {
    if {[string match "$command *" $line]} {
      if {$ports ne "" && ![regsub {\[all_inputs\]$} $line "\[get_ports {$ports}\]" line]} {
        error "$command in $constraints is not on all inputs: $line"
      }
      uplevel #0 $line
      incr found
    }
  }
  if {$found == 0} {
    error "no $command in $constraints"
  }
}

proc views::figure {figures port field} {
  set value ""
  if {[dict exists $figures $port $field]} {
    set value [dict get $figures $port $field]
  }
  if {$value eq ""} {
    error "$port has an arc in the model and no $field"
  }
  return $value
}

proc views::driver_delay {figures clock field} {
  variable undriven
  return [expr {[figure $figures $clock $field] - [figure $undriven $clock $field]}]
}

# The consumer's set_timing_derate -cell_delay applies to the model's
# clock-to-output arcs and not to its checks, which have no -cell_check
# derate. A check is therefore moved by the change in slack and port
# arrival from the model's conditions to the derated ones with drivers,
# and its clock port's driver delay is taken out. A reset bound by
# set_max_delay 0 gets minus its slack and arrival.
proc views::margin {kind port rf written clock derated} {
  variable undriven
  variable resets
  if {[dict exists $resets $port]} {
    if {$kind ne "setup"} {
      error "$port: a $kind arc on a reset"
    }
    return [expr {-[figure $resets $port slack_max_$rf] - [figure $resets $port arrival_max_$rf]}]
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
proc views::at_load {loads values load} {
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
proc views::rewrite {model late_view early_view library} {
  variable nominal
  variable slews
  variable swept
  variable resets
  set file [open $model]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  set late {}
  set early {}
  set moved {setup {} hold {} late {} early {}}
  foreach line $lines {
    set late_line $line
    set early_line $line
    if {[regexp {^library \(\w+\) \{$} $line]} {
      set late_line "library ($library) \{"
      set early_line "library (${library}_early) \{"
    } elseif {[regexp {^(\s*)lu_table_template\(template_1\) \{$} $line -> indent]} {
      set template [join [list "${indent}lu_table_template(check_slew) \{" \
        "$indent  variable_1 : constrained_pin_transition;" \
        "$indent  index_1(\"[join $slews ", "]\");" "$indent\}" $line] "\n"]
      set late_line $template
      set early_line $template
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
      set type ""
      set table ""
    } elseif {[regexp {^\s*capacitance : ([0-9.]+);} $line -> capacitance]} {
    } elseif {[regexp {^\s*related_pin : "(\w+)";} $line -> clock]} {
    } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
      set table ""
    } elseif {[regexp {^(\s*)(\w+)\((\w+)\) \{$} $line -> indent table shape]} {
      if {$type in {setup_rising hold_rising} && ![dict exists $resets $pin]} {
        if {$shape ne "scalar"} {
          error "$model: pin $pin has a $type $table table over $shape, not a scalar"
        }
        set late_line "$indent$table\(check_slew) \{"
        set early_line $late_line
      }
    } elseif {[regexp {^\s*index_1\("([^"]+)"\);$} $line -> index]} {
      set loads [split [string map {" " ""} $index] ","]
    } elseif {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> head text tail]} {
      set values [split $text ","]
      set rf [lindex [split $table _] [expr {[string match cell_* $table] ? 1 : 0}]]
      if {$type in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}} {
        set kind [string map {_rising ""} $type]
        set written [lindex $values 0]
        if {[dict exists $resets $pin]} {
          set table_values [format %.5f [margin $kind $pin $rf $written $clock {}]]
          set late_line "$head$table_values$tail"
        } else {
          set table_values [lmap slew $slews {format %.5f [margin $kind $pin $rf $written $clock [dict get $swept $slew]]}]
          regexp {^\s*} $head indent
          set late_line "${indent}index_1(\"[join $slews ", "]\");\n$head[join $table_values ,]$tail"
        }
        foreach value $table_values {
          dict lappend moved $kind [expr {$value - $written}]
        }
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
      } elseif {$type ni {setup_rising hold_rising rising_edge min_clock_tree_path max_clock_tree_path}} {
        error "$model: pin $pin has a $type arc, which the rewrite does not know"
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
}

# The whole step, on a level timed with its extraction and a copy of its
# constraints without set_driving_cell, the source latency at zero and the
# model written to $model. The constraints themselves give the drivers and
# derates. Resets bound by set_max_delay -ignore_clock_latency are turned
# into a setup arc less the clock latency, about 700 ps too short at SS,
# so their bound is set to 0 here: the slack is then minus the arrival,
# the derated delay and the library setup time, and their arcs hold no
# clock latency.
proc views::write {model late_view early_view library constraints block_clocks reset_ports} {
  variable pins
  variable undriven
  variable nominal
  variable derated
  variable resets
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  find_pins $clock_ports
  set ports [dict keys $pins]

  # as the model was written
  unset_timing_derate
  set model_latencies [clock_latencies]
  set undriven [port_figures $ports]

  # The checks are found at each slew at the data inputs, derated, with
  # the constraints' driver at the clock ports.
  variable slews
  variable swept {}
  set data_inputs [lmap port [all_inputs -no_clocks] {get_full_name $port}]
  repeat_constraints $constraints set_driving_cell $clock_ports
  repeat_constraints $constraints set_timing_derate
  foreach slew $slews {
    set_input_transition $slew [get_ports $data_inputs]
    dict set swept $slew [port_figures $ports]
  }
  unset_timing_derate

  # The SDC's drivers give every data and clock port a slew, worth 6 to
  # 18 ps of clock latency at SS, which the figures must hold. The driver's
  # own delay is taken out, so that the consumer's driver is not counted
  # twice.
  repeat_constraints $constraints set_driving_cell
  set nominal [port_figures $ports]
  set latencies {}
  dict for {clock edges} [clock_latencies] {
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    dict for {edge times} $edges {
      set delay [driver_delay $nominal $port arrival_max_$edge]
      dict set latencies $clock $edge [lmap time $times {expr {$time - $delay}}]
    }
  }

  # derated
  repeat_constraints $constraints set_timing_derate
  set derated [port_figures $ports]

  set resets {}
  if {[llength $reset_ports] > 0} {
    set_max_delay -ignore_clock_latency 0 -from [get_ports $reset_ports]
    set resets [port_figures $reset_ports]
  }

  rewrite $model $late_view $early_view $library
  set_clock_tree_paths $late_view $model_latencies $latencies $block_clocks
  set_clock_tree_paths $early_view $model_latencies $latencies $block_clocks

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
}

# The func constraints that the views are written from hold scan_en at 0,
# which would leave it without arcs. It is freed, so that the views carry
# its setup and hold arcs for a consumer's shift mode, which times it; a
# consumer's func mode holds it at 0 again.
proc views::free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
}

# the model as both views, under the early view's own library name
proc views::copy_model {model late_view early_view library} {
  set file [open $model]
  set text [read $file]
  close $file
  foreach {view name} [list $late_view $library $early_view ${library}_early] {
    if {![regsub {(?n)^library \(\w+\) \{$} $text "library ($name) \{" renamed]} {
      error "$model has no library line"
    }
    set file [open $view w]
    puts -nonewline $file $renamed
    close $file
  }
}

# The clock latency from a level's clock port to its registers, at one
# corner, written beside its views for a consumer that balances its own
# registers against the level's. Each register counts at the midpoint of its
# early and late arrival, as the port budgets' mean counts it
# (at_mean_arrival), so hardened blocks and SRAMs are left out; the
# constraints' driver gives the port its slew and its own delay is taken
# out, as in the views' clock tree paths, and the derates are set aside.
# The mean is not the midway point of the clock tree paths, which are taken
# over every clock sink.
proc views::write_latency {path cell corner constraints generator} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  variable pins
  find_pins $clock_ports
  unset_timing_derate
  repeat_constraints $constraints set_driving_cell $clock_ports
  set rows {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    # the driver's delay as the clock tree paths take it out, at the port's first load
    set port [sta::find_pin [dict get $pins [get_full_name [get_property $clock sources]]]]
    lassign [::clock_arrival::measure $clock] - pins means
    if {[dict size $means] == 0} {
      if {[get_property $clock is_propagated]} {
        error "clock $name reaches no register"
      }
      # an ideal clock: the registers sit at the port
      lappend rows [list $name 0 0.0 0.0 0.0]
      continue
    }
    if {[dict size $means] != 1} {
      error "the latency is written one corner a session, and [dict size $means] are loaded"
    }
    set driver [expr {([get_property $port arrival_min_rise] + [get_property $port arrival_max_rise]) / 2}]
    set times {}
    dict for {pin corners} $pins {
      dict for {scene seconds} $corners {
        lappend times [expr {[sta::time_sta_ui $seconds] - $driver}]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    lappend rows [list $name [llength $times] [format %.1f [tcl::mathfunc::min {*}$times]] [format %.1f $mean] \
      [format %.1f [tcl::mathfunc::max {*}$times]]]
  }
  set file [open $path w]
  puts $file "# $cell at $corner: clock latency from each clock port to the registers, ps"
  puts $file "# Generated by $generator (views::write_latency in flow/common/views.tcl); do not edit."
  puts $file "# Each register at the midpoint of its early and late arrival, without derates, with the"
  puts $file "# constraints' driver at the port less the driver's own delay; hardened blocks and SRAMs left out."
  puts $file [join {clock registers earliest mean latest} "\t"]
  foreach row $rows {
    puts $file [join $row "\t"]
  }
  close $file
  foreach row $rows {
    puts [format "%s latency at %s: %d registers, earliest %s, mean %s, latest %s ps" [lindex $row 0] $corner \
      {*}[lrange $row 1 end]]
  }
}
