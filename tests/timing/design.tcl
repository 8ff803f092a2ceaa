set flow_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set io_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
set chip_run $::env(CHIP_RUN)
set lane_run $::env(LANE_RUN)

# LIBRARIES
# Sign-off times the SRAM with the platform's views, and no capacitance limit is judged here.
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
  default { error "unknown corner $corner" }
}

# NETLISTS
# Sign-off writes each level's netlist from the database that it extracts, so netlist and SPEF agree.
read_verilog $lane_run/layout/final.v
read_verilog $chip_run/layout/final.v
link_design vtx_chip
set lanes [get_cells -filter "ref_name == vtx_lane" *]
if {[llength $lanes] != 4} { error "found [llength $lanes] vtx_lane instances, not 4" }

# CHIP CONSTRAINTS
# The chip's SDC disables arcs of the lane's timing view by instance, which fails on a hierarchical
# instance, so those calls are skipped. The lane's scan flops behind the arcs keep the SDC's
# CLK to SCD disable on the library cells.
rename set_disable_timing sdc_set_disable_timing
proc set_disable_timing {args} {
  set hierarchical 0
  foreach object [lindex $args end] {
    if {[sta::is_object $object] && [sta::object_type $object] eq "Instance" && ![$object is_leaf]} {
      incr hierarchical
    }
  }
  if {$hierarchical} {
    incr ::skipped_disables
    return
  }
  sdc_set_disable_timing {*}$args
}
set skipped_disables 0
source constraints/vtx_chip_$mode.sdc
rename set_disable_timing {}
rename sdc_set_disable_timing set_disable_timing
puts "skipped set_disable_timing on the lane instances: $skipped_disables"
# The SDC's bounds that end at the lanes' rst_n and credit_in pins match no endpoint flat. Their
# paths keep the bounds that start at the rst_n and link_credit ports.

# A test case may add constraints to the mode's own.
if {[info exists ::env(EXTRA_SDC)]} { source $::env(EXTRA_SDC) }

# LANE CROSSINGS
# These are the link FIFO and lane reset handshake bounds of the lane's own SDC, for each
# instance. They end at the D pins of the receiving registers, because in shift every lane
# register is on clk_core and the scan path through the same nets must keep its checks.
proc inside {prefix pins} {
  set kept {}
  foreach pin $pins {
    if {[string first $prefix [get_full_name $pin]] == 0} { lappend kept $pin }
  }
  return $kept
}

foreach lane $lanes {
  set prefix [get_full_name $lane]/
  set write_capture [inside $prefix [get_pins -hierarchical *wr_gray_capture*/D]]
  set read_capture [inside $prefix [get_pins -hierarchical *rd_gray_capture*/D]]
  set fifo_words [inside $prefix [get_pins -hierarchical *g_entry*/Q]]
  set read_side {}
  foreach register [all_registers -edge_triggered -cells] {
    set name [get_full_name $register]
    if {[string first $prefix $name] == 0 && ![string match *g_entry* $name]} {
      lappend read_side {*}[get_pins -quiet $name/D]
    }
  }
  set part_request [inside $prefix [get_pins -hierarchical *u_part_sync*stage1*/D]]
  set flush_state [inside $prefix [get_pins -hierarchical *u_flush_sync*stage1*/D]]
  if {![llength $write_capture] || ![llength $read_capture] || ![llength $fifo_words]} {
    error "the link FIFO crossing of $prefix is not found"
  }
  if {![llength $part_request] || ![llength $flush_state]} {
    error "the lane reset handshake of $prefix is not found"
  }

  # Gray write pointer into clk_link, skew bounded by one core period
  set_max_delay -ignore_clock_latency 8.695 -to $write_capture
  # No hold check across the asynchronous clocks.
  set_false_path -hold -to $write_capture
  # Gray read pointer back into clk_core
  set_max_delay -ignore_clock_latency 8.695 -to $read_capture
  # No hold check across the asynchronous clocks.
  set_false_path -hold -to $read_capture
  # A FIFO word is read only after its write pointer has passed two link flops.
  set_max_delay -ignore_clock_latency 8.695 -through $fifo_words -to $read_side
  # No hold check across the asynchronous clocks.
  set_false_path -hold -through $fifo_words -to $read_side
  # The lane reset request into clk_link and the flush state back into clk_core, each into a
  # two-flop synchronizer
  set_max_delay -ignore_clock_latency 8.695 -to $part_request
  # No hold check across the asynchronous clocks.
  set_false_path -hold -to $part_request
  set_max_delay -ignore_clock_latency 8.695 -to $flush_state
  # No hold check across the asynchronous clocks.
  set_false_path -hold -to $flush_state
}

# ANALYSIS
set_propagated_clock [all_clocks]
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PARASITICS
# Read after the SDC, so that the board loads are timed with them.
read_spef $chip_run/parasitics/$corner_name.spef
foreach lane $lanes { read_spef -path [get_full_name $lane] $lane_run/parasitics/$corner_name.spef }

# ANNOTATION
# A port net runs from the port to its pad cell's pin, which abuts the bond pad, so it has no wire.
# Every other driver with a load must be annotated, and on all of its pins.
proc on_pad {name} {
  if {[get_ports -quiet $name] ne ""} { return 1 }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { return 0 }
  regexp {^(sg13g2_IOPad|bondpad_)} [get_property [get_cells -of_objects $pin] ref_name]
}

proc net_pins {name} {
  set net [expr {[get_ports -quiet $name] ne "" ? [get_nets -quiet $name] : [get_nets -quiet -of_objects [get_pins $name]]}]
  if {$net eq ""} { return {} }
  concat [lmap pin [get_pins -quiet -of_objects $net] { get_full_name $pin }] \
    [lmap port [get_ports -quiet -of_objects $net] { get_full_name $port }]
}

proc annotation {report} {
  report_parasitic_annotation -report_unannotated > $report
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    error "unreadable report of the parasitic annotation"
  }
  set missing {}
  set pad_nets 0
  set unloaded 0
  set section none
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated} $line]} { set section whole; continue }
    if {[regexp {^Found \d+ partially} $line]} { set section partial; continue }
    if {[regexp {^ (\S+)$} $line -> driver]} {
      set pins [net_pins $driver]
      if {[llength $pins] < 2} {
        incr unloaded
      } elseif {[llength [lsearch -all -inline -not [lmap pin $pins { on_pad $pin }] 1]] == 0} {
        incr pad_nets
      } elseif {$section eq "whole"} {
        lappend missing $driver
      }
    } elseif {[regexp {^  (\S+)$} $line -> load]} {
      if {$section eq "partial" && ![on_pad $load]} { lappend missing "$driver to $load" }
    } elseif {[string trim $line] ne "" && ![regexp {^Found} $line]} {
      lappend missing "unread line '$line'"
    }
  }
  list [lsort -unique $missing] $pad_nets $unloaded
}

