# Final database, DEF, netlist and parasitics, with timing at both corners

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]

read_db $build_dir/5_3_fill.odb
read_corner_libraries

global_connect
check_supplies

# The database and DEF are written ahead of extraction, which drops the
# router's patches. The database takes its name once the reports are done.
write_def $build_dir/6_final.def
write_db $build_dir/6_final.odb.tmp

# Netlist without fillers and taps, which have no function
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build_dir/6_final.v

# The kit has one set of extraction rules, so one SPEF serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/6_final.spef
}

# The port budgets count from the mean clock arrival at the time the SDC is
# read, so it is read once the extracted parasitics are in.
read_clocked_constraints
source [file join [file dirname [info script]] test_ports.tcl]

report_corner_timing 6_final
report_clock_trees 6_final

utl::teeFileBegin $reports_dir/6_final_area.rpt
report_design_area
report_cell_usage
utl::teeFileEnd

file rename -force $build_dir/6_final.odb.tmp $build_dir/6_final.odb
