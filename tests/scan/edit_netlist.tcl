lassign $argv input output mode
set handle [open $input]
set text [read $handle]
close $handle

# CELLS
# Each entry holds the name, the span of the connection list, its pins and type.
set cells {}
foreach {all name} [regexp -all -inline -indices {\n\s*sg13g2_\w+\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $text] {
  set open [lindex $all 1]
  set close [string first ";" $text $open]
  set body [string range $text $open $close]
  set pins {}
  foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(\s*(\\\S+|[^()\s]+)\s*\)} $body] {
    dict set pins $pin $net
  }
  set cell [string trim [string range $text {*}$all]]
  lappend cells [list [string trimleft [string range $text {*}$name] \\] $open $close $pins [lindex $cell 0]]
}
set flops [lsearch -all -inline -glob -index 4 $cells sg13g2_sdfrbpq_*]

proc reconnect {cell pin value} {
  lassign $cell name open close pins
  set body [string range $::text $open $close]
  set start [string first ".$pin\(" $body]
  set end [string first ")" $body $start]
  if {$start < 0 || $end < 0} {
    puts stderr "cannot find pin $pin of $name"
    exit 1
  }
  set wire $value
  if {[string index $wire 0] eq "\\"} {
    append wire " "
  }
  set body [string replace $body $start $end ".$pin\($wire\)"]
  set ::text [string replace $::text $open $close $body]
  puts "$name: $pin [dict get $pins $pin] -> $value"
}

switch -- $mode {
  tie {
    lassign [lrange $argv 3 end] pattern pin value
    set chosen [lsearch -inline -glob -index 0 $cells $pattern]
    if {$chosen eq ""} {
      puts stderr "no cell matches $pattern"
      exit 1
    }
    reconnect $chosen $pin $value
  }
  swap {
    lassign [lrange $argv 3 end] first_pattern second_pattern pin
    set chosen {}
    foreach pattern [list $first_pattern $second_pattern] {
      set cell [lsearch -inline -glob -index 0 $cells $pattern]
      if {$cell eq ""} {
        puts stderr "no cell matches $pattern"
        exit 1
      }
      lappend chosen $cell
    }
    # The later cell goes first, so that the earlier one's span still holds.
    lassign [lsort -integer -decreasing -index 1 $chosen] later earlier
    set later_net [dict get [lindex $later 3] $pin]
    reconnect $later $pin [dict get [lindex $earlier 3] $pin]
    reconnect $earlier $pin $later_net
  }
  bypass {
    set driver {}
    foreach flop $flops {
      dict set driver [dict get [lindex $flop 3] Q] $flop
    }
    set middle [expr {[llength $flops] / 2}]
    set skipped ""
    foreach flop [concat [lrange $flops $middle end] [lrange $flops 0 $middle-1]] {
      set scan [dict get [lindex $flop 3] SCD]
      if {[dict exists $driver $scan]} {
        set skipped [dict get $driver $scan]
        puts "skipping [lindex $skipped 0]"
        reconnect $flop SCD [dict get [lindex $skipped 3] SCD]
        break
      }
    }
    if {$skipped eq ""} {
      puts stderr "no scan flop feeds another one directly"
      exit 1
    }
  }
  default {
    puts stderr "usage: edit_netlist.tcl IN OUT tie GLOB PIN VALUE | IN OUT swap GLOB GLOB PIN | IN OUT bypass"
    exit 1
  }
}

set handle [open $output w]
puts -nonewline $handle $text
close $handle
