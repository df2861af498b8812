First whole sign-off of revision A
==================================

The layout of runs 004, 006 and the scan-input gate was taken through the
whole sign-off command in both modes at the three corners (68 minutes on
eight cores). 24 checks passed, among them bench, gatesim (every run on the
synthesized and the final netlist from three random starts and all ones),
coverage, mutants, equivalence, the RTL comparison, structure, crossings,
placement, grid, antenna, electrical, corners, constrained, exceptions and
LVS::

  PASS  gatesim      22 of 22 items passed, 1022 s
  PASS  rtl          7 of 7 items passed, 1991 s
  PASS  lvs          27 of 27 items passed, 2799 s
  figures: setup_slack_func_slow_1p08V_125C_ns=1.297 hold_slack_func_fast_1p32V_m40C_ns=0.108
           utilisation_pct=56.63 placed_cells=59257 router_violations=0

Six failed, each with its cause and the fix that followed:

.. list-table::
   :header-rows: 1

   * - check
     - report
     - cause
     - fix
   * - slack
     - ``hold/shift/slow: -1.1107 ns, adc_a[1] to ...step_floor[28]/SCD;
       182 of 15964 endpoints miss``
     - the flow repaired with the functional constraints only
     - hold repair in the shift mode too (run 007)
   * - routing
     - ``top_layer: 54 nets above Metal5: adc_a[0] on TopMetal2``
     - the chip's signal ports lay on the bond pads' TopMetal2
     - signal ports on the bond pads' Metal5; the supplies keep TopMetal2
   * - power, ir
     - ``the workload test=workload runs clk_core at 20 ns``
     - the bench loads the tables with a slow core clock before the
       workload's steady part
     - power taken over the steady window that the bench prints
   * - drc
     - ``M2.j 1, M2Fil.h 20, M3Fil.h 3, M4Fil.h 1``; nothing else with the
       kit's main rules (the extra rules are off, as at a release of this
       size)
     - Metal2 at 22% against a global minimum of 35%
     - Metal2 to Metal4 fill in every gap that takes a legal piece
       (41.2%, 45.8% and 47.5% global)
   * - record
     - no row in runs/signoff.csv
     - the first whole run
     - the next whole run records its figures

A second whole run, on the layout with the shift-mode hold repair, passed
slack (36 of 36 items) and failed one item of clocks::

  fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.2837 ns (at most 1.2),
  u_core.u_spi.u_frontend.spi_miso$_DFF_PN0_/CLK at 0.8511, mean 2.135

In the shift mode one scan clock drives all three clock pads, and the spi_sck
tree is about 1 ns shorter than the converter trees. Buffers at its root now
bring the spi_sck port registers to within 0.3 ns of the converter port
registers' mean (1.586 against 1.857 ns). That run was stopped once the
layout changed.
