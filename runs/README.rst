Runs
====

One line per run that decided something. Timing is at the slow corner
(1.08 V, 125 C) with 5% derates; WNS and TNS are for clk_core endpoints at
revision A's 8.695 ns, with the figure at revision B's 8.333 ns after the
slash. Hold is at the fast corner.

.. list-table::
   :header-rows: 1

   * - run
     - netlist
     - stage
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, cells)
   * - 001 first synthesis
     - TAPS 3, 50,418 cells
     - synthesis estimate
     - -1.85 at 8.333
     - -537.7 at 8.333
     - 
     - 
     - 
     - 780,000
   * - 001 placement
     - same
     - global placement, ideal clocks
     - +0.629 / +0.629
     - 0 / 0
     - 
     - 
     - 
     - 943,263
   * - 002 clock trees and route
     - same
     - routed, extracted
     - +1.454 / +1.092
     - 0 / 0
     - +0.098
     - 0
     - 1 (TopMetal1 supply strap)
     - 949,000 (56.39% with macros)
   * - 003 restructured RTL
     - 62,516 cells
     - synthesis estimate
     - -0.41 at 8.333 (lanes)
     - 
     - 
     - 
     - 
     - not taken
