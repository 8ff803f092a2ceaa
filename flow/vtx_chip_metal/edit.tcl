source $::env(SCRIPTS_DIR)/load.tcl

# START DATABASE
# The late-change chip's final database is read where it lies and never written.
read_db $::env(METAL_START_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc cell_record {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $cells
}
set start_cells [cell_record]

# Fill, tie and diode cells keep their connections, since the base layers and the lanes' antenna
# protection rest on them.
proc kept_cell {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match sg13g2_fill_* $master] || [string match sg13g2_tie* $master] ||
        [string match sg13g2_antenna* $master] || [string match sg13g2_Filler* $master]}
}

# The netlist escapes the brackets of bus bits in cell names, and an edit may name them either way.
proc find_cell {name where} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [regsub -all {\\?([][])} $name {\\\1}]]
  }
  if {$inst eq "NULL"} {
    error "metal: $where: no cell $name"
  }
  return $inst
}

proc find_pin {inst pin where} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal: $where: [$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

proc is_diode {inst} {
  string match sg13g2_antenna* [[$inst getMaster] getName]
}

proc centre {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return [list $x $y]
}

# EDITS
set file [open $::env(METAL_EDITS)]
set lines [split [read $file] \n]
close $file
set edits {}
set number 0
foreach line $lines {
  incr number
  set where "[file tail $::env(METAL_EDITS)] line $number"
  set words [regexp -all -inline {\S+} $line]
  if {![llength $words] || [string index [lindex $words 0] 0] eq "#"} {
    continue
  }
  if {[llength $words] != 5 || [lindex $words 0] ne "connect"} {
    error "metal: $where: expected connect INSTANCE PIN DRIVER_INSTANCE DRIVER_PIN, read '$line'"
  }
  lassign $words command name pin driver_name driver_pin
  set inst [find_cell $name $where]
  set iterm [find_pin $inst $pin $where]
  set driver [find_cell $driver_name $where]
  set source [find_pin $driver $driver_pin $where]

  if {[$iterm getIoType] ne "INPUT"} {
    error "metal: $where: [$inst getName]/$pin is an [string tolower [$iterm getIoType]], not an input"
  }
  if {[$source getIoType] ne "OUTPUT"} {
    error "metal: $where: driver pin [$driver getName]/$driver_pin is an [string tolower [$source getIoType]], not an output"
  }
  if {[kept_cell $inst]} {
    error "metal: $where: [$inst getName] is a [[$inst getMaster] getName], whose connections stay"
  }
  if {[[$iterm getMTerm] getSigType] ni {SIGNAL}} {
    error "metal: $where: [$inst getName]/$pin is a [[$iterm getMTerm] getSigType] pin"
  }
  set old [$iterm getNet]
  set new [$source getNet]
  foreach net [list $old $new] {
    if {$net ne "NULL" && ([$net isSpecial] || [$net getSigType] ne "SIGNAL")} {
      error "metal: $where: [$net getName] is a [string tolower [$net getSigType]] net, which the change keeps"
    }
  }
  foreach edit $edits {
    if {[lindex $edit 0] eq $iterm} {
      error "metal: $where: [$inst getName]/$pin is already moved on line [lindex $edit 3]"
    }
  }
  lappend edits [list $iterm $source $where $number]
}
if {![llength $edits]} {
  error "metal: [file tail $::env(METAL_EDITS)] holds no edit"
}

# CONNECTIONS
# A spare output without a net gets one named after its cell and pin. Spares, their ties and the
# tie nets are dont_touch, which stops any connection, so the mark is lifted for the move and put
# back after it.
set changed {}
set marked {}
foreach edit $edits {
  lassign $edit iterm source where
  foreach object [list [$iterm getInst] [$source getInst] [$iterm getNet] [$source getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
}
foreach edit $edits {
  lassign $edit iterm source where
  set old [$iterm getNet]
  set net [$source getNet]
  if {$net eq "NULL"} {
    set base [string map {\\ "" . _ [ _ ] _ $ _} "[[$source getInst] getName]_[[$source getMTerm] getName]"]
    set name $base
    for {set count 1} {[$block findNet $name] ne "NULL"} {incr count} {
      set name ${base}_$count
    }
    set net [odb::dbNet_create $block $name]
    $source connect $net
    puts "metal: new net $name"
  }
  if {$net eq $old} {
    puts "metal: $where: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is already on [$net getName], kept"
    continue
  }
  $iterm disconnect
  $iterm connect $net
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && $touched ni $changed} {
      lappend changed $touched
    }
  }
  puts "metal: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] from\
    [expr {$old eq "NULL" ? "no net" : [$old getName]}] to [$net getName]"
}

foreach object $marked {
  $object setDoNotTouch 1
}

# LANE INPUTS
# Each lane input keeps an antenna diode within 20 um on its net, which only a new cell could give
# a pin that has none there.
foreach edit $edits {
  lassign $edit iterm source where
  if {[[[$iterm getInst] getMaster] getName] ne "vtx_lane"} {
    continue
  }
  set place [centre $iterm]
  set found 0
  foreach pin [[$iterm getNet] getITerms] {
    lassign [centre $pin] x y
    if {[is_diode [$pin getInst]] &&
        abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]) <= 20 * $micron} {
      set found 1
    }
  }
  if {!$found} {
    error "metal: $where: lane pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] would need a new diode"
  }
}

# LOADS
foreach net $changed {
  set loads 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && ![is_diode [$pin getInst]]} {
      incr loads
    }
  }
  if {$loads > 8} {
    puts "metal: warning, [$net getName] drives $loads loads, over the kit's fanout limit of 8"
  }
}

# CELLS
set moved {}
set cells [cell_record]
dict for {name record} $start_cells {
  if {![dict exists $cells $name] || [dict get $cells $name] ne $record} {
    lappend moved $name
  }
}
if {[llength $moved] || [dict size $cells] != [dict size $start_cells]} {
  error "metal: cells added, removed, moved or resized: [lrange $moved 0 9]"
}

# WIRES
# The changed nets lose their wires. Every other net is held as it is.
set file [open $::env(METAL_NETS) w]
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts $file [$net getName]
}
close $file
puts "metal: [llength $edits] edits, [llength $changed] nets change their pins"

write_db $::env(METAL_EDIT_ODB)
write_def $::env(METAL_EDIT_DEF)
