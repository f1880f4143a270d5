# Global route, then electrical and timing repair on its parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]

read_db $build_dir/4_cts.odb
read_corner_libraries
read_clocked_constraints
source [file join [file dirname [info script]] test_ports.tcl]
set_dont_use $dont_use_cells
set_layers

# Layer capacity, shared with the stages that route again after this one
source [file join [file dirname [info script]] route_capacity.tcl]

# insert_buffer legalizes each new cell with the detailed placer, which stops
# with a floating-point exception unless it has run once in the session. The
# placement is already legal, so nothing moves here.
detailed_placement

# Any overflow left after the congestion iterations stops the stage.
pin_access
global_route -congestion_iterations 100 \
  -congestion_report_file $reports_dir/5_1_groute_congestion.rpt -verbose

# The tree was balanced on estimated wires. Real clock routes shift the group
# means by tens of ps, so they are balanced again here.
set inserted [balance_group_means global_routing]

# In the test modes the ring domain and group 3 share scan_clk3, which
# reaches the ring's root mux and group 3's together, so chain and capture
# paths between the two see the difference of their trees below the muxes as
# skew. The ring tree is the shorter, and delay buffers at the ring root bring
# its insertion below the mux up to group 3's. In func ring_clk is
# asynchronous to clk, so the full arrivals from the two clock ports are not
# compared.
# insert_buffer leaves the loads on the root net and drives it from the new
# buffer, so the mux output pin is named once, before any insertion.
proc root_pin { root } {
  set driver [$root getFirstOutput]
  get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]
}
proc root_insertion { root pin scene } {
  set mean [lindex [mean_arrival [clock_sinks $root] $scene] 1]
  expr { $mean - [lindex [clock_arrival $pin $scene] 1] }
}
lassign [clock_roots] root_cells root_nets
set ring_root {}
set group3_root {}
foreach root $root_nets {
  set clock [lindex [mean_arrival [clock_sinks $root] SS] 0]
  set ports [split [clock_root_label $root] /]
  if { $clock eq "ring_clk" } {
    set ring_root $root
  } elseif { "scan_clk3" in $ports } {
    set group3_root $root
  }
}
if { $ring_root eq "" || $group3_root eq "" } {
  error "the ring root or group 3's root was not found"
}
set ring_pin [root_pin $ring_root]
set group3_insertion [root_insertion $group3_root [root_pin $group3_root] SS]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set mux_box [[lindex $root_cells 0] getBBox]
set mux_location [list [expr { double([$mux_box xMin]) / $dbu }] [expr { double([$mux_box yMin]) / $dbu }]]
for { set step 1 } { $step <= 30 } { incr step } {
  set ring_insertion [root_insertion $ring_root $ring_pin SS]
  if { $group3_insertion - $ring_insertion < 10.0 } {
    break
  }
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$ring_root getName]] \
    -location $mux_location -buffer_name clkbuf_ring -net_name clknet_ring
  incr inserted
  estimate_parasitics -global_routing
}
if { $ring_insertion - $group3_insertion > 10.0 } {
  puts "the ring tree is [format %.1f [expr { $ring_insertion - $group3_insertion }]] ps longer than group 3's below the muxes"
}
puts [format "insertion below the root mux at SS: ring %.1f ps, group 3 %.1f ps" $ring_insertion $group3_insertion]

if { $inserted > 0 } {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports_dir/5_1_groute_balance.rpt
}
report_clock_trees 5_1_groute_balanced

# Slew, capacitance and fanout
estimate_parasitics -global_routing
repair_design -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_groute_repair_design.rpt

# Setup only, in two passes. Hold was repaired after the tree, and here its
# repair fell below three iterations a minute on a few pins that it cannot
# mend (RSZ-0064), so the rest of hold is left to the routed ECO.
estimate_parasitics -global_routing
repair_timing -setup -max_passes 2 -max_iterations 400 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports_dir/5_1_groute_repair_timing.rpt

set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

# The kit has no antenna rules, so nothing is repaired. The check still runs
# so that a rule added to the technology later is not missed.
set antennas [check_antennas -report_file $reports_dir/5_1_groute_antenna.rpt]
if { $antennas > 0 } {
  error "$antennas nets break the antenna rules"
}

global_connect
check_supplies
estimate_parasitics -global_routing
report_corner_timing 5_1_groute
report_clock_trees 5_1_groute

save_stage 5_1_groute
