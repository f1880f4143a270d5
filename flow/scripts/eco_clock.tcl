# Clock nets of the port registers, driven again in the timing ECO (eco.tcl)
#
# The port budgets count from the register nearest the mean clock arrival,
# which sign-off picks anew at each corner, and no clock path is shared with
# a port, so the 5% derate acts on the whole latency of both registers. Setup
# at SS and hold at FF of a port register then add up to a window that does
# not depend on where its clock arrives, only on how its latency is made: a
# ps of wire delay is about the same at SS and FF, while a ps of cell delay at
# FF is about 1.7 ps at SS. A port register whose clock runs through a long,
# heavily loaded wire is late at FF for its lateness at SS, and loses window.
# On r16's final database (sign-off's parasitics, one corner a session), the
# leaf net of group 0's registers (driven at (23.7, 205.9) um) reached the
# west port registers' leaf drivers with up to 158 ps of slew and 51 ps of
# wire delay at FF, through the 143 um branch to a leaf copy at
# (71.5, 110.8) um, and mem_req_id[3] to [5] had windows of -0.7 to 0.2 ps.
#
# Each tree net on the clock path of a port register whose loads see more
# than clock_feed_slew ps of slew is driven again: the loads more than
# clock_feed_far um from the driver go behind one feed buffer per cluster
# beside the driver, so that their wire hangs on the buffer, and the others
# behind one buffer at their centre, so that the driver sees two short
# wires. Both buffers are the tree's BUFx12f: cell delay takes the place of
# wire delay, and the repairs that follow find the registers' new arrivals.
set clock_feed_slew 60.0
set clock_feed_far 60.0
set clock_feed_cluster 30.0
set clock_feed_cell BUFx12f_ASAP7_75t_L
set clock_feed_window 20.0
set clock_feed_sinks 300

# Clock pins of the registers that a port times in func (inputs to
# registers, registers to outputs), with clocks, test controls and resets
# left out
proc port_register_clock_pins { } {
  set skip [get_ports {clk ring_clk scan_clk* test_mode scan_en scan_in* rst_n ring_rst_n}]
  set inputs {}
  foreach port [get_ports -filter "direction==input"] {
    if { [lsearch -exact $skip $port] < 0 } {
      lappend inputs $port
    }
  }
  set cells [concat \
    [get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]] \
    [get_fanin -to [get_ports -filter "direction==output"] -only_cells -flat]]
  set clock_pins [dict create]
  foreach cell [lsort -unique $cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { $inst eq "NULL" || [[$inst getMaster] isBlock] } {
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" } {
      continue
    }
    if { [$inst findITerm QN] eq "NULL" && [$inst findITerm Q] eq "NULL" } {
      continue
    }
    # The window: the worst setup slack (SS) and hold slack (FF) at the data pin
    set data [$inst findITerm D]
    if { $data ne "NULL" } {
      set pin [iterm_pin $data]
      set window [expr { [get_property $pin slack_max] + [get_property $pin slack_min] }]
      if { $window >= $::clock_feed_window } {
        continue
      }
    }
    dict set clock_pins [$inst getName] $clock
  }
  dict values $clock_pins
}

# The nets from each clock pin up through buffers, to the first cell that is
# not a buffer (a clock gate, a group multiplexer) or to a port: net name ->
# the net and the data pins of the registers behind it
proc port_clock_nets { clock_pins } {
  set nets [dict create]
  foreach iterm $clock_pins {
    set data [[$iterm getInst] findITerm D]
    set net [$iterm getNet]
    set seen {}
    while { $net ne "NULL" && [lsearch -exact $seen $net] < 0 } {
      lappend seen $net
      set key [$net getName]
      set pins [expr { [dict exists $nets $key] ? [lindex [dict get $nets $key] 1] : {} }]
      if { $data ne "NULL" } {
        lappend pins $data
      }
      dict set nets $key [list $net $pins]
      set driver [$net getFirstOutput]
      if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
        break
      }
      set net "NULL"
      foreach input [[$driver getInst] getITerms] {
        if { [$input isInputSignal] } {
          set net [$input getNet]
        }
      }
    }
  }
  return $nets
}

# Register clock pins in the tree below a net, through buffers and clock gates
proc clock_sink_count { net } {
  set count 0
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [$inst findITerm QN] ne "NULL" || [$inst findITerm Q] ne "NULL" || [[$inst getMaster] isBlock] } {
          incr count
        } else {
          set output [$inst getFirstOutput]
          if { $output ne "NULL" && [$output getNet] ne "NULL" } {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $count
}

proc iterm_pin { iterm } {
  sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc iterm_distance { a b } {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  ord::dbu_to_microns [expr { abs($ax - $bx) + abs($ay - $by) }]
}

# Drives the slow clock nets of the port registers again; returns the nets
# that changed
proc mend_port_clock_nets { } {
  global clock_feed_slew clock_feed_far clock_feed_cluster clock_feed_cell clock_feed_sinks
  set changed {}
  set index 0
  dict for { name entry } [port_clock_nets [port_register_clock_pins]] {
    lassign $entry net data_pins
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set loads {}
    set worst 0.0
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
        set slew [get_property [iterm_pin $iterm] slew_max]
        set worst [expr { max($worst, $slew) }]
      }
    }
    if { $worst <= $clock_feed_slew || [llength $loads] < 2 } {
      continue
    }
    # A net above the leaf levels moves a whole group against the others.
    set sinks [clock_sink_count $net]
    if { $sinks > $clock_feed_sinks } {
      puts [format "clock net %s: %d register clock pins behind it, left as it is" [$net getName] $sinks]
      continue
    }
    set far {}
    set near {}
    foreach iterm $loads {
      if { [iterm_distance $iterm $driver] > $clock_feed_far } {
        lappend far $iterm
      } else {
        lappend near $iterm
      }
    }
    # Far loads in clusters of loads within clock_feed_cluster um of the first
    set clusters {}
    while { [llength $far] > 0 } {
      set first [lindex $far 0]
      set cluster {}
      set rest {}
      foreach iterm $far {
        if { [iterm_distance $iterm $first] <= $clock_feed_cluster } {
          lappend cluster $iterm
        } else {
          lappend rest $iterm
        }
      }
      lappend clusters $cluster
      set far $rest
    }
    set name [$net getName]
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach cluster $clusters {
      set pins [lmap iterm $cluster { iterm_pin $iterm }]
      incr index
      insert_buffer -buffer_cell $clock_feed_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location [list [ord::dbu_to_microns $driver_x] [ord::dbu_to_microns $driver_y]] \
        -buffer_name clock_feed_$index -net_name clock_feed_${index}_net
      lappend changed [[lindex $cluster 0] getNet]
      puts [format "clock net %s: %d loads up to %.1f um away behind a feed buffer beside the driver" \
        $name [llength $cluster] [tcl::mathfunc::max {*}[lmap iterm $cluster { iterm_distance $iterm $driver }]]]
    }
    if { [llength $near] >= 2 } {
      set pins [lmap iterm $near { iterm_pin $iterm }]
      lassign [iterm_centre $near] centre_x centre_y
      set location [list [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]
      insert_buffer -buffer_cell $clock_feed_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
        -location $location -buffer_name clock_feed_[incr index] -net_name clock_feed_${index}_net
      lappend changed [[lindex $near 0] getNet]
      estimate_changed_nets $changed
      # Buffers in series until the registers behind the net have their
      # setup (SS) and hold (FF) slacks best balanced
      set extra [clock_feed_extra $data_pins]
      for { set k 0 } { $k < $extra } { incr k } {
        set pins [lmap iterm $near { iterm_pin $iterm }]
        insert_buffer -buffer_cell $clock_feed_cell -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
          -location $location -buffer_name clock_feed_[incr index] -net_name clock_feed_${index}_net
        lappend changed [[lindex $near 0] getNet]
        estimate_changed_nets $changed
      }
      puts [format "clock net %s: %d loads behind %d buffers at their centre (%.1f, %.1f) um, worst slew %.1f ps" \
        $name [llength $near] [expr { $extra + 1 }] {*}$location $worst]
    }
    lappend changed $net
    estimate_changed_nets $changed
  }
  return $changed
}

# insert_buffer leaves the nets that it changes without parasitics, so each
# is estimated again from its Steiner tree.
proc estimate_changed_nets { nets } {
  foreach net $nets {
    set found [get_nets [$net getName]]
    if { $found eq "" } {
      error "no timing net for [$net getName]"
    }
    est::estimate_parasitic_net $found
  }
}

# How many more buffers in series balance the worst of setup at SS and hold
# at FF over the data pins: each BUFx12f with one BUFx12f load adds about
# 15.8 ps at SS and 9.3 ps at FF (the tree's delay buffers on r16's final
# database), derated by 0.95 and 1.05.
proc clock_feed_extra { data_pins } {
  if { [llength $data_pins] == 0 } {
    return 0
  }
  set best_count 0
  set best_margin -1e9
  for { set count 0 } { $count <= 3 } { incr count } {
    set margin 1e9
    set limit {}
    foreach iterm $data_pins {
      set pin [iterm_pin $iterm]
      set setup [expr { [get_property $pin slack_max] + $count * 0.95 * 15.8 }]
      set hold [expr { [get_property $pin slack_min] - $count * 1.05 * 9.3 }]
      if { min($setup, $hold) < $margin } {
        set margin [expr { min($setup, $hold) }]
        set limit [format "%s (setup %.1f, hold %.1f ps)" [get_full_name $pin] $setup $hold]
      }
    }
    puts [format "  %d more: worst %.1f ps at %s" $count $margin $limit]
    if { $margin > $best_margin } {
      set best_margin $margin
      set best_count $count
    }
  }
  return $best_count
}
