# Useful skew for setup in a later ECO round (eco.tcl with ECO_SKEW=1)
#
# r17's sign-off left setup at SS on five return_data registers behind
# mem_rsp_data (-5.0 to -0.04 ps), each with about 40 ps of hold slack at FF:
# their paths carry the hold buffers that the tree stage put in while the
# registers' clock came late, and the ECO's setup repair runs without buffer
# removal, since the incremental global route lost a net's segments after a
# removed buffer (GRT-0703, run r15). Such a register's clock is delayed
# instead: a buffer in front of its clock pin moves its capture later by the
# buffer's delay, which the hold slack at its D pin and the setup slack of the
# paths that it launches pay for. Registers on one clock net
# share their buffer.
#
# Only a round whose input route is extracted in full uses it: the gain is a
# few ps, the size of what the first round's route moves on the hundreds of
# nets that it changes.
#
# Delays of the skew buffer, a BUFx4f driving up to five register clock
# pins: the checks below allow for skew_delay (ps, before the 5% derate), and
# the step prints what it measured. On run r18's global-route database with
# estimated wires, eleven such buffers moved their registers' clock by 18.6 to
# 26.2 ps at SS and 10.5 to 13.8 ps at FF.
set skew_cell BUFx4f_ASAP7_75t_L
set skew_delay [dict create SS 26.0 FF 14.0]
# Setup slack at SS sought at each endpoint, and kept on the paths that a
# delayed register launches (ps)
set skew_setup_target 8.0
# Hold slack at FF kept at a delayed register's data pins beyond the repairs'
# hold margin (ps)
set skew_hold_reserve 10.0

# Registers whose setup at SS misses skew_setup_target and whose hold and
# launched paths pay for a skew buffer get one on their clock net. Returns the
# nets changed.
proc skew_setup_registers { } {
  global skew_cell skew_delay skew_setup_target skew_hold_reserve hold_margin
  set delay_ss [expr { 1.05 * [dict get $skew_delay SS] }]
  set delay_ff [expr { 1.05 * [dict get $skew_delay FF] }]
  set groups [dict create]
  set seen [dict create]
  set left 0
  # The endpoints are listed first, since later queries free the paths that
  # find_timing_paths returned (a crash in get_property otherwise).
  set ends {}
  foreach path [find_timing_paths -path_delay max -scenes SS -group_path_count 100000 -endpoint_path_count 1 \
                  -slack_max $skew_setup_target] {
    lappend ends [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  foreach { name slack } $ends {
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 0 } {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if { [llength $cell] == 0 } {
      continue
    }
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]] } {
      continue
    }
    dict set seen [$inst getName] 1
    # Registers only: a clock gate has a clock pin too, but no D and no Q.
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" || [$clock getNet] eq "NULL" || [$inst findITerm D] eq "NULL"
         || ([$inst findITerm Q] eq "NULL" && [$inst findITerm QN] eq "NULL") } {
      continue
    }
    # Hold at D pays for the delay. Hold at SI, where the scan chain enters,
    # is left to the hold repairs that follow, since a buffer on the chain
    # costs no functional setup.
    set hold [get_property [iterm_pin [$inst findITerm D]] slack_min]
    set scan_hold {}
    set scan [$inst findITerm SI]
    if { $scan ne "NULL" } {
      set scan_hold [format ", hold at SI %.2f ps" [get_property [iterm_pin $scan] slack_min]]
    }
    set launched 1e6
    foreach mterm {Q QN} {
      set iterm [$inst findITerm $mterm]
      if { $iterm ne "NULL" } {
        set launched [expr { min($launched, [get_property [iterm_pin $iterm] slack_max]) }]
      }
    }
    set line [format "%s: setup %.2f ps, hold at D %.2f ps%s, setup of what it launches %.2f ps" \
      [get_full_name $pin] $slack $hold $scan_hold $launched]
    if { $hold - $delay_ff < $hold_margin + $skew_hold_reserve } {
      puts "skew: left, hold pays for no buffer, $line"
      incr left
    } elseif { $launched - $delay_ss < $skew_setup_target } {
      puts "skew: left, its launched paths pay for no buffer, $line"
      incr left
    } else {
      puts "skew: delayed, $line"
      dict lappend groups [[$clock getNet] getName] $clock
    }
  }

  set changed {}
  set index 0
  dict for { name clocks } $groups {
    set pins [lmap iterm $clocks { iterm_pin $iterm }]
    set before [dict create]
    # The arrivals are read off the timing graph, which a path search brings up to date.
    find_timing_paths -path_delay min_max -to [lindex $pins 0]
    foreach scene {SS FF} {
      dict set before $scene [lindex [clock_arrival [lindex $pins 0] $scene] 1]
    }
    lassign [iterm_centre $clocks] centre_x centre_y
    set net [[lindex $clocks 0] getNet]
    insert_buffer -buffer_cell $skew_cell -net [get_nets $name] -load_pins $pins \
      -location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]] \
      -buffer_name clock_skew_[incr index] -net_name clock_skew_${index}_net
    lappend changed $net [[lindex $clocks 0] getNet]
    estimate_changed_nets [list $net [[lindex $clocks 0] getNet]]
    set moved {}
    find_timing_paths -path_delay min_max -to [lindex $pins 0]
    foreach scene {SS FF} {
      set after [lindex [clock_arrival [lindex $pins 0] $scene] 1]
      lappend moved [format "%s %+.1f ps" $scene [expr { $after - [dict get $before $scene] }]]
    }
    puts "skew: clock net $name, [llength $pins] register clock pins behind a $skew_cell, arrival [join $moved {, }]"
  }
  puts "skew: [dict size $groups] clock nets changed, $left registers left"
  return $changed
}
