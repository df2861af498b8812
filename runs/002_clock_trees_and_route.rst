Clock trees, routing and GDS of revision A
==========================================

The netlist of the first full synthesis (TAPS 3, 57,318 instances after
placement) was taken from global placement through the clock trees, routing,
fill and the GDS merge with the seal ring. Placement and the floorplan are
unchanged.

Clock trees
-----------

The stock tree started at the clk_core pad and put the SRAM clock pins on the
register tree. Its skew was 1.25 ns, because the tree builder spends skew on
data paths unless a bound is given, and every SRAM was clocked with the
registers around it. The tree is now built from a root buffer in the gap
between the coefficient pair and the result buffer, fed by an entry buffer in
the channel below the clk_core pad, with a skew bound of 0.15 ns and clusters
of eight.

A first attempt hung each SRAM on the tree cell nearest in arrival after the
tree was built. The long branch wires loaded small leaf cells (one buf_1
went from 0.14 to 0.81 ns), so 376 registers arrived 1 ns late and bank a was
clocked 0.4 ns after its registers. With 150 um between buffers the tree was
also 18 levels deep. The SRAM clock pins now get a tree of their own from a
second root beside the register root, built in the same call with neither
tree waiting for the other. After the trees are built, buffers are added at
the root of the later tree until the mean advance lies between 0.85 and
0.95 ns. Two were needed on the register side.

.. list-table:: Clock trees after the tree step (placement parasitics, slow corner, derates included)
   :header-rows: 1

   * - run
     - clk_core skew (ns)
     - SRAM advance (ns)
     - hold buffers
   * - stock tree from the pad
     - 1.25
     - about 0
     - 317
   * - tree cells as SRAM taps, 150 um spacing
     - 1.20
     - -0.41 to 0.88
     - 905
   * - tree cells as SRAM taps, no spacing
     - 0.14
     - 0.30 to 0.80
     - 388
   * - own SRAM tree, two delay buffers
     - 0.11
     - 0.87 to 0.97
     - 80

Routed result
-------------

Global routing ended without overflow (``15 gcell edges exceed the adjusted
capacity by 18 tracks; all have free tracks``). The router left one marker
after six rounds, ``1 Metal Spacing on TopMetal1`` between VDD and VSS at
(1864.7, 1913.4), in the supply straps north of the core and not on a signal.
Antenna repair after global routing found 84 violations and removed them, and
the check after detailed routing found none. Signals use 2.68 m of wire on
Metal2 to Metal5.

.. list-table:: Routed layout, extracted parasitics
   :header-rows: 1

   * - figure
     - value
   * - clk_core skew, slow / fast (ns)
     - 0.145 / 0.068
   * - clk_core mean latency, slow / fast (ns)
     - 2.93 / 1.13
   * - SRAM advance, slow (ns)
     - 0.88 to 0.93
   * - SRAM advance, fast (ns)
     - 0.33 to 0.37
   * - adc_clk skew, slow (ns)
     - 0.090
   * - adc_clk port registers from their mean, slow (ns)
     - -0.039 to +0.050
   * - clk_core setup slack at 8.695 / 8.333 ns, slow (ns)
     - +1.454 / +1.092
   * - hold slack, fast (ns)
     - +0.098
   * - hold buffers, share of the cell area
     - 205, 0.23%
   * - utilization, cells and macros over the core
     - 56.39%

Timing
------

clk_core's own paths meet 8.333 ns with 1.09 ns to spare. At both periods
the routed design fails setup on five other endpoints. Four are scan data inputs (SCD) of
clk_core flops whose chain neighbours sit in another clock domain, so the
crossing bound of 8.0 ns applies to them in functional mode although scan_en
is held low (worst -0.484 ns). The fifth is spi_miso against its 40 ns output
delay, launched on the falling spi_sck edge, at -0.733 ns; the output pad into
5 pF takes most of the 7 ns left. Both need a change of the constraints or of
the scan stitching, not of the layout. Hold at the fast corner is met
(+0.098 ns).

Sign-off's slack, electrical and clocks checks were run on this layout.
Functional setup passes (``setup_slack_ns=1.009``). The clocks check fails on
the converter port registers::

  fail port_skew/func/slow_1p08V_125C/adc_clk: 0.62824 ns (at most 0.6),
  u_core.u_link.g_pin[5].u_ddr.fall_half$_DFF_NN0_/CLK at 1.812, mean 1.184

The input pad passes a falling edge about 0.7 ns later than a rising one at
the slow corner, so the falling-edge DDR registers lag the rising-edge ones,
which the tree builder balances only by the rising edge. The project's clock
report took the rising source edge for every register and did not show it.
The next run must delay the rising-edge port registers' leaf nets by about
0.2 ns (or advance the falling-edge ones) and measure each register by the
edge that triggers it. Shift-mode hold and removal from rst_n and ramp_start
fail by up to 1.45 ns against the shift constraints' 0 ns minimum input delay,
and the output pads' slew and capacitance limits fail against the 5 pF board
load, which needs their outside pins listed as macro pins.

What was not checked
--------------------

The GDS holds the seal ring from the kit's generator and the platform's metal
fill (Metal1 to TopMetal2). No Activ or GatPoly fill was added and the kit's
density deck was not run, so density is expected to fail on Activ. The kit's
DRC and LVS decks were not run. No antenna cells were placed at the SRAM
inputs, whose LEF gives no antenna values, so the GDS may break the antenna
rule there although the router's check passes. The netlist is a fixed copy;
the figures change with the next synthesis.
