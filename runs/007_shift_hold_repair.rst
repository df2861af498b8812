Hold repair in the shift mode
=============================

This run repeats the layout of the current netlist with hold repaired in
both modes after the clock tree. Sign-off had passed every functional check
and failed hold in the shift mode at all three corners.

Cause
-----

The flow repaired timing with the functional constraints alone, in which
test_mode and scan_en are held at 0. Three kinds of shift path never reached
the repair:

* the chain inputs, from the converter pads through the test-mode gates to
  the first scan data pins, at 0 ns input delay against the scan clock on
  the clk_core tree, which arrives about 2.2 ns after the pad at the slow
  corner;
* the hops between the clk_core, adc_clk and spi_sck trees, which the
  functional mode bounds with set_max_delay and frees of hold, but which
  share one scan clock in shift (the spi_sck registers are clocked about
  1.4 ns ahead of the clk_core registers);
* the data pins of the converter capture registers, whose hold is checked
  in shift too, at 0 ns input delay instead of the functional 1.0 ns.

Sign-off on the unchanged flow (same netlist, routed DEF)::

  fail hold/shift/slow_1p08V_125C: -1.182 ns, adc_a[1] to u_core.u_tracker.step_floor[29]$_DFF_PN0_/SCD; 194 of 15964 endpoints miss
  fail hold/shift/typ_1p20V_25C: -0.81929 ns, same path; 230 of 15964 endpoints miss
  fail hold/shift/fast_1p32V_m40C: -0.60088 ns, same path; 269 of 15964 endpoints miss

One flow SDC with scan_en and test_mode left free would not have closed
these paths. In the functional SDC the three clocks are asynchronous and
free of hold between each other, and the converter ports count from
adc_clk, so neither the chain inputs against clk_core nor the hops between
the trees exist in it. The shift constraints are therefore read as a mode
of their own.

Fix
---

After the functional repair, the post-tree hook reads constraints/shift.sdc
into a second mode, adds scenes for it at the slow and fast corners, and
repairs setup and hold again over all four scenes. The converter pad nets
are held during that pass, so the hold cells of the chain inputs go behind
the test-mode gates and not ahead of the capture registers::

  [INFO RSZ-0046] Found 400 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 547 hold buffers.

The mode set-up lies in flow/shift_mode.tcl, which the global-route hook
sources as well. Without it, the repair before detailed routing saw only
the functional mode, where a crossing's hold cells are slack on a bounded
path, and sized them down: four delay cells ahead of
u_core.u_spi.sine_addr[5] became buf_1 cells (2.2 ns of delay down to
0.37 ns), and sign-off then failed 12 endpoints by up to 0.43 ns. With both
modes loaded there, it added 131 hold buffers for the change from placement
to global-route parasitics.

Results
-------

.. list-table:: Sign-off slack on the routed layout (ns, worst endpoint)
   :header-rows: 1

   * - item
     - functional repair only
     - both modes
   * - hold/shift/slow_1p08V_125C
     - -1.182 (194 miss)
     - +0.296
   * - hold/shift/typ_1p20V_25C
     - -0.819 (230 miss)
     - +0.187
   * - hold/shift/fast_1p32V_m40C
     - -0.601 (269 miss)
     - +0.083
   * - setup/func/slow_1p08V_125C
     - +1.191
     - +1.160
   * - setup/func/typ_1p20V_25C
     - +3.982
     - +3.036
   * - setup/func/fast_1p32V_m40C
     - +4.116
     - +3.716
   * - hold/func/slow_1p08V_125C
     - +0.219
     - +0.296
   * - hold/func/typ_1p20V_25C
     - +0.148
     - +0.187
   * - hold/func/fast_1p32V_m40C
     - +0.088
     - +0.083
   * - setup/shift/slow_1p08V_125C
     - +7.661
     - +6.654

All 36 slack items pass. The flow's own timing report on the routed
layout gives +1.216 ns setup at the slow corner and +0.101 ns hold at the
fast corner, in the functional mode.

.. list-table:: Hold cells (standard-cell area without fill, taps and diodes)
   :header-rows: 1

   * - layout
     - hold cells
     - area (um2)
     - share of cell area
   * - functional repair only
     - 262
     - 3,068
     - 0.32%
   * - both modes
     - 891
     - 12,855
     - 1.31%

The worst functional setup path is unchanged in kind (the baseline
update in u_position). The converter capture paths lost margin, from
+3.71 to +1.85 ns at the slow corner, because their data pins now carry
four to five delay cells for the shift-mode hold check at 0 ns input
delay. In shift the scan enable selects the scan data pin, so that check
guards a pin that is not used. An exception for it in the shift
constraints would give that margin back, but would need its own proof.

What is not checked
-------------------

The flow repairs at the slow and fast corners only, so the typical corner
rests on sign-off. In the global-route repair the pad nets are not held:
in this layout it put two delay cells on the adc_a[0] pad net ahead of
both the test-mode gate and the capture branch, and one on the adc_a[2]
pad net ahead of the gate alone. Sign-off ran only its slack check (the
baseline on a DEF written from its routed database, this layout on its
final DEF), so clocks, electrical, DRC and the rest are unchecked here.
The floorplan scripts changed between the two layouts, so part of the
difference in functional setup comes from placement.
