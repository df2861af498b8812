ECO rounds on a layout that fails
=================================

Revision B's rounds had only ever found revision A's layout met at
8.333 ns, so their repair branch had not run to its end on this layout.
One early try stopped in detailed routing. This run takes the routed
database of run 009 through the rounds at 7.5 ns, with the clk_core hold
uncertainty raised from 0.05 to 0.2 ns, where it fails setup and hold, and
then through the same rounds at 8.333 ns. ``make eco-exercise`` runs both
on a copy of the database, on four threads. Nothing of it ships, and
neither revision changes.

Cause
-----

The rounds read 6_final.odb, which holds the finish step's metal fill
(5,512 shapes on Metal1 up to 58,720 on Metal5). The round took the filler
cells out but left the metal fill, and the new hold cells were placed in
the freed rows under it::

  [ERROR DRT-0073] No access point for hold16108/A (sg13g2_buf_1).

In the trial below, 182 pins of new cells had no access point, and the
round ended before routing.

Fix
---

Each round now takes the metal fill out together with the filler cells,
and fills again by the platform's rules once the round is routed and its
filler cells are placed. Metal1, TopMetal1 and TopMetal2 got back the same
number of shapes, and Metal2 to Metal5 came within 1% of it.

The round also checks more of its own work. Placement is checked after
legalization, and nets with antenna violations are repaired and routed
again (up to three times). The filled layout is then checked against the
router's rules, for antennas and for open nets, and the rounds stop with
an error on any finding. The worst path of each check at both corners
goes to eco_checks.rpt beside eco.rpt, whose lines stay as they were. The
period and the clk_core hold uncertainty are taken from ECO_PERIOD and
ECO_HOLD_UNCERTAINTY, which revision B leaves unset.

Results
-------

The report of the rounds at 7.5 ns::

  start: setup slow -0.104 ns, hold fast -0.028 ns at 7.5 ns
  round 1: added 1786, resized 57, moved 0, removed 0; setup slow 0.042 ns, hold fast 0.025 ns
  round 2: setup and hold met, no instance changed
  all rounds: added 1786, resized 57, moved 0, removed 0 (1843 of at most 1500)

and eco_checks.rpt gives for the round::

  round 1: 0 router violations, 0 antenna violations, routed 1

Setup repair resized 6 cells for 29 endpoints. Hold repair found 369
endpoints under its 0.02 ns margin and inserted 1,786 hold cells (1,680 of
them buf_1) and resized 74 cells. The router left no violation, and the
database read back gave the same figures.

.. list-table:: Worst slack of the trial (ns; names without u_core. and register suffixes)
   :header-rows: 1

   * - check
     - before
     - after round 1
   * - setup, slow
     - -0.104, u_position.u_baseline.index[0] to baseline_next[3]
     - +0.042, u_lane0.coefficients[49] to
       u_lane0.u_filter.taps[2].u_multiplier.low_product[24]
   * - setup, fast
     - +3.148, u_link.g_pin[2].u_ddr.fall_half to out_data[2]
     - +3.148, same path
   * - hold, slow
     - -0.062, adc_a[3] to u_adc.g_pin[3].u_a.fall
     - +0.275, u_acc_d.d_data[10] to u_acc_d.u_bank.u_macro/B_DIN[10]
   * - hold, fast
     - -0.028, u_position.port_data[33] to
       u_position.u_results.u_macro/A_DIN[33]
     - +0.025, u_lane1.u_filter.taps[2].u_multiplier.low_product[0]
       to product[0]
   * - instances other than filler cells
     - 60,880
     - 62,666

.. list-table:: Wall time of the trial on four threads (s)
   :header-rows: 1

   * - step
     - time
   * - extraction of the starting layout
     - 8.3
   * - setup repair, hold repair
     - 2.2, 1.6
   * - legalization
     - 0.3
   * - global routing (incremental, both ends)
     - 1.3
   * - detailed routing
     - 7.1
   * - filler cells and metal fill
     - 1.4
   * - router's check of the filled layout
     - 3.1
   * - extraction after round 1
     - 8.4
   * - whole trial, database reading and writing included
     - 46
   * - rounds at 8.333 ns
     - 15

At 8.333 ns the rounds behave as before. They find setup and hold met and
change no instance, and eco.rpt, the written database, DEF, netlist and
SPEF are identical to those of revision B built from the same layout. Only
eco_checks.rpt is new::

  start at 8.333 ns
    setup slow 0.664 ns: rst_n to u_core.u_adc.u_ref_fifo.u_read_reset.u_bypass/A1
    setup fast 3.148 ns: u_core.u_link.g_pin[2].u_ddr.fall_half$_DFF_NN0_/Q to out_data[2]
    hold slow -0.062 ns: adc_a[3] to u_core.u_adc.g_pin[3].u_a.fall$_DFF_NN0_/D
    hold fast 0.122 ns: u_core.u_position.port_data[33]$_DFFE_PN0P_/Q to u_core.u_position.u_results.u_macro/A_DIN[33]

What failed or is not checked
-----------------------------

The trial changed 1,843 instances, over the 1,500 that revision B may
change. Hold repair at this stage spends about five buffers on each
endpoint, so a hold miss of this size at 8.333 ns would not fit the limit.

The rounds judge hold at the fast corner only. At the slow corner their
timing reads -0.062 ns on the adc_a[3] capture register, on the unchanged
layout and at 8.333 ns too, where run 009's sign-off read +0.280 ns for
functional hold at that corner. The difference was not examined, and
revision B does not repair it.

Two runs by hand went further. At 7.2 ns the repair step itself moved 3
cells, and at 6.8 ns 23 in round 1. They are counted as moved, but the
locking around legalization does not prevent them. At 6.8 ns three rounds
each routed without violations, while setup stayed at -0.101 ns and rounds
2 and 3 added 593 and 134 hold cells. The rounds do not stop when a round
gains nothing.

Antenna repair, the stop on a router finding and the branch for a round
that changes nothing were not reached. The count of the router's check
was seen to work once, on a copy with a fill rectangle laid over signal
wires (22 violations). The clock leaf nets of the two resized registers
were routed again, and one came out slightly different, so clock wiring
can change where no clock cell does. Only
the functional mode was loaded, and slack comes from the rounds' own
extraction. The trial layout went through no sign-off, equivalence check,
GDS, DRC or LVS.
