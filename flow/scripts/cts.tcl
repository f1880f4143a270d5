# Clock trees from the five root muxes at the core centre, with the macros hung on the register tree

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]

read_db $build_dir/3_place.odb
read_corner_libraries
read_constraints
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
set_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

lassign [clock_roots] root_cells root_nets
disable_mux_gating_checks

# Each mux drives its group's root buffer across the core, so it takes the
# strongest cell of its family. Drive classes with a p (x1p5, xp33) are left
# out as the flow's dont-use list does.
set db [ord::get_db]
foreach inst $root_cells {
  if { ![regexp {^(.+)x[0-9]+f?_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> family flavour] } {
    continue
  }
  set strongest [$inst getMaster]
  foreach library [$db getLibs] {
    foreach master [$library getMasters] {
      if { [regexp "^${family}x\\d+f?_${flavour}\$" [$master getName]]
           && [$master getWidth] > [$strongest getWidth] } {
        set strongest $master
      }
    }
  }
  $inst swapMaster $strongest
}

# Place the muxes side by side on the row through the core centre, then legalize.
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]
set site_width [$site getWidth]
set width 0
foreach inst $root_cells {
  incr width [[$inst getMaster] getWidth]
}
set x [expr { ([$core xMin] + [$core xMax] - $width) / 2 }]
set x [expr { [$core xMin] + ($x - [$core xMin]) / $site_width * $site_width }]
set y [expr { ([$core yMin] + [$core yMax]) / 2 }]
set y [expr { [$core yMin] + ($y - [$core yMin]) / $row_height * $row_height }]
foreach inst $root_cells {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr x [[$inst getMaster] getWidth]
}
detailed_placement
foreach inst $root_cells {
  $inst setPlacementStatus FIRM
}

# Clock gates split at the macro columns
# Placement spreads some gated groups (the lanes' select and partial
# registers) over both sides of a cache column. The tree under one gate then
# puts its leaf buffers against the column's halo, far from the registers on
# the other side. So each gate gets a clone for every side of a column that
# holds its registers, and each gate moves to the centre of its registers.
set columns {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend columns [list [$box xMin] [$box xMax]]
  }
}
set merged {}
foreach column [lsort -integer -index 0 $columns] {
  lassign $column low high
  if { [llength $merged] > 0 && $low <= [lindex $merged end 1] } {
    lset merged end 1 [expr { max($high, [lindex $merged end 1]) }]
  } else {
    lappend merged $column
  }
}
set column_centres [lmap column $merged { expr { ([lindex $column 0] + [lindex $column 1]) / 2 } }]

set gates {}
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set sides [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if { ![$load isInputSignal] } {
      continue
    }
    lassign [$load getAvgXY] found x y
    set side 0
    foreach centre $column_centres {
      if { $x > $centre } {
        incr side
      }
    }
    dict lappend sides $side $load
  }
  set counts [dict map { side loads } $sides { llength $loads }]
  set first 1
  foreach { side count } [lsort -integer -decreasing -stride 2 -index 1 $counts] {
    set loads [dict get $sides $side]
    if { $first } {
      set target $gate
      set first 0
    } else {
      set target [odb::dbInst_create $block [$gate getMaster] clock_gate_split_[incr clones]]
      foreach pin {CLK ENA SE} {
        [$target findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block clock_gate_split_${clones}_gclk]
      [$target findITerm GCLK] connect $net
      foreach load $loads {
        $load disconnect
        $load connect $net
      }
    }
    set sum_x 0
    set sum_y 0
    foreach load $loads {
      lassign [$load getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $target setLocation [expr { $sum_x / [llength $loads] }] [expr { $sum_y / [llength $loads] }]
    $target setPlacementStatus PLACED
  }
}
global_connect
detailed_placement
puts "[llength $gates] clock gates, $clones clones at the macro columns"

# Macro clock pins leave the clock nets until the register tree is built.
# Otherwise the tree builder gives the macros a tree of their own, balanced
# apart from the registers'.
set macro_clocks {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if { [get_property $pin is_clock] } {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend macro_clocks $iterm [$iterm getNet]
      disconnect_pin [get_nets -of_objects $pin] $pin
    }
  }
}
if { [llength $macro_clocks] == 0 } {
  error "no macro clock pin was found on a clock net"
}

# The tree net, below a root and through buffers only, whose clock would
# arrive nearest the target at a pin at x y. The allowance for the wire to
# the pin, another 25 ps at 100 um that grows with the square of the
# distance, was fitted at the slow corner on the first placed design. Nets
# that drive a macro or are in skip are passed over.
proc nearest_tree_net { root target pin_x pin_y allowance skip } {
  global buffer_masters dbu
  sta::find_timing
  set feed $root
  set best_error {}
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set drives_macro 0
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [lsearch -exact $buffer_masters [[$inst getMaster] getName]] >= 0 } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
      if { [[$inst getMaster] isBlock] } {
        set drives_macro 1
      }
    }
    if { $drives_macro || [lsearch -exact $skip $net] >= 0 } {
      continue
    }
    set driver [$net getFirstOutput]
    set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lassign [clock_arrival $pin SS] clock arrival
    lassign [$driver getAvgXY] found driver_x driver_y
    set distance [expr { (abs($driver_x - $pin_x) + abs($driver_y - $pin_y)) / double($dbu) }]
    set error [expr { abs($arrival + $allowance + 0.0025 * $distance * $distance - $target) }]
    if { $best_error eq {} || $error < $best_error } {
      set feed $net
      set best_error $error
    }
  }
  list $feed $best_error
}

# Dummy loads are left out, because with two corners loaded the tree
# builder finds no master for them (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list BUFx12f_ASAP7_75t_L \
  -sink_clustering_enable \
  -dont_use_dummy_load \
  -repair_clock_nets

# Each macro is clocked at its group's mean register arrival. It gets a
# buffer of its own beside its clock pins (45 ps with its input wire), fed
# from the tree net that comes nearest that mean. Only buffers are followed
# down the tree, so a gated clock stays gated, and no net takes more than two
# macros.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set buffer_masters {}
foreach cell [get_lib_cells *] {
  if { [get_property $cell is_buffer] } {
    lappend buffer_masters [get_name $cell]
  }
}
set macro_pins [dict create]
foreach { iterm root } $macro_clocks {
  dict lappend macro_pins [$iterm getInst] $iterm $root
}
set targets [dict create]
set feeds [dict create]
set index 0
dict for { macro pins } $macro_pins {
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  set root [lindex $pins 1]
  if { ![dict exists $targets $root] } {
    dict set targets $root [lindex [mean_arrival [clock_sinks $root] SS] 1]
  }
  set target [dict get $targets $root]

  set full [lmap { net count } $feeds { if { $count >= 2 } { set net } else { continue } }]
  lassign [nearest_tree_net $root $target $pin_x $pin_y 45.0 $full] feed best_error

  dict incr feeds $feed
  set loads {}
  foreach { iterm root } $pins {
    set pin [get_pins [$macro getName]/[[$iterm getMTerm] getName]]
    connect_pin [get_nets [$feed getName]] $pin
    lappend loads $pin
  }
  # insert_buffer stops with EST-0104 unless the parasitics are estimated again after connect_pin.
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$feed getName]] -load_pins $loads \
    -location [list [expr { double($pin_x) / $dbu }] [expr { double($pin_y) / $dbu }]] \
    -buffer_name clkbuf_macro_[incr index]
  puts [format "%s clocked from %s, estimated %.1f ps from the mean" [$macro getName] [$feed getName] $best_error]
}

# The group trees differ in size, so the tree builder leaves their mean
# arrivals apart.
balance_group_means placement
detailed_placement

# Port budgets from the real arrivals, then repair at both corners
read_clocked_constraints
estimate_parasitics -placement

# Input port registers near the mean arrival
# Port budgets count from the mean register arrival of clk, and the inputs
# have no minimum delay, so an input port register clocked late loses hold
# that its setup slack can't always pay for. Late ungated ones, more than
# 30 ps after the mean and with setup slack at SS to spare for the move, go
# in clusters of up to eight within 20 um behind a buffer of their own, fed
# from the tree net of their group that comes nearest the mean, with at most
# three such buffers a net. A buffer with its wires and eight flops takes
# about 30 ps at SS. Registers without the setup slack (the sample outputs,
# whose ready input fans out to 512 enables) stay late.
set group_roots {}
set clk_sinks {}
foreach root [lindex [clock_roots] 1] {
  set sinks [clock_sinks $root]
  if { [lindex [mean_arrival $sinks SS] 0] eq "clk" } {
    lappend group_roots $root
    foreach pin $sinks {
      if { ![[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock] } {
        lappend clk_sinks $pin
      }
    }
  }
}
set target [lindex [mean_arrival $clk_sinks SS] 1]

# Registers reached from a data input through logic
set port_registers {}
set visited [dict create]
set nets [lmap port [get_ports {tex_req_valid tex_req_data* smp_ready mem_req_ready mem_rsp_*}] {
  [$block findBTerm [get_full_name $port]] getNet
}]
while { [llength $nets] > 0 } {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if { $net eq "NULL" || [dict exists $visited $net] } {
    continue
  }
  dict set visited $net 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [regexp {^(SDF|DFF)} [$master getName]] } {
      lappend port_registers $inst
    } elseif { ![$master isSequential] && ![$master isBlock] } {
      foreach other [$inst getITerms] {
        if { [$other isOutputSignal] } {
          lappend nets [$other getNet]
        }
      }
    }
  }
}
set port_registers [lsort -unique $port_registers]

# Tree nets of each group, through buffers only
set root_of [dict create]
foreach root $group_roots {
  set nets [list $root]
  while { [llength $nets] > 0 } {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    dict set root_of $net $root
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if { [$load isInputSignal] && [lsearch -exact $buffer_masters [[$inst getMaster] getName]] >= 0 } {
        lappend nets [[$inst getFirstOutput] getNet]
      }
    }
  }
}

sta::find_timing
set late {}
foreach inst $port_registers {
  set clock_pin [$inst findITerm CLK]
  lassign [clock_arrival [get_pins [$inst getName]/CLK] SS] clock arrival
  if { $clock ne "clk" || $arrival - $target <= 30.0 || ![dict exists $root_of [$clock_pin getNet]] } {
    continue
  }
  set setup [find_timing_paths -path_delay max -scenes SS -to [get_pins [$inst getName]/D]]
  if { [llength $setup] > 0 && [get_property [lindex $setup 0] slack] > $arrival - $target + 10.0 } {
    lappend late [list $inst $arrival]
  }
}

set clusters 0
set moved 0
set port_feeds [dict create]
while { [llength $late] > 0 } {
  lassign [lindex $late 0] first
  set root [dict get $root_of [[$first findITerm CLK] getNet]]
  lassign [[$first findITerm CLK] getAvgXY] found first_x first_y
  set members {}
  set rest {}
  foreach entry $late {
    set inst [lindex $entry 0]
    lassign [[$inst findITerm CLK] getAvgXY] found x y
    if { [llength $members] < 8 && [dict get $root_of [[$inst findITerm CLK] getNet]] eq $root
         && (abs($x - $first_x) + abs($y - $first_y)) / double($dbu) <= 20.0 } {
      lappend members $entry
    } else {
      lappend rest $entry
    }
  }
  set late $rest

  set sum_x 0
  set sum_y 0
  set lateness 0.0
  foreach entry $members {
    lassign [[[lindex $entry 0] findITerm CLK] getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    set lateness [expr { $lateness + [lindex $entry 1] - $target }]
  }
  set centre_x [expr { $sum_x / [llength $members] }]
  set centre_y [expr { $sum_y / [llength $members] }]
  set lateness [expr { $lateness / [llength $members] }]
  set skip {}
  foreach net [dict keys $root_of] {
    lassign [[$net getFirstOutput] getAvgXY] found x y
    if { (abs($x - $centre_x) + abs($y - $centre_y)) / double($dbu) > 60.0
         || ([dict exists $port_feeds $net] && [dict get $port_feeds $net] >= 3) } {
      lappend skip $net
    }
  }
  lassign [nearest_tree_net $root $target $centre_x $centre_y 30.0 $skip] feed error
  if { $error > $lateness - 5.0 } {
    continue
  }

  set pins {}
  foreach entry $members {
    set pin [get_pins [[lindex $entry 0] getName]/CLK]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets [$feed getName]] $pin
    lappend pins $pin
  }
  estimate_parasitics -placement
  insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -net [get_nets [$feed getName]] -load_pins $pins \
    -location [list [expr { double($centre_x) / $dbu }] [expr { double($centre_y) / $dbu }]] \
    -buffer_name clkbuf_port
  dict incr port_feeds $feed
  incr clusters
  incr moved [llength $members]
  puts [format "%d port registers %.1f ps late on average, now fed from %s (estimated %.1f ps off)" \
    [llength $members] $lateness [$feed getName] $error]
}
estimate_parasitics -placement
puts [format "input port registers: %d, %d moved behind %d buffers; clk mean at SS %.1f ps" \
  [llength $port_registers] $moved $clusters $target]

repair_timing -setup -hold -hold_margin 15 -verbose
detailed_placement
set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

global_connect
check_supplies
estimate_parasitics -placement
report_corner_timing 4_cts
report_clock_trees 4_cts

save_stage 4_cts
