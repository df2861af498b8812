Release 1.0: whole runs of both revisions from a clean checkout
================================================================

Run 009 had shown every check passing except power and IR drop, which failed
only because the workload of that time loaded its tables with a 20 ns core
clock. The layout has not changed since: the flow's inputs are those of
commit 9d951b8, and a clean rebuild gives a byte-identical final DEF for both
revisions. Since run 009 the limits gained the die-area goal of the RTL
freeze (at most 6,623,600 um2), and ``make signoff`` now runs the project's
own checks on both revisions before the two whole runs.

Record and release
------------------

The sign-off command compares a release with runs/signoff.csv and refuses
to write that file in the same run, so the power figures that run 009 could
not record were written first, by runs of the power check alone on the
final layout (78.10 mW for revision A, 80.66 mW for revision B), and
committed as 694b42d. That commit is release 1.0 (tag v1.0).

A new clone of 694b42d, with an empty build folder and an empty home
folder, then ran::

  make signoff SIGNOFF_ARGS=--release

which synthesizes, lays out both revisions, runs the own checks and then
both whole runs side by side with the release bars, seven cores each. It
took 1 h 20 min of wall time, about 15 minutes of it before the sign-off
runs, with 11 GB at its largest process. Both runs end in SIGNOFF PASS::

  PASS  drc          3 of 3 items passed, 3855 s
  SIGNOFF PASS abeokuta_bpm-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS abeokuta_bpm-b: 31 passed; not applicable: rebuilt, levels, faults

and the own checks before them pass on both final netlists::

  floorplan check passed
  utilization: placed within 1.0 point of 56.0%, hold buffers under 8.0% of the cell area
  scan shift: all 8 chains passed
  four_state: outputs passed on build/scan_shift/6_final.v (3 s)
  four_state: outputs passed on build/scan_shift/revb/6_final.v (4 s)
  eco report: timing met at 8.333 ns with 0 instances changed

Figures
-------

.. list-table:: Whole runs at 694b42d against run 009 (worst slack over all paths, extracted, 5% derates)
   :header-rows: 1

   * - figure
     - run 009, A / B
     - run 011, A (8.695 ns)
     - run 011, B (8.333 ns)
   * - setup, func, slow (ns)
     - +0.818 / +0.456
     - +0.8175
     - +0.4555
   * - hold, func, slow / fast (ns)
     - +0.280 / +0.088
     - +0.2796 / +0.0883
     - +0.2796 / +0.0883
   * - hold, shift, fast (ns)
     - +0.070
     - +0.0699
     - +0.0699
   * - recovery, removal, slow (ns)
     - 
     - +2.098, +0.651
     - +1.736, +0.651
   * - workload power, typical (mW)
     - 78.1 / 80.7, runs of the check alone
     - 78.10
     - 80.66
   * - static IR drop, VDD / VSS (% of the supply)
     - 0.39 / 0.41 (worst rail)
     - 0.337 / 0.389
     - 0.356 / 0.410
   * - die area (um2), goal at most 6,623,600
     - 6,623,600, not judged
     - 6,623,600
     - 6,623,600
   * - DRC (main rules, density), LVS
     - pass
     - pass
     - pass
   * - ECO instances
     - 0
     - 
     - 0
   * - bench throughput, RF
     - 200.0 MSPS
     - 200.0 MSPS, 3,750 kHz
     - 200.0 MSPS, 5,000 kHz

Every figure that the record holds lies within 2% of it (record: 19 of 19
items for A, 20 of 20 for B). The port registers of adc_clk arrive within
64 ps of their mean at the slow corner, and the clock-pin slew is at most
52 ps at the typical corner. The README's figures, which came from run 009,
are reproduced. The clean make gives the same utilization (56.13% placed,
57.09% routed) and hold-buffer share (733 cells, 1.04% of the cell area).

Clock power
-----------

``make clock-power`` read the power analysis of both whole runs. In revision
A's workload the clock tree cells, with the clock wires and the clock-pin
loads that they drive, take 13.30 mW (17.0%) and the flops' internal power at
their clock pins 29.82 mW (38.2%), 43.12 mW or 55.2% of 78.10 mW in all; the
flops' data pins take 5.09 mW. Revision B gives 45.81 mW of 80.66 mW (56.8%).
No register group is clock gated in this release.

What is not checked
-------------------

The kit's extra DRC rules are left out, as for every release of over 10,000
cells, and 831 Pad.fR markers where a bond pad meets its I/O cell are inside
black boxes and not counted. The RTL comparison rests on 20,000 random cycles
for 464 of 25,331 compare points, the lane multipliers' products among them.
Power is taken from a workload run without cell delays, so glitch power is
left out. Three mutants of 30 and four of 20 in control logic survive, as in
run 005. rst_n and ramp_start are timed by a maximum delay alone, with no
port budget.
