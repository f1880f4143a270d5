# Power grid: M1 and M2 rails, M5 to M7 straps, M8 and M9 meshes fed by the bumps

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/2_taps.odb
read_libraries

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 1.0

# Upper meshes: VDD and VSS straps alternate every half pitch on M8 and M9
# over the whole core, so the bump current spreads on the two thick layers
# and not on M7. The pitch divides the bump pitch, and two straps of each net
# pass under every bump's footprint whatever its column or row. The offset
# is to the first strap's edge.
set upper_spacing [expr { $upper_strap_pitch / 2 - $upper_strap_width }]
set upper_offset [expr { fmod($bump_pitch / 2 - $upper_strap_pitch / 4, $upper_strap_pitch) - $upper_strap_width / 2 }]
add_pdn_stripe -grid core -layer M8 -width $upper_strap_width -spacing $upper_spacing \
  -pitch $upper_strap_pitch -offset $upper_offset
add_pdn_stripe -grid core -layer M9 -width $upper_strap_width -spacing $upper_spacing \
  -pitch $upper_strap_pitch -offset $upper_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The stock via arrays between M6 and M7, and between M8 and M9, break the
# cut spacing rules, so their cuts are spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: M5 straps over the macros' M4 supply pins
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] && [lsearch -exact $macro_masters [$master getName]] < 0 } {
    lappend macro_masters [$master getName]
  }
}
# The core straps stop closer to the macros than the cells do. With the
# placement halo, the first row above a macro and the short rows between the
# west column and the metadata macro got no M5 strap, and their rails ran
# 40 um to the next via stack.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
  -halo [lrepeat 4 $grid_macro_halo]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# The kit gives M8 and M9 no resistance, which stops any drop analysis. The
# values are the extraction rules', in the Liberty units of setRC.tcl.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

save_stage 2_pdn
