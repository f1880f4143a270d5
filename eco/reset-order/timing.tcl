# Setup at SS and hold at FF through release 1.3's new cells at their placement, in one sign-off mode (ECO_MODE)
#
# Release 1.1's extracted parasitics stand for every net that kept its wires, and each changed net is estimated
# from its placement. Each mode runs in a session of its own, because a mode's constraints can't be replaced.

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) clocked.tcl]

set mode $::env(ECO_MODE)
read_db $build_dir/5_1_logic.odb
read_corner_libraries
set_layers

# Every net is estimated first, which also sets up the estimator, and the extraction then replaces the estimate
# of each net that it holds.
source $platform_dir/setRC.tcl
est::set_parasitics_src placement
estimate_parasitics -placement
foreach corner {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set file [open $build_dir/eco_nets.txt]
set changed [split [string trim [read $file]] \n]
close $file
foreach name $changed {
  est::estimate_parasitic_net [get_nets $name]
}

# The sign-off mode's own constraints, with the clock tree built
set ::clock_tree_built 1
set sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
if { [regexp -line {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects|matched no).*$} $log line] } {
  error "$sdc names objects that do not exist: $line"
}
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate cell whose SE is held at 1, which would leave the registers
# behind a gate unclocked in shift, so there the scan flops' SE pins are held in place of the port.
if { $mode eq "shift" } {
  unset_case_analysis [get_ports scan_en]
  set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
}

set file [open $build_dir/eco_cells.txt]
set cells [split [string trim [read $file]] \n]
close $file
set outputs [get_pins -of_objects [get_cells $cells] -filter "direction == output"]
if { [llength $outputs] != [llength $cells] } {
  error "[llength $outputs] output pins on the [llength $cells] cells of eco_cells.txt"
}
# Every endpoint that the new cells reach is judged by its worst path, through them or not, since paths through
# a reconvergent select are too many to enumerate one by one.
set endpoints [get_fanout -from $outputs -endpoints_only -flat]

# The new flops' own data and scan inputs too, since their chain hops start at older flops
foreach cell $cells {
  foreach pin { D SI } {
    set found [get_pins -quiet $cell/$pin]
    if { [llength $found] > 0 } {
      lappend endpoints {*}$found
    }
  }
}
set report [open $reports_dir/5_1_logic_$mode.txt w]
set failed 0
foreach { check corner } { max SS min FF } {
  set paths [find_timing_paths -to $endpoints -path_delay $check -scenes $corner \
    -group_path_count 100000 -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    puts $report [format "%-8s %-5s %s  no timed path to the ECO's endpoints" $mode $corner $check]
    continue
  }
  set worst 1e6
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr { min($worst, $slack) }]
    if { $slack < 0.0 } {
      incr failing
    }
  }
  puts $report [format "%-8s %-5s %s  %4d endpoints, worst %8.2f ps, %d failing" \
    $mode $corner $check [llength $paths] $worst $failing]
  if { $failing > 0 } {
    set failed 1
  }
  report_checks -through $outputs -path_delay $check -scenes $corner -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
close $report
puts [exec cat $reports_dir/5_1_logic_$mode.txt]
if { $failed } {
  error "the ECO's new paths fail in $mode"
}
