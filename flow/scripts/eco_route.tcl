# Detailed route of the timing ECO, from the guides of eco.tcl, then the
# extracted timing in func and the capture hold that is left

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]

read_db $build_dir/5_2_eco_place.odb
read_corner_libraries
set_layers

# eco.tcl keeps the route as it is when it has nothing to repair.
if { [design_is_routed] } {
  puts "the database is routed, and the ECO changed nothing"
} else {
  if { ![grt::have_routes] } {
    error "the database holds no global route"
  }
  file delete -force $reports_dir/5_2_eco_drc.rpt
  detailed_route \
    -output_drc $reports_dir/5_2_eco_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
}

# As in detail_route.tcl: router markers and antenna faults stay for
# sign-off's drc and antenna checks, and open nets stop the stage.
set markers 0
if { [file exists $reports_dir/5_2_eco_drc.rpt] } {
  set report [open $reports_dir/5_2_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $reports_dir/5_2_eco_antenna.rpt]
set routed [design_is_routed -verbose]
puts "router markers $markers, antenna violations $antennas, all nets routed $routed"
if { !$routed } {
  write_db $build_dir/5_2_eco_failed.odb
  error "the ECO route left open nets"
}

global_connect
check_supplies
extract_routed 5_2_eco
read_clocked_constraints
source [file join [file dirname [info script]] test_ports.tcl]
report_corner_timing 5_2_eco

# Capture hold on the new wires, for the record
write_db $build_dir/5_2_eco_check.odb
set left [list_capture_misses 5_2_eco $build_dir/5_2_eco_check.odb]
file delete -force $build_dir/5_2_eco_check.odb
puts "capture hold below $hold_margin ps after the ECO: [dict size $left] pins"

save_stage 5_2_eco
