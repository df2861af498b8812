# TopMetal2 lines: the least space beside a line wider than 5.0 um, where the
# two run side by side for more than 50.0 um, is 5.0 um (the kit's rule
# TM2.bR, a recommended rule of the design rules' TopMetal2 table).
#
# Every facing pair of TopMetal2 edges closer than 5.0 um over a projection of
# more than 50.0 um is a marker when either of its edges lies on a part of a
# line wider than 5.0 um. That part is what is left of the line after sizing
# it in by 2.5 um and out again; the space check between a line and its own
# wide part finds no pair, so the pairs come from the plain space check and
# are then kept where they touch a wide part.
#
# Run by signoff's drc check as an own deck; it also runs alone:
#   klayout -b -r rules/topmetal2_wide_space.drc -rd input=GDS -rd top_cell=TOP -rd report=OUT.lyrdb

source($input, $top_cell)
report("TopMetal2 space beside wide lines", $report)
deep

topmetal2 = polygons(134, 0)
wide = topmetal2.sized(-2.5.um).sized(2.5.um)
topmetal2.space(5.0.um, euclidian, projection_limits(50.001.um, nil)).interacting(wide)
  .output("TM2.bR", "Min. TopMetal2 space beside a line wider than 5.0 um, over a parallel run of more than 50.0 um: 5.0 um")
