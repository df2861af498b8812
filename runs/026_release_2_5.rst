Release 2.5: loop integral of 42 bits, new layout
=================================================

Release 2.5 mends the range of the phase loop's integral and lays the chip
out again from the repaired RTL with release 2.4's floorplan, pad ring, macro
places, supply grid, spare groups, clock structure and scripts. The DDR
output reset, which release 2.4 added by a functional ECO on release 2.3's
layout, now comes from the RTL, so eco/ddr_reset.patch and
eco/ddr_reset.tcl leave the build; they run at commit 3aa1d25. Revision B is
built from revision A's routed database by the ECO rounds, as before.

Defect and repair
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - defect
     - cause
     - repair
   * - in closed loop the bunch leaves its bins about 9 kHz into a ramp
       (centroid 17.69 at the start of a 5 kHz per ms ramp from 1.583 MHz,
       16.46 at 9.5 kHz, 12.40 at 30.1 kHz), and at 20 kHz per ms with KP
       30000 and KI 2000 the loop slips near 50 kHz
     - the integral was 32 bits and saturated there, so integ >>> 12 moved
       the NCO step by 2^19 at most, 6.1 kHz at 50 MSPS, whatever KI was;
       beyond that only the proportional correction carried the offset
     - the integral is 42 bits wide and saturates there, so step_eff
       reaches FREQ_WORD plus or minus 2^29 (6.25 MHz), beyond every offset
       between FREQ_WORD and an RF from 0.78125 MHz to f_core / 20; the
       reference model saturates at the same width

The reference model's closed loop had a fault of its own, found while its
new tests were written: it added each error to the integral that the step
used at that sample, five samples old, which split the integral into five
interleaved sums. At KI 20000 step_eff swung by 100 kHz from one sample to
the next. The model now adds every error to the latest integral, as the
register does, and step_eff sees it five samples later. Its lock times with
KP 20000, KI 200 and LPF_SHIFT 4 drop from about 6,100 samples for a 2 kHz
offset (and no lock at 10 kHz) to at most about 7,200 samples for 2 to
50 kHz. With those gains a linear ramp lags by 0.01 bin per kHz per ms, one
bin at 100 kHz per ms, which the integration notes now give.

Tests
-----

Run loop of the chip testbench (still twelve runs) now ends with a ramp: the
loop locks at 1.583 MHz with KP 20000 and KI 2000, two frames are taken in
lock, and the synthetic reference ramps by 86 step units a sample (50 kHz
per ms) for 400 us. Every frame's bunch centroid must stay within a bin of
its value in lock, which must be within a bin of 32 (0.05 + 0.5) = 17.6.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - RTL
     - run loop
     - model (model/test_model.py)
   * - release 2.4 (32-bit integral)
     - ``frame 40, 389 us into a 20.0 kHz ramp: bunch centroid 14.15, 3.57
       bins from 17.73 in lock``; more than a bin off from frame 22 (10.5 kHz)
     - closed_loop_ramp: ``lag 0.2509 cycle at the start, moved by up to
       0.1335 cycle``; closed_loop_range: ``0.78125 to 5.0 MHz: lag 0.1645
       cycle at the start, moved by up to 0.1853 cycle, step offset 211581
       for 362387866``
   * - release 2.5
     - ``NCO follows a 20.0 kHz ramp: bunch centroid 17.75 in lock, within
       0.26 bins in 39 frames`` (0.24 bin at 8.333 ns)
     - 13 passed: a 50 kHz per ms ramp over 25 kHz, and 500 kHz per ms
       with KP 30000 and KI 20000 from 0.78125 to 5 MHz and back, each
       within a bin of the lag at its start

The first --record run's mutant check found a survivor in the new bits,
bit 33 stuck at 0 in the integral's zero test that opens its gate for the
clear (``rtl/loop_filter.sv:113``). Run loop now also brings the integral to
exactly 2^33 (32 samples of err 16384 at KI 16384) and opens the loop, and
fails on that mutant::

  BENCH FAIL: open loop after integ reached 2^33, FREQ_WORD 0: NCO moved by 33554432 in 16 samples, expected 0

Run loop lasts 4.73 ms instead of 4.10 ms.

Layout
------

The repaired RTL synthesizes to 42,018 cells, 154 more than release 2.4's
RTL, and was laid out with release 2.4's scripts. The clock targets missed
on the first pass::

  MISS clk_core skew, slow (ns)                  0.205 <= 0.2
  MISS clk_core skew, fast (ns)                  0.130 <= 0.12

The earliest registers were those of the tracker's queue entry gate, whose
clock pin sits at 1.087 ns (slow), far above the other gates' 1.27 to
1.51 ns, so its 17 registers arrived at 1.826 to 1.852 ns (0.739 to
0.762 ns fast), and two main tree leaves that drive one register each
(acc_b c_dout[15] and [14], 1.824 ns). The latest were lane 0's low half
gate, 2.024 to 2.029 ns. The closing rounds' old rule delayed a gate only
when its registers came before every ungated register and stayed below the
latest ungated one, so it took none. The rule now takes each clk_core group,
the registers behind one gate or on one main tree leaf, whose earliest
register lies more than 0.19 ns (slow) or 0.11 ns (fast) before the latest
clk_core register, and gives it a buf_1 in front unless its latest register
would pass the latest::

  early clock groups: 1 gates, 2 main tree leaves
    leaf clknet_leaf_41_u_core_u_tracker_u_error_u_gate_error_clk: 1 registers
    leaf clknet_leaf_40_u_core_u_tracker_u_error_u_gate_error_clk: 1 registers
    gate u_core.u_tracker.u_gate_entry.u_cell: 17 registers
  start: setup slow 1.431 ns, hold slow 0.280 ns, hold fast 0.093 ns at 8.695 ns
  round 1: added 3, resized 0, moved 0, removed 0; setup slow 1.431 ns, hold slow 0.280 ns, hold fast 0.093 ns
  all rounds: added 3, resized 0, moved 0, removed 0 (3)
  revision B: all rounds: added 0, resized 0, moved 0, removed 0 (0 of at most 1500)

The clock targets then hold (``make clock-targets``, ``make
clock-power-target`` on the sign-off power)::

  met  clk_core skew, slow (ns)                  0.178 <= 0.2
  met  clk_core skew, fast (ns)                  0.104 <= 0.12
  met  clk_core mean latency, slow (ns)          1.948 <= 2.2
  met  lowest sram advance, slow (ns)            0.861 >= 0.8
  met  highest sram advance, slow (ns)           0.939 <= 1.0
  met  clk_core network, workload (mW)           6.230 <= 6.527

The tree builder made 453 leaves on this placement (539 on release 2.3's),
and the network power falls to 6.230 mW, below release 2.2's goal of
6.527 mW; the workload power meets release 2.2's goals too (58.80 / 59.90
mW against 59.05 / 60.19), so revision A's and B's sign-off goals and the
network target are release 2.2's again. Global routing ends with 13 tracks
of overflow on 12 gcell edges, and detailed routing is clean.

.. figure:: img/release_2_5_routed.png

   Release 2.5, revision A, routed (both revisions share the layout).

.. figure:: img/release_2_5_clock_tree.png

   The clk_core tree of release 2.5 by level.

The utilization check fails on both revisions. The placed design fills
73.92% of the core against the check's 72.8% within 1.0 point::

  3_3_place_gp.def       50369     902120     903170   73.92      0         0    0.00
  placed utilization 73.92%, planned 72.8 +/- 1.0%

Design review D6 kept release 1.2's 72.8% when the spare groups took 0.84
points, which left 0.16 points for growth; release 2.3's repairs (73.76%)
and the wider integral (4,003 um2 more at placement) have used them. The
target was not changed. The routed layout is clean, and every other own
check passes.

Release runs
------------

A --record run in the working tree passed the own checks of both revisions
but for the utilization check, and ended in SIGNOFF PASS for both, with
27 of 30 mutants caught on each revision (the survivors are those listed in
the README) once run loop held the integral at 2^33::

  SIGNOFF PASS abeokuta_bpm-release-2-5-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS abeokuta_bpm-release-2-5-b: 30 passed; not applicable: rebuilt, levels, faults, record
  met  clk_core network, workload (mW)           6.230 <= 6.527
  eco report: timing met at 8.333 ns with 0 instances changed
  enable faults PASS: 296 faults: 295 detected, 1 undetectable, 0 undetected

Then a clean clone of f467512, with no build folder and an empty home
folder, ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=6`` (66 min
wall time, beside ``make full-deck``). It laid out both revisions again
(final DEF byte-identical to the working tree's), compared the lock, met the
clock targets, failed the utilization check as above, and ended in SIGNOFF
PASS for both, with every figure equal to the --record run's (106 of A, 112
of B), the simulator's time aside. The make target therefore ends with "not
signed off"::

  SIGNOFF PASS abeokuta_bpm-release-2-5-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS abeokuta_bpm-release-2-5-b: 31 passed; not applicable: rebuilt, levels, faults
  met  clk_core network, workload (mW)           6.230 <= 6.527
  signoff: not signed off, see above

The masks of the clone's GDS equal the working tree's, layer by layer
(scripts/compare_masks.py; the files differ only in their structures'
dates), and revision B's GDS equals A's byte for byte. ``make full-deck
FULL_DECK_CORES=2`` ran the kit's whole deck, extra rules included, with the
own TM2.bR deck, on revision A's GDS in the working tree (3 h 48 min, 7.6 GB
peak, beside both sign-off runs). It gave 0 markers that sign-off counts;
the 831 Pad.fR markers of the kit's bond pad against its I/O cell are noted
and not counted, as in run 025::

  PASS  drc          4 of 4 items passed, 13676 s
  full-deck: revision B's GDS equals revision A's byte for byte, so A's run stands for it

The test command (.ci/run) passed on a clean clone of f467512 with an empty
home folder in 11 minutes.

``make handoff`` built and read back every view of both revisions (GDS,
LEF, Liberty and SPEF at three corners, netlists, SDC) in 22 minutes; every
timing model was within tolerance, worst difference 0.038 ns (func model,
slow corner).

.. list-table:: Revision A (B where it differs), release 2.4 (run 025) and release 2.5
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.4
     - release 2.5
   * - setup slack, slow corner, all paths, A / B (ns)
     - +1.392 / +1.030
     - +1.447 / +1.334
   * - setup slack, clk_core, A / B (ns)
     - +1.392 / +1.030
     - +1.696 / +1.334
   * - hold slack, fast corner (func; shift and capture) (ns)
     - +0.087; +0.062
     - +0.093; +0.093
   * - workload power, A / B (mW)
     - 59.31 / 60.44
     - 58.80 / 59.90
   * - clk_core network power, workload (mW)
     - 6.836
     - 6.230
   * - sign-off's clock_power_mw, A / B
     - 9.232 / 9.662
     - 8.600 / 9.022
   * - clk_core skew, slow / fast (ns); mean latency, slow (ns)
     - 0.185 / 0.113; 1.938
     - 0.178 / 0.104; 1.948
   * - SRAM advance, slow (ns)
     - 0.875 to 0.943
     - 0.861 to 0.939
   * - tree cells below the pad; leaves
     - 1,674; 539
     - 1,576; 453
   * - synthesized cells; routed cells; hold buffers
     - 41,864; 53,516; 981
     - 42,018; 53,321; 833
   * - cell area (um2); placed utilization
     - 946,324; 73.76%
     - 954,701; 73.92%
   * - global route overflow
     - 18 tracks on 18 gcell edges
     - 13 tracks on 12 gcell edges
   * - static IR drop, worst rail, A / B
     - 0.26% / 0.28%
     - 0.27% / 0.29%
   * - coverage, lines / branches
     - 97.4% / 95.3%
     - 97.3% / 95.0%
   * - mutants, all / control, A; B
     - 27 of 30 / 16 of 20; 27 of 30 / 17 of 20
     - 27 of 30 / 16 of 20; 27 of 30 / 17 of 20
   * - spare groups; farthest register
     - 45; 253.7 um
     - 45; 246.2 um

Not run
-------

The stricter antenna deck was not run. The spare cell trial was not made
again on this layout. The bench's ramp covers 20 kHz of offset; the range
across 0.78125 to 5 MHz was run on the reference model only. The integration
notes' ramp rate for KP 20000 and KI 200 comes from the model and was not
simulated on the RTL.
