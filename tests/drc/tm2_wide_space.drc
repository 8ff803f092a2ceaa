# TM2.bR as the kit's design rules state it: a TopMetal2 line wider than 5.0 um keeps
# 5.0 um from any TopMetal2 line beside it over a parallel run of more than 50.0 um
# (not checked within IND regions). The kit's own deck reads its wide lines as
# shielding each other, so it gives no marker where both lines are wide; here the
# check is transparent, and a pair of wide lines counts as well.
#   klayout -b -r tests/drc/tm2_wide_space.drc -rd input=GDS -rd topcell=CELL -rd report=LYRDB
source($input, $topcell)
report("TM2.bR as stated, both lines wide included", $report)
deep
topmetal2 = polygons(134, 0).merged
inductor = polygons(27, 0)
lines = topmetal2.not(inductor)
wide = lines.sized(-2.5.um).sized(2.5.um)
pairs = lines.sep(wide, 5.0.um, projection, projection_limits(50.001.um, nil), transparent)
pairs.output("TM2.bR", "Min. space of TopMetal2 lines, at least one wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
puts "TM2.bR as stated: #{pairs.count} markers"
