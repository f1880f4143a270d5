# Supply net geometry for ir_layers.py, run by openroad with IR_GEOMETRY_DB, IR_GEOMETRY_NET and IR_GEOMETRY_OUT set

set db [odb::dbDatabase_create]
odb::read_db $db $::env(IR_GEOMETRY_DB)
if { [$db getChip] eq "NULL" } {
  puts "Error: no design in $::env(IR_GEOMETRY_DB)"
  exit 1
}
set block [[$db getChip] getBlock]
set tech [$db getTech]
set net [$block findNet $::env(IR_GEOMETRY_NET)]
if { $net eq "NULL" } {
  puts "Error: no net $::env(IR_GEOMETRY_NET)"
  exit 1
}
set out [open $::env(IR_GEOMETRY_OUT) w]

# Units and layers
puts $out "units [$block getDbUnitsPerMicron]"
foreach layer [$tech getLayers] {
  set type [$layer getType]
  if { $type eq "ROUTING" } {
    puts $out "layer [$layer getName] routing [$layer getPitch]"
  } elseif { $type eq "CUT" } {
    puts $out "layer [$layer getName] cut"
    foreach rule [$layer getTechLayerCutClassRules] {
      puts $out "cutclass [$layer getName] [$rule getWidth] [$rule isLengthValid] [$rule getLength] [$rule isCutsValid] [$rule getNumCuts]"
    }
  }
}

# Straps, rails and vias
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if { ![$box isVia] } {
      puts $out "wire [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      continue
    }
    set via [$box getTechVia]
    if { $via eq "NULL" } {
      set via [$box getBlockVia]
    }
    lassign [$box getViaXY] x y
    set record "via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]"
    append record " $x $y [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    foreach shape [$via getBoxes] {
      set layer [$shape getTechLayer]
      set rect [list [expr { [$shape xMin] + $x }] [expr { [$shape yMin] + $y }] \
        [expr { [$shape xMax] + $x }] [expr { [$shape yMax] + $y }]]
      if { [$layer getType] eq "CUT" } {
        append record " cut [join $rect { }]"
      } else {
        puts $out "enclosure [$layer getName] [join $rect { }]"
      }
    }
    puts $out $record
  }
}

# Block pins
foreach bterm [$net getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}

# Macro supply pins, placed by the instance's orientation and origin
foreach iterm [$net getITerms] {
  set inst [$iterm getInst]
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set orient [$inst getOrient]
  lassign [$inst getOrigin] origin_x origin_y
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      set corners {}
      foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch $orient {
          R0 { set point [list $x $y] }
          R90 { set point [list [expr { -$y }] $x] }
          R180 { set point [list [expr { -$x }] [expr { -$y }]] }
          R270 { set point [list $y [expr { -$x }]] }
          MY { set point [list [expr { -$x }] $y] }
          MX { set point [list $x [expr { -$y }]] }
          MXR90 { set point [list $y $x] }
          MYR90 { set point [list [expr { -$y }] [expr { -$x }]] }
        }
        lappend corners [expr { [lindex $point 0] + $origin_x }] [expr { [lindex $point 1] + $origin_y }]
      }
      lassign $corners x0 y0 x1 y1
      puts $out [format "pin %s %d %d %d %d" [[$box getTechLayer] getName] \
        [expr { min($x0, $x1) }] [expr { min($y0, $y1) }] [expr { max($x0, $x1) }] [expr { max($y0, $y1) }]]
    }
  }
}

close $out
