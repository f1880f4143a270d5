# Hold chains for the port and shift stages: a chain of delay cells sized to
# each pin's worst hold miss, paid for by its setup slack at SS

# HB4xp67 delays by about 28 ps at FF and 50 to 55 ps at SS. The delay cells
# are barred from synthesis and repair (the platform's *xp* rule) and are
# placed here by name only. Each costs at most 60 ps of setup at SS, and a
# chain leaves 25 ps of setup slack in reserve; where one delay cell is too
# slow, a buffer is tried.
set hold_delay_cell HB4xp67_ASAP7_75t_L
set hold_delay_step [dict create FF 27.0 SS 50.0]
set hold_delay_setup 60.0
set hold_mend_cell BUFx2_ASAP7_75t_L
set hold_setup_reserve 25.0

# Delay cells needed for a hold slack at one corner, with 2 ps to spare
proc hold_chain_count { slack corner } {
  expr { int(ceil((2.0 - $slack) / [dict get $::hold_delay_step $corner])) }
}

# Keep the larger count for a pin in the dictionary that need_var names
proc hold_chain_need { need_var name count } {
  upvar 1 $need_var need
  if { ![dict exists $need $name] || [dict get $need $name] < $count } {
    dict set need $name $count
  }
}

# A flat list of pin, cell and count from a dictionary of pin and count,
# each chain cut to what the pin's setup slack at SS pays for
proc hold_chain_plan { need } {
  set plan {}
  dict for { name count } $need {
    set setup [find_timing_paths -path_delay max -scenes SS -to [get_pins $name]]
    if { [llength $setup] == 0 } {
      continue
    }
    set spare [expr { [get_property [lindex $setup 0] slack] - $::hold_setup_reserve }]
    set count [expr { min($count, int(floor($spare / $::hold_delay_setup))) }]
    if { $count > 0 } {
      lappend plan $name $::hold_delay_cell $count
    } elseif { $spare > $::hold_setup_reserve } {
      lappend plan $name $::hold_mend_cell 1
    }
  }
  return $plan
}

# Insert a plan's chains in front of their pins; returns the number of cells
proc hold_chain_insert { plan prefix } {
  set cells 0
  foreach { name cell count } $plan {
    set pin [get_pins $name]
    for { set index 0 } { $index < $count } { incr index } {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name $prefix -net_name $prefix
    }
    incr cells $count
  }
  return $cells
}

# The mean location of a list of instance terminals, in database units
proc iterm_centre { iterms } {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]
}

# The flow SDC counts the port budgets from the register nearest the mean
# clock arrival, and picks it when it is read, with the parasitics then in
# place. Read straight after the database, it picks with wires of no length,
# and on global-route wires that register can lie far from the mean: r14's
# leaf stage timed smp_ready from a register clocked 716 ps at SS against a
# mean near 600 ps, and gave -60.7 ps of setup on 811 port paths that the same
# database, timed with its wires in place before the SDC, passes. So the
# stages from the global route on estimate the wires first, as sign-off reads
# its parasitics before the SDC.
proc read_routed_constraints { } {
  global platform_dir
  source $platform_dir/setRC.tcl
  estimate_parasitics -global_routing
  read_clocked_constraints
  estimate_parasitics -global_routing
}
