Restructured multiplies and adders, not taken
=============================================

The first synthesis estimated the worst setup slack at 8.333 ns as -1.85 ns
(run 001), in the lane filters, the tracker's multiplies and the position
unit. Two changes to the RTL were tried side by side, on the tracker and on
the lanes, accumulators and position unit: multiplies as hand-built Booth
rows and carry-save trees with a third stage, adders split into nibble or
half-word carry-select sections, wide counts in registered halves, and four
position engines instead of two.

.. list-table:: Whole-chip synthesis at 8.333 ns, slow corner (estimate)
   :header-rows: 1

   * - RTL
     - cells
     - registers
     - worst slack, tracker (ns)
     - worst slack, lanes and position unit (ns)
   * - as written (run 001)
     - 50,418
     - 7,754
     - -1.75
     - -1.85
   * - restructured tracker
     - tracker alone 13,242 to 19,354
     - tracker +653
     - +0.72
     - (not changed)
   * - restructured lanes, accumulators, position unit
     - 62,516 (both changes)
     - 10,858
     - (not changed)
     - -0.41

The synthesis estimate moved by up to 1 ns between runs of the same RTL as
other files changed, and its adders came out as ripple chains, so the
estimate was a poor guide. Meanwhile the RTL as written was placed and routed
(run 002): with extracted parasitics, propagated clocks and 5% derates,
clk_core setup slack was +1.454 ns at 8.695 ns and +1.092 ns at 8.333 ns, and
no clk_core endpoint failed at either period.

Both restructurings were therefore set aside. They cost 24% more cells and
40% more registers for slack that the layout already had, and the hand-built
adders needed keep attributes to survive synthesis. The RTL stays as written.
Only the tracker's two assertions (correction latency, bucket advance) were
kept from that work.
