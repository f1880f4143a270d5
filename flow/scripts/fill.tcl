# Filler cells in every gap of every row

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] net_names.tcl]

# The third ECO round's database, or a copy of its input when its verdict kept that
read_db $build_dir/5_2_eco3.odb

# Plain fillers of every flavour, since a gap beside an SLVT cell takes an
# SLVT filler. Decap cells are left out, because placed after routing they
# can break spacing to the wires above them.
set fillers {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master getType] eq "CORE_SPACER" && [string match FILLER* [$master getName]] } {
      lappend fillers [$master getName]
    }
  }
}
filler_placement $fillers
set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations after fill"
}

rename_nets_apart

global_connect
check_supplies

save_stage 5_3_fill
