# Patched write-enable cone into a copy of release 1.0's final database, placed beside its loads

source [file join $::env(FLOW_SCRIPTS) common.tcl]
source [file join $::env(FLOW_SCRIPTS) clocked.tcl]
source [file join $::env(FLOW_SCRIPTS) net_names.tcl]
package require json

read_db $::env(ECO_START)
read_corner_libraries
set_layers
source [file join $::env(FLOW_SCRIPTS) route_capacity.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

# The incremental global route follows every edit from here on.
global_route -start_incremental -allow_congestion

set file [open $build_dir/cone.json]
set cone [json::json2dict [read $file]]
close $file

# Release 1.0's synthesis named the return valid register after buffer_write, which equalled it there.
set register_names [dict create {u_reorder.return_valid$_SDFF_PN0_} {u_reorder.buffer_write$_SDFF_PN0_}]

# Leaves
# Every leaf is a register output, found by the register's name in the database.
set nets [dict create]
dict for { net leaf } [dict get $cone leaves] {
  if { [dict get $leaf kind] ne "register" } {
    error "leaf $net of the cone is a [dict get $leaf kind], and only register leaves are mapped"
  }
  set name [dict get $leaf instance]
  if { [dict exists $register_names $name] } {
    set name [dict get $register_names $name]
  }
  # The database keeps the brackets of a bus bit escaped.
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if { $inst eq "NULL" } {
    error "register $name of the cone is not in the database"
  }
  set iterm [$inst findITerm [dict get $leaf pin]]
  if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
    error "register $name has no net on [dict get $leaf pin]"
  }
  dict set nets $net [$iterm getNet]
}
puts "[dict size $nets] leaves mapped to register outputs"

# Cells
# Buffers of the synthesized cone are left out, since the repair below sizes for the placed loads.
set aliases [dict create]
foreach cell [dict get $cone cells] {
  if { [string match BUF* [dict get $cell master]] } {
    set input [lindex [dict values [dict remove [dict get $cell pins] [dict get $cell output_pin]]] 0]
    dict set aliases [dict get $cell output] $input
  }
}
proc cone_net { name } {
  upvar 1 aliases aliases nets nets block block
  while { [dict exists $aliases $name] } {
    set name [dict get $aliases $name]
  }
  if { ![dict exists $nets $name] } {
    set net [odb::dbNet_create $block eco_stray_n[string trim $name _]]
    if { $net eq "NULL" } {
      error "cannot create the net for $name"
    }
    dict set nets $name $net
  }
  return [dict get $nets $name]
}
set added {}
foreach cell [dict get $cone cells] {
  if { [dict exists $aliases [dict get $cell output]] } {
    continue
  }
  set master [$db findMaster [dict get $cell master]]
  if { $master eq "NULL" } {
    error "no master [dict get $cell master]"
  }
  set inst [odb::dbInst_create $block $master eco_stray_g[string trim [dict get $cell name] _]]
  dict for { pin net } [dict get $cell pins] {
    [$inst findITerm $pin] connect [cone_net $net]
  }
  lappend added $inst
}
puts "[llength $added] cells added, [dict size $aliases] buffers of the cone left out"

# Loads of the return valid register
# Every load of the register's output but its scan successor and the new cone now reads the cone's output,
# which is low exactly when a return is taken.
if { [dict get $cone write_inverted] eq "null" || [dict get $cone write_inverted] eq "" } {
  error "the cone has no net that is low when a return is taken"
}
set taken_n [cone_net [dict get $cone write_inverted]]
set valid_net {}
dict for { net leaf } [dict get $cone leaves] {
  if { [string match {u_reorder.return_valid$*} [dict get $leaf instance]] } {
    set valid_net [dict get $nets $net]
  }
}
if { $valid_net eq {} } {
  error "the return valid register is not a leaf of the cone"
}
set moved {}
foreach iterm [$valid_net getITerms] {
  set inst [$iterm getInst]
  if { [$iterm isOutputSignal] || [lsearch -exact $added $inst] >= 0 } {
    continue
  }
  if { [string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI" } {
    continue
  }
  $iterm disconnect
  $iterm connect $taken_n
  lappend moved "[$inst getName]/[[$iterm getMTerm] getName]"
}
puts "[llength $moved] loads of [$valid_net getName] moved to [$taken_n getName]: $moved"
if { [llength $moved] == 0 } {
  error "no load of the return valid register was moved"
}

# Placement
# Each new cell starts at the mean place of the cells that it connects to, and the new cells are then
# legalized with every other cell locked.
set fillers {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE_SPACER" } {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

set location [dict create]
foreach inst $added {
  dict set location $inst [list 0 0]
}
for { set pass 0 } { $pass < 8 } { incr pass } {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] } {
        continue
      }
      foreach other [$net getITerms] {
        set peer [$other getInst]
        if { $peer eq $inst } {
          continue
        }
        if { [dict exists $location $peer] } {
          if { $pass == 0 } {
            continue
          }
          lassign [dict get $location $peer] x y
        } else {
          lassign [$peer getLocation] x y
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set location $inst [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}
foreach inst $added {
  lassign [dict get $location $inst] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if { [lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fillers back
# A filler that no new cell covers returns with its name, place and master. The fill stage fills the rest.
set spans [dict create]
foreach cell $added {
  set box [$cell getBBox]
  dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
set displaced {}
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [$db findMaster $master_name]
  lassign $location x y
  set overlap 0
  if { [dict exists $spans $y] } {
    foreach span [dict get $spans $y] {
      if { $x < [lindex $span 1] && [lindex $span 0] < $x + [$master getWidth] } {
        set overlap 1
      }
    }
  }
  if { $overlap } {
    lappend displaced $name
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr restored
}
puts "$restored fillers restored, [llength $displaced] displaced by new cells"
set violations [check_placement -verbose]
if { $violations > 0 } {
  error "$violations placement violations"
}

# Changed nets
# The new nets, the register outputs that gained loads and the return valid net lose their wires, and the
# incremental global route gives them guides.
set changed [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
dict set changed [$valid_net getName] $valid_net
foreach net [dict values $changed] {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -allow_congestion -verbose \
  -congestion_report_file $reports_dir/5_1_logic_congestion.rpt

set file [open $build_dir/eco_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set file [open $build_dir/eco_cells.txt w]
puts $file [join [lsort [lmap inst $added { $inst getName }]] \n]
close $file
set file [open $build_dir/eco_fillers_displaced.txt w]
puts $file [join $displaced \n]
close $file
puts "[dict size $changed] nets changed, [llength $added] cells added"

global_connect
check_supplies
save_stage 5_1_logic
