# units: ps and fF

# clocks: aclk is clk divided by two outside, rising edges aligned
create_clock -name clk -period 943 [get_ports clk]
create_clock -name aclk -period 1886 [get_ports aclk]
set_clock_uncertainty -setup 28 [get_clocks {clk aclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk aclk}]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# Chains 0 to 7 enter their slices straight from the scan inputs. The slice's
# timing view keeps a setup arc on scan_in[0] whatever scan_en holds, but
# inside the slice that input reaches only scan inputs of flops whose enable
# is scan_en, held at 0 here, so no functional setup check applies. The
# shift mode times these paths, and hold stays checked.
set_false_path -setup -from [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]

source [file join [file dirname [info script]] smm_top_common.tcl]
