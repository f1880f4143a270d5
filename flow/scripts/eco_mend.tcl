# Settings and procedures of the timing ECO (eco.tcl and eco_route.tcl)

set eco_scripts [file dirname [info script]]

# The round, from the stage's environment (mk/route.mk): ECO_INPUT names the
# routed stage that it reads, ECO_NAME the stage that it makes, ECO_SKEW is 1
# where the round may delay a register's clock for setup (eco_skew.tcl), and
# ECO_CORNERS lists the corners that it times and repairs. The verdict
# compares SS and FF.
foreach variable {ECO_INPUT ECO_NAME ECO_SKEW ECO_CORNERS} {
  if { ![info exists ::env($variable)] } {
    error "$variable is not set: the ECO's round comes from mk/route.mk"
  }
}
set eco_input $::env(ECO_INPUT)
set eco_name $::env(ECO_NAME)
set eco_skew $::env(ECO_SKEW)
set eco_corners $::env(ECO_CORNERS)
foreach corner {SS FF} {
  if { [lsearch -exact $eco_corners $corner] < 0 } {
    error "ECO_CORNERS ($eco_corners) leaves out $corner, which the verdict compares"
  }
}

# Parasitics from the routed wires of a database file, extracted by a session
# of its own (eco_test.tcl) and read here at each corner of the round
proc extract_routed { name db } {
  global build_dir eco_corners
  run_test $name $db extract
  foreach corner $eco_corners {
    read_spef -corner $corner $build_dir/$name.spef
  }
}

# Hold margin of the repairs (ps)
set hold_margin 5.0

# Slew margin of repair_design (percent of the limit)
set eco_slew_margin 5

# One session of eco_test.tcl
proc run_test { name db mode } {
  global build_dir hold_margin
  file mkdir $build_dir/logs
  set log $build_dir/logs/${name}_$mode.log
  if { [catch {
    exec env ECO_TEST=$name ECO_TEST_DB=$db ECO_MODE=$mode ECO_HOLD_MARGIN=$hold_margin \
      openroad -no_init -threads [ord::thread_count] -exit [file join $::eco_scripts eco_test.tcl] > $log 2>@1
  } message] } {
    error "the $mode session of $name failed ($message), see $log"
  }
}

# Hold in one scan mode, from a session of its own on the parasitics that
# extract_routed wrote under the same name. Returns the pins under the margin
# (pin -> {corner slack ...}) and the worst slack and failing count per corner
# (corner -> {worst failing}).
proc test_mode { name db mode } {
  global build_dir
  file delete -force $build_dir/${name}_$mode.txt
  run_test $name $db $mode

  set path $build_dir/${name}_$mode.txt
  set misses [dict create]
  set summary [dict create]
  set file [open $path]
  set number 0
  while { [gets $file line] >= 0 } {
    incr number
    if { [regexp {^summary (SS|FF) (-?[0-9.e+]+) ([0-9]+)$} $line -> corner worst failing] } {
      dict set summary $corner [list $worst $failing]
    } elseif { [regexp {^(\S+) (SS|FF) (-?[0-9.]+)$} $line -> pin corner slack] } {
      dict set misses $pin $corner $slack
    } else {
      close $file
      error "$path:$number: unparsed line: $line"
    }
  }
  close $file
  if { [dict size $summary] != 2 } {
    error "$path has no summary line for each of SS and FF"
  }
  list $misses $summary
}

# Func figures of the current session: worst slack and failing endpoints per
# check and corner, and the slew and capacitance violations
proc func_figures { } {
  set figures [dict create]
  foreach { check corner } { max SS max FF min SS min FF } {
    set worst 1e6
    foreach path [find_timing_paths -path_delay $check -scenes $corner -group_path_count 1] {
      set worst [expr { min($worst, [get_property $path slack]) }]
    }
    set failing [llength [find_timing_paths -path_delay $check -scenes $corner \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]]
    dict set figures $check $corner [list $worst $failing]
  }
  dict set figures slew [sta::max_slew_violation_count]
  dict set figures cap [sta::max_capacitance_violation_count]
  return $figures
}

# Every class that the verdict compares: name {worst failing} for the timing
# classes, name count for slew and capacitance. A timing class takes the
# worse of its corners.
proc verdict_classes { func capture shift } {
  set classes [dict create]
  foreach { class figures } [list setup [dict get $func max] hold_func [dict get $func min] \
                               hold_capture $capture hold_shift $shift] {
    set worst 1e6
    set failing 0
    dict for { corner pair } $figures {
      lassign $pair slack count
      set worst [expr { min($worst, $slack) }]
      set failing [expr { max($failing, $count) }]
    }
    dict set classes $class [list $worst $failing]
  }
  dict set classes slew [dict get $func slew]
  dict set classes cap [dict get $func cap]
  return $classes
}

# The figures table of one database, for the log and the report
proc figures_lines { label func capture shift } {
  set lines {}
  foreach { row check figures } [list "func setup" max [dict get $func max] \
                                    "func hold" min [dict get $func min] \
                                    "capture hold" min $capture "shift hold" min $shift] {
    foreach corner {SS FF} {
      lassign [dict get $figures $corner] worst failing
      lappend lines [format "%-8s %-13s %-3s %9.2f ps %6d failing" $label $row $corner $worst $failing]
    }
  }
  lappend lines [format "%-8s %-13s %-3s %9d violations" $label "max slew" "" [dict get $func slew]]
  lappend lines [format "%-8s %-13s %-3s %9d violations" $label "max cap" "" [dict get $func cap]]
  return $lines
}

# One resizer command inside the incremental global route. repair_timing
# takes the global-route source by itself while every net still has its
# wires, and it then stops with RSZ-0074 at the first net whose route, loaded
# from the guides, misses some of the pins. Such a net is set dont_touch, the
# incremental route is restarted, and the command runs again from where the
# repairs stand.
set eco_untouchable {}
proc repair_step { args } {
  global eco_untouchable
  set block [ord::get_db_block]
  for { set attempt 1 } { $attempt <= 20 } { incr attempt } {
    utl::teeStringBegin
    set stopped [catch { {*}$args } message]
    set log [utl::teeStringEnd]
    if { !$stopped } {
      return
    }
    if { $message ne "RSZ-0074" || ![regexp {and net '([^']+)'} $log -> name] } {
      error "[lindex $args 0] stopped: $message"
    }
    puts "net $name is left as it is, since its global route misses some of its pins"
    [$block findNet $name] setDoNotTouch 1
    lappend eco_untouchable $name
    global_route -end_incremental -allow_congestion
    global_route -start_incremental -allow_congestion
  }
  error "[lindex $args 0] stopped with RSZ-0074 twenty times"
}

# Hold chains on the branch of a hold path that setup can pay for
#
# repair_timing -hold puts its buffers at the endpoint, where every path into
# it pays for them. On r14's route the port registers of mem_req_id and
# mem_req_addr kept 9 to 20 ps of setup slack at their D pins, too little for
# a buffer, while the hold path from mem_req_ready enters their last gate on
# a pin with about 90 ps. So a chain goes on the first pin of the worst hold
# path, walking back from the endpoint, whose own setup slack pays for it.

# HB4xp67 delays by about 27 ps at FF and 50 at SS; BUFx2 by about 10 and 19.
# Each cell costs setup 1.1 times its SS delay (the late derate and its
# wire), and a pin keeps 20 ps of its setup slack. The walk looks at most 12
# input pins back.
# The reserve covers what the route takes from the estimate on the port
# registers' paths: in r15 the estimated worst setup after the repairs was
# -2.2 ps and the routed one -12.5 ps, and in r16's first route
# mem_req_addr[10] ended at -15.6 ps of setup at SS with +18.2 ps of hold at
# FF after a hold buffer of repair_timing, which then kept no setup margin.
# eco.tcl gives repair_timing -hold the same reserve as its setup margin.
set branch_cells [list HB4xp67_ASAP7_75t_L 27.0 50.0 BUFx2_ASAP7_75t_L 10.0 19.0]
set branch_cost_factor 1.1
set branch_setup_reserve 20.0
set branch_depth 12

# The cell pins of the worst hold path to a pin at one corner, endpoint
# first: a list of pin name and cell. Ports are left out.
proc hold_path_pins { pin corner } {
  sta::redirect_string_begin
  report_checks -path_delay min -scenes $corner -to $pin -fields input_pins -digits 2
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text \n] {
    if { [regexp {data arrival time} $line] } {
      break
    }
    if { [regexp {^\s+-?[0-9.]+\s+-?[0-9.]+\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> name cell]
         && $cell ne "in" && $cell ne "out" } {
      set pins [linsert $pins 0 $name $cell]
    }
  }
  return $pins
}

# Hold slack at a pin or port in one scene (ps), a large figure where none is timed
proc hold_slack_at { name corner } {
  set object [get_pins -quiet $name]
  if { [llength $object] == 0 } {
    set object [get_ports -quiet $name]
  }
  if { [llength $object] == 0 } {
    error "$name is neither a pin nor a port"
  }
  set paths [find_timing_paths -path_delay min -scenes $corner -to $object]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  get_property [lindex $paths 0] slack
}

# Setup slack at SS of the worst path through a pin (ps)
proc setup_through { pin } {
  set paths [find_timing_paths -path_delay max -scenes SS -through $pin]
  if { [llength $paths] == 0 } {
    return 1e6
  }
  get_property [lindex $paths 0] slack
}

# Cells for a hold need of ff and ss ps, within a setup cost of spare ps at SS:
# a list of cells, HB4 first, topped up with BUFx2
proc branch_chain { need_ff need_ss spare } {
  lassign $::branch_cells slow slow_ff slow_ss fast fast_ff fast_ss
  set cells {}
  set got_ff 0.0
  set got_ss 0.0
  set cost 0.0
  while { $got_ff < $need_ff || $got_ss < $need_ss } {
    if { $need_ff - $got_ff > $fast_ff && $cost + $slow_ss * $::branch_cost_factor <= $spare } {
      lappend cells $slow
      set got_ff [expr { $got_ff + $slow_ff }]
      set got_ss [expr { $got_ss + $slow_ss }]
      set cost [expr { $cost + $slow_ss * $::branch_cost_factor }]
    } elseif { $cost + $fast_ss * $::branch_cost_factor <= $spare } {
      lappend cells $fast
      set got_ff [expr { $got_ff + $fast_ff }]
      set got_ss [expr { $got_ss + $fast_ss }]
      set cost [expr { $cost + $fast_ss * $::branch_cost_factor }]
    } else {
      break
    }
  }
  list $cells $got_ff $got_ss
}

# This session's hold slack at each pin and corner of misses (pin -> {corner
# slack ...}), so that the delay added later can be read off it
proc hold_baseline { misses } {
  set baseline [dict create]
  dict for { name slacks } $misses {
    dict for { corner slack } $slacks {
      dict set baseline $name $corner [hold_slack_at $name $corner]
    }
  }
  return $baseline
}

# Endpoints of this session under the margin at any corner of the round (pin -> {corner slack ...})
proc hold_misses { margin } {
  set misses [dict create]
  foreach corner $::eco_corners {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max $margin] {
      dict set misses [get_full_name [get_property $path endpoint]] $corner [get_property $path slack]
    }
  }
  return $misses
}

# For each endpoint of misses, the chain goes in front of the first pin on its
# worst hold path, walking back from the endpoint, whose setup slack at SS
# pays for all of it; where none does, in front of the pin that pays for
# most. The misses may come from a scan mode's session, and a chain in front
# of one endpoint may serve others on its path, so the need of each is cut
# by the gain in this session's hold slack since the baseline. Returns the
# cells inserted.
proc mend_hold_branches { misses baseline margin prefix } {
  set inserted 0
  set full 0
  set partial 0
  set short {}
  dict for { name slacks } $misses {
    set need_ff 0.0
    set need_ss 0.0
    set corner FF
    set worst 1e6
    dict for { c slack } $slacks {
      set gained [expr { [hold_slack_at $name $c] - [dict get $baseline $name $c] }]
      set slack [expr { $slack + max($gained, 0.0) }]
      set need [expr { $margin - $slack }]
      # A need at TT counts with the cells' FF delays, which are the smaller.
      if { $c eq "SS" } {
        set need_ss [expr { max($need_ss, $need) }]
      } else {
        set need_ff [expr { max($need_ff, $need) }]
      }
      if { $slack < $worst } {
        set worst $slack
        set corner $c
      }
    }
    if { $need_ff <= 0 && $need_ss <= 0 } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      lappend short "$name (not a pin)"
      continue
    }
    # Where this session times no hold path to the pin, as on the ring's
    # crossings into clk that only the scan modes time, the chain goes in
    # front of the endpoint itself.
    set path [hold_path_pins $pin $corner]
    if { [llength $path] == 0 } {
      set path [list $name endpoint]
    }
    set best {}
    set depth 0
    foreach { path_pin cell } $path {
      set candidate [get_pins $path_pin]
      if { [get_property $candidate direction] ne "input" || [get_property $candidate is_register_clock] } {
        continue
      }
      if { [incr depth] > $::branch_depth } {
        break
      }
      set spare [expr { [setup_through $candidate] - $::branch_setup_reserve }]
      lassign [branch_chain $need_ff $need_ss $spare] cells got_ff got_ss
      if { [llength $cells] == 0 } {
        continue
      }
      set complete [expr { $got_ff >= $need_ff && $got_ss >= $need_ss }]
      if { $complete } {
        set best [list $candidate $cells $got_ff $got_ss 1]
        break
      }
      if { $best eq {} || $got_ff + $got_ss > [lindex $best 2] + [lindex $best 3] } {
        set best [list $candidate $cells $got_ff $got_ss 0]
      }
    }
    if { $best eq {} } {
      lappend short [format "%s (%.1f ps at %s, no pin on its path has setup slack for a cell)" $name $worst $corner]
      continue
    }
    lassign $best candidate cells got_ff got_ss complete
    lassign [[sta::sta_to_db_pin $candidate] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -net [get_nets -of_objects $candidate] -load_pins $candidate \
        -location $location -buffer_name $prefix -net_name ${prefix}_net
    }
    incr inserted [llength $cells]
    if { $complete } {
      incr full
    } else {
      incr partial
      lappend short [format "%s (%.1f ps at %s; %d cells at %s give %.1f ps at FF and %.1f at SS)" \
        $name $worst $corner [llength $cells] [get_full_name $candidate] $got_ff $got_ss]
    }
  }
  puts "branch hold: $inserted cells, $full endpoints mended in full, $partial in part"
  puts "branch hold left short at [llength $short] endpoints"
  foreach line $short {
    puts "  short: $line"
  }
  return $inserted
}
# Each instance's master, location and orientation, and each net's pins, to
# find what the repairs changed
proc instance_states { } {
  set states [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $states
}

proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

proc net_states { } {
  set states [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { ![$net isSpecial] } {
      dict set states [$net getName] [net_pins $net]
    }
  }
  return $states
}

# The classes that got worse from one set of figures to the other, one line
# each. A timing class is worse when its worst slack falls below both its
# old worst and verdict_reserve, or when it fails on more endpoints than
# before. Slack is compared to 0.01 ps, since the figures come from two
# extractions of partly different wires. A class that keeps the reserve is
# not worse for a lower slack: the second round on run r19's first round
# met every class (setup +3.01 ps, hold +0.28 ps at FF, no slew pin over)
# and was rejected, since capture hold at FF had gone from +3.53 to +3.25 ps.
# The flow's extraction and sign-off's gave the same setup slack to the
# thousandth of a ps on r18 and hold 0.1 ps apart, which the reserve covers.
set verdict_reserve 1.0

proc worse_classes { before after } {
  global verdict_reserve
  set lines {}
  set old [verdict_classes [dict get $before func] [dict get $before capture] [dict get $before shift]]
  set new [verdict_classes [dict get $after func] [dict get $after capture] [dict get $after shift]]
  foreach class {setup hold_func hold_capture hold_shift} {
    lassign [dict get $old $class] old_worst old_failing
    lassign [dict get $new $class] new_worst new_failing
    if { ($new_worst < $old_worst - 0.01 && $new_worst < $verdict_reserve) || ($new_worst < 0.0 && $new_failing > $old_failing) } {
      lappend lines [format "%s: worst %.2f ps on %d failing endpoints, was %.2f ps on %d" \
        $class $new_worst $new_failing $old_worst $old_failing]
    }
  }
  foreach { class old_count new_count } [list slew [dict get $old slew] [dict get $new slew] \
                                           cap [dict get $old cap] [dict get $new cap] \
                                           markers [dict get $before markers] [dict get $after markers] \
                                           antennas [dict get $before antennas] [dict get $after antennas]] {
    if { $new_count > $old_count } {
      lappend lines "$class: $new_count, was $old_count"
    }
  }
  return $lines
}

# Extracted parasitics back on every net that the repairs left as it was
#
# In the second round's first try on r18's route, repair_timing -hold moved
# the worst hold at FF from -2.46 ps (u_sample.raw_samples[338]) to -3.90 ps
# (u_reorder.mem_req_addr[28]) in its first ten iterations without resizing
# or inserting anything, and then listed no raw_samples register among the
# endpoints under the margin, while the routed result had them at -1.1 to
# -2.7 ps again. The resizer's undone trial moves leave the nets that they
# touched with estimated parasitics, so the session's figures drift from the
# extraction. The input's parasitics are therefore read again after each
# resizer command, and every net whose pins changed is estimated again.
proc restore_extracted_parasitics { spef nets_before } {
  foreach corner $::eco_corners {
    read_spef -corner $corner $spef
  }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set name [$net getName]
    if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net] } {
      lappend changed $net
    }
  }
  estimate_changed_nets $changed
  puts "extracted parasitics read again, [llength $changed] changed nets estimated"
}

# Far loads over the slew limit
#
# r17 and the second round's first try on r18's route left _067283_/B and
# place19687/A at 322.2 and 321.4 ps of slew at SS (limit 320 ps), the two
# loads of net _007748_ (driven by u_sample.raw_samples[272]/QN, 25 loads)
# that lie about 45 um east of the others, and repair_design -slew_margin 5
# buffered neither. Each load pin still over the limit after repair_design
# goes behind a buffer beside its net's driver, one buffer per cluster of
# such loads within slew_feed_cluster um, so that the buffer drives their
# wire and the driver keeps its near loads.
set slew_feed_cell BUFx4f_ASAP7_75t_L
set slew_feed_cluster 30.0

proc mend_far_slew { } {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set loads [dict create]
  foreach line [split $text \n] {
    if { ![regexp {^(\S+)\s+-?[0-9.]+\s+-?[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      puts "slew: $name is a port, left to repair_design"
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || ![$iterm isInputSignal] || [$iterm getNet] eq "NULL" } {
      puts "slew: $name is a driver pin, left to repair_design"
      continue
    }
    dict lappend loads [[$iterm getNet] getName] $iterm
  }
  set changed {}
  set index 0
  dict for { name iterms } $loads {
    set net [[lindex $iterms 0] getNet]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      puts "slew: net $name has no driver pin, left as it is"
      continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]]
    while { [llength $iterms] > 0 } {
      set first [lindex $iterms 0]
      set cluster {}
      set rest {}
      foreach iterm $iterms {
        if { [iterm_distance $iterm $first] <= $::slew_feed_cluster } {
          lappend cluster $iterm
        } else {
          lappend rest $iterm
        }
      }
      set iterms $rest
      set pins [lmap iterm $cluster { iterm_pin $iterm }]
      insert_buffer -buffer_cell $::slew_feed_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location $location -buffer_name slew_feed_[incr index] -net_name slew_feed_${index}_net
      lappend changed $net [[lindex $cluster 0] getNet]
      estimate_changed_nets [list $net [[lindex $cluster 0] getNet]]
      puts [format "slew: net %s, %d loads up to %.1f um from the driver behind a %s beside it" $name \
        [llength $cluster] [tcl::mathfunc::max {*}[lmap iterm $cluster { iterm_distance $iterm $driver }]] \
        $::slew_feed_cell]
    }
  }
  puts "slew: [dict size $loads] nets with load pins over the limit"
  return $changed
}
