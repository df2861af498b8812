First synthesis and the choice of TAPS
======================================

The full RTL was synthesized at the slow corner (1.08 V, 125 C) against the
revision B period of 8.333 ns, once for each accepted tap count. The plan sets
TAPS to the count that comes nearest the planned 32,000 placed cells.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - area (um2, with pads and macros)
     - worst slack at 8.333 ns (estimate)
   * - 3
     - 50,418
     - 2,717,903
     - -1.85
   * - 4
     - 51,253
     - 2,738,416
     - -1.61
   * - 5
     - 53,241
     - 2,761,277
     - -1.60

TAPS is 3. The tap count moves the size far less than the plan expected,
because the coefficient word is split evenly: three taps of 21 bits cost
about as many partial products as four of 16. Every count lies well above
32,000 cells. The phase tracker alone is about 13,000 cells against the
planned 5,000, since each of its four multiplies, two dividers and the
delay multiply that the coefficient address needs is a full array.

At TAPS 3 the netlist holds 7,754 flops, 9,173 buffers, inverters and ties,
and about 0.80 mm2 of standard cells before scan replacement, against 0.6 mm2
planned. The core of the first floorplan is therefore too small for 56%
utilization and grows in the floorplan run.

The estimate misses 8.333 ns by up to 1.85 ns. The worst groups are the
lane filters' multiplies, the tracker's mixer, error and loop multiplies,
the delay multiply, the residual sums and counts, and the position unit's
dividers. Each multiply was built in two stages, and one stage of a
15 x 11 partial-product sum alone takes about 5.8 ns at this corner, so the
next step is a third stage in every multiply and registered halves for the
wide counters.
