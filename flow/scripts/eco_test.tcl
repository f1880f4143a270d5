# Extraction and scan-mode hold on a routed database, for the timing ECO
#
# eco.tcl and eco_route.tcl run this in a session of their own, since the flow
# session holds the func constraints and a port's reference-pin input delay
# can't be replaced. ECO_MODE is capture or shift, or extract for the
# parasitics that the other two read. ECO_TEST names the parasitics and the
# files to write, ECO_TEST_DB the database.
#
# Capture leaves scan_en free, so inside each group it times every hold path
# that shift times. The capture list is therefore the one that the ECO mends,
# and the shift figures are kept for the verdict.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]

set name $::env(ECO_TEST)
set mode $::env(ECO_MODE)
read_db $::env(ECO_TEST_DB)
read_corner_libraries

# extract_parasitics rewrites every wire of the database in memory, and the
# detailed router finds about a million markers on wires that it reads back
# after that (r10's first ECO route). The ECO therefore extracts here, and the
# calling session keeps the router's own wires.
if { $mode eq "extract" } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef.tmp
  file rename -force $build_dir/$name.spef.tmp $build_dir/$name.spef
  exit
}

foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$name.spef
}

# As in shift_hold.tcl, OpenSTA passes no rising edge through a clock gate
# cell whose SE is held at 1, so in shift the scan flops' SE pins are held in
# place of the scan_en port.
set sdc [file join [file dirname $::env(FLOW_SDC)] $mode.sdc]
if { $mode eq "shift" } {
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
  set sdc $build_dir/${name}_shift.sdc
  set file [open $sdc w]
  puts $file $text
  close $file
} elseif { $mode ne "capture" } {
  error "ECO_MODE must be extract, capture or shift, not $mode"
}

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
set unmatched [regexp -all -inline -line \
  {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects|matched no).*$} $log]
if { [llength $unmatched] > 0 } {
  error "$sdc names objects that do not exist:\n[join $unmatched \n]"
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
if { [llength [all_clocks]] != 4 } {
  error "$sdc should create the four scan clocks, found [llength [all_clocks]]"
}

# Endpoints under the margin, and the worst slack and failing count per corner
set margin $::env(ECO_HOLD_MARGIN)
set out [open $build_dir/${name}_$mode.tmp w]
set summary {}
foreach corner {SS FF} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set worst 1e6
  set failing 0
  foreach path $paths {
    set slack [get_property $path slack]
    puts $out [format "%s %s %.2f" [get_full_name [get_property $path endpoint]] $corner $slack]
    set worst [expr { min($worst, $slack) }]
    if { $slack < 0.0 } {
      incr failing
    }
  }
  if { [llength $paths] == 0 } {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
  }
  lappend summary [format "summary %s %.2f %d" $corner $worst $failing]
  puts [format "%s hold at %s: worst %.2f ps, %d endpoints fail, %d under %s ps" \
    $mode $corner $worst $failing [llength $paths] $margin]
}
puts $out [join $summary \n]
close $out
file rename -force $build_dir/${name}_$mode.tmp $build_dir/${name}_$mode.txt
puts "$mode hold list written"
