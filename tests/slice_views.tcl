# the slice alone, its routed netlist with its own extraction
suppress_msg 1212

proc stop {message} {
  puts "slice_views: $message"
  exit 1
}

# Any line that a read prints is a cell, pin or net that the files do not
# agree on, so it stops the session.
proc read_quietly {what script} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $script} message]
  set printed [string trim [sta::redirect_string_end]]
  if {$failed || $printed ne ""} {
    stop "$what printed:\n$printed\n$message"
  }
}

read_quietly "reading the libraries" {
  foreach lib $liberty {
    read_liberty $lib
  }
}
read_quietly "reading $netlist" {read_verilog $netlist}
read_quietly "linking $design" {link_design $design}
read_quietly "reading $spef" {read_spef $spef}

# parasitics before the constraints, so that the budgets count from the
# built tree
set ::clock_tree_built 1
read_quietly "reading $sdc" {read_sdc $sdc}

# The shift mode leaves scan_en free on both sides, and the views carry its
# arcs, so it is compared with the other inputs.
if {$mode eq "shift" && ![llength [get_fanout -from [get_ports scan_en] -flat -endpoints_only]]} {
  stop "scan_en reaches no endpoint"
}

# set_load in the SDC leaves the port loads timed wrongly until the SPEF is
# read again
read_quietly "reading $spef again" {read_spef $spef}

# every driver with a load has parasitics
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
if {![regexp {^Found \d+ unannotated drivers} [lindex $annotation 0]]} {
  stop "no parasitic annotation report"
}
set bare {}
foreach line $annotation {
  set name [string trim $line]
  if {[regexp {^Found (\d+) (partially )?} $name -> count partly]} {
    if {$partly ne "" && $count > 0} {
      stop "$count drivers are partly annotated"
    }
    continue
  }
  if {[get_pins -quiet $name] ne ""} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    stop "the annotation report names $name, which is no pin or port"
  }
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend bare $name
  }
}
if {[llength $bare]} {
  stop "[llength $bare] drivers with a load have no parasitics, the first: [join [lrange $bare 0 4] {, }]"
}
