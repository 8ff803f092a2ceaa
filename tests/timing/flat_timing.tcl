set mode $::env(MODE)
set corner $::env(CORNER)
set reports $::env(REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
set failed 0

proc result {check figures verdict} {
  set line "$::mode $::corner $check $figures $verdict"
  puts $::summary $line
  puts $line
  if {$verdict ne "PASS"} { set ::failed 1 }
}

if {[catch { source tests/timing/design.tcl } message]} {
  result input "error {[string map {\n { }} $message]}" FAIL
  close $summary
  exit 1
}

# ANNOTATION
if {[catch { annotation $reports/annotation.rpt } found]} {
  result annotation "error {$found}" FAIL
} else {
  lassign $found missing pad_nets unloaded
  set verdict [expr {[llength $missing] ? "FAIL" : "PASS"}]
  result annotation "unannotated [llength $missing] pad_nets $pad_nets unloaded $unloaded" $verdict
  foreach name [lrange $missing 0 199] { puts "unannotated $name" }
}

# SLACK
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack -$side]
  set total [sta::total_negative_slack -$side]
  set violating [sta::endpoint_violation_count $side]
  set verdict [expr {$worst >= 0.0 ? "PASS" : "FAIL"}]
  result $check [format "wns %.4f tns %.4f violating %d" $worst $total $violating] $verdict
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap input_pin} \
    -digits 4 > $reports/$check.rpt
  report_checks -path_delay $side -slack_max 0.0 -group_path_count 100 -endpoint_path_count 1 -format end \
    -digits 4 >> $reports/$check.rpt
}

close $summary
exit $failed
