# Hold at port-fed pins and between registers, on global-route parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]

read_db $build_dir/5_1_leaves.odb
read_corner_libraries
set_layers
read_routed_constraints
source [file join [file dirname [info script]] test_ports.tcl]
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] route_capacity.tcl]
detailed_placement

# The data ports have no minimum delay, so their first registers and the
# register files, which need 50 ps of hold, miss hold at FF by the skew of
# their own clock pins against the mean arrival that the ports count from.
# repair_timing leaves the macro pins (RSZ-0064) because the port nets also
# feed setup-critical arrival bits. Each such pin gets buffers of its own,
# one a round, while its setup slack at SS keeps a reserve for the buffer, so
# what is left is split between a hold and a setup miss. The test ports
# (scan_en, test_mode, scan_in) are left to the shift stage and to the
# clock-tree stage's hold repair, and the resets have no hold check.
set data_ports [lmap port [get_ports {tex_req_valid tex_req_data* smp_ready mem_req_ready mem_rsp_* ring_in_*}] {
  get_full_name $port
}]
global_route -start_incremental
set mended 0
for { set round 1 } { $round <= 8 } { incr round } {
  estimate_parasitics -global_routing

  # Path ends go stale at the next search, so the candidates are named first.
  # A -from filter makes the search many times slower, so the worst path to
  # each endpoint is taken and kept when it starts at a data port.
  set candidates {}
  foreach path [find_timing_paths -path_delay min -scenes FF -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0.0] {
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    if { $start in $data_ports && [llength [get_ports -quiet $end]] == 0 } {
      lappend candidates $end
    }
  }

  set pins {}
  foreach name $candidates {
    set setup [find_timing_paths -path_delay max -scenes SS -to [get_pins $name]]
    if { [llength $setup] > 0 && [get_property [lindex $setup 0] slack] > $hold_setup_reserve } {
      lappend pins [get_pins $name]
    }
  }
  if { [llength $pins] == 0 } {
    break
  }
  foreach pin $pins {
    insert_buffer -buffer_cell $hold_mend_cell -net [get_nets -of_objects $pin] -load_pins $pin \
      -buffer_name hold_port -net_name hold_port
  }
  incr mended [llength $pins]
  puts "round $round: [llength $pins] pins"
}
puts "$mended buffers inserted at port-fed pins"

# Hold between registers, at FF and SS. The tree stage repairs hold on
# placement estimates, but the clock routes across a cache column are far
# longer than that estimate: in r11 a group-1 branch to the sample slice gate
# had 84 ps of wire at FF, which clocks the 512 raw sample registers about
# 130 ps after the decoder registers that feed them, and the flow's own
# report gave -78 ps at FF on 718 endpoints here. Each failing data pin gets
# a chain of delay cells sized to its worst miss (hold_chains.tcl). Three
# rounds, since a chain that lengthens one path can leave a neighbour on the
# same net short.
set chained 0
for { set round 1 } { $round <= 3 } { incr round } {
  estimate_parasitics -global_routing
  set need [dict create]
  foreach corner { FF SS } {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      if { $start in $data_ports || [llength [get_ports -quiet $end]] > 0 } {
        continue
      }
      hold_chain_need need $end [hold_chain_count [get_property $path slack] $corner]
    }
  }
  set plan [hold_chain_plan $need]
  if { [llength $plan] == 0 } {
    break
  }
  set cells [hold_chain_insert $plan hold_reg]
  incr chained $cells
  puts "round $round: [expr { [llength $plan] / 3 }] register pins, $cells cells"
}
puts "$chained delay cells and buffers inserted at register pins"
detailed_placement
# Any overflow that the incremental route leaves goes to the detailed router
# (with -allow_congestion no congestion report is written). Run r08 reported
# congestion (GRT-0116) here with as few as 241 new buffers, with the uniform
# layer capacity that route_capacity.tcl now replaces. The incremental route
# stopped with GRT-0183 (a heap underflow in 3D maze routing) in r12 and on
# r11's database with 1,212 chain cells, but a full route instead re-routes
# every clock net and cost r14's leaf stage 35 ps of setup and 32 ps of hold.
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_1_ports_congestion.rpt

set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

global_connect
check_supplies
estimate_parasitics -global_routing
report_corner_timing 5_1_ports

save_stage 5_1_ports
