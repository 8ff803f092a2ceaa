lassign $argv netlist stitch_log count

proc quit {text} {
  puts stderr $text
  exit 1
}

foreach file [list $netlist $stitch_log] {
  if {![file readable $file]} {
    quit "cannot read $file"
  }
}
set handle [open $netlist]
set text [read $handle]
close $handle

# STITCH REPORT
# The stitcher logs one FLW-0917 line for each chain it made.
set handle [open $stitch_log]
set stitched {}
foreach line [split [read $handle] \n] {
  if {![string match {*FLW-0917*} $line]} {
    continue
  }
  if {![regexp {scan chain (\d+) on (\S+): (\d+) flops} $line -> chain domain length]} {
    quit "unparsed stitch line in $stitch_log: $line"
  }
  if {[dict exists $stitched $chain]} {
    quit "the stitch report gives chain $chain twice"
  }
  dict set stitched $chain $length
}
close $handle
if {![dict size $stitched]} {
  quit "no FLW-0917 line in $stitch_log"
}

# TAPS
# A tap still on its constant or tie cell carries no chain.
set taps {}
foreach {all chain body} [regexp -all -inline {\n\s*sg13g2_\w+\s+\\u_core\.u_scan_tap(\d+)\.u_tap\s*\(([^;]*);} $text] {
  if {![regexp {\.A\(\s*(\\\S+|[^()\s]+)\s*\)} $body -> net]} {
    quit "u_core.u_scan_tap$chain.u_tap has no A connection"
  }
  set pattern [regsub -all {[][\\.*+?^${}()|]} $net {\\&}]
  set tied [expr {[regexp {^\d*'[bh][01]$} $net]
    || [regexp "\\.L_(?:LO|HI)\\(\\s*$pattern\\s*\\)" $text]}]
  dict set taps $chain [list $net $tied]
}
set lanes [llength [regexp -all -inline {\n\s*vtx_lane\s+} $text]]

# CHAINS
# Chains without a tap run through the lanes. Lane n carries chains 4n to 4n+2, and the
# lanes' chain 3 runs in series as chain 3.
dict for {chain length} $stitched {
  if {![dict exists $taps $chain]} {
    quit "the stitch report gives chain $chain, which has no tap in $netlist"
  }
}
for {set chain 0} {$chain < $count} {incr chain} {
  set tap "u_core.u_scan_tap$chain.u_tap"
  if {[dict exists $taps $chain]} {
    lassign [dict get $taps $chain] net tied
    set listed [dict exists $stitched $chain]
    if {$listed && !$tied} {
      puts "$chain stitched [dict get $stitched $chain] $tap"
    } elseif {$listed} {
      puts "$chain cut [dict get $stitched $chain] $tap"
    } elseif {$tied} {
      puts "$chain spare $tap"
    } else {
      puts "$chain unlisted $tap"
    }
  } elseif {$chain == 3 && $lanes > 0} {
    puts "$chain lane 3 $lanes"
  } elseif {$chain % 4 != 3 && $chain / 4 < $lanes} {
    puts "$chain lane [expr {$chain % 4}] 1"
  } else {
    quit "chain $chain has neither a tap nor a lane in $netlist"
  }
}
