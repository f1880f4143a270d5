# Arrivals and slews of every pin at TT in one mode, for the current profile (scripts/shift_current.py)

foreach name {CURRENT_DB CURRENT_SPEF CURRENT_MODE CURRENT_OUT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
foreach name {CURRENT_DB CURRENT_SPEF} {
  if { ![file exists $::env($name)] } {
    error "$name names $::env($name), which does not exist"
  }
}
set mode $::env(CURRENT_MODE)
if { $mode ni {func capture shift} } {
  error "CURRENT_MODE must be func, capture or shift, not $mode"
}

set repo [file dirname [file dirname [file normalize [info script]]]]
set build_dir [file dirname [file normalize $::env(CURRENT_DB)]]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
source $repo/flow/scripts/clocked.tcl

read_db $::env(CURRENT_DB)
read_corner_libraries {TT}
read_spef -corner TT $::env(CURRENT_SPEF)

# Clocks, case analysis, drivers and loads of the mode's constraints
# The mode's port delays place each port change at its budget, but the simulation changes the ports at known times,
# so every data input is timed from a virtual clock named ports with no delay instead. Exceptions change no arrival
# and are left out. As in scripts/mode_timing.tcl, shift holds the scan flops' SE pins in place of the scan_en
# port, because OpenSTA passes no rising edge through a clock gate whose SE is held at 1.
set constraints $repo/constraints
set kept {}
foreach file_name [list $mode.sdc [expr { $mode eq "func" ? "zdec_flow.sdc" : "zdec_test.sdc" }]] {
  set file [open $constraints/$file_name]
  set text [read $file]
  close $file
  foreach line [split $text \n] {
    if { [regexp {^(create_clock|set_case_analysis|set_driving_cell|set_load) } $line] } {
      lappend kept $line
    }
  }
}
set port_case {set_case_analysis 1 [get_ports scan_en]}
set pin_case {set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]}
if { $mode eq "shift" } {
  if { [lsearch -exact $kept $port_case] < 0 } {
    error "$constraints/shift.sdc does not hold scan_en at 1"
  }
  set kept [lreplace $kept [lsearch -exact $kept $port_case] [lsearch -exact $kept $port_case] $pin_case]
}
if { [llength [lsearch -all -regexp $kept {^create_clock }]] == 0 } {
  error "the $mode constraints create no clock"
}
set sdc [file join [file dirname [file normalize $::env(CURRENT_OUT)]] current_$mode.sdc]
set file [open $sdc w]
puts $file [join $kept \n]
close $file

utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
if { [regexp -line {^\[WARNING STA-[0-9]+\].*(?:not found|no valid objects|matched no).*$} $log line] } {
  error "$sdc names an object that does not exist: $line"
}
set_propagated_clock [all_clocks]
set period [get_property [lindex [all_clocks] 0] period]
create_clock -name ports -period $period
set_input_delay 0 -clock ports [all_inputs -no_clocks]
sta::find_timing

# Arrivals of every driver, by clock edge and transition, as the earliest and latest over the path tags
# A line: A pin clock edge transition min_ps max_ps clock_path; S pin rise_ps fall_ps for every pin.
set out [open $::env(CURRENT_OUT).tmp w]
fconfigure $out -buffersize 1000000
puts $out "# mode $mode, TT, [file tail $::env(CURRENT_DB)], [file tail $::env(CURRENT_SPEF)]"
foreach line $kept {
  puts $out "# sdc $line"
}
puts $out "# sdc create_clock -name ports -period $period"
set drivers 0
set timed 0
set port_pins [lmap port [get_ports *] { sta::get_port_pin $port }]
set pins [concat $port_pins [get_pins -hierarchical *]]
set ports [llength $port_pins]
set count 0
foreach pin $pins {
  set name [get_full_name $pin]
  set direction [get_property $pin direction]
  set driving [expr { [incr count] <= $ports ? "input" : "output" }]
  puts $out "S $name [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]"
  if { $direction ne $driving } {
    continue
  }
  incr drivers
  set found [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $rf $side]
      while { [$paths has_next] } {
        set path [$paths next]
        set fields [split [$path tag]]
        set clock [lindex $fields 3]
        set edge [lindex $fields 4]
        if { $edge ni {^ v} } {
          continue
        }
        set key [list $clock $edge $rf]
        set time [expr { [$path arrival] * 1e12 }]
        set clock_path [expr { [lindex $fields 5] eq "(clock" }]
        if { ![dict exists $found $key] } {
          dict set found $key [list 1e30 -1e30 0]
        }
        lassign [dict get $found $key] low high flag
        if { $side eq "min" && $time < $low } {
          set low $time
        }
        if { $side eq "max" && $time > $high } {
          set high $time
        }
        dict set found $key [list $low $high [expr { $flag || $clock_path }]]
      }
      $paths finish
    }
  }
  if { [dict size $found] > 0 } {
    incr timed
  }
  dict for { key value } $found {
    lassign $key clock edge rf
    lassign $value low high flag
    puts $out [format "A %s %s %s %s %.2f %.2f %d" $name $clock $edge $rf $low $high $flag]
  }
}
close $out
file rename -force $::env(CURRENT_OUT).tmp $::env(CURRENT_OUT)
puts "current timing: mode $mode, [llength $pins] pins, $drivers drivers, $timed with an arrival"
