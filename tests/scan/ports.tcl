# Ports of module TOP in a netlist as a dict: name -> {direction bus high low}
proc read_ports {netlist top} {
  set handle [open $netlist]
  set text [read $handle]
  close $handle
  if {![regexp -indices "(?:^|\n)\\s*module\\s+[string map {\\ \\\\} $top]\\s*\\(" $text start]} {
    error "module $top not found in $netlist"
  }
  set text [string range $text [lindex $start 1] end]
  set text [string range $text 0 [string first endmodule $text]]
  set ports {}
  foreach {all direction range high low names} [regexp -all -inline -line \
      {^\s*(input|output|inout)\s+(?:wire\s+)?(\[(\d+):(\d+)\])?\s*([^;]+);} $text] {
    foreach name [split $names ,] {
      set name [string trim $name]
      if {$range eq ""} {
        dict set ports $name [list $direction 0 0 0]
      } else {
        dict set ports $name [list $direction 1 $high $low]
      }
    }
  }
  if {![dict size $ports]} {
    error "no ports found on $top in $netlist"
  }
  return $ports
}
