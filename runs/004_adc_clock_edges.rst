Converter clock balanced by triggering edge
===========================================

The layout of run 002 was repeated on the same fixed netlist, with the clock
trees and the clock report changed. Floorplan, placement and the clk_core
trees are unchanged.

Cause
-----

Sign-off measures each register on a port path by the edge that triggers
it. The falling-edge DDR capture registers and the falling halves of the DDR
output registers take adc_clk through one inverter, which the tree step
clones next to each of them, and so sat on the same tree as the rising-edge
registers. The input pad passes a falling edge later than a rising one
(about 0.56 ns at the slow corner with sign-off's parasitics), and the
clones add a stage, so the 43 falling-edge registers arrived about 1.1 ns
after the 44 rising-edge ones. The tree builder balances rising edges only.
On this netlist the check passed narrowly::

  pass port_skew/func/slow_1p08V_125C/adc_clk: 0.57379 ns (at most 0.6),
  u_core.u_adc.g_pin[2].u_c.fall$_DFF_NN0_/CLK at 1.839, mean 1.265

The project's clock report took the earlier of the two edges at each clock
pin, which for a register behind an inverter is the edge that does not
trigger it, and showed a spread of 0.05 ns.

Fix
---

The adc_clk pad now drives two root buffers beside it. One takes the
falling-edge inverter, the other every other load, and each root gets its
own tree. After the trees are built, buf_8 cells are added at the root of
the earlier tree until the two groups' mean arrivals at the slow corner
(placement parasitics) lie within 0.1 ns. Five were added on the rising
side in the final run::

  [INFO FLW-0303] adc_clk port registers: 43 rising at 1.144 ns, 43 falling at 1.733 ns
  [INFO FLW-0303] adc_clk port registers: 43 rising at 1.643 ns, 43 falling at 1.733 ns

A first attempt with delay cells at the root added 1.3 ns in one step,
since a delay cell drives the tree's first stage slowly. The whole rising
tree is delayed, not the port registers alone, so that scan shift between
the capture registers and their FIFO neighbours keeps its hold margin. The
forwarded clock stays on the rising tree.

The clock report now measures each register by the edge that triggers it,
from the source edge that causes it, and lists rising and falling port
registers apart. It also reads the nets between ports and pads without
parasitics. The extraction puts the metal of each pad's outer pin (about
1.5 pF) on those nets, which belongs to the pad's own view. With it the
slow board edges doubled the clock pad's rise to fall difference, and the
report showed the falling group 0.6 ns late where sign-off shows 0.04 ns.

Results
-------

.. list-table:: Sign-off clocks check, adc_clk port registers from their mean (limit 0.6 ns)
   :header-rows: 1

   * - corner
     - one tree
     - two roots, rising side delayed
   * - slow (ns)
     - 0.574
     - 0.113
   * - typical (ns)
     - 0.386
     - 0.073
   * - fast (ns)
     - 0.249
     - 0.024
   * - scan_clk in shift mode, slow (ns, limit 1.2)
     - 1.100
     - 1.177

.. list-table:: Clock report on the routed layout (slow corner, late arrivals)
   :header-rows: 1

   * - group
     - registers
     - mean (ns)
     - spread from mean (ns)
   * - adc_clk ports, rising edge
     - 44
     - 1.752
     - -0.013 to +0.013
   * - adc_clk ports, falling edge
     - 43
     - 1.788
     - -0.041 to +0.023
   * - adc_clk ports
     - 87
     - 1.770
     - -0.031 to +0.041

The routed layout meets setup and hold at both periods in the flow's
timing report (worst setup +0.432 ns at the slow corner, clk_core +1.743 ns
at 8.695 ns and +1.381 ns at 8.333 ns, worst hold +0.003 ns at the fast
corner). The router left no marker.

What is not checked
-------------------

The shift-mode port spread rose to 1.177 ns of 1.2, set by spi_sck
registers 1.18 ns ahead of the scan clock mean, which this change does
not touch. Sign-off's slack check was not rerun on this layout, so the
input hold of the delayed capture registers rests on the flow's repair
and its report. The flow's timing report still reads the pad pin metal on
the port nets.
