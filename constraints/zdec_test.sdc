# ZDEC ports in the scan modes (ps, fF), after the scan clocks and case analysis

set_clock_uncertainty -setup 30 [get_clocks scan_clk*]
set_clock_uncertainty -hold 8 [get_clocks scan_clk*]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM macros have only a typical view, so they get twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_64x64 */fakeram_256x64 */fakeram7_64x28}]

source /opt/signoff/sdc.tcl
set group0_outside [at_mean_arrival scan_clk0]
set group3_outside [at_mean_arrival scan_clk3]

# Every port has the 2 ns scan budget here, against the group that registers it.

# Request, reorder and memory ports, group 0
set_input_delay {*}$group0_outside -max 2000 [get_ports {tex_req_valid tex_req_data* mem_req_ready mem_rsp_*}]
set_input_delay {*}$group0_outside -min 0 [get_ports {tex_req_valid tex_req_data* mem_req_ready mem_rsp_*}]
set_output_delay {*}$group0_outside -max 2000 [get_ports {tex_req_ready mem_req_valid mem_req_addr* mem_req_id*}]
set_output_delay {*}$group0_outside -min 0 [get_ports {tex_req_ready mem_req_valid mem_req_addr* mem_req_id*}]

# Output and ring ports, group 3
set_input_delay {*}$group3_outside -max 2000 [get_ports {smp_ready ring_in_*}]
set_input_delay {*}$group3_outside -min 0 [get_ports {smp_ready ring_in_*}]
set_output_delay {*}$group3_outside -max 2000 [get_ports {smp_valid smp_data* ring_out_*}]
set_output_delay {*}$group3_outside -min 0 [get_ports {smp_valid smp_data* ring_out_*}]

# Resets
# The tester drives both resets into the same two-flop synchronizers as in func, group 0 for rst_n and group 3 for
# ring_rst_n. The input delays only give the synchronizer inputs a clock; as in func, the wire to the first stage is
# bounded and the hold check is dropped, since the edge is asynchronous to the scan clocks.
set_input_delay {*}$group0_outside 0 [get_ports rst_n]
set_input_delay {*}$group3_outside 0 [get_ports ring_rst_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Chains enter group 3 and leave group 0
set_input_delay {*}$group3_outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$group3_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$group0_outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$group0_outside -min 0 [get_ports scan_out*]
