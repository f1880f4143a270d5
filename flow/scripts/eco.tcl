# Timing ECO on the routed database, with parasitics extracted from its wires

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]

read_db $build_dir/5_2_route.odb
read_corner_libraries
set_dont_use $dont_use_cells
set_layers
source [file join [file dirname [info script]] route_capacity.tcl]

proc extract_routed { name } {
  global build_dir platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$name.spef
  foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

extract_routed 5_2_eco_before

# The port budgets count from the mean clock arrival at the time the SDC is
# read, so it is read on the extracted parasitics.
read_clocked_constraints
source [file join [file dirname [info script]] test_ports.tcl]
report_corner_timing 5_2_eco_before

# A clean route is kept as it is, since every ECO route moves wires.
set setup_misses [llength [find_timing_paths -path_delay max -scenes SS -group_path_count 1 -slack_max 0.0]]
set hold_misses [llength [find_timing_paths -path_delay min -scenes FF -group_path_count 1 -slack_max 0.0]]
if { $setup_misses == 0 && $hold_misses == 0 } {
  puts "no setup or hold miss, nothing to repair"
  save_stage 5_2_eco
  exit
}

# Cell state before repair
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Repair
# Hold first, with a small margin, since the extracted hold misses are the
# ones sign-off will see. Setup repair is capped as at global route.
repair_timing -hold -hold_margin 5 -max_passes 2 -max_iterations 300 -verbose
repair_timing -setup -max_passes 2 -max_iterations 200 -verbose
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

detailed_route \
  -output_drc $reports_dir/5_2_eco_drc.rpt \
  -verbose 1

set markers 0
if { [file exists $reports_dir/5_2_eco_drc.rpt] } {
  set report [open $reports_dir/5_2_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set routed [design_is_routed -verbose]
puts "router markers $markers, all nets routed $routed"
if { !$routed } {
  write_db $build_dir/5_2_eco_failed.odb
  error "the ECO route left open nets"
}

global_connect
check_supplies
extract_routed 5_2_eco
report_corner_timing 5_2_eco

save_stage 5_2_eco
