# Fillers in the gaps that release 1.3's cells left

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) net_names.tcl]

read_db $build_dir/5_2_route.odb

# Plain fillers of every flavour and no decap, as in the earlier fills
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
filler_placement -prefix ECO_RESET_FILLER_ $fillers
set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations after fill"
}

rename_nets_apart
global_connect
check_supplies
save_stage 5_3_fill
