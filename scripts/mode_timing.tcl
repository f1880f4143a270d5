# Setup and hold of one mode at SS and FF, on a stage database before sign-off
#
# MODE is func, capture or shift, MODE_DB the database and MODE_SPEF its
# parasitics (the flow writes global-route ones with estimate_parasitics
# -spef_file). The figures judge a stage; sign-off's timing check decides.

source [file join [file dirname [file normalize [info script]]] .. flow scripts common.tcl]
source [file join [file dirname [file normalize [info script]]] .. flow scripts clocked.tcl]

foreach name {MODE MODE_DB MODE_SPEF} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set mode $::env(MODE)
if { $mode ni {func capture shift} } {
  error "MODE must be func, capture or shift, not $mode"
}

read_db $::env(MODE_DB)
read_corner_libraries
foreach corner {SS FF} {
  read_spef -corner $corner $::env(MODE_SPEF)
}

# As in the shift stage, OpenSTA passes no rising edge through a clock gate
# cell whose SE is held at 1, so in shift the scan flops' SE pins are held in
# place of the scan_en port.
set constraints [file normalize [file join [file dirname [info script]] .. constraints]]
set sdc $constraints/$mode.sdc
if { $mode eq "shift" } {
  set file [open $sdc]
  set text [read $file]
  close $file
  set port_case {set_case_analysis 1 [get_ports scan_en]}
  set pin_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]}
  if { [string first $port_case $text] < 0 } {
    error "$sdc does not hold scan_en at 1"
  }
  set sdc [file join [pwd] mode_timing_shift.sdc]
  set file [open $sdc w]
  puts $file [string map [list $port_case $pin_case {[file dirname [info script]]} [list $constraints]] $text]
  close $file
}

set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
if { [regexp -line {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects|matched no).*$} $log line] } {
  error "$sdc names an object that does not exist: $line"
}
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# Path ends go stale at the next search, so each list is read out before the next.
foreach { check corner } { max SS max FF min SS min FF } {
  set paths [find_timing_paths -path_delay $check -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set failing [llength $paths]
  set worst {}
  set lines {}
  foreach path $paths {
    set slack [get_property $path slack]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
    if { [llength $lines] < 5 } {
      lappend lines [format "  %8.1f  %s -> %s" $slack [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
    }
  }
  if { $failing == 0 } {
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if { $worst eq {} || $slack < $worst } {
        set worst $slack
      }
    }
  }
  if { $worst eq {} } {
    error "no $check path was found at $corner"
  }
  puts [format "%s %s %s: worst %.1f ps, %d failing endpoints" $mode [expr { $check eq "max" ? "setup" : "hold" }] \
    $corner $worst $failing]
  puts [join $lines \n]
}

# Register clock pin slew at SS, against the 60 ps that sign-off sets at TT
set worst 0.0
set over 0
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  set worst [expr { max($worst, $slew) }]
  if { $slew > 60.0 } {
    incr over
  }
}
puts [format "%s clock pin slew at SS: worst %.1f ps, %d of %d pins over 60 ps" $mode $worst $over \
  [llength [all_registers -clock_pins]]]
