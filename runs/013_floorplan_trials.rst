Release 1.2 outline: floorplan trials
=====================================

Release 1.2 shrinks the die for cost, with a target of at most
5,630,000 um2 against release 1.1's 6,623,600 um2 (specification, section
"Size"). Seven outlines were placed and globally routed with release 1.1's
synthesized netlist (41,640 cells, 148 clock gates), each in a copy of the
release's flow with only the outline, the macro positions and the pad map
changed, at 4 threads. Each took about three minutes to global routing, with
the clock trees, timing repair and the router's repair passes. Overflow is
the global router's total after its last pass, worst slack is the flow's
setup slack at 8.695 ns after global routing, and wire is the global route
length.

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 30 9 9 10

   * - trial
     - die (um)
     - area (mm2)
     - placed util.
     - macros
     - overflow
     - worst slack (ns)
     - wire (m)
   * - run 012
     - 2900 x 2284
     - 6.624
     - 56.0%
     - sine and banks a, b in the north row; coefficient pair and result
       buffer in the centre row
     - 19
     - 
     - 3.534
   * - F1
     - 2670 x 2080
     - 5.554
     - 69.6%
     - as run 012, every row 30 um from the core edges
     - 1,018
     - +0.94
     - 3.471
   * - F1b
     - 2670 x 2080
     - 5.554
     - 69.6%
     - as F1, centre row 100 um and 70 um from the west and east edges
     - 326
     - +1.03
     - 3.641
   * - F2
     - 2450 x 2185
     - 5.353
     - 72.8%
     - banks flush east; sine above lane 0's table; coefficient pair and
       result buffer in the centre row, 30 um from the edges
     - 6,396
     - -0.88
     - 3.741
   * - F3
     - 2450 x 2049
     - 5.020
     - 80.4%
     - as F2
     - 3,893
     - +0.89
     - 3.487
   * - F4
     - 2450 x 2185
     - 5.353
     - 72.8%
     - as F2, but the coefficient pair 130 um off the west edge and alone in
       the centre row, and the result buffer in the north band at the east
       edge
     - 34
     - +1.09
     - 3.531
   * - F5
     - 2450 x 2079
     - 5.094
     - 78.6%
     - as F4
     - 765
     - +1.39
     - 3.527
   * - F6
     - 2450 x 1996
     - 4.890
     - 83.8%
     - as F4
     - 576
     - +0.92
     - 3.463
   * - F7
     - 2450 x 2185
     - 5.353
     - 72.8%
     - F4 with the release's pad map and clock root
     - 40
     - +1.23
     - 3.572

Each trial's overflow was summed over 100 um tiles of the die from the
router's congestion report. F1's lies in the 30 um strips between the centre
row and the core's west and east edges (x 300 to 400 um and 2200 to 2300 um,
y 900 to 1100 um), where the converter pads and the output pads bring their
wires in at mid-height and all of it is vertical. F1b moves the centre row
off the edges, and its overflow moves into the 181 um channel between the
coefficient pair and the result buffer. F2 and F3 put both centre macros
into a core 1,700 um wide, which leaves 131 um of channels in the centre
row, and overflow thousands of tracks there. F4 takes the result buffer out
of the centre row into the north band, which leaves the centre row 786 um of
channel, and overflows 34 tracks. F5 and F6 lower the north band, and their
overflow (mostly horizontal) gathers at the result buffer's west end
(x 1,200 to 1,300 um, y 1,000 to 1,100 um), where lane 0 and banks a and b
reach the position unit.

F4 is kept. F7 is F4 with the pad map of the release layout, where adc_b[4:2]
moved to the west edge so that clk_core sits over the channel between banks a
and b, and with the clk_core root east of the coefficient pair (section
"Clock structure"). Its placement passes the floorplan check at 72.8%
utilization. The trials ran on release 1.1's netlist, and release 1.2
synthesizes the same netlist from the same RTL (byte-identical).

The tracker spreads along the west edge in F4 and F7, from the north-west to
the south-west corner, and the NCO phase registers sit beside bank c, 457 um
and 587 um from the coefficient tables' pins (release 1.1: 103 um and
234 um). The worst slack after global routing stays above 1 ns, so the
outline was not changed for it.
