# Timing ECO on the routed database: repairs on extracted wires, with global
# routes for the nets they change, and the placement of the new cells. The
# round (input, name and skew) comes from eco_mend.tcl.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]
source [file join [file dirname [info script]] net_names.tcl]
source [file join [file dirname [info script]] hold_chains.tcl]
source [file join [file dirname [info script]] eco_clock.tcl]
source [file join [file dirname [info script]] eco_skew.tcl]
source [file join [file dirname [info script]] eco_launch.tcl]

read_db $build_dir/$eco_input.odb
read_corner_libraries $eco_corners
set_dont_use $dont_use_cells
set_layers
source [file join [file dirname [info script]] route_capacity.tcl]

# Run r09's sign-off read every net of the shift stage's buffers without
# parasitics, since each shared its cell's name.
rename_nets_apart
write_db $build_dir/${eco_name}_before.odb
extract_routed ${eco_name}_before $build_dir/${eco_name}_before.odb

# Scan modes, each timed by a session of its own on the same parasitics
lassign [test_mode ${eco_name}_before $build_dir/${eco_name}_before.odb capture] capture_misses capture_before
lassign [test_mode ${eco_name}_before $build_dir/${eco_name}_before.odb shift] shift_misses shift_before
file delete -force $build_dir/${eco_name}_before.odb
puts "capture hold under $hold_margin ps to mend: [dict size $capture_misses] pins"

# The port budgets count from the mean clock arrival at the time the SDC is
# read, so it is read on the extracted parasitics.
read_clocked_constraints
source [file join [file dirname [info script]] test_ports.tcl]
report_corner_timing ${eco_name}_before
set func_before [func_figures]
set capture_baseline [hold_baseline $capture_misses]

# eco_route.tcl judges the routed result against these figures, with the
# router markers and antenna violations of the input route.
set drc_report $reports_dir/${eco_input}_drc.rpt
if { ![file exists $drc_report] } {
  error "$drc_report is missing, so the input route's markers are unknown"
}
set file [open $drc_report]
set markers_before [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set antennas_before [check_antennas]
set file [open $build_dir/${eco_name}_before.figures w]
puts $file [list func $func_before capture $capture_before shift $shift_before \
  markers $markers_before antennas $antennas_before]
close $file
puts [join [figures_lines before $func_before $capture_before $shift_before] \n]
puts "before   router markers $markers_before, antenna violations $antennas_before"

# A route without a miss is kept as it is, since every ECO moves wires: its
# capture pins under the repairs' hold margin are then left too.
set classes [verdict_classes $func_before $capture_before $shift_before]
set clean [expr { [dict get $classes slew] == 0 && [dict get $classes cap] == 0 }]
foreach class {setup hold_func hold_capture hold_shift} {
  if { [lindex [dict get $classes $class] 0] < 0.0 } {
    set clean 0
  }
}
# The classes compare SS and FF; a round that also times TT is clean only
# with TT's hold met too.
if { [dict size [hold_misses 0.0]] > 0 } {
  set clean 0
}
if { $clean } {
  puts "no timing, slew or capacitance miss, nothing to repair"
  save_stage ${eco_name}_place
  exit
}

# Fill is placed after this stage in the chain, but a database that carries
# fillers would leave no room for the new cells.
set block [ord::get_db_block]
set fillers 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    incr fillers
  }
}
if { $fillers > 0 } {
  puts "$fillers fillers removed"
  remove_fillers
}

set cells_before [instance_states]
set nets_before [net_states]

# Repairs
# Every net keeps its extracted parasitics until the resizer changes it, and a
# changed net is then estimated from its Steiner tree with the platform's layer
# RC. Without a source set, run r10 timed its new nets with no wire at all
# (EST-0027) and sized a slew buffer far too small. The global-route source is
# of no use here, because the router leaves every net that has wires out of
# its routes (GRT-0014, no net routed), and repair_design then stopped with
# RSZ-0074 on the first slew net it took up.
est::set_parasitics_src placement
global_route -start_incremental -allow_congestion

# Clock nets of the port registers first, so that the repairs time the new
# arrivals (eco_clock.tcl)
puts "[llength [mend_port_clock_nets]] clock nets changed"
report_worst_slack -max
report_worst_slack -min

# The slew margin covers what the route adds to a changed net's estimate:
# r16's ECO left 10 pins up to 2.5 ps over the 320 ps limit at SS that it had
# seen under it.
repair_step repair_design -slew_margin $eco_slew_margin -verbose
restore_extracted_parasitics $build_dir/${eco_name}_before.spef $nets_before
mend_far_slew
# Registers too weak for the paths that they launch, which the resizer leaves
# as they are (eco_launch.tcl), ahead of its setup repair
size_launch_registers
report_worst_slack -max
report_worst_slack -min
# Buffer removal stays out: on r14's route the incremental global route lost
# the segments of a net that a removed buffer had joined (GRT-0703).
repair_step repair_timing -setup -skip_buffer_removal -max_passes 2 -max_iterations 200 -verbose
restore_extracted_parasitics $build_dir/${eco_name}_before.spef $nets_before
# Setup that the resizer left, on registers whose hold pays for a later clock
# (eco_skew.tcl), ahead of the hold repairs, which then see the new arrivals
if { $eco_skew } {
  puts "[llength [skew_setup_registers]] clock nets changed for setup"
  report_worst_slack -max
  report_worst_slack -min
}
# Hold buffers keep the setup reserve of the branch mends below (eco_mend.tcl),
# since the route takes setup from what the estimate promised.
repair_step repair_timing -hold -skip_buffer_removal -hold_margin $hold_margin -setup_margin $branch_setup_reserve \
  -max_passes 2 -max_iterations 300 -verbose
restore_extracted_parasitics $build_dir/${eco_name}_before.spef $nets_before

report_worst_slack -max
report_worst_slack -min

# Hold that the resizer left, then capture hold at the pins that the capture
# session listed, each with chains on the branch that setup pays for. They
# come last, because insert_buffer outside the resizer leaves the new nets
# without parasitics until the route.
set func_misses [hold_misses $hold_margin]
puts "func hold under $hold_margin ps after the resizer: [dict size $func_misses] endpoints"
mend_hold_branches $func_misses [hold_baseline $func_misses] $hold_margin hold_branch
mend_hold_branches $capture_misses $capture_baseline $hold_margin hold_capture
report_worst_slack -max
report_worst_slack -min

# Placement of the new and resized cells
# Every other cell is locked for the call, so that it keeps its place and its wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name] } {
    continue
  }
  if { [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "[llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

# Any overflow that the incremental route leaves goes to the detailed router.
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports_dir/${eco_name}_congestion.rpt

# Changed nets
# A net is routed again when one of its pins was added, removed, resized or
# moved. Every other net keeps its wires, and detailed_route routes only the
# nets that have none.
set cells_after [instance_states]
set added 0
set changed 0
set touched [dict create]
dict for { name state } $cells_after {
  if { ![dict exists $cells_before $name] } {
    incr added
  } elseif { [dict get $cells_before $name] ne $state } {
    incr changed
  } else {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set touched [$net getName] 1
    }
  }
}
set removed [expr { [dict size $cells_before] + $added - [dict size $cells_after] }]
foreach net [$block getNets] {
  set name [$net getName]
  if { ![$net isSpecial] && [dict exists $nets_before $name] && [dict get $nets_before $name] ne [net_pins $net] } {
    dict set touched $name 1
  }
}
set destroyed 0
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
set unrouted 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1 } {
    incr unrouted
  }
}
puts "cells added $added, resized or moved $changed, removed $removed"
puts "[dict size $touched] nets changed, $destroyed of them lost their wires here, $unrouted nets to route"

foreach name $eco_untouchable {
  [$block findNet $name] setDoNotTouch 0
}
puts "[llength $eco_untouchable] nets were left out of the repairs: $eco_untouchable"

rename_nets_apart
global_connect
check_supplies
save_stage ${eco_name}_place
