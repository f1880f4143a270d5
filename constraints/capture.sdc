# ZDEC scan capture mode (ps, fF)

# The group clock muxes select the scan clocks. scan_en stays free, since capture times it as a scan input.
set_case_analysis 1 [get_ports test_mode]

# Scan clocks, edges aligned
create_clock -name scan_clk0 -period 5000 [get_ports scan_clk0]
create_clock -name scan_clk1 -period 5000 [get_ports scan_clk1]
create_clock -name scan_clk2 -period 5000 [get_ports scan_clk2]
create_clock -name scan_clk3 -period 5000 [get_ports scan_clk3]

source [file join [file dirname [info script]] zdec_test.sdc]

# Scan enable
# scan_en reaches the scan flops, clock gates and macro enables of all four groups, so it is timed against each
# group's clock.
foreach group {0 1 2 3} {
    set outside [at_mean_arrival scan_clk$group]
    set_input_delay {*}$outside -max 2000 -add_delay [get_ports scan_en]
    set_input_delay {*}$outside -min 0 -add_delay [get_ports scan_en]
}

# Paths between groups
# Capture pulses exactly one group's scan clock in each 5 ns capture cycle, with a period without pulses before and
# after (doc/integration.rst, scan protocol; the chain simulation on the final netlist pulses them so). A register
# of one group therefore never captures in the same cycle as a register of another group that feeds it, and the
# hold check between the aligned edges of two different scan clocks does not occur. Setup between the groups stays
# timed at the full period. Hold inside each group, the ring domain on scan_clk3 included, stays timed.
# Group 0 into groups 1 to 3: never pulsed in the same capture cycle
set_false_path -hold -from [get_clocks scan_clk0] -to [get_clocks {scan_clk1 scan_clk2 scan_clk3}]
# Group 1 into groups 0, 2 and 3: never pulsed in the same capture cycle
set_false_path -hold -from [get_clocks scan_clk1] -to [get_clocks {scan_clk0 scan_clk2 scan_clk3}]
# Group 2 into groups 0, 1 and 3: never pulsed in the same capture cycle
set_false_path -hold -from [get_clocks scan_clk2] -to [get_clocks {scan_clk0 scan_clk1 scan_clk3}]
# Group 3 and the ring domain into groups 0 to 2: never pulsed in the same capture cycle
set_false_path -hold -from [get_clocks scan_clk3] -to [get_clocks {scan_clk0 scan_clk1 scan_clk2}]
