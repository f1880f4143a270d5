# Static IR estimate of one rail on a placed or routed database, before sign-off
#
# Each cell takes the power that an earlier sign-off run gave the cell of the
# same name (IR_POWERS, that run's ir/NET.tcl), and cells without one take the
# mean of the others. Layer resistances come from the same file, and the feed
# points from a bumps file in the form of signoff/zdec_bumps.toml. The
# estimate is for judging a grid before routing; sign-off's ir check decides.

foreach name {IR_DB IR_NET IR_BUMPS IR_POWERS IR_OUT} {
  if { ![info exists ::env($name)] } {
    error "$name is not set"
  }
}
set net_name $::env(IR_NET)

read_db $::env(IR_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# Cell powers and layer resistances
set file [open $::env(IR_POWERS)]
set text [read $file]
close $file
foreach line [split $text \n] {
  if { [string match "set ::so::watts \\\[list *\\\]" $line] } {
    set watts [string range $line 21 end-1]
  } elseif { [string match "set ::so::ohms \\\[list *\\\]" $line] } {
    set ohms [string range $line 20 end-1]
  }
}
if { ![info exists watts] || ![info exists ohms] } {
  error "$::env(IR_POWERS) has no cell powers or no layer resistances"
}
set watts [dict create {*}$watts]
dict for { layer value } $ohms {
  [$tech findLayer $layer] setResistance $value
}

set cells {}
set known 0.0
set known_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]] } {
    continue
  }
  lappend cells $inst
  set name [string map {\\ {}} [$inst getName]]
  if { [dict exists $watts $name] && ![$master isBlock] } {
    set known [expr { $known + [dict get $watts $name] }]
    incr known_count
  }
}
if { $known_count == 0 } {
  error "no cell of $::env(IR_DB) has a power in $::env(IR_POWERS)"
}
set mean [expr { $known / $known_count }]

foreach net [$block getNets] {
  if { [$net getSigType] eq "POWER" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0.7
  } elseif { [$net getSigType] eq "GROUND" } {
    set_pdnsim_net_voltage -net [$net getName] -voltage 0
  }
}
set total 0.0
foreach inst $cells {
  set name [string map {\\ {}} [$inst getName]]
  set power [expr { [dict exists $watts $name] ? [dict get $watts $name] : $mean }]
  set total [expr { $total + $power }]
  psm::set_inst_power $inst [sta::cmd_scene] $power
}

# Feed points as the rail's only pin
set file [open $::env(IR_BUMPS)]
set text [read $file]
close $file
if { ![regexp -- "\n$net_name = \\\[(.*?)\n\\\]" $text -> points] } {
  error "$::env(IR_BUMPS) has no feed points for $net_name"
}
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [lindex [$net getBTerms] 0]
if { $port eq "" } {
  set port [odb::dbBTerm_create $net feed]
}
set pin [odb::dbBPin_create $port]
set count 0
foreach { layer x y } [regsub -all {[][,"]} $points " "] {
  set x [expr { round($x * $dbu) }]
  set y [expr { round($y * $dbu) }]
  set half [expr { round(0.8 * $dbu) }]
  odb::dbBox_create $pin [$tech findLayer $layer] [expr { $x - $half }] [expr { $y - $half }] \
    [expr { $x + $half }] [expr { $y + $half }]
  incr count
}
$pin setPlacementStatus FIRM
puts [format "%s: %d feed points, %.2f mW over %d cells (%d with an earlier power)" \
  $net_name $count [expr { $total * 1e3 }] [llength $cells] $known_count]

analyze_power_grid -net $net_name -voltage_file $::env(IR_OUT)
