# Swap rule and timing floors shared by the swap and its guard

# Margins in ps, derived in doc/plan.rst
set vt_corners {SS TT FF}
set vt_margin 10.0
set vt_macro_margin 20.0
set vt_mode_allowance 0.5
set vt_hold_allowance 0.1
set vt_hold_reserve 5.0
set vt_batches {300 150 80 50 30 20 10}
set vt_recovery 0.3

# The sign-off mode's own constraints, with the clock tree built. OpenSTA passes no rising edge through a clock
# gate cell whose SE is held at 1, so in shift the scan flops' SE pins are held in place of the scan_en port.
proc read_mode_constraints { mode } {
  set flow_sdc $::env(FLOW_SDC)
  set ::env(FLOW_SDC) [file join [file dirname $flow_sdc] $mode.sdc]
  set ::clock_tree_built 1
  read_constraints
  set ::env(FLOW_SDC) $flow_sdc
  set_propagated_clock [all_clocks]
  if { $mode eq "shift" } {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH*"] -filter "name == SE"]
  }
}

# {corner endpoint} -> slack in ps of the worst path to each timed endpoint
proc endpoint_slacks { check corners } {
  set slacks [dict create]
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 10000000 \
      -endpoint_path_count 1] {
      set key [list $corner [get_full_name [get_property $path endpoint]]]
      set slack [get_property $path slack]
      if { ![dict exists $slacks $key] || $slack < [dict get $slacks $key] } {
        dict set slacks $key $slack
      }
    }
  }
  if { [dict size $slacks] == 0 } {
    error "no $check path at $corners"
  }
  return $slacks
}

proc worst_of { slacks } {
  tcl::mathfunc::min {*}[dict values $slacks]
}

# Setup floor of a mode: the margin, or in the test modes, whose worst paths have hundreds of ps, release 1.1's
# worst less the allowance, so that the swap leaves their worst slack as it is.
proc mode_setup_floor { mode base } {
  global vt_margin vt_mode_allowance
  if { $mode eq "func" } {
    return $vt_margin
  }
  expr { max($vt_margin, [worst_of $base] - $vt_mode_allowance) }
}

# The database escapes the brackets in instance names, and the timer does not.
proc timer_name { inst } {
  string map {"\\\[" "\[" "\\\]" "\]"} [$inst getName]
}

# Buffers, inverters, muxes and clock gates from the clock ports to the register and macro clock pins
proc clock_network_cells { } {
  set block [ord::get_db_block]
  set nets {}
  foreach port {clk ring_clk scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    lappend nets [[$block findBTerm $port] getNet]
  }
  set cells [dict create]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [timer_name $inst]
      if { ![$iterm isInputSignal] || [$master isBlock] || [dict exists $cells $name] } {
        continue
      }
      set pin [get_pins $name/[[$iterm getMTerm] getName]]
      if { [$master isSequential] && ![get_property [get_cells $name] is_clock_gate] } {
        if { ![get_property $pin is_register_clock] } {
          error "clock net [$net getName] reaches [get_full_name $pin], which is no clock pin"
        }
        continue
      }
      dict set cells $name 1
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  if { [dict size $cells] == 0 } {
    error "no clock network cell found"
  }
  return $cells
}

# The logic that drives the other inputs of the clock network's gates and muxes, back to registers and ports.
# The timer takes the worst slew of all arcs into a pin, so a slower cell there would slow the clock edges.
proc clock_control_cells { network } {
  set block [ord::get_db_block]
  set cells [dict create]
  set pending {}
  dict for { name value } $network {
    set inst [$block findInst [string map {"[" "\\[" "]" "\\]"} $name]]
    if { $inst eq "NULL" } {
      error "no instance $name"
    }
    if { [get_property [get_cells $name] is_clock_gate] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isInputSignal] && $net ne "NULL" } {
        lappend pending $net
      }
    }
  }
  while { [llength $pending] > 0 } {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set name [timer_name $inst]
    if { [dict exists $network $name] || [dict exists $cells $name] || [[$inst getMaster] isSequential] } {
      continue
    }
    dict set cells $name 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
        lappend pending [$iterm getNet]
      }
    }
  }
  return $cells
}

# name -> master of every logic cell in LVT or SLVT off the clock network
proc swap_candidates { network } {
  set candidates [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} } {
      continue
    }
    set name [timer_name $inst]
    if { [dict exists $network $name] } {
      continue
    }
    if { ![regexp {_ASAP7_75t_(L|SL)$} [$master getName]] } {
      continue
    }
    # Fillers and taps have no signal pin and no leakage in Liberty.
    set signal 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] eq "SIGNAL" } {
        set signal 1
      }
    }
    if { $signal } {
      dict set candidates $name [$master getName]
    }
  }
  return $candidates
}

# The RVT master of the same cell, which shares its footprint and pins
proc higher_flavour { base flavour } {
  set target ${base}_ASAP7_75t_R
  if { [llength [get_lib_cells -quiet */$target]] == 0 } {
    error "${base}_ASAP7_75t_$flavour has no RVT master"
  }
  return $target
}

# name -> worst setup slack in ps through any pin of the cell
proc cell_slacks { candidates } {
  set slacks [dict create]
  sta::find_timing
  foreach name [dict keys $candidates] {
    set worst 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_max]
      if { $slack ne "INF" && $slack < $worst } {
        set worst $slack
      }
    }
    dict set slacks $name $worst
  }
  return $slacks
}

proc touches_macro { pins } {
  foreach pin $pins {
    if { ![get_property $pin is_port] && [get_property [get_cells -of_objects $pin] is_memory] } {
      return 1
    }
  }
  return 0
}

# Registers clocked from the same leaf nets as the path's launching and capturing registers. Their clock pins
# load those nets, so their flavour moves the path's clock arrivals by a fraction of a ps.
proc clock_neighbours { pins } {
  set names {}
  foreach pin $pins {
    if { $pin eq "NULL" || [get_property $pin is_port] } {
      continue
    }
    foreach clock_pin [get_pins -of_objects [get_cells -of_objects $pin]] {
      if { ![get_property $clock_pin is_register_clock] } {
        continue
      }
      foreach load [get_pins -quiet -of_objects [get_nets -of_objects $clock_pin] -filter "direction == input"] {
        lappend names [list [get_full_name [get_cells -of_objects $load]] 0.0 3]
      }
    }
  }
  return $names
}

# The port budgets count from the clock arrival at one register of each clock (sdc.tcl's at_mean_arrival), so
# the registers on that register's clock leaf net keep their flavour.
proc reference_neighbours { } {
  set names [dict create]
  set references [lmap key [array names ::clock_arrival::chosen] { set ::clock_arrival::chosen($key) }]
  if { [llength $references] == 0 } {
    error "the constraints chose no reference register for the port budgets"
  }
  foreach item [clock_neighbours $references] {
    dict set names [lindex $item 0] 1
  }
  return $names
}

# The timer takes the worst slew of all arcs into an output pin, so the drivers of a path cell's other inputs
# can slow the path too.
proc side_drivers { cell } {
  set names {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend names [list [get_full_name [get_cells -of_objects $driver]] 0.0 2]
    }
  }
  return $names
}

# Endpoints below their floors, each as {check deficit {{cell delay tier} ...} endpoint slack floor}. A setup endpoint keeps its floor, or
# release 1.1's slack less the allowance where that was lower. Paths from or to a macro, whose views are
# typical-only, keep the macro margin. A hold endpoint keeps the hold reserve, or release 1.1's slack less the
# hold allowance where that was lower. The cells come in three tiers: those on the path (for hold the capturing
# register), then the drivers of their other inputs (for hold the loads that share the path's nets), and last the
# registers that share the path's clock leaf nets.
proc failing_paths { setup_base hold_base floor reserve corners } {
  global vt_margin vt_macro_margin vt_mode_allowance vt_hold_allowance
  set macro_extra [expr { $vt_macro_margin - $vt_margin }]
  set failing {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 10000000 -endpoint_path_count 1 \
    -slack_max [expr { $floor + $macro_extra }]] {
    set endpoint [get_property $path endpoint]
    set startpoint [get_property $path startpoint]
    set key [list SS [get_full_name $endpoint]]
    set limit $floor
    if { [touches_macro [list $endpoint $startpoint]] } {
      set limit [expr { $floor + $macro_extra }]
    }
    if { [dict exists $setup_base $key] } {
      set limit [expr { min($limit, [dict get $setup_base $key] - $vt_mode_allowance) }]
    }
    set slack [get_property $path slack]
    if { $slack >= $limit } {
      continue
    }
    set cells {}
    set sides {}
    set previous {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if { $pin ne "NULL" && ![get_property $pin is_port] && [get_property $pin direction] eq "output" && $previous ne {} } {
        set cell [get_cells -of_objects $pin]
        lappend cells [list [get_full_name $cell] [expr { $arrival - $previous }] 1]
        lappend sides {*}[side_drivers $cell]
      }
      set previous $arrival
    }
    set cells [concat $cells $sides]
    if { ![get_property $endpoint is_port] } {
      lappend cells [list [get_full_name [get_cells -of_objects $endpoint]] 10.0 1]
    }
    lappend failing [list max [expr { $limit - $slack }] [concat $cells [clock_neighbours [list $startpoint $endpoint]]] \
      [get_full_name $endpoint] $slack $limit]
  }
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max $reserve] {
      set endpoint [get_property $path endpoint]
      set key [list $corner [get_full_name $endpoint]]
      set limit $reserve
      if { [dict exists $hold_base $key] } {
        set limit [expr { min($limit, [dict get $hold_base $key] - $vt_hold_allowance) }]
      }
      set slack [get_property $path slack]
      if { $slack >= $limit } {
        continue
      }
      set cells {}
      if { ![get_property $endpoint is_port] } {
        lappend cells [list [get_full_name [get_cells -of_objects $endpoint]] 1e6 1]
      }
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if { $pin ne "NULL" && ([get_property $pin direction] eq "output" || [get_property $pin is_port]) } {
          foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
            lappend cells [list [get_full_name [get_cells -of_objects $load]] 0.0 2]
          }
        }
      }
      lappend failing [list min [expr { $limit - $slack }] \
        [concat $cells [clock_neighbours [list [get_property $path startpoint] $endpoint]]] \
        [get_full_name $endpoint] $slack $limit]
    }
  }
  return $failing
}

proc read_swaps { file_name } {
  set swaps [dict create]
  set file [open $file_name]
  foreach line [split [string trim [read $file]] \n] {
    if { [llength $line] != 3 } {
      error "$file_name: unreadable line '$line'"
    }
    lassign $line name from to
    dict set swaps $name [list $from $to]
  }
  close $file
  return $swaps
}

proc write_swaps { file_name swapped } {
  set file [open $file_name.tmp w]
  foreach name [lsort [dict keys $swapped]] {
    set inst [get_cells $name]
    puts $file [list $name [dict get $swapped $name] [get_property $inst ref_name]]
  }
  close $file
  file rename -force $file_name.tmp $file_name
}
