# Guard of the threshold-voltage swap in one sign-off mode (VT_MODE)
#
# With VT_BASE unset, the run writes release 1.1's figures (VT_OUT). With VT_BASE set, it holds the swapped
# database to them: the changed cells, the margin of every swapped cell, and every endpoint's floor.

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) clocked.tcl]
source [file join [file dirname [info script]] rules.tcl]

set mode $::env(VT_MODE)
read_db $::env(VT_DB)
read_corner_libraries $vt_corners
foreach corner $vt_corners {
  read_spef -corner $corner $::env(VT_SPEF)
}
read_mode_constraints $mode

set masters [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [timer_name $inst] [[$inst getMaster] getName]
}
set setup [endpoint_slacks max SS]
set hold [endpoint_slacks min $vt_corners]

# Release 1.1's figures, and its endpoint slacks as a table for scripts/timing_separation.py
if { ![info exists ::env(VT_BASE)] } {
  set file [open $::env(VT_OUT).tmp w]
  puts $file [list masters $masters setup $setup hold $hold]
  close $file
  set table [open [file rootname $::env(VT_OUT)].tsv w]
  foreach { check slacks } [list max $setup min $hold] {
    dict for { key slack } $slacks {
      puts $table [join [list $check {*}$key $slack] \t]
    }
  }
  close $table
  file rename -force $::env(VT_OUT).tmp $::env(VT_OUT)
  puts "release 1.1's figures of $mode written to $::env(VT_OUT)"
  exit
}

set file [open $::env(VT_BASE)]
set base [read $file]
close $file
foreach key {masters setup hold} {
  if { ![dict exists $base $key] } {
    error "$::env(VT_BASE) has no $key"
  }
}
set faults {}
proc fault { text } {
  global faults
  lappend faults $text
}

# Changed cells: a higher flavour of the same cell, off the clock network
set network [clock_network_cells]
set rank {SL 0 L 1 R 2}
set swapped {}
if { [dict size $masters] != [dict size [dict get $base masters]] } {
  fault "[dict size $masters] instances, release 1.1 has [dict size [dict get $base masters]]"
}
dict for { name before } [dict get $base masters] {
  if { ![dict exists $masters $name] } {
    fault "$name is missing"
    continue
  }
  set after [dict get $masters $name]
  if { $after eq $before } {
    continue
  }
  if { ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $before -> old_base old_flavour]
    || ![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $after -> new_base new_flavour]
    || $old_base ne $new_base || [dict get $rank $new_flavour] <= [dict get $rank $old_flavour] } {
    fault "$name changed from $before to $after, which is no swap to a higher threshold"
  } elseif { [dict exists $network $name] } {
    fault "$name is on the clock network and was swapped"
  }
  lappend swapped $name
}
puts "$mode: [llength $swapped] cells swapped"
if { [llength $swapped] == 0 } {
  fault "no cell is swapped"
}

# Endpoint floors
set floor [mode_setup_floor $mode [dict get $base setup]]
set macro_extra [expr { $vt_macro_margin - $vt_margin }]
dict for { key slack } [dict get $base setup] {
  if { ![dict exists $setup $key] } {
    fault "setup endpoint [lindex $key 1] is no longer timed"
    continue
  }
  set limit [expr { min($floor + $macro_extra, [dict get $base setup $key] - $vt_mode_allowance) }]
  if { [dict get $setup $key] < $limit } {
    # Only paths from or to a macro keep the wider margin; the check below tells them apart.
    lappend below [lindex $key 1]
  }
}
if { [info exists below] } {
  foreach path [find_timing_paths -path_delay max -scenes SS -to [get_pins -quiet $below] \
    -group_path_count 10000000 -endpoint_path_count 1] {
    set key [list SS [get_full_name [get_property $path endpoint]]]
    set limit $floor
    if { [touches_macro [list [get_property $path endpoint] [get_property $path startpoint]]] } {
      set limit [expr { $floor + $macro_extra }]
    }
    set limit [expr { min($limit, [dict get $base setup $key] - $vt_mode_allowance) }]
    set slack [get_property $path slack]
    if { $slack < $limit } {
      fault [format "setup at SS: %s has %.2f ps, floor %.2f ps" [lindex $key 1] $slack $limit]
    }
  }
}
dict for { key slack } [dict get $base hold] {
  if { ![dict exists $hold $key] } {
    fault "hold endpoint [lindex $key 1] at [lindex $key 0] is no longer timed"
    continue
  }
  set limit [expr { min($vt_hold_reserve, $slack - $vt_hold_allowance) }]
  if { [dict get $hold $key] < $limit } {
    fault [format "hold at %s: %s has %.2f ps, floor %.2f ps" {*}$key [dict get $hold $key] $limit]
  }
}

# Margin of each swapped cell
set worst_cell {}
dict for { name slack } [cell_slacks [dict create {*}[concat {*}[lmap name $swapped { list $name 1 }]]]] {
  if { $worst_cell eq {} || $slack < [lindex $worst_cell 1] } {
    set worst_cell [list $name $slack]
  }
  if { $slack < $floor - 0.01 } {
    fault [format "swapped cell %s has %.2f ps of setup slack at SS, margin %.2f ps" $name $slack $floor]
  }
}

# Slew at every input pin against the cells' Liberty limit, which sign-off holds
set slew_limit 320.0
set worst_slew 0.0
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slew [get_property $pin slew_max]
  set worst_slew [expr { max($worst_slew, $slew) }]
  if { $slew > $slew_limit } {
    fault [format "slew at %s is %.1f ps, limit %.0f ps" [get_full_name $pin] $slew $slew_limit]
  }
}

# Worst figures against release 1.1's
set report [open $::env(VT_OUT) w]
puts $report [format "%-8s %d cells swapped, least slack of a swapped cell %.2f ps (%s), margin %.2f ps" \
  $mode [llength $swapped] [lindex $worst_cell 1] [lindex $worst_cell 0] $floor]
puts $report [format "%-8s input slew %7.1f ps, limit %.0f ps" $mode $worst_slew $slew_limit]
puts $report [format "%-8s setup SS  %8.2f ps, release 1.1 %8.2f ps" $mode [worst_of $setup] \
  [worst_of [dict get $base setup]]]
if { [worst_of $setup] < [worst_of [dict get $base setup]] - 1.0 } {
  fault "worst setup fell by more than 1 ps"
}
foreach corner $vt_corners {
  set now [worst_of [dict filter $hold script { key value } { string equal [lindex $key 0] $corner }]]
  set before [worst_of [dict filter [dict get $base hold] script { key value } { string equal [lindex $key 0] $corner }]]
  puts $report [format "%-8s hold %-3s  %8.2f ps, release 1.1 %8.2f ps" $mode $corner $now $before]
  if { $now < $before - 1.0 } {
    fault "worst hold at $corner fell by more than 1 ps"
  }
}
foreach text [lrange $faults 0 49] {
  puts $report "FAULT $text"
}
puts $report "$mode: [llength $faults] faults"
close $report
puts [exec cat $::env(VT_OUT)]
if { [llength $faults] > 0 } {
  error "the swap breaks [llength $faults] of its rules in $mode"
}
