# Detailed route of the ECO's changed nets

source [file join $::env(FLOW_SCRIPTS) common.tcl]

read_db $build_dir/5_1_logic.odb
set_layers
set block [ord::get_db_block]
if { ![grt::have_routes] } {
  error "the database holds no global route"
}

# Every net that kept its wires is taken as routed, so the router works on the nets that logic.tcl stripped.
# A pin without an access point (DRT-1231) stops it: a new cell beside that pin has taken its access, so the
# pin's net loses its wires too and the route starts again.
set drc_report $reports_dir/5_2_route_drc.rpt
file delete -force $drc_report
set stripped {}
for { set attempt 1 } { 1 } { incr attempt } {
  utl::teeStringBegin
  set stopped [catch { detailed_route -output_drc $drc_report -drc_report_iter_step 5 -verbose 1 } message]
  set log [utl::teeStringEnd]
  if { !$stopped } {
    break
  }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
  if { $message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3 } {
    error "detailed_route stopped on attempt $attempt: $message"
  }
  foreach { line name } $pins {
    set iterm [$block findITerm $name]
    set net [expr { $iterm ne "NULL" ? [$iterm getNet] : [[$block findBTerm $name] getNet] }]
    if { $net ne "NULL" && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      lappend stripped [$net getName]
    }
  }
}
puts "nets stripped for pin access: [llength $stripped] $stripped"
set file [open $build_dir/eco_nets_access.txt w]
puts $file [join $stripped \n]
close $file

# Router markers, antennas and open nets
set markers 0
if { [file exists $drc_report] } {
  set file [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
set antennas [check_antennas -report_file $reports_dir/5_2_route_antenna.rpt]
set routed [design_is_routed -verbose]
puts "router markers $markers, antenna violations $antennas, all nets routed $routed"
if { $markers > 0 || $antennas > 0 || !$routed } {
  error "the ECO's route is not clean"
}

global_connect
check_supplies
save_stage 5_2_route
