set project [file dirname [file dirname [file normalize [info script]]]]
set passed 0
set failed 0

proc report {ok item text} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $text"
  } else {
    incr ::failed
    puts "FAIL $item: $text"
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr {$::failed > 0}]
}

proc limit {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
set level [limit LEVEL vtx_lane]
set base $project/build/$level/results/ihp-sg13g2/$level/base
set database [limit DATABASE $base/3_3_place_gp.odb]
set logs [limit LOGS $project/build/$level/logs/ihp-sg13g2/$level/base]
set liberty [limit LIBERTY $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib]

# Modes come from the level's sign-off configuration, one SDC per mode.
set modes [limit MODES ""]
if {$modes eq ""} {
  set toml $project/signoff/$level.toml
  if {[file readable $toml]} {
    set handle [open $toml]
    set text [read $handle]
    close $handle
    foreach {match name files} [regexp -all -inline {\[\[mode\]\]\s*name\s*=\s*"([^"]+)"\s*sdc\s*=\s*\[([^\]]*)\]} $text] {
      foreach file [regexp -all -inline {[^\s",]+} $files] {
        lappend modes $name $project/$file
      }
    }
  }
}
if {![llength $modes]} {
  report 0 modes "no mode names an SDC (MODES or signoff/$level.toml)"
  finish
}

if {[catch {read_liberty $liberty} message]} {
  report 0 liberty "cannot read $liberty: $message"
  finish
}
if {![file readable $database] || [catch {read_db $database} message] || [ord::get_db_block] eq "NULL"} {
  report 0 database "cannot read $database"
  finish
}
report 1 database "$database"
set block [ord::get_db_block]

# CONSTRAINTS BY MODE
# Each mode is read alone into a cleared timer. The warnings of its object queries are caught,
# and an endpoint counts as unconstrained only when no check or path delay reaches it.
foreach {mode sdc} $modes {
  sta::clear_sta
  if {![file readable $sdc]} {
    report 0 "sdc $mode" "cannot read $sdc"
    report 0 "endpoints $mode" "no constraints"
    continue
  }
  utl::redirectStringBegin
  set error [catch {read_sdc $sdc} message]
  set output [utl::redirectStringEnd]
  set missing [regexp -all -inline -line {^.*not found.*$} $output]
  if {$error} {
    lappend missing "read_sdc stopped: $message"
  }
  report [expr {![llength $missing]}] "sdc $mode" \
    "[llength $missing] queries match nothing in [file tail $sdc] [join [lrange $missing 0 4] { }]"

  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set output [sta::redirect_string_end]
  set loose {}
  foreach line [split $output \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq "" || [get_property $pin slack_max] eq "INF"} {
      lappend loose $name
    }
  }
  report [expr {!$error && ![llength $loose]}] "endpoints $mode" \
    "[llength $loose] unconstrained endpoints [lrange $loose 0 9]"
}

# FLOW LOGS
# IDs of the "not found" warnings of get_cells, get_clocks, get_lib_*, get_nets, get_pins and
# get_ports. Other "not found" warnings (set_dont_use on a missing cell) are no SDC matter.
set sdc_warnings {101 143 349 351 353 354 355 356 357 359 361 363 366}
set files [glob -nocomplain -directory $logs *.log]
set found {}
foreach file $files {
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {\[WARNING (STA|ORD)-0*(\d+)\].*not found} $line -> tool id]
        && ($tool eq "ORD" || $id in $sdc_warnings)} {
      lappend found "[file tail $file]: $line"
    }
  }
  close $handle
}
report [expr {[llength $files] && ![llength $found]}] "flow logs" \
  "[llength $found] SDC queries matched nothing in [llength $files] logs of $logs [lrange $found 0 4]"

# MACROS
# check_placement also lists the standard cells, which are not legal until detailed placement,
# so only violations that name a macro count.
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] $inst
  }
}
set problems {}
close [file tempfile placement .json]
utl::redirectStringBegin
set illegal [catch {check_placement -report_file_name $placement}]
utl::redirectStringEnd
if {$illegal && [file readable $placement]} {
  set handle [open $placement]
  set text [read $handle]
  close $handle
  file delete $placement
  foreach {match name} [regexp -all -inline {"name": "([^"]*)"} $text] {
    if {[dict exists $macros $name]} {
      lappend problems "$name in check_placement"
    }
  }
}
set boxes [dict values $macros]
foreach macro $boxes {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend problems "[$macro getName] unplaced"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "[$macro getName] leaves the core"
  }
  foreach other [lrange $boxes [expr {[lsearch $boxes $macro] + 1}] end] {
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$next xMin] < [$box xMax] && [$box yMin] < [$next yMax] && [$next yMin] < [$box yMax]} {
      lappend problems "[$macro getName] overlaps [$other getName]"
    }
  }
}
report [expr {![llength $problems]}] macros \
  "[dict size $macros] macros, [llength $problems] problems [lrange [lsort -unique $problems] 0 9]"

# SUPPLY CONNECTIONS
set open {}
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach {name type} {VDD POWER VSS GROUND} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getSigType] ne $type || ![llength [$net getBTerms]]} {
    lappend open "net $name"
  }
}
report [expr {$checked && ![llength $open]}] "supply connections" \
  "[llength $open] of $checked supply pins off VDD and VSS [lrange $open 0 9]"

finish
