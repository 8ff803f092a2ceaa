foreach name {LEVEL DATABASE CORNER MODE LIBERTY OUT MODES RULES MODEL} {
  if {![info exists ::env($name)]} {
    puts "handoff: $name is not set"
    exit 1
  }
}
set level $::env(LEVEL)
set corner $::env(CORNER)
set out $::env(OUT)
# Extraction gives nominal wires; the slow and fast corners take its capacitance 12% higher and
# lower, as sign-off does with the same rules.
set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]

foreach lib $::env(LIBERTY) {
  read_liberty $lib
}
read_db $::env(DATABASE)

# CONSTRAINTS
# A mode's session reads its SDC and writes it back with every helper resolved, so the written
# file needs no script of this project.
if {$::env(MODE) ne ""} {
  read_spef $out/${level}_$corner.spef
  set sdc [dict get [join [lmap pair $::env(MODES) {split $pair =}]] $::env(MODE)]
  read_sdc $sdc
  write_sdc -no_timestamp $out/${level}_$::env(MODE).sdc
  puts "handoff: $level $::env(MODE) constraints written"
  exit 0
}

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
write_spef $out/${level}_$corner.spef
read_spef $out/${level}_$corner.spef

if {!$::env(MODEL)} {
  puts "handoff: $level $corner written"
  exit 0
}

# TIMING MODEL
# The model comes from the functional mode without its driving cells, which the model would
# otherwise count into every arc.
lassign [split [lindex $::env(MODES) 0] =] mode sdc
set file [open $sdc]
set text [read $file]
close $file
set copy $out/.${level}_${corner}_model.sdc
set file [open $copy w]
foreach line [split $text \n] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $file $line
  }
}
close $file
read_sdc $copy
file delete $copy
write_timing_model -library_name ${level}_$corner $out/${level}_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
puts "handoff: $level $corner written"
