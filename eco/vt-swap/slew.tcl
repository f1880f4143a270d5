# Slew repair of the swapped database
#
# An RVT cell drives more weakly than its LVT twin, so a long net behind a swapped driver can pass the cells'
# slew limit. Such swaps are undone, the net's driver first and then the drivers of its inputs, until no pin with
# a swapped driver is over the limit less the reserve, and no pin at all over the limit.

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) clocked.tcl]
source [file join [file dirname [info script]] rules.tcl]

set vt_slew_limit 320.0
set vt_slew_reserve 10.0

read_db $::env(VT_START)
read_corner_libraries $vt_corners
foreach corner $vt_corners {
  read_spef -corner $corner $::env(VT_SPEF)
}
read_mode_constraints func
set swaps [read_swaps $::env(VT_SWAPS)]

proc slow_pins { limit } {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "direction == input"] {
    if { [get_property $pin slew_max] > $limit } {
      lappend pins $pin
    }
  }
  return $pins
}

proc net_driver { pin } {
  set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
  if { [llength $drivers] == 0 } {
    return {}
  }
  get_full_name [get_cells -of_objects [lindex $drivers 0]]
}

proc undo { name } {
  global swaps
  if { ![dict exists $swaps $name] } {
    return 0
  }
  replace_cell [get_cells $name] [lindex [get_lib_cells */[lindex [dict get $swaps $name] 0]] 0]
  dict unset swaps $name
  return 1
}

set limit [expr { $vt_slew_limit - $vt_slew_reserve }]
set total 0
for { set round 1 } { $round <= 10 } { incr round } {
  set slow [slow_pins $limit]
  if { [llength $slow] == 0 } {
    break
  }
  set count 0
  foreach pin $slow {
    set driver [net_driver $pin]
    if { $driver eq {} } {
      continue
    }
    set undone [undo $driver]
    if { !$undone } {
      foreach input [get_pins -of_objects [get_cells $driver] -filter "direction == input"] {
        set upstream [net_driver $input]
        if { $upstream ne {} } {
          incr undone [undo $upstream]
        }
      }
    }
    incr count $undone
  }
  puts "slew round $round: [llength $slow] pins over [format %.0f $limit] ps, $count swaps undone"
  # Pins left with no swapped driver have release 1.1's slew, which sign-off passed.
  if { $count == 0 } {
    break
  }
  incr total $count
}
set over [slow_pins $vt_slew_limit]
if { [llength $over] > 0 } {
  error "[llength $over] pins over [format %.0f $vt_slew_limit] ps, for example [get_full_name [lindex $over 0]]"
}

set worst 0.0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set worst [expr { max($worst, [get_property $pin slew_max]) }]
}
puts [format "%d swaps undone for slew, %d kept, worst input slew %.1f ps" $total [dict size $swaps] $worst]

set file [open $::env(VT_OUT).tmp w]
foreach name [lsort [dict keys $swaps]] {
  puts $file [list $name {*}[dict get $swaps $name]]
}
close $file
file rename -force $::env(VT_OUT).tmp $::env(VT_OUT)
write_db $::env(VT_DB)
