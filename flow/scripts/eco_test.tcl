# Hold misses in the capture mode on the routed database, for the timing ECO
#
# Run by eco.tcl in a session of its own, since the flow session holds the
# func constraints and a port's reference-pin input delay can't be replaced.
# Capture leaves scan_en free, so it times the functional inputs, the chain
# hops and the scan enables of every register with the same scan clock trees
# as shift. Its hold checks inside each group therefore include those of the
# shift mode, whose case analysis only removes paths, and the paths between
# groups have no hold check in either mode (constraints/capture.sdc; shift
# staggers the groups by 1.25 ns). Writes one line per miss at SS or FF:
# pin, corner, slack in ps. ECO_TEST names the parasitics to read and the
# list to write, ECO_TEST_DB the database.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]

set name $::env(ECO_TEST)
read_db $::env(ECO_TEST_DB)
read_corner_libraries
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/$name.spef
}

set sdc [file join [file dirname $::env(FLOW_SDC)] capture.sdc]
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

set margin $::env(ECO_HOLD_MARGIN)
set out [open $build_dir/${name}_capture.tmp w]
set total 0
foreach corner {SS FF} {
  set paths [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach path $paths {
    puts $out [format "%s %s %.2f" [get_full_name [get_property $path endpoint]] $corner \
      [get_property $path slack]]
  }
  puts "capture hold below $margin ps at $corner: [llength $paths] endpoints"
  incr total [llength $paths]
}
close $out
file rename -force $build_dir/${name}_capture.tmp $build_dir/${name}_capture.txt
puts "capture hold list written, $total lines"
