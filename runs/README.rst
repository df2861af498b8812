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
   * - 004 adc_clk trees by edge
     - same
     - routed, extracted
     - (unchanged)
     - 0 / 0
     - +0.003 (spi_mosi)
     - 0
     - 0
     - adc_clk port spread 0.113 ns (limit 0.6)
   * - 005 bench and mutants
     - RTL
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 27 of 30 mutants, 97.0% lines, 94.3% branches
   * - 006 straps, seal ring, fill
     - same
     - routed, GDS
     - 
     - 
     - 
     - 0
     - router 0; kit DRC: density rules
     - Activ 38.0%, GatPoly 18.2%, Metal1 40.7%
   * - 007 shift-mode hold
     - same
     - routed, sign-off slack
     - +1.160 (slow, func)
     - 0
     - shift +0.296 slow, +0.083 fast
     - 0
     - 
     - 891 hold cells, 1.31% of cell area
   * - 008 first whole sign-off
     - 51,589 cells synthesized, 59,257 placed
     - whole sign-off, revision A
     - +1.297 (slow, func)
     - 0
     - func +0.108, shift -1.111
     - 0
     - 25 (density rules only)
     - 965,634 (56.6%)
   * - 009 whole sign-off, A and B
     - same RTL, final layout
     - whole sign-off, both revisions
     - +0.818 / +0.456 (all paths)
     - 0 / 0
     - func +0.088, shift +0.070
     - 0
     - 0 (kit deck, main rules)
     - 980,779 (57.1%); 0 ECO instances
   * - 010 ECO trial at 7.5 ns
     - same layout
     - ECO rounds, hold uncertainty 0.2 ns
     - -0.104 before, +0.042 after (at 7.5)
     - 
     - -0.028 before, +0.025 after
     - 0
     - router 0
     - 1,843 instances changed; ships nothing
   * - 011 release 1.0, A and B
     - same RTL and layout, clean checkout of 694b42d
     - whole sign-off with release bars, both revisions
     - +0.8175 / +0.4555 (all paths)
     - 0 / 0
     - func +0.088, shift +0.070
     - 0
     - 0 (kit deck, main rules); LVS clean
     - 980,779 (57.1%); 0 ECO instances; SIGNOFF PASS
   * - 012 release 1.1, A and B
     - 148 clock gates over 4,515 flops, 41,640 cells at synthesis
     - placement on a core 83.52 um narrower, gated branches, closing rounds,
       whole sign-off with release bars of both revisions
     - +0.087 / +0.087 (all paths; the SPI crossing under 8.0 ns)
     - 0 / 0
     - func +0.088, shift +0.088
     - 0
     - 0 (kit deck, main rules); LVS clean
     - 918,271 (57.4%); 166 instances in A's closing rounds, 0 in B; power
       60.3 / 61.5 mW
   * - 013 release 1.2 outline trials
     - release 1.1's netlist
     - seven outlines placed and globally routed; F4 kept (2450 x 2185 um)
     - F4 +1.09 (flow, 8.695)
     - 
     - 
     - F4 34 (F1 1,018, F2 6,396, F5 765)
     - 
     - 874,318 (72.8%) in F4
   * - 014 release 1.2, A and B
     - release 1.1's netlist, 148 clock gates
     - die 2450 x 2185 um, fitted wire parasitics, routed, closing rounds,
       ECO rounds at 8.333 ns, whole sign-off with release bars of both
       revisions
     - +1.186 / +0.824 (all paths)
     - 0 / 0
     - func +0.085, shift +0.085
     - 15
     - 0 (kit deck, main rules); LVS clean
     - 923,842 (74.8%); 0 instances in A's closing rounds and in B; power
       60.3 / 61.5 mW
   * - 015 release 1.3, A and B
     - release 1.2's routed netlist, gate test inputs on scan_en
     - metal-only ECO on release 1.2's routed revision A (35 pins, 55 nets
       routed again), ECO rounds at 8.333 ns, capture mode, whole sign-off
       with release bars of both revisions
     - +1.184 / +0.822 (all paths)
     - 0 / 0
     - func, shift and capture +0.085
     - 
     - 0 (kit deck, main rules); LVS clean; 20 base layers as release 1.2
     - 923,842 (74.8%); 0 instances in A and in B; power 60.3 / 61.5 mW;
       295 of 296 enable faults detected, 1 undetectable
   * - 016 release 2.0, A and B
     - release 1.3's RTL as rtl/, 45 spare groups (1,710 cells)
     - new implementation on release 1.2's floorplan with spare groups,
       routed, ECO rounds at 8.333 ns, whole sign-off of both revisions
     - +1.064 / +0.875 (all paths; SPI crossing / phase error to loop)
     - 0 / 0
     - func, shift and capture +0.080
     - 32
     - 0 (kit deck, main rules); LVS clean
     - 946,066 (75.7%); 0 instances in A's closing rounds and in B; power
       60.3 / 61.4 mW; 295 of 296 enable faults detected, 1 undetectable
   * - 017 spare cell trial
     - release 2.0's routed netlist, STATUS bit 8 from spare cells
     - metal-only ECO with 18 spares on release 2.0's routed revision A
       (57 nets routed again), whole sign-off with release 2.0's base
       layers kept
     - +0.325 (all paths; SPI crossing into return_data[8])
     - 0
     - func, shift and capture +0.080
     - 
     - 0 (kit deck, main rules); LVS clean; 20 base layers as release 2.0
     - 946,066; 0 instances added, resized, moved or removed; power 60.3 mW
   * - 018 full deck on release 2.0
     - release 2.0 (85e257b)
     - sign-off's drc check with the kit's extra rules on revision A (B's
       GDS is A's) and on the trial, 2 h a GDS, 4.3 GB
     - 
     - 
     - 
     - 
     - 2 Slt.c.TM2 (TopMetal2 over 30 um at the west and east VSS pad
       straps) on each GDS, every other extra rule 0
     - not a new layout
   * - 018 release 2.1, A and B
     - release 2.0's RTL and netlist
     - pad straps 3 um from the ring's pad connections, with their own
       vias; routed, ECO rounds at 8.333 ns, release runs of both revisions
     - +1.415 / +1.140 (all paths; out_data[7] output budget / bank b read)
     - 0 / 0
     - func, shift and capture +0.074
     - 19
     - 0 (kit's whole deck, extra rules included, A = B; release bars 0); LVS clean
     - 947,414 (75.8%); 0 instances in A's closing rounds and in B; power
       60.25 / 61.42 mW; IR 0.29% / 0.30%; 295 of 296 enable faults detected,
       1 undetectable
   * - 018 spare cell trial on release 2.1
     - release 2.1's routed netlist, STATUS bit 8 from the same 18 spares
     - the trial's script again on release 2.1's routed revision A, whole
       sign-off with its base layers kept, and the kit's whole deck
     - +0.811 (all paths; SPI crossing into return_data[8])
     - 0
     - func, shift and capture +0.070
     - 
     - 0 (kit's whole deck); LVS clean; 20 base layers as release 2.1
     - 947,414; 0 instances added, resized, moved or removed; power 60.27 mW
   * - 019 release 2.1's clk_core tree
     - release 2.1's netlist and layout (fef568a)
     - measured with make clock-report, clock-tree and clock-tree-power; make handoff of both revisions
     - 
     - 
     - 
     - 
     - 
     - skew 0.518 / 0.261 ns, mean latency 2.659 ns, SRAM advance 0.776 to 0.839 ns, 1,811 tree cells, network 7.679 mW, 1,820 hold buffers
   * - 020 clock tree trials
     - release 2.1's netlist and placement
     - 20 trial trees, routed and finished without closing rounds
     - 
     - 
     - 
     - 
     - 
     - skew 0.171 to 0.759 / 0.121 to 0.352 ns; e14 taken (0.171 / 0.129 ns, network 6.373 mW)
   * - 021 release 2.2, A and B
     - release 2.1's RTL and netlist
     - clock structure by design; routed, closing rounds with 4 gate delays, ECO rounds at 8.333 ns, release runs of both revisions
     - +1.478 / +1.224 (all paths)
     - 0 / 0
     - func, shift and capture +0.088
     - 34
     - 0 (kit's whole deck, extra rules included, A = B; release bars 0); LVS clean
     - 931,054 (75.1%); skew 0.163 / 0.117 ns, mean latency 1.940 ns, network 6.380 mW, 820 hold buffers; power 58.56 / 59.66 mW; IR 0.27% / 0.28%; 295 of 296 enable faults detected, 1 undetectable
   * - 021 spare cell trial on release 2.2
     - release 2.2's routed netlist, STATUS bit 8 from the same 18 spares
     - the trial's script on release 2.2's routed revision A, whole sign-off with its base layers kept, and the kit's whole deck
     - +0.713 (all paths; SPI crossing into return_data[8])
     - 0
     - func, shift and capture +0.074
     - 
     - 0 (kit's whole deck); LVS clean
     - 931,054; 0 instances added, resized, moved or removed
   * - 022 release 2.3, A and B
     - repaired RTL (FIFO reset handshake, page at an accepted ramp_start, counters, reciprocal limit, DROPS in a soft core reset)
     - release 2.2's scripts; routed, closing rounds with 8 gate delays and 13 hold buffers, ECO rounds at 8.333 ns, release runs of both revisions
     - +1.392 / +1.030 (all paths)
     - 0 / 0
     - func +0.087, shift and capture +0.062
     - 18
     - 0 (release bars, A = B); LVS clean
     - 946,206 (75.7%); skew 0.186 / 0.113 ns, mean latency 1.938 ns, network 6.836 mW, 982 hold buffers; power 59.31 / 60.43 mW; IR 0.26% / 0.27%; 295 of 296 enable faults detected, 1 undetectable
   * - 023 release 2.4, A and B
     - release 2.3's netlist with the DDR output reset (8 cells added, 6 removed)
     - release 2.3's layout rebuilt, functional ECO on its finished database, closing rounds with 8 gate delays and 12 hold buffers, ECO rounds at 8.333 ns, release runs of both revisions; a new layout of the repaired RTL missed the clock targets
     - +1.392 / +1.030 (all paths)
     - 0 / 0
     - func +0.087, shift and capture +0.062
     - 18
     - 0 (kit's whole deck, extra rules included, A = B; release bars 0); LVS clean
     - 946,324 (75.7%); skew 0.185 / 0.113 ns, mean latency 1.938 ns, network 6.836 mW, 981 hold buffers; power 59.31 / 60.44 mW; IR 0.26% / 0.27%; 295 of 296 enable faults detected, 1 undetectable
   * - 024 release 2.4, frozen check of A
     - release 2.4's (run 023)
     - layout rebuilt byte-identical, revision A's frozen check against release 2.3's finished database, release runs of both revisions
     - +1.392 / +1.030 (all paths)
     - 0 / 0
     - func +0.087, shift and capture +0.062
     - 18
     - 0 (release bars, A = B); LVS clean
     - 946,324 (75.7%); against the start database 28 cells added, 6 removed, 4 resized, 0 moved, 89 nets rerouted
   * - 025 release 2.4, TopMetal2 space (TM2.bR)
     - release 2.4's (run 023)
     - TopMetal2 rings 5 um apart, pad straps 5 um from each other and the other net; own TM2.bR deck in sign-off's drc check; rebuilt with the same components and nets, release runs of both revisions
     - +1.392 / +1.030 (all paths)
     - 0 / 0
     - func +0.087, shift and capture +0.062
     - 18
     - 0 (kit's whole deck, extra rules included, and own TM2.bR deck, A = B; 14 TM2.bR markers a revision before); LVS clean
     - 946,324 (75.7%); IR 0.26% / 0.28%; only TopMetal1, TopVia2 and TopMetal2 differ from run 024
   * - 026 release 2.5, A and B
     - repaired RTL (42-bit loop integral, DDR output reset in the RTL), 42,018 cells
     - release 2.4's scripts, new layout; closing rounds delay one gate and two leaves (skew 0.205 / 0.130 ns before, missed), ECO rounds at 8.333 ns change nothing; release runs of both revisions
     - +1.696 / +1.334 (clk_core; all paths +1.447 / +1.334)
     - 0 / 0
     - +0.093
     - 13
     - 0 (kit's whole deck, extra rules included, and own TM2.bR deck, A = B; release bars 0); LVS clean
     - 954,701 (76.1%); skew 0.178 / 0.104 ns, mean latency 1.948 ns, network 6.230 mW, 833 hold buffers; power 58.80 / 59.90 mW; IR 0.27% / 0.29%; placed utilization 73.92% (own check missed); 295 of 296 enable faults detected, 1 undetectable
