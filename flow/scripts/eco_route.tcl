# Detailed route of the timing ECO's changed nets, and the verdict against the input route

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clocked.tcl]
source [file join [file dirname [info script]] eco_mend.tcl]

read_db $build_dir/${eco_name}_place.odb
read_corner_libraries $eco_corners
set_layers

set file [open $build_dir/${eco_name}_before.figures]
set before [read $file]
close $file

# Incremental detailed route
# Nets that kept their wires are taken as routed and left alone in the first
# iterations, so the router works only on the nets that eco.tcl stripped.
set block [ord::get_db_block]
set drc_report $reports_dir/${eco_name}_drc.rpt
set failure {}
if { [design_is_routed] } {
  puts "the database is routed, and the ECO changed nothing"
} else {
  if { ![grt::have_routes] } {
    error "the database holds no global route"
  }
  file delete -force $drc_report

  # The tree's non-default rule (CTS_NDR_0, on 374 clock nets) steers the
  # router only. With it on nets that kept their wires, r15's ECO route ended
  # with 730 markers that no iteration mended, about half of them kept clock
  # wires against the supply rails; with the rule taken off those nets, one
  # more detailed_route on that route cleared every marker in 19 minutes. The
  # kept wires stay as drawn, and a clock net that is routed again gets the
  # default rule.
  set ruled 0
  foreach net [$block getNets] {
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      incr ruled
    }
  }
  puts "non-default rule taken off $ruled nets"
  set start [clock seconds]

  # A pin without an access point (DRT-1231) stops the router. When that pin
  # sits on a net that kept its wires, a new cell beside it has taken its
  # access, so the net loses its wires too and the route starts again.
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set stopped [catch {
      detailed_route \
        -output_drc $drc_report \
        -drc_report_iter_step 5 \
        -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if { !$stopped } {
      break
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $log]
    if { $message ne "DRT-1231" || [llength $pins] == 0 || $attempt == 3 } {
      set failure "detailed_route stopped on attempt $attempt: $message"
      break
    }
    set destroyed 0
    foreach { line name } $pins {
      set iterm [$block findITerm $name]
      if { $iterm ne "NULL" } {
        set net [$iterm getNet]
      } else {
        set net [[$block findBTerm $name] getNet]
      }
      if { $net ne "NULL" && [$net getWire] ne "NULL" } {
        puts "net [$net getName] at $name loses its wires"
        odb::dbWire_destroy [$net getWire]
        incr destroyed
      }
    }
    if { $destroyed == 0 } {
      set failure "detailed_route stopped with DRT-1231 on nets that it was already routing"
      break
    }
  }
  puts "detailed route took [expr { [clock seconds] - $start }] s"
}

# As in detail_route.tcl, router markers and antenna faults are counted.
set markers 0
if { [file exists $drc_report] } {
  set report [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $report]]
  close $report
}
set antennas [check_antennas -report_file $reports_dir/${eco_name}_antenna.rpt]
set routed [design_is_routed -verbose]
puts "router markers $markers, antenna violations $antennas, all nets routed $routed"
if { $failure eq {} && !$routed } {
  set failure "the ECO route left open nets"
}

# Timing on the new wires, in func and both scan modes
set lines [figures_lines before [dict get $before func] [dict get $before capture] [dict get $before shift]]
lappend lines [format "%-8s router markers %d, antenna violations %d" before \
  [dict get $before markers] [dict get $before antennas]]
if { $failure eq {} } {
  global_connect
  check_supplies
  write_db $build_dir/${eco_name}_check.odb
  extract_routed $eco_name $build_dir/${eco_name}_check.odb
  lassign [test_mode $eco_name $build_dir/${eco_name}_check.odb capture] capture_misses capture_after
  lassign [test_mode $eco_name $build_dir/${eco_name}_check.odb shift] shift_misses shift_after
  read_clocked_constraints
  source [file join [file dirname [info script]] test_ports.tcl]
  report_corner_timing $eco_name
  set after [list func [func_figures] capture $capture_after shift $shift_after \
    markers $markers antennas $antennas]
  lappend lines {*}[figures_lines after [dict get $after func] $capture_after $shift_after]
  lappend lines [format "%-8s router markers %d, antenna violations %d" after $markers $antennas]
  set worse [worse_classes $before $after]
} else {
  set worse [list $failure]
}

# Verdict
# Fill reads this stage's database in either case. An accepted ECO gives the
# database written before the extraction, a rejected one the input route
# unchanged, with its own routed database beside it for a look.
if { [llength $worse] == 0 } {
  lappend lines "ECO accepted: no class is worse than in the input route"
  file rename -force $build_dir/${eco_name}_check.odb $build_dir/$eco_name.odb
} else {
  lappend lines "ECO rejected, $eco_name.odb is a copy of the input route $eco_input.odb:"
  foreach line $worse {
    lappend lines "  $line"
  }
  if { [file exists $build_dir/${eco_name}_check.odb] } {
    file rename -force $build_dir/${eco_name}_check.odb $build_dir/${eco_name}_rejected.odb
  } else {
    write_db $build_dir/${eco_name}_rejected.odb
  }
  if { [file exists $build_dir/$eco_name.spef] } {
    file rename -force $build_dir/$eco_name.spef $build_dir/${eco_name}_rejected.spef
  }
  # A later round counts the markers of the route that it reads.
  if { [file exists $drc_report] } {
    file rename -force $drc_report $reports_dir/${eco_name}_rejected_drc.rpt
  }
  file copy -force $reports_dir/${eco_input}_drc.rpt $drc_report
  # file copy keeps the input's date, which would leave make rebuilding the stage every time.
  file copy -force $build_dir/$eco_input.odb $build_dir/$eco_name.odb.tmp
  file mtime $build_dir/$eco_name.odb.tmp [clock seconds]
  file rename -force $build_dir/$eco_name.odb.tmp $build_dir/$eco_name.odb
}
set report [open $reports_dir/${eco_name}_verdict.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
