# units: ps and fF

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is left free. Between shift and capture it changes at the shift
# period, so this mode times its setup and hold from the port, within the
# input budget of the common constraints, to the SE pin of every scan flop
# and the test pin of every clock gate, together with the chains and the
# functional paths at 10 ns.

source [file join [file dirname [info script]] smm_slice_common.tcl]
