# Settings and procedures of the timing ECO (eco.tcl and eco_route.tcl):
# extraction, clock leaves and capture hold

set eco_scripts [file dirname [info script]]

# Parasitics from the routed wires, written and read at both corners
proc extract_routed { name } {
  global build_dir platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Hold in the capture mode, listed by a session of its own (eco_test.tcl) on
# the parasitics that extract_routed wrote under the same name
set hold_margin 5.0
proc list_capture_misses { name db } {
  global build_dir hold_margin
  set log $build_dir/logs/${name}_capture.log
  file delete -force $build_dir/${name}_capture.txt
  if { [catch {
    exec env ECO_TEST=$name ECO_TEST_DB=$db ECO_HOLD_MARGIN=$hold_margin openroad -no_init -threads [ord::thread_count] -exit \
      [file join $::eco_scripts eco_test.tcl] > $log 2>@1
  } message] } {
    error "the capture hold list of $name failed ($message), see $log"
  }
  read_capture_misses $build_dir/${name}_capture.txt
}

# A leaf buffer moves when the centre of its registers lies further than this
# (um) and one of them sees more clock slew than leaf_slew (ps, the larger
# corner). Sign-off limits clock-pin slew to 60 ps at TT; on these long leaf
# wires the slew is set by the wire, and run r09's worst pin had 112 ps at SS
# for 110 at TT.
set leaf_distance 15.0
set leaf_slew 50.0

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

# The capture list: pin -> {corner slack ...}
proc read_capture_misses { path } {
  set misses [dict create]
  set file [open $path]
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    if { ![regexp {^(\S+) (SS|FF) (-?[0-9.]+)$} $line -> pin corner slack] } {
      close $file
      error "$path:$number: unparsed line: $line"
    }
    dict set misses $pin $corner $slack
  }
  close $file
  return $misses
}

# Whether every load of a net is a register clock pin
proc register_clock_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] || ![[$inst getMaster] isSequential] } {
      return {}
    }
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if { ![get_property $pin is_register_clock] } {
      return {}
    }
    lappend loads $iterm
  }
  return $loads
}

# Clock buffers that drive only register clock pins, with those registers'
# centre further than limit um away: {inst x y distance} each, in um
proc far_clock_leaves { limit slew_limit } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  set buffers [dict create]
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { ![dict exists $buffers $master] } {
      dict set buffers $master [get_property [lindex [get_lib_cells */$master] 0] is_buffer]
    }
    if { [$inst isFixed] || ![dict get $buffers $master] } {
      continue
    }
    set loads [register_clock_loads $net]
    if { [llength $loads] == 0 } {
      continue
    }
    set sx 0.0
    set sy 0.0
    foreach iterm $loads {
      lassign [$iterm getAvgXY] ok x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    set cx [expr { $sx / [llength $loads] / $dbu }]
    set cy [expr { $sy / [llength $loads] / $dbu }]
    set box [$inst getBBox]
    set ix [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
    set iy [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
    set distance [expr { hypot($cx - $ix, $cy - $iy) }]
    if { $distance <= $limit } {
      continue
    }
    set slew 0.0
    foreach iterm $loads {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set slew [expr { max($slew, [get_property $pin slew_max]) }]
    }
    if { $slew > $slew_limit } {
      lappend leaves [list $inst $cx $cy $distance]
    }
  }
  puts [format "%d clock leaf buffers lie more than %.1f um from their registers' centre with a clock slew over %.0f ps" \
    [llength $leaves] $limit $slew_limit]
  return $leaves
}

# Each far leaf buffer goes to its registers' centre; detailed_placement legalizes it after.
proc move_clock_leaves { leaves } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach leaf $leaves {
    lassign $leaf inst cx cy distance
    set box [$inst getBBox]
    set width [expr { [$box xMax] - [$box xMin] }]
    set height [expr { [$box yMax] - [$box yMin] }]
    $inst setLocation [expr { round($cx * $dbu - $width / 2.0) }] [expr { round($cy * $dbu - $height / 2.0) }]
    $inst setPlacementStatus PLACED
    puts [format "clock leaf %s moved %.1f um to %.1f %.1f" [$inst getName] $distance $cx $cy]
  }
}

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
        -buffer_name hold_test -net_name hold_test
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
