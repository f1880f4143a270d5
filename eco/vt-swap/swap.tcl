# Threshold-voltage swap of release 1.1's final database in one sign-off mode (VT_MODE)
#
# The swaps of the earlier modes (VT_SWAPS) are applied first, and any of them that breaks this mode's floors is
# undone. With VT_GREEDY set, more cells are then swapped in batches, in order of slack. Every other cell keeps
# its master, and no cell or wire moves.

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) clocked.tcl]
source [file join [file dirname [info script]] rules.tcl]

set mode $::env(VT_MODE)
set greedy [expr { [info exists ::env(VT_GREEDY)] && $::env(VT_GREEDY) }]
read_db $::env(VT_START)
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_corner_libraries $vt_corners
foreach corner $vt_corners {
  read_spef -corner $corner $::env(VT_SPEF)
}
read_mode_constraints $mode

# Floors from release 1.1's own timing
set setup_base [endpoint_slacks max SS]
set hold_base [endpoint_slacks min $vt_corners]
set mode_floor [mode_setup_floor $mode $setup_base]
puts [format "%s: worst setup %.2f ps at SS, floor %.2f ps" $mode [worst_of $setup_base] $mode_floor]

set network [clock_network_cells]
set control [clock_control_cells $network]
set references [reference_neighbours]
set candidates [swap_candidates [dict merge $network $control $references]]
puts "[dict size $candidates] candidates; left as they are: [dict size $network] clock network cells,\
  [dict size $control] cells driving their other inputs, [dict size $references] registers beside the port budgets' reference"

# Cells that were swapped and had to be undone are not tried again.
set held [dict create]
set swapped [dict create]

# name -> new master
proc apply_swaps { targets } {
  global swapped
  dict for { name to } $targets {
    set inst [get_cells $name]
    set from [get_property $inst ref_name]
    replace_cell $inst [lindex [get_lib_cells */$to] 0]
    dict set swapped $name $from
  }
}

proc undo_swap { name } {
  global swapped held
  if { ![dict exists $swapped $name] } {
    return 0
  }
  set from [dict get $swapped $name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$from] 0]
  dict unset swapped $name
  dict set held $name 1
  return 1
}

# Undo swaps on the worst path of each endpoint below its floor until none is left. The path's own cells go first,
# the latest batch's and the slowest first: a cell of another flavour gains about a third of its delay, so the
# deficit sets how many go. Only where they are not enough does the next tier go, whole, and the path is timed
# again before the tier after it.
proc repair_floors { { batch {} } } {
  global swapped setup_base hold_base mode_floor vt_hold_reserve vt_corners vt_recovery
  set undone 0
  for { set round 1 } { $round <= 30 } { incr round } {
    set failing [failing_paths $setup_base $hold_base $mode_floor $vt_hold_reserve $vt_corners]
    if { [llength $failing] == 0 } {
      return $undone
    }
    set count 0
    foreach path $failing {
      lassign $path check deficit cells endpoint slack limit
      set groups [dict create newest {} older {} 2 {} 3 {}]
      foreach cell [lsort -real -decreasing -index 1 $cells] {
        lassign $cell name delay tier
        if { ![dict exists $swapped $name] } {
          continue
        }
        if { $tier > 1 } {
          dict lappend groups $tier $name
        } elseif { [dict exists $batch $name] } {
          dict lappend groups newest $cell
        } else {
          dict lappend groups older $cell
        }
      }
      set gained 0.0
      foreach cell [concat [dict get $groups newest] [dict get $groups older]] {
        lassign $cell name delay
        incr count [undo_swap $name]
        set gained [expr { $gained + $vt_recovery * $delay }]
        if { $gained >= $deficit } {
          break
        }
      }
      if { $gained > 0.0 } {
        continue
      }
      foreach tier {2 3} {
        if { [llength [dict get $groups $tier]] > 0 } {
          foreach name [lsort -unique [dict get $groups $tier]] {
            incr count [undo_swap $name]
          }
          break
        }
      }
    }
    puts "  repair round $round: [llength $failing] endpoints below their floors, $count swaps undone"
    if { $count == 0 } {
      foreach path [lrange $failing 0 9] {
        lassign $path check deficit cells endpoint slack limit
        puts [format "  %s %s: %.2f ps, floor %.2f ps" $check $endpoint $slack $limit]
      }
      error "[llength $failing] endpoints are below their floors with no swapped cell on their worst paths"
    }
    incr undone $count
  }
  error "endpoints still below their floors after 30 repair rounds"
}

# Earlier modes' swaps
set target_of [dict create]
foreach master [lsort -unique [dict values $candidates]] {
  regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour
  dict set target_of $master [higher_flavour $base $flavour]
}
if { [info exists ::env(VT_SWAPS)] } {
  set earlier [read_swaps $::env(VT_SWAPS)]
  set dropped 0
  foreach name [dict keys $earlier] {
    if { ![dict exists $candidates $name] } {
      dict unset earlier $name
      incr dropped
    }
  }
  apply_swaps [dict map { name change } $earlier { lindex $change 1 }]
  puts "[dict size $swapped] swaps of the earlier modes applied, $dropped dropped as no candidates in $mode"
  puts "[repair_floors] of them undone for $mode"
}

# Batches in order of slack, slackest first
if { $greedy } {
  foreach threshold $vt_batches {
    set batch [dict create]
    dict for { name slack } [cell_slacks $candidates] {
      if { $slack >= $threshold && ![dict exists $swapped $name] && ![dict exists $held $name] } {
        dict set batch $name [dict get $target_of [dict get $candidates $name]]
      }
    }
    apply_swaps $batch
    set undone [repair_floors $batch]
    puts [format "batch at %.0f ps: %d swapped, %d undone, %d swapped in all" $threshold [dict size $batch] $undone \
      [dict size $swapped]]
  }

  # SLVT cells that could not take RVT try LVT.
  set batch [dict create]
  dict for { name slack } [cell_slacks $candidates] {
    set master [dict get $candidates $name]
    if { [string match *_SL $master] && ![dict exists $swapped $name] && $slack >= $vt_margin } {
      dict set batch $name [string map {_ASAP7_75t_SL _ASAP7_75t_L} $master]
      dict unset held $name
    }
  }
  apply_swaps $batch
  set undone [repair_floors $batch]
  puts [format "SLVT to LVT: %d swapped, %d undone, %d swapped in all" [dict size $batch] $undone [dict size $swapped]]
}

# Worst figures, then the swap list and, for the last mode, the database
set setup_now [endpoint_slacks max SS]
puts [format "%s: worst setup at SS %.2f ps (release 1.1 %.2f ps)" $mode [worst_of $setup_now] [worst_of $setup_base]]
foreach corner $vt_corners {
  set hold_now [endpoint_slacks min $corner]
  puts [format "%s: worst hold at %s %.2f ps (release 1.1 %.2f ps)" $mode $corner [worst_of $hold_now] \
    [worst_of [dict filter $hold_base script { key value } { string equal [lindex $key 0] $corner }]]]
}
write_swaps $::env(VT_OUT) $swapped
puts "[dict size $swapped] swaps written to $::env(VT_OUT)"
if { [info exists ::env(VT_DB)] } {
  write_db $::env(VT_DB)
}
