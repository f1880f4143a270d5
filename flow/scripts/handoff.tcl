# Hand-off view of the routed block: the timing model at one corner, or the abstract

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]

set view $::env(HANDOFF_VIEW)
set handoff_dir $::env(HANDOFF_DIR)

read_db $build_dir/6_final.odb

if { $view ne "abstract" } {
  read_corner_libraries [list $view]
  read_spef -corner $view $build_dir/6_final.spef
  read_clocked_constraints

  # The view carries the tree's insertion delay, and the source latency is the integrator's.
  set_clock_latency -source 0 [all_clocks]
  set model $handoff_dir/zdec_$view.model
  write_timing_model -scene $view -library_name zdec_$view -cell_name zdec $model

  set input [open $model]
  set text [read $input]
  close $input
  set output [open $handoff_dir/zdec_$view.lib.tmp w]
  puts $output "/* Estimate: the SRAM macros have typical-only Liberty views, which this $view view reads unchanged. */"
  puts -nonewline $output $text
  close $output
  file rename -force $handoff_dir/zdec_$view.lib.tmp $handoff_dir/zdec_$view.lib
  file delete $model
  exit
}

# Abstract
# write_abstract_lef gives the supplies only the pin shapes of the database
# (M9 here) and obstructs every occupied layer up to M9. The bumps land on
# the M8 and M9 straps, so the power pins are written again from the grid's
# straps on those layers, and only M1 to M7 stay obstructed.
set raw $handoff_dir/zdec.lef.tmp
write_abstract_lef -bloat_occupied_layers $raw

# Signal pins
# Every signal port must have a pin with a shape, since write_abstract_lef
# also writes a pin that was never placed.
set input [open $raw]
set lines [split [read $input] \n]
close $input
set shapes [dict create]
set pin ""
foreach line $lines {
  if { [regexp {^\s*PIN (\S+)\s*$} $line -> pin] } {
    dict set shapes $pin 0
  } elseif { $pin ne "" && [regexp {^\s*RECT } $line] } {
    dict incr shapes $pin
  } elseif { [regexp {^\s*END (\S+)\s*$} $line -> name] && $name eq $pin } {
    set pin ""
  }
}
set shapes [dict remove $shapes VDD VSS]
set bare [dict keys [dict filter $shapes value 0]]
set block [ord::get_db_block]
set signal_pins [dict size $shapes]
set signal_ports [llength [lsearch -all -not -regexp [lmap bterm [$block getBTerms] { $bterm getSigType }] {POWER|GROUND}]]
if { $signal_pins != $signal_ports || [llength $bare] > 0 } {
  error "the abstract has $signal_pins signal pins for $signal_ports signal ports,\
    [llength $bare] without a shape, for example [lrange $bare 0 4]"
}

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set strap_layers {M8 M9}
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

proc microns { value origin } {
  global dbu
  format %.3f [expr { double($value - $origin) / $dbu }]
}

# Power pins from the straps
set power_pins {}
foreach { net use } { VDD POWER VSS GROUND } {
  set rects [dict create]
  if { [$block findNet $net] eq "NULL" } {
    error "the database has no net $net"
  }
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if { [$box isVia] || [lsearch -exact $strap_layers [[$box getTechLayer] getName]] < 0 } {
        continue
      }
      dict lappend rects [[$box getTechLayer] getName] [join [list \
        [microns [$box xMin] [$die xMin]] [microns [$box yMin] [$die yMin]] \
        [microns [$box xMax] [$die xMin]] [microns [$box yMax] [$die yMin]]]]
    }
  }
  foreach layer $strap_layers {
    if { ![dict exists $rects $layer] } {
      error "$net has no strap on $layer"
    }
  }
  lappend power_pins "  PIN $net" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
  foreach layer $strap_layers {
    lappend power_pins "      LAYER $layer ;"
    foreach rect [dict get $rects $layer] {
      lappend power_pins "        RECT  $rect ;"
    }
  }
  lappend power_pins "    END" "  END $net"
  puts "abstract: $net pins on [join [lmap layer $strap_layers { format {%d %s straps} [llength [dict get $rects $layer]] $layer }] {, }]"
}

# Supply pins in, upper obstructions out
set kept {}
set skip_until ""
set in_obs 0
set keep_layer 1
set replaced [dict create]
set dropped {}
set inserted 0
foreach line $lines {
  if { $skip_until ne "" } {
    if { [regexp {^\s*LAYER (\S+)\s*;} $line -> layer] } {
      dict lappend replaced $skip_until $layer
    } elseif { [regexp "^\\s*END $skip_until\\s*$" $line] } {
      set skip_until ""
    }
    continue
  }
  if { [regexp {^\s*PIN (VDD|VSS)\s*$} $line -> net] } {
    set skip_until $net
    continue
  }
  if { [regexp {^\s*OBS\s*$} $line] } {
    lappend kept {*}$power_pins
    set inserted 1
    set in_obs 1
  } elseif { $in_obs && [regexp {^\s*LAYER (\S+)\s*;} $line -> layer] } {
    set keep_layer [expr { [lsearch -exact $obstructed_layers $layer] >= 0 }]
    if { !$keep_layer } {
      lappend dropped $layer
    }
  } elseif { $in_obs && [regexp {^\s*END\s*$} $line] } {
    set in_obs 0
    set keep_layer 1
  }
  if { $keep_layer } {
    lappend kept $line
  }
}
if { !$inserted } {
  error "write_abstract_lef wrote no obstructions, so the power pins had no place"
}
dict for { net layers } $replaced {
  puts "abstract: write_abstract_lef gave $net pins on [join [lsort -unique $layers] {, }]"
}
puts "abstract: obstructions dropped on [join $dropped {, }]"

set output [open $handoff_dir/zdec.lef.new w]
puts -nonewline $output [join $kept \n]
close $output
file rename -force $handoff_dir/zdec.lef.new $handoff_dir/zdec.lef
file delete $raw
puts "abstract: $signal_pins signal pins and 2 supply pins, obstructions on [join $obstructed_layers {, }]"
