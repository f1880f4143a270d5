# The ECO verdict (worse_classes in flow/scripts/eco_mend.tcl) on the figures
# of four routes, each with the outcome that the verdict must give. The
# figures are the flow's, from the verdict reports of runs r18 and r19, and
# one made-up case of a met class that loses most of its slack.
#
#   tclsh tests/eco_verdict.tcl [flow/scripts/eco_mend.tcl]
#
# Exits 1 when an outcome differs, or when the procedures can't be read.

set path [expr { $argc > 0 ? [lindex $argv 0] : [file join [file dirname [info script]] .. flow scripts eco_mend.tcl] }]
set file [open $path]
set text [read $file]
close $file
foreach name {verdict_classes worse_classes} {
  if { ![regexp "\nproc $name \\{\[^\n\]*\n.*?\n\\}\n" $text body] } {
    puts "eco_verdict: no procedure $name in $path"
    exit 1
  }
  eval $body
}
if { ![regexp {\nset verdict_reserve (-?[0-9.]+)} $text -> verdict_reserve] } {
  puts "eco_verdict: no verdict_reserve in $path"
  exit 1
}

proc figures { setup_ss hold_ss hold_ff capture_ff slew } {
  lassign $setup_ss setup_slack setup_count
  lassign $hold_ss hold_ss_slack hold_ss_count
  lassign $hold_ff hold_ff_slack hold_ff_count
  return [list func [list max [list SS $setup_ss FF {130.0 0}] min [list SS $hold_ss FF $hold_ff] slew $slew cap 0] \
    capture [list SS {7.0 0} FF $capture_ff] shift [list SS {7.0 0} FF $capture_ff] markers 0 antennas 0]
}

set r19_round1 [figures {-4.53 4} {1.54 0} {-0.40 1} {3.53 0} 2]
set r19_round2 [figures {3.01 0} {0.93 0} {0.28 0} {3.25 0} 0]
set r18_round2 [figures {-1.68 1} {1.36 0} {0.45 0} {3.61 0} 0]
set r18_probe3 [figures {-22.63 1} {1.36 0} {0.35 0} {3.61 0} 0]
set lost_setup [figures {0.50 0} {0.93 0} {0.28 0} {3.25 0} 0]

set failed 0
foreach { label before after expected } [list \
    "r19: second round on the first" $r19_round1 $r19_round2 accepted \
    "r18: third-round probe on the second round" $r18_round2 $r18_probe3 rejected \
    "setup from +3.01 to +0.50 ps, every class met" $r19_round2 $lost_setup rejected \
    "a route equal to its input" $r19_round2 $r19_round2 accepted] {
  set worse [worse_classes $before $after]
  set outcome [expr { [llength $worse] > 0 ? "rejected" : "accepted" }]
  set status [expr { $outcome eq $expected ? "ok" : "FAIL" }]
  if { $status ne "ok" } {
    incr failed
  }
  puts "$status $label: $outcome (expected $expected) [join $worse {; }]"
}
puts "eco_verdict: [expr { $failed ? "$failed cases failed" : "all cases pass" }] (reserve $verdict_reserve ps)"
exit [expr { $failed > 0 }]
