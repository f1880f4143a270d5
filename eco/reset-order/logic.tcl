# Ring reset synchronizer and capture hold into a copy of release 1.1's final database

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) clocked.tcl]
source [file join $::env(FLOW_SCRIPTS) net_names.tcl]

read_db $::env(ECO_START)
read_corner_libraries
set_layers
source [file join $::env(FLOW_SCRIPTS) route_capacity.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# The incremental global route follows every edit from here on.
global_route -start_incremental -allow_congestion

# Tie cells of the scan inputs carry their flop's name too, so only sequential cells count.
proc register { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isSequential] && [string match $pattern [$inst getName]] } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    error "[llength $found] registers match $pattern: [lmap inst $found { $inst getName }]"
  }
  return [lindex $found 0]
}

proc pin_net { inst pin } {
  set iterm [$inst findITerm $pin]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "[$inst getName]/$pin has no net"
  }
  return [$iterm getNet]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "net [$net getName] has no driving cell"
}

# Registers of the crossing's core side
set acknowledge [register {u_ring.acknowledge$*}]
set flush [register {u_ring.cfg_flush$*}]
set request_seen [register {u_ring.u_request_sync.q$*}]
set ring_first [register {u_ring_reset_sync.first$*}]
set clock_net [pin_net $request_seen CLK]
set scan_enable_net [pin_net $request_seen SE]
set flop_master [[$request_seen getMaster] getName]
set acknowledge_n [pin_net $acknowledge QN]
set request_seen_n [pin_net $request_seen QN]
set reset_pin_net [pin_net $ring_first D]
puts "clock [$clock_net getName], ring_rst_n at the ring's synchronizer [$reset_pin_net getName]"

# The new flops take the names that synthesis of the patched RTL gave them, so that equivalence pairs them.
set file [open $build_dir/1_synth.v]
set netlist [read $file]
close $file
set flop_names {}
foreach stage { first q } {
  set names [lsort -unique [regexp -all -inline "u_ring\\.u_ring_released_sync\\.${stage}\\\$\[^ ()\]*" $netlist]]
  if { [llength $names] != 1 } {
    error "the patched netlist holds [llength $names] flops for the synchronizer's $stage stage: $names"
  }
  lappend flop_names [lindex $names 0]
}
unset netlist

# Capture in release 1.1: the inverter onto u_ring.capture, fed by a NAND of the inverted acknowledge and the
# synchronized request. The request input is the one to hold.
set capture_net [$block findNet u_ring.capture]
if { $capture_net eq "NULL" } {
  error "no net u_ring.capture in the database"
}
set capture_inverter [[driver $capture_net] getInst]
if { ![string match INV* [[$capture_inverter getMaster] getName]] } {
  error "u_ring.capture is driven by [[$capture_inverter getMaster] getName], not an inverter"
}
set capture_nand [[driver [pin_net $capture_inverter A]] getInst]
if { ![string match NAND2* [[$capture_nand getMaster] getName]] } {
  error "the capture inverter's input comes from [[$capture_nand getMaster] getName], not a NAND2"
}
set request_pin {}
foreach pin { A B } {
  set net [pin_net $capture_nand $pin]
  if { $net eq $acknowledge_n } {
    continue
  }
  set source [[driver $net] getInst]
  if { [string match INV* [[$source getMaster] getName]] && [pin_net $source A] eq $request_seen_n } {
    set request_pin $pin
  }
}
if { $request_pin eq {} } {
  error "the capture NAND [$capture_nand getName] does not read the acknowledge and the synchronized request"
}
set request_net [pin_net $capture_nand $request_pin]

# The acknowledge's next state is the synchronized request outside reset, shared with the flush register.
set acknowledge_next [pin_net $acknowledge D]
set next_driver [[driver $acknowledge_next] getInst]
if { ![string match NOR2* [[$next_driver getMaster] getName]]
     || [lsearch -exact [list [pin_net $next_driver A] [pin_net $next_driver B]] $request_seen_n] < 0 } {
  error "the acknowledge's next state is not a NOR2 of the inverted synchronized request"
}
set flush_next [pin_net $flush D]

# New cells
set counter 0
proc new_net { } {
  upvar 1 block block counter counter
  set net [odb::dbNet_create $block eco_reset_n[incr counter]]
  if { $net eq "NULL" } {
    error "cannot create net eco_reset_n$counter"
  }
  return $net
}
set added {}
proc new_cell { name master_name connections } {
  upvar 1 block block db db added added
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if { $inst eq "NULL" } {
    error "cannot create $name"
  }
  foreach { pin net } $connections {
    [$inst findITerm $pin] connect $net
  }
  lappend added $inst
  return $inst
}

# Scan hops for the two new flops
# Each new flop joins a different chain of the shorter length, so the chains stay balanced, between two flops of
# the group 3 register tree, nearest to the synchronized request. It takes the later flop's scan input net, and
# that flop takes the new flop's QN, so the hop keeps any hold buffers it had. The new flop is clocked from the
# earlier flop's leaf, so its own scan hop sees no skew. The ring tree's flops, also group 3 in the chain file, are
# left out, since their clock differs from the group tree's by tens of ps at FF.
set chain_file [open $::env(ECO_CHAINS)]
set chains [dict create]
foreach line [split [string trim [read $chain_file]] \n] {
  if { [string match #* $line] } {
    continue
  }
  if { ![regexp {^(\d+) (\d+) (\S+) ([0-3])$} $line -> chain position flop group] } {
    error "unparsed line of $::env(ECO_CHAINS): $line"
  }
  dict lappend chains $chain [list $flop $group]
}
close $chain_file
set flops_by_name [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isSequential] } {
    dict set flops_by_name [string map [list "\\" ""] [$inst getName]] $inst
  }
}
proc on_group_tree { net } {
  return [string match {*g_group_clock?3?.u_clock_mux*} [string map [list "\\" ""] [$net getName]]]
}
set shortest [tcl::mathfunc::min {*}[lmap chain [dict keys $chains] { llength [dict get $chains $chain] }]]
lassign [$request_seen getLocation] reference_x reference_y
set hops {}
foreach stage { 0 1 } {
  set best {}
  dict for { chain flops } $chains {
    if { [llength $flops] != $shortest || [lsearch -exact -index 0 $hops $chain] >= 0 } {
      continue
    }
    for { set position 1 } { $position < [llength $flops] } { incr position } {
      lassign [lindex $flops $position] name group
      set previous [lindex $flops $position-1 0]
      if { $group != 3 || [lindex $flops $position-1 1] != 3 } {
        continue
      }
      foreach flop [list $name $previous] {
        if { ![dict exists $flops_by_name $flop] } {
          error "chain flop $flop is not in the database"
        }
      }
      set previous_clock [pin_net [dict get $flops_by_name $previous] CLK]
      if { ![on_group_tree $previous_clock] || ![on_group_tree [pin_net [dict get $flops_by_name $name] CLK]] } {
        continue
      }
      lassign [[dict get $flops_by_name $name] getLocation] x y
      set distance [expr { abs($x - $reference_x) + abs($y - $reference_y) }]
      if { $best eq {} || $distance < [lindex $best 3] } {
        set best [list $chain $position $name $distance $previous_clock]
      }
    }
  }
  if { $best eq {} } {
    error "no chain of $shortest flops has a hop inside group 3"
  }
  lappend hops $best
}

# Synchronizer of ring_rst_n on the core clock, as synthesis builds it: the first stage's QN is inverted into the
# second stage, so both flops hold the RTL's values, and the second stage's QN is the inverted output. Both are
# scan flops on the hops above.
set first_n [new_net]
set first [new_net]
set released_n [new_net]
set released [new_net]
set next_flops {}
set scan_nets {}
foreach hop $hops {
  set next [dict get $flops_by_name [lindex $hop 2]]
  lappend next_flops $next
  lappend scan_nets [pin_net $next SI]
}
set clock_nets [lmap hop $hops { lindex $hop 4 }]
new_cell [lindex $flop_names 0] $flop_master \
  [list CLK [lindex $clock_nets 0] D $reset_pin_net SE $scan_enable_net SI [lindex $scan_nets 0] QN $first_n]
new_cell eco_reset_g1 INVx1_ASAP7_75t_L [list A $first_n Y $first]
new_cell [lindex $flop_names 1] $flop_master \
  [list CLK [lindex $clock_nets 1] D $first SE $scan_enable_net SI [lindex $scan_nets 1] QN $released_n]
new_cell eco_reset_g2 INVx1_ASAP7_75t_L [list A $released_n Y $released]
foreach next $next_flops output [list $first_n $released_n] {
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $output
}

# The chains with the new flops, for the chain simulation
set inserted [dict create]
foreach hop $hops name $flop_names {
  dict set inserted [lindex $hop 0] [list [lindex $hop 1] $name]
}
set chain_file [open $reports_dir/chains.txt w]
puts $chain_file "# chain position flop group (release 1.1's chains with the flops of eco/reset-order/logic.tcl)"
foreach chain [lsort -integer [dict keys $chains]] {
  set flops [dict get $chains $chain]
  if { [dict exists $inserted $chain] } {
    lassign [dict get $inserted $chain] position name
    set flops [linsert $flops $position [list $name 3]]
  }
  set position 0
  foreach flop $flops {
    puts $chain_file "$chain $position [lindex $flop 0] [lindex $flop 1]"
    incr position
  }
}
close $chain_file
puts "scan hops: [lmap hop $hops name $flop_names {
  format {%s in chain %d ahead of %s on %s} $name [lindex $hop 0] [lindex $hop 2] [[lindex $hop 4] getName] }]"

# Capture held while the ring is in reset
set request_released [new_net]
new_cell eco_reset_g3 AND2x2_ASAP7_75t_L [list A $request_net B $released Y $request_released]
[$capture_nand findITerm $request_pin] disconnect
[$capture_nand findITerm $request_pin] connect $request_released

# The acknowledge rises only on a capture and still falls with the request: next = request & (acknowledge | released)
set held [new_net]
set acknowledge_new [new_net]
new_cell eco_reset_g4 NAND2x1_ASAP7_75t_L [list A $acknowledge_n B $released_n Y $held]
new_cell eco_reset_g5 AND2x2_ASAP7_75t_L [list A $acknowledge_next B $held Y $acknowledge_new]
[$acknowledge findITerm D] disconnect
[$acknowledge findITerm D] connect $acknowledge_new

# The flush pulse comes with a capture only
set flush_new [new_net]
new_cell eco_reset_g6 AND2x2_ASAP7_75t_L [list A $flush_next B $released Y $flush_new]
[$flush findITerm D] disconnect
[$flush findITerm D] connect $flush_new
puts "[llength $added] cells added: [lmap inst $added { $inst getName }]"

# Placement
# Each new cell starts at the mean place of the cells that it connects to, and the new cells are then
# legalized with every other cell locked.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set location [dict create]
for { set pass 0 } { $pass < 8 } { incr pass } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [lsearch -exact $clock_nets $net] >= 0 || $net eq $scan_enable_net } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } {
          continue
        }
        if { [lsearch -exact $added $peer] >= 0 } {
          if { ![dict exists $location $peer] } {
            continue
          }
          lassign [dict get $location $peer] x y
        } else {
          lassign [$peer getLocation] x y
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set location $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $added {
  if { ![dict exists $location $inst] } {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $location $inst] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $added {
  lassign [$inst getLocation] x y
  puts [format "  %-44s %-22s at %8.3f %8.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
}

# Fillers back
# A filler that no new cell covers returns with its name, place and master. The fill stage fills the rest.
set spans [dict create]
foreach cell $added {
  set box [$cell getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set overlap 0
  if { [dict exists $spans $y] } {
    foreach span [dict get $spans $y] {
      if { $x < [lindex $span 1] && [lindex $span 0] < $x + [$master getWidth] } {
        set overlap 1
      }
    }
  }
  if { $overlap } {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "$restored fillers restored, [llength $displaced] displaced by new cells"
set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

# Changed nets
# Every net on a new cell and every net that lost a load loses its wires, and the incremental global route
# gives them guides. The clock leaf net is routed again with its two new sinks.
set changed [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
foreach net [concat [list $acknowledge_next $flush_next $request_net] $scan_nets] {
  dict set changed [$net getName] $net
}
foreach net [dict values $changed] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports_dir/5_1_logic_congestion.rpt

set file [open $build_dir/eco_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open $build_dir/eco_cells.txt w]
puts $file [join [lsort [lmap inst $added { $inst getName }]] \n]
close $file
set file [open $build_dir/eco_fillers_displaced.txt w]
puts $file [join $displaced \n]
close $file
puts "[dict size $changed] nets changed, [llength $added] cells added"

global_connect
check_supplies
save_stage 5_1_logic
