# README picture of the final layout: macros, rows and the upper power straps

source [file join [file dirname [info script]] common.tcl]

read_db $build_dir/6_final.odb

set picture $::env(README_IMAGE)
file delete $picture
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Layers by name
# The rows show as their M1 rails. The strap layers are looked up by name,
# not by their place in the stack, and must carry straps of both nets.
set layer_colors {M1 #3a7a72 M8 #ff6020 M9 #ffe860}
foreach { name color } $layer_colors {
  if { [$tech findLayer $name] eq "NULL" } {
    error "the technology has no layer $name"
  }
}

# Thin straps
# At full width the M8 and M9 straps cover most of the rows. Each strap is
# redrawn as a thin line on its centre in this session only, and the database
# is never written back.
set line_width [expr { round(0.25 * [$block getDbUnitsPerMicron]) }]
foreach name {M8 M9} {
  foreach net {VDD VSS} {
    if { [$block findNet $net] eq "NULL" } {
      error "the database has no net $net"
    }
    set straps 0
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] ne $name } {
          continue
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        if { [$box getDX] > [$box getDY] } {
          set y0 [expr { ($y0 + $y1 - $line_width) / 2 }]
          set y1 [expr { $y0 + $line_width }]
        } else {
          set x0 [expr { ($x0 + $x1 - $line_width) / 2 }]
          set x1 [expr { $x0 + $line_width }]
        }
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 $shape
        incr straps
      }
    }
    if { $straps == 0 } {
      error "$net has no strap on $name"
    }
    puts "$net straps on $name: $straps"
  }
}

set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getName]
  }
}

# Drawing
# The GUI is started offscreen for these commands only. Macros are filled by
# a highlight group, since the GUI draws instances only as outlines at this
# scale. Special routing is drawn without its vias. Pins and regular routing
# stay off, because the VDD and VSS pins repeat the M9 straps at full width.
set commands {
  gui::fit
  {gui::set_display_controls * visible false}
  {gui::set_display_controls Instances/* visible true}
  {gui::set_display_controls Instances/Physical/* visible false}
  {gui::set_display_controls Nets/Power visible true}
  {gui::set_display_controls Nets/Ground visible true}
  {gui::set_display_controls {Shape Types/Special Routing/Segments} visible true}
}
foreach { name color } $layer_colors {
  lappend commands [list gui::set_display_controls Layers/$name visible true]
  lappend commands [list gui::set_display_controls Layers/$name color $color]
}
foreach name $macros {
  lappend commands [list gui::highlight_inst $name 7]
}
lappend commands [list save_image -width 560 $picture]
gui::show [join $commands "; "] false

if { ![file exists $picture] } {
  error "no picture was written"
}
puts "[llength $macros] macros, [file size $picture] bytes in $picture"
