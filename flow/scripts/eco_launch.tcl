# Stronger launching registers in the routed timing ECO (eco.tcl)
#
# r18's sign-off left one setup miss at SS, -1.68 ps from
# u_decoder.buffer_count[0] into the write data of tile cache 6. The
# register is an SDFHx1 whose QN drives 16 loads with a 141 ps slew, and its
# clock-to-output took 107 ps of the path. The resizer's setup repair sizes
# gates and buffers on a path but left that register as it was in both rounds,
# and a third round probed on r18's result swapped the pins of a gate on the
# 62-load net further down instead; its route moved that net's wires and the
# path ended at -22.6 ps. On the second round's extraction, the same register
# as an SDFHx2 gave every path through QN at least 21.4 ps of setup at SS
# (was -1.68 ps), for 7 ps less hold at FF on the paths that it launches
# (worst 21.1 ps, at u_decoder.second_tag[1]/SI).
#
# So, before the resizer's setup repair, each register that launches a path
# with less than launch_setup_margin of setup at SS is tried in each stronger
# drive of its own cell and threshold voltage, and takes the smallest one that
# brings the paths through its outputs to the margin, or else the one that
# gains most, as long as every path that it launches keeps the repairs' hold
# margin at each fast corner of the round. A cell of the same pins keeps its
# nets' extracted parasitics in the session; eco.tcl routes the nets of a
# resized cell again.

# Setup slack at SS sought through a resized register's outputs (ps): the
# route of a round took 1.97 ps from the estimate on r18's last miss, and
# the resized register's own nets are routed again.
set launch_setup_margin 10.0
# Least gain that justifies a new cell (ps)
set launch_min_gain 1.0
# Most registers tried in one round
set launch_max_registers 100

# Worst setup slack at SS over the paths through the outputs of a timing
# cell, and worst hold slack at the fast corners over the paths it launches
proc launch_figures { cell fast_corners } {
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set setup 1e9
  foreach path [find_timing_paths -path_delay max -scenes SS -through $outputs] {
    set setup [expr { min($setup, [get_property $path slack]) }]
  }
  set hold 1e9
  foreach corner $fast_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -from $cell] {
      set hold [expr { min($hold, [get_property $path slack]) }]
    }
  }
  return [list $setup $hold]
}

# The stronger drives of a register's master: the same name with a higher
# drive number, in the libraries and not in the do-not-use list, weakest first
proc stronger_masters { master } {
  global dont_use_cells
  if { ![regexp {^(.+)x([0-9]+)(_ASAP7_75t_[A-Z]+)$} $master -> base drive vt] } {
    return {}
  }
  set found {}
  foreach lib_cell [get_lib_cells -quiet */${base}x*${vt}] {
    set name [get_name $lib_cell]
    if { ![regexp "^${base}x(\[0-9\]+)${vt}\$" $name -> other] || $other <= $drive } {
      continue
    }
    set barred 0
    foreach pattern $dont_use_cells {
      if { [string match $pattern $name] } {
        set barred 1
      }
    }
    if { !$barred } {
      lappend found [list $other $name]
    }
  }
  return [lmap item [lsort -integer -index 0 -unique $found] { lindex $item 1 }]
}

# Returns the registers resized, each as name, old master and new master.
proc size_launch_registers { } {
  global launch_setup_margin launch_min_gain launch_max_registers hold_margin eco_corners
  set fast_corners [lsearch -all -inline -not -exact $eco_corners SS]
  # Start points are listed first, since later queries free the paths that
  # find_timing_paths returned.
  set starts {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $launch_setup_margin] {
    lappend starts [get_full_name [get_property $path startpoint]]
  }
  set seen [dict create]
  set registers {}
  foreach name $starts {
    # A register's path starts at its output pin, a port's at the port.
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    if { [[$inst getMaster] isBlock] || [$inst findITerm CLK] eq "NULL" || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    if { [llength [stronger_masters [[$inst getMaster] getName]]] > 0 } {
      lappend registers [list $inst $cell]
    }
  }
  puts "[llength $registers] registers launch a path under $launch_setup_margin ps of setup at SS and have a stronger drive"
  if { [llength $registers] > $launch_max_registers } {
    error "[llength $registers] registers to resize, more than $launch_max_registers: the round's input is far from closure"
  }

  set resized {}
  foreach item $registers {
    lassign $item inst cell
    set original [[$inst getMaster] getName]
    lassign [launch_figures $cell $fast_corners] setup_before hold_before
    set hold_floor [expr { min($hold_margin, $hold_before) }]
    set choice {}
    set best_setup $setup_before
    foreach master [stronger_masters $original] {
      replace_cell $cell $master
      lassign [launch_figures $cell $fast_corners] setup hold
      puts [format "  %s as %s: setup %.2f ps at SS (was %.2f), hold %.2f ps (was %.2f)" \
        [$inst getName] $master $setup $setup_before $hold $hold_before]
      if { $hold < $hold_floor || $setup < $best_setup + $launch_min_gain } {
        continue
      }
      set choice $master
      set best_setup $setup
      set best_hold $hold
      if { $setup >= $launch_setup_margin } {
        break
      }
    }
    if { $choice eq "" } {
      replace_cell $cell $original
      continue
    }
    replace_cell $cell $choice
    lappend resized [list [$inst getName] $original $choice]
    puts [format "%s: %s to %s, setup through its outputs %.2f to %.2f ps at SS, hold of the paths it launches %.2f to %.2f ps" \
      [$inst getName] $original $choice $setup_before $best_setup $hold_before $best_hold]
  }
  puts "[llength $resized] launching registers resized"
  return $resized
}
