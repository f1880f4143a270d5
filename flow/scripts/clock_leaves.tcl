# Register clock pins with a slow edge, moved to copies of their leaf drivers, on global-route parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]

read_db $build_dir/5_1_groute.odb
read_corner_libraries
set_layers
read_routed_constraints
source [file join [file dirname [info script]] test_ports.tcl]
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] route_capacity.tcl]
detailed_placement

# Register clock pins with a slow edge
# Sign-off bounds the slew at register clock pins by 60 ps at TT. The tree
# builder sizes its leaf nets on estimated wires, and on global-route wires
# a few leaves come out slow (r11: 33 pins over 60 ps at SS on three nets,
# 25 of them on one skid buffer leaf). Each register clock pin over 50 ps at
# SS whose driver lies more than 5 um from the slow pins' centre moves
# to a copy of its net's driver (or the driver moves, if every load of its
# net is slow), placed at the centre of the slow pins and
# fed from the driver's own inputs, so that the copy sits at the same depth
# of the tree and their arrival hardly changes. The guides are then made
# again, only for the nets that changed, so that the hold stages that follow
# time the new leaves on their routes. A full route here re-routed every
# clock net and cost 35 ps of setup and 32 ps of hold at global route in r14
# (see runs/r14), so the route is incremental. This is a stage of its own:
# after a full route in the same session, insert_buffer stopped with EST-0104
# (inconsistent parasitics state).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
global_route -start_incremental
set slow_pins [dict create]
foreach pin [all_registers -clock_pins] {
  if { [get_property $pin slew_max] > 50.0 } {
    set iterm [sta::sta_to_db_pin $pin]
    if { ![[[$iterm getInst] getMaster] isBlock] } {
      dict lappend slow_pins [$iterm getNet] $iterm
    }
  }
}
set copies 0
dict for { net loads } $slow_pins {
  set driver [[$net getFirstOutput] getInst]
  set master [$driver getMaster]
  if { ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]] } {
    puts "[llength $loads] slow clock pins on [$net getName], driven by [$master getName], are left as they are"
    continue
  }
  lassign [iterm_centre $loads] centre_x centre_y
  lassign [[$driver getFirstOutput] getAvgXY] found driver_x driver_y
  set sinks [lmap iterm [$net getITerms] { if { [$iterm isInputSignal] } { set iterm } else { continue } }]
  if { abs($centre_x - $driver_x) + abs($centre_y - $driver_y) < 5 * $dbu } {
    if { [llength $sinks] < 4 || 2 * [llength $loads] < [llength $sinks] } {
      puts "[llength $loads] slow clock pins on [$net getName] lie within 5 um of their driver and are left as they are"
      continue
    }
    # The driver sits among its slow pins, so the net is too heavy for it
    # (r14: 27 and 16 slow pins on two skid buffer leaves). Its loads are
    # split in two halves along the net's longer side: the driver moves to
    # the centre of one half and a copy drives the other from its centre.
    set xs [lmap iterm $sinks { lindex [$iterm getAvgXY] 1 }]
    set ys [lmap iterm $sinks { lindex [$iterm getAvgXY] 2 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2 }]
    set ordered [lsort -command [list apply { { axis a b } {
      expr { [lindex [$a getAvgXY] $axis] - [lindex [$b getAvgXY] $axis] }
    } } $axis] $sinks]
    set half [expr { [llength $ordered] / 2 }]
    set keep [lrange $ordered 0 [expr { $half - 1 }]]
    set loads [lrange $ordered $half end]
    $driver setLocation {*}[iterm_centre $keep]
    $driver setPlacementStatus PLACED
    lassign [iterm_centre $loads] centre_x centre_y
    puts "[llength $sinks] clock pins on [$net getName] split in two halves, [$driver getName] moved to the centre of one"
  } elseif { [llength $loads] == [llength $sinks] } {
    # Every load is slow: the driver itself moves to their centre.
    $driver setLocation $centre_x $centre_y
    $driver setPlacementStatus PLACED
    incr copies
    puts "[llength $loads] slow clock pins on [$net getName]: [$driver getName] moved to their centre"
    continue
  }
  set copy [odb::dbInst_create $block $master clock_leaf_copy_[incr copies]]
  foreach iterm [$driver getITerms] {
    if { [$iterm isInputSignal] } {
      [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
    }
  }
  set copy_net [odb::dbNet_create $block clock_leaf_copy_${copies}_net]
  $copy_net setSigType CLOCK
  [$copy getFirstOutput] connect $copy_net
  foreach load $loads {
    $load disconnect
    $load connect $copy_net
  }
  $copy setLocation $centre_x $centre_y
  $copy setPlacementStatus PLACED
  puts "[llength $loads] slow clock pins on [$net getName] moved to a copy of [$driver getName]"
}
global_connect
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_1_leaves_congestion.rpt
puts "$copies clock leaf drivers copied or moved"

set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

global_connect
check_supplies
estimate_parasitics -global_routing
report_corner_timing 5_1_leaves

save_stage 5_1_leaves

