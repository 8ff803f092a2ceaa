set corner $::env(CORNER)
set chip_run $::env(CHIP_RUN)
set lane_lib $::env(LANE_LIB)
set flow_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib

switch $corner {
  slow {
    set corner_name slow_1p08V_125C
    read_liberty $flow_lib/sg13g2_stdcell_slow_1p08V_125C.lib
    read_liberty $io_lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
    read_liberty $flow_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
  }
  fast {
    set corner_name fast_1p32V_m40C
    read_liberty $flow_lib/sg13g2_stdcell_fast_1p32V_m40C.lib
    read_liberty $io_lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib
    read_liberty $flow_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
  }
}
read_liberty $lane_lib
read_verilog $chip_run/layout/final.v
link_design vtx_chip
source constraints/vtx_chip_func.sdc
set_propagated_clock [all_clocks]
read_spef $chip_run/parasitics/$corner_name.spef

# LANE PINS
set inputs {}
set outputs {}
foreach pin [get_pins u_core.u_lane*/*] {
  switch [get_property $pin direction] {
    input { lappend inputs $pin }
    output { lappend outputs $pin }
  }
}

foreach {side pins} [list into $inputs "out of" $outputs] {
  foreach delay {max min} {
    set option [expr {$side eq "into" ? "-to" : "-from"}]
    foreach path [find_timing_paths $option $pins -path_delay $delay -group_path_count 1] {
      puts [format "EDGE %s %s lane, %s: %.4f ns, %s to %s" $corner $side \
        [dict get {max setup min hold} $delay] [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
