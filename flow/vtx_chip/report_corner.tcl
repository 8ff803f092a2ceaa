# CORNER TIMING
# The stock final report loads both corners in one session, and there the forwarded clock
# clk_link_fwd, a generated clock, takes the slow corner's latency at the fast corner too. Each
# corner and mode is therefore reported in a session of its own, on the flow's extraction, so
# that its figures can be set beside sign-off's. Sign-off extracts each corner with its own RC
# rules, so its slacks differ from these by the extraction alone.
source $::env(SCRIPTS_DIR)/load.tcl
set corner $::env(CORNERS)
set mode $::env(REPORT_MODE)
set sdc [expr {$mode eq "func" ? $::env(CHIP_FUNC_SDC) : $::env(CHIP_SHIFT_SDC)}]
file copy -force $sdc $::env(RESULTS_DIR)/6_report_$mode.sdc
load_design 6_final.odb 6_report_$mode.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

set report $::env(REPORTS_DIR)/6_timing_${corner}_$mode.rpt
sta::redirect_file_begin $report
puts "corner $corner, mode $mode, parasitics 6_final.spef"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 5 -fields {slew cap} -digits 3
report_checks -path_delay min -group_path_count 5 -fields {slew cap} -digits 3

# LINK OUTPUTS
if {$mode eq "func"} {
  report_checks -to [get_ports {link_data* link_k*}] -path_delay min_max -fields {slew cap} -digits 3
}
sta::redirect_file_end
