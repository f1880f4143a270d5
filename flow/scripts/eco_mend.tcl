# Settings and procedures of the timing ECO (eco.tcl and eco_route.tcl)

set eco_scripts [file dirname [info script]]

# Parasitics from the routed wires of a database file, extracted by a session
# of its own (eco_test.tcl) and read here at both corners
proc extract_routed { name db } {
  global build_dir
  run_test $name $db extract
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Hold margin of the repairs (ps)
set hold_margin 5.0

# One session of eco_test.tcl
proc run_test { name db mode } {
  global build_dir hold_margin
  file mkdir $build_dir/logs
  set log $build_dir/logs/${name}_$mode.log
  if { [catch {
    exec env ECO_TEST=$name ECO_TEST_DB=$db ECO_MODE=$mode ECO_HOLD_MARGIN=$hold_margin \
      openroad -no_init -threads [ord::thread_count] -exit [file join $::eco_scripts eco_test.tcl] > $log 2>@1
  } message] } {
    error "the $mode session of $name failed ($message), see $log"
  }
}

# Hold in one scan mode, from a session of its own on the parasitics that
# extract_routed wrote under the same name. Returns the pins under the margin
# (pin -> {corner slack ...}) and the worst slack and failing count per corner
# (corner -> {worst failing}).
proc test_mode { name db mode } {
  global build_dir
  file delete -force $build_dir/${name}_$mode.txt
  run_test $name $db $mode

  set path $build_dir/${name}_$mode.txt
  set misses [dict create]
  set summary [dict create]
  set file [open $path]
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    if { [regexp {^summary (SS|FF) (-?[0-9.e+]+) ([0-9]+)$} $line -> corner worst failing] } {
      dict set summary $corner [list $worst $failing]
    } elseif { [regexp {^(\S+) (SS|FF) (-?[0-9.]+)$} $line -> pin corner slack] } {
      dict set misses $pin $corner $slack
    } else {
      close $file
      error "$path:$number: unparsed line: $line"
    }
  }
  close $file
  if { [dict size $summary] != 2 } {
    error "$path has no summary line for each of SS and FF"
  }
  list $misses $summary
}

# Func figures of the current session: worst slack and failing endpoints per
# check and corner, and the slew and capacitance violations
proc func_figures { } {
  set figures [dict create]
  foreach { check corner } { max SS max FF min SS min FF } {
    set worst 1e6
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    set failing [llength [find_timing_paths -path_delay $check -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    dict set figures $check $corner [list $worst $failing]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  return $figures
}

# Every class that the verdict compares: name {worst failing} for the timing
# classes, name count for slew and capacitance. A timing class takes the
# worse of its corners.
proc verdict_classes { func capture shift } {
  set classes [dict create]
  foreach { class figures } [list setup [dict get $func max] hold_func [dict get $func min] \
                               hold_capture $capture hold_shift $shift] {
    set worst 1e6
    set failing 0
    dict for { corner pair } $figures {
      lassign $pair slack count
      set worst [expr { min($worst, $slack) }]
      set failing [expr { max($failing, $count) }]
    }
    dict set classes $class [list $worst $failing]
  }
  dict set classes slew [dict get $func slew]
  dict set classes cap [dict get $func cap]
  return $classes
}

# The figures table of one database, for the log and the report
proc figures_lines { label func capture shift } {
  set lines {}
  foreach { row check figures } [list "func setup" max [dict get $func max] \
                                    "func hold" min [dict get $func min] \
                                    "capture hold" min $capture "shift hold" min $shift] {
    foreach corner {SS FF} {
      lassign [dict get $figures $corner] worst failing
      lappend lines [format "%-8s %-13s %-3s %9.2f ps %6d failing" $label $row $corner $worst $failing]
    }
  }
  lappend lines [format "%-8s %-13s %-3s %9d violations" $label "max slew" "" [dict get $func slew]]
  lappend lines [format "%-8s %-13s %-3s %9d violations" $label "max cap" "" [dict get $func cap]]
  return $lines
}

# One resizer command inside the incremental global route. repair_timing
# takes the global-route source by itself while every net still has its
# wires, and it then stops with RSZ-0074 at the first net whose route, loaded
# from the guides, misses some of the pins. Such a net is set dont_touch, the
# incremental route is restarted, and the command runs again from where the
# repairs stand.
set eco_untouchable {}
proc repair_step { args } {
  global eco_untouchable
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 20 } { incr attempt } {
    utl::teeStringBegin
    set stopped [catch { {*}$args } message]
    set log [utl::teeStringEnd]
    if { !$stopped } {
      return
    }
    if { $message ne "RSZ-0074" || ![regexp {and net '([^']+)'} $log -> name] } {
      error "[lindex $args 0] stopped: $message"
    }
    puts "net $name is left as it is, since its global route misses some of its pins"
    [$block findNet $name] setDoNotTouch 1
    lappend eco_untouchable $name
    global_route -end_incremental -allow_congestion
    global_route -start_incremental -allow_congestion
  }
  error "[lindex $args 0] stopped with RSZ-0074 twenty times"
}

# Delay of one BUFx2_ASAP7_75t_L hold buffer at a single pin (ps), from the
# chain buffers of run r09 in sign-off's reports: 18 to 21 ps at SS and 10 to
# 12 at FF. The lower figures count the buffers that a miss needs, the upper
# one at SS what a buffer takes from func setup.
set mend_cell BUFx2_ASAP7_75t_L
set mend_delay_ss 18.0
set mend_delay_ff 10.0
set mend_cost_ss 24.0
# Func setup slack that a mended pin keeps at SS (ps), and buffers at most at one pin
set mend_setup_reserve 10.0
set mend_most 6

# The pin that a hold buffer goes in front of: the endpoint itself, or for an
# output port the input of the buffer that drives only that port. Empty where
# there is none.
proc mend_pin { name } {
  set port [get_ports -quiet $name]
  if { [llength $port] == 0 } {
    return [get_pins $name]
  }
  set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $port]]]
  if { $net eq "NULL" || [llength [$net getITerms]] != 1 } {
    return {}
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" } {
    return {}
  }
  set inst [$driver getInst]
  set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
  if { ![get_property $cell is_buffer] } {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return {}
}

# Func setup slack at SS through a pin (ps); a large figure where no path is constrained
proc func_setup_slack { pin } {
  if { [get_property $pin is_register_clock] } {
    return 1e6
  }
  set paths [find_timing_paths -path_delay max -scenes SS -through $pin]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  get_property [lindex $paths 0] slack
}

# Buffers in front of each listed pin, as many as its worse corner needs to
# reach the margin, while its func setup slack keeps the reserve
proc mend_capture_hold { misses margin } {
  global mend_cell mend_delay_ss mend_delay_ff mend_cost_ss mend_setup_reserve mend_most
  set inserted 0
  set mended 0
  set short {}
  dict for { name slacks } $misses {
    set count 0
    dict for { corner slack } $slacks {
      set delay [expr { $corner eq "SS" ? $mend_delay_ss : $mend_delay_ff }]
      set count [expr { max($count, int(ceil(($margin - $slack) / $delay))) }]
    }
    set count [expr { min($count, $mend_most) }]
    set pin [mend_pin $name]
    if { $pin eq {} } {
      lappend short "$name (no pin to buffer)"
      continue
    }
    set setup [func_setup_slack $pin]
    set allowed [expr { int(floor(($setup - $mend_setup_reserve) / $mend_cost_ss)) }]
    if { $allowed < $count } {
      lappend short [format "%s (needs %d, func setup %.1f ps allows %d)" $name $count $setup $allowed]
      set count [expr { max($allowed, 0) }]
    }
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $mend_cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name hold_test -net_name hold_test_net
    }
    incr inserted $count
    if { $count > 0 } {
      incr mended
    }
  }
  puts "capture hold: $inserted buffers at $mended pins"
  puts "capture hold left short at [llength $short] pins"
  foreach line $short {
    puts "  short: $line"
  }
}

# Each instance's master, location and orientation, and each net's pins, to
# find what the repairs changed
proc instance_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc net_states { } {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# The classes that got worse from one set of figures to the other, one line
# each. A timing class is worse when its worst slack falls, or when it fails
# on more endpoints than before. Slack is compared to 0.01 ps, since the
# figures come from two extractions of partly different wires.
proc worse_classes { before after } {
  set lines {}
  set old [verdict_classes [dict get $before func] [dict get $before capture] [dict get $before shift]]
  set new [verdict_classes [dict get $after func] [dict get $after capture] [dict get $after shift]]
  foreach class {setup hold_func hold_capture hold_shift} {
    lassign [dict get $old $class] old_worst old_failing
    lassign [dict get $new $class] new_worst new_failing
    if { $new_worst < $old_worst - 0.01 || ($new_worst < 0.0 && $new_failing > $old_failing) } {
      lappend lines [format "%s: worst %.2f ps on %d failing endpoints, was %.2f ps on %d" \
        $class $new_worst $new_failing $old_worst $old_failing]
    }
  }
  foreach { class old_count new_count } [list slew [dict get $old slew] [dict get $new slew] \
                                           cap [dict get $old cap] [dict get $new cap] \
                                           markers [dict get $before markers] [dict get $after markers] \
                                           antennas [dict get $before antennas] [dict get $after antennas]] {
    if { $new_count > $old_count } {
      lappend lines "$class: $new_count, was $old_count"
    }
  }
  return $lines
}
