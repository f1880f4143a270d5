# Hold on the chain hops and ring crossings in the shift mode, on global-route parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]

read_db $build_dir/5_1_ports.odb
read_corner_libraries
set_dont_use $dont_use_cells
set_layers
source [file join [file dirname [info script]] route_capacity.tcl]
detailed_placement

# The flow times func only, where the scan clocks ride on clk, so hops that
# the shift mode times between other trees are checked here. OpenSTA passes
# no rising edge through a clock gate cell whose SE is held at 1, so the
# scan flops' SE pins are held in place of the scan_en port.
set sdc [file join [file dirname $::env(FLOW_SDC)] shift.sdc]
set file [open $sdc]
set text [read $file]
close $file
set port_case {set_case_analysis 1 [get_ports scan_en]}
set pin_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]}
if { [string first $port_case $text] < 0 } {
  error "$sdc does not hold scan_en at 1"
}
set text [string map [list $port_case $pin_case \
  {[file dirname [info script]]} [list [file dirname $sdc]]] $text]
set derived $build_dir/5_1_shift.sdc
set file [open $derived w]
puts $file $text
close $file
# The wires are estimated before the SDC, as in read_routed_constraints.
source $platform_dir/setRC.tcl
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc $derived
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# Scan inputs with a hold miss at either corner get a chain of delay cells
# sized to their worst miss (hold_chains.tcl), while their setup slack in
# shift at SS pays for the chain with a reserve. A scan input carries only
# the chain, and shift runs at 5 ns, so the delay costs no functional path.
#
# In the test modes the ring flops run on scan_clk3 beside group 3, so the
# ring crossings, which func bounds by 1 ns and never checks for hold, get a
# hold check here and in capture, and their data pins get chains in the same
# way. Func times these paths against the 1 ns bound only, which a chain of
# a few delay cells leaves far from binding; the flow's func report after
# detailed route shows it. One buffer a round, as before r14, was too
# little: in r14 the ring crossings into group 3 missed by 66 ps at FF at
# global route, about five buffers. Four rounds at most, since a chain that
# lengthens one hop can leave a neighbour on the same net short.
set ring_registers [dict create]
foreach root [lindex [clock_roots] 1] {
  if { [string match *ring_clk* [clock_root_label $root]] } {
    foreach pin [clock_sinks $root] {
      dict set ring_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
}
if { [dict size $ring_registers] == 0 } {
  error "no register was found below the ring's root"
}
global_route -start_incremental
set mended 0
for { set round 1 } { $round <= 4 } { incr round } {
  estimate_parasitics -global_routing
  set need [dict create]
  foreach corner { FF SS } {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
      set end_pin [get_property $path endpoint]
      set name [get_full_name $end_pin]
      set start [get_cells -quiet -of_objects [get_property $path startpoint]]
      set start_ring [expr { [llength $start] > 0 && [dict exists $ring_registers [get_full_name $start]] }]
      set end [get_cells -quiet -of_objects $end_pin]
      set end_ring [expr { [llength $end] > 0 && [dict exists $ring_registers [get_full_name $end]] }]
      if { [string match */SI $name] || $start_ring != $end_ring } {
        hold_chain_need need $name [hold_chain_count [get_property $path slack] $corner]
      }
    }
  }
  set plan [hold_chain_plan $need]
  if { [llength $plan] == 0 } {
    break
  }
  set cells [hold_chain_insert $plan hold_chain]
  incr mended $cells
  puts "round $round: [expr { [llength $plan] / 3 }] scan inputs and crossing pins, $cells cells"
}
puts "$mended delay cells and buffers inserted at scan inputs and crossing pins"
detailed_placement
# Any overflow that the incremental route leaves goes to the detailed router,
# as in the port stage, whose comment gives why the route is incremental.
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_1_shift_congestion.rpt

set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

global_connect
check_supplies
estimate_parasitics -global_routing
utl::teeFileBegin $reports_dir/5_1_shift_timing.rpt
report_worst_slack -min
foreach corner {SS FF} {
  puts "failing hold endpoints in shift at $corner:\
    [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]]"
}
report_checks -path_delay min -scenes FF -group_path_count 5 -format end
utl::teeFileEnd

save_stage 5_1_shift
