# Timing ECO on the routed database, with parasitics extracted from its wires:
# the repairs and the global route of the changed nets. eco_route.tcl routes
# the result again.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]
source [file join [file dirname [info script]] net_names.tcl]

read_db $build_dir/5_2_route.odb
read_corner_libraries
set_dont_use $dont_use_cells
set_layers
source [file join [file dirname [info script]] route_capacity.tcl]

# Run r09's sign-off read every net of the shift stage's buffers without
# parasitics, since each shared its cell's name.
rename_nets_apart
extract_routed 5_2_eco_before

# Hold in the capture mode, listed by a session of its own on the same
# parasitics (eco_test.tcl)
set capture_misses [list_capture_misses 5_2_eco_before $build_dir/5_2_route.odb]
puts "capture hold misses to mend: [dict size $capture_misses] pins"

# The port budgets count from the mean clock arrival at the time the SDC is
# read, so it is read on the extracted parasitics.
read_clocked_constraints
source [file join [file dirname [info script]] test_ports.tcl]
report_corner_timing 5_2_eco_before

# A clean route is kept as it is, since every ECO route moves wires.
set setup_misses [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 1 -slack_max 0.0]]
set hold_misses 0
foreach corner {SS FF} {
  incr hold_misses [llength [find_timing_paths -path_delay min -scenes $corner -group_path_count 1 -slack_max 0.0]]
}
set far_leaves [far_clock_leaves $leaf_distance $leaf_slew]
if { $setup_misses == 0 && $hold_misses == 0 && [dict size $capture_misses] == 0 && [llength $far_leaves] == 0 } {
  puts "no setup, hold or capture hold miss and no far clock leaf, nothing to repair"
  save_stage 5_2_eco_place
  exit
}

# Cell state before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Clock leaves
# The tree builder left some leaf buffers of the lane clock gates' trees
# against the halo of the second cache column (x 105 um), up to 54 um from
# their registers east of the column, and their long
# output wires gave the TT clock-pin slew misses of run r09. Each leaf buffer
# whose registers' centre lies further than leaf_distance, with a clock slew
# over leaf_slew at one of them, moves to that centre; the
# wire before it gets longer, but it ends at a buffer input, which has no
# clock-pin slew limit.
move_clock_leaves $far_leaves
detailed_placement

# Repair
# Slew and capacitance first, on the extracted wires. Hold next, with a
# small margin, since the extracted hold misses are the ones sign-off will
# see. Setup repair is capped as at global route.
repair_design -verbose
repair_timing -hold -hold_margin $hold_margin -max_passes 2 -max_iterations 300 -verbose
repair_timing -setup -max_passes 2 -max_iterations 200 -verbose

# Capture hold, with buffers at the pins that the capture session listed,
# within the func setup slack at each pin
mend_capture_hold $capture_misses $hold_margin
detailed_placement

# Every net of a new, resized or moved cell loses its wires and is routed again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if { [dict exists $before $name] && [dict get $before $name] eq $state } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] $net
    }
  }
}
dict for { name net } $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "[dict size $touched] nets rerouted"
# Any overflow that the incremental route leaves goes to the detailed router
# (with -allow_congestion no congestion report is written). Run r08 reported
# congestion (GRT-0116) here with as few as 241 new buffers, with the uniform
# layer capacity that route_capacity.tcl now replaces.
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/5_2_eco_congestion.rpt

set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

# Every other wire goes too, and the detailed route starts again from the
# guides. Run r10's first ECO route kept the untouched nets' wires, and its
# first iteration reported over a million violations a third of the way
# through, where the full route of r09 had 4,792 at that point.
set destroyed 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
puts "$destroyed more nets lose their wires"

rename_nets_apart
global_connect
check_supplies
save_stage 5_2_eco_place
