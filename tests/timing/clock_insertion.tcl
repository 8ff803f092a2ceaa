set mode func
set corner slow
set reports $::env(REPORTS)
file mkdir $reports
set summary [open $reports/summary.txt w]
set failed 0

proc result {check figures verdict} {
  set line "$::mode $::corner $check $figures $verdict"
  puts $::summary $line
  puts $line
  if {$verdict eq "FAIL"} { set ::failed 1 }
}

proc judge {value limit} {
  expr {$value <= $limit ? "PASS" : "FAIL"}
}

if {[catch { source tests/timing/design.tcl } message]} {
  result input "error {[string map {\n { }} $message]}" FAIL
  close $summary
  exit 1
}

# PARASITICS
# An unannotated net in the tree would make every figure below too low.
if {[catch { annotation $reports/annotation.rpt } found]} {
  result parasitics "error {$found}" FAIL
} else {
  set missing [lindex $found 0]
  result parasitics "unannotated [llength $missing][expr {[llength $missing] ? " such as [lindex $missing 0]" : ""}]" \
    [expr {[llength $missing] ? "FAIL" : "PASS"}]
}

# LIMITS
set insertion_limit 3.5           ;# ns, pad to any clk_core register or SRAM clock pin
set skew_limit 0.6                ;# ns, over the clk_core registers of both levels
set lane_limit 1.0                ;# ns, the lane's own tree
set sram_lead_limit 0.3           ;# ns, SRAM clock pin ahead of its output registers

# ARRIVALS
# Insertion and skew are judged on the tree as built, so the SDC's OCV derates are taken off
# after a first pass that keeps them for the record. Timing is updated before the first arrival
# is read, because this OpenSTA crashes on an arrival asked for first.
proc arrival {pin edge} {
  get_property $pin arrival_max_$edge
}

sta::worst_slack -max
set origin [arrival [get_pins u_pad_clk_core/pad] rise]
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock clk_core -edge_triggered -clock_pins] {
    set derated([get_full_name $pin]) [expr {[arrival $pin $edge] - $origin}]
  }
}
foreach lane $lanes {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [get_full_name $lane]/clk_core]] -filter "direction == output"]
  foreach pin $driver { set derated([get_full_name $pin]) [expr {[arrival $pin rise] - $origin}] }
}
unset_timing_derate
sta::worst_slack -max

foreach register [all_registers -edge_triggered -cells] { set is_register([get_full_name $register]) 1 }

proc fed_registers {pins} {
  set found {}
  for {set depth 0} {$depth < 4 && [llength $pins]} {incr depth} {
    set next {}
    foreach pin $pins {
      foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        set cell [get_full_name [get_cells -of_objects $load]]
        if {[info exists ::is_register($cell)]} {
          lappend found $cell
        } else {
          lappend next {*}[get_pins -quiet -of_objects [get_cells $cell] -filter "direction == output"]
        }
      }
    }
    set pins $next
  }
  lsort -unique $found
}

proc spread {names {figures insertion}} {
  set values [lmap name $names { set ::${figures}($name) }]
  set values [lsort -real $values]
  list [llength $values] [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]
}

set table [open $reports/clock_pins.txt w]
foreach clock {clk_core clk_pix clk_link} {
  set pad [get_pins -quiet u_pad_$clock/pad]
  if {$pad eq ""} {
    result $clock "no pad u_pad_$clock" FAIL
    continue
  }
  set origin [arrival $pad rise]

  # CLOCK PINS
  set groups [dict create top {} bank {} lane {} sram {}]
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      set name [get_full_name $pin]
      set insertion($name) [expr {[arrival $pin $edge] - $origin}]
      set cell [get_cells -of_objects $pin]
      if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
        dict lappend groups sram $name
      } elseif {[regexp {^u_core\.u_lane\d/} $name]} {
        dict lappend groups lane $name
      } else {
        dict lappend groups top $name
      }
      puts $table [format "%s %s %.4f %s" $clock $edge $insertion($name) $name]
    }
  }

  # BANK OUTPUT REGISTERS
  # They are the registers that the SRAM outputs reach through at most a few buffers.
  set bank_of [dict create]
  foreach name [dict get $groups sram] {
    foreach register [fed_registers [get_pins [file dirname $name]/A_DOUT*]] {
      foreach pin [get_pins -quiet $register/CLK] {
        set clock_pin [get_full_name $pin]
        if {[info exists insertion($clock_pin)] && ![dict exists $bank_of $clock_pin]} {
          dict set bank_of $clock_pin $name
        }
      }
    }
  }
  set top {}
  foreach name [dict get $groups top] {
    if {![dict exists $bank_of $name]} { lappend top $name }
  }
  dict set groups top $top
  dict set groups bank [dict keys $bank_of]

  set registers [concat [dict get $groups top] [dict get $groups bank] [dict get $groups lane]]
  if {![llength $registers]} {
    result $clock "no registers" FAIL
    continue
  }
  foreach group {top bank lane sram} {
    set names [dict get $groups $group]
    if {![llength $names]} continue
    lassign [spread $names] count earliest latest skew
    set kind [expr {$group eq "sram" ? "pins" : "registers"}]
    result "$clock $group" [format "$kind %d min %.4f max %.4f skew %.4f" $count $earliest $latest $skew] REPORTED
  }
  if {$clock ne "clk_core"} continue

  # WHOLE CHIP
  # The SRAM clock pins are left out of the skew, since they are meant to lead their banks.
  lassign [spread $registers] count earliest latest skew
  lassign [spread [concat $registers [dict get $groups sram]]] - - latest_pin
  lassign [spread $registers derated] - - - derated_skew
  lassign [spread [concat $registers [dict get $groups sram]] derated] - - derated_pin
  result "$clock insertion" [format "max %.4f limit %.1f (with OCV derates %.4f)" $latest_pin $insertion_limit \
    $derated_pin] [judge $latest_pin $insertion_limit]
  result "$clock skew" [format "%.4f limit %.1f over %d registers (with OCV derates %.4f)" $skew $skew_limit $count \
    $derated_skew] [judge $skew $skew_limit]
  set ranked [lsort -real -decreasing -index 0 [lmap name $registers { list $insertion($name) $name }]]
  foreach entry [lrange $ranked 0 9] { result "$clock latest" [format "%.4f %s" {*}$entry] REPORTED }

  # LANES
  # A lane's own tree is counted from the top's driver of its clock pin, so the wire into the pin is
  # charged to the lane.
  foreach lane $lanes {
    set lane_name [get_full_name $lane]
    set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $lane_name/clk_core]] -filter "direction == output"]
    if {[llength $drivers] != 1} {
      result "$lane_name tree" "[llength $drivers] drivers of its clock pin" FAIL
      continue
    }
    set boundary [expr {[arrival $drivers rise] - $origin}]
    set own [lsearch -all -inline -glob [dict get $groups lane] $lane_name/*]
    if {![llength $own]} {
      result "$lane_name tree" "no registers" FAIL
      continue
    }
    lassign [spread $own] count earliest latest skew
    set tree [expr {$latest - $boundary}]
    lassign [spread $own derated] - - derated_latest
    set derated_tree [expr {$derated_latest - $derated([get_full_name $drivers])}]
    result "$lane_name top" [format "%.4f to %s" $boundary [get_full_name $drivers]] REPORTED
    result "$lane_name tree" [format "%.4f limit %.1f over %d registers (with OCV derates %.4f)" $tree $lane_limit \
      $count $derated_tree] [judge $tree $lane_limit]
  }

  # SRAM CLOCK PINS
  # An SRAM clock pin may lead its output registers. A lag only shortens the read path, which the
  # setup check covers.
  if {[llength [dict get $groups sram]] != 8} {
    result "$clock sram" "[llength [dict get $groups sram]] SRAM clock pins, not 8" FAIL
  }
  foreach sram [dict get $groups sram] {
    set leads {}
    dict for {register pin} $bank_of {
      if {$pin eq $sram} { lappend leads [expr {$insertion($register) - $insertion($sram)}] }
    }
    if {![llength $leads]} {
      result "$clock sram" "$sram feeds no output register" FAIL
      continue
    }
    set leads [lsort -real $leads]
    result "$clock sram" [format "%s insertion %.4f lead %.4f to %.4f over %d registers limit %.1f" $sram \
      $insertion($sram) [lindex $leads 0] [lindex $leads end] [llength $leads] $sram_lead_limit] \
      [judge [lindex $leads end] $sram_lead_limit]
  }
}
close $table

close $summary
exit $failed
