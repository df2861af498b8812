Testbench, coverage and mutants
===============================

The chip testbench (tb/abeokuta_bpm_tb.sv) drives the chip through its ports
only and has eleven runs. Sign-off's bench check builds it in Verilator and
passes all eleven in 27 s, with the core clock at revision A's 8.695 ns::

  PASS  bench        16 of 16 items passed, 27 s
  figures: bench_throughput_msps=200 bench_rf_khz=3750

The workload run plays the generated workload case (3.75 MHz, h = 8, N = 16)
and compares every frame byte with the reference model's. No sample is
dropped, so throughput is 200.0 samples per microsecond over the four
buttons. The same runs pass at 8.333 ns with the 5 MHz cases of revision B.

Coverage of all runs together::

  PASS  coverage     3 of 3 items passed, 40 s

Mutants: 23 of 30 drawn over all modules are caught, against a bar of 26; the
control-logic draw passes. The survivors:

.. list-table::
   :header-rows: 1

   * - place
     - mutation
   * - spi_regs.sv:286
     - table access term stuck at 1 in the sine table write enable
   * - nco.sv:59
     - step_done without reset
   * - phase_error.sv:50
     - bit 6 of the loop's phase error inverted
   * - seq_divider.sv:39
     - a bit of the amplitude divider's end-of-count test stuck at 1
   * - mixer_low_pass.sv:72
     - bit 7 of the quadrature saturation constant inverted
   * - split_multiplier.sv:24
     - bit 9 of the amplitude reciprocal inverted in the error product
   * - toggle_sync.sv:37
     - the SPI read return's last toggle stuck at 0

Two of them showed real weaknesses of the bench. The loop run judged lock by
a drift of the NCO phase against the reference under 0.1 turn between reads,
which the 0.3% frequency offset of the run also met with no loop correction
at all, and the SPI run did not read the sine table back after register
writes.

The bench was then extended. The SPI run reads all three tables back after
register writes. The loop run checks the loop error arithmetic exactly: with
a constant reference, a few sine words set to one {sin, cos}, FREQ_WORD and KI
at 0 and adc_clk stopped after an exact number of samples, NCO_PHASE must move
by exactly 256 times the correction that the specification's formulas give,
for three sign combinations and two values of KP. The open-loop drift with a
20 kHz offset must be exact, the proportional loop must hold the phase within
0.02 turn, and a 10 kHz step of FREQ_WORD must move the static phase error by
the predicted 0.0258 turn within 0.008 turn (measured 0.0242).

.. list-table:: Mutants after the bench changes
   :header-rows: 1

   * - draw
     - caught
     - bar
   * - all modules
     - 27 of 30
     - 26
   * - control logic
     - 16 of 20
     - 14

Coverage rose to 97.0% of lines and 94.3% of branches. The eleven runs take
18.3 s together. Three survivors cannot be shown at the ports:

* nco.sv:59, step_done without reset: it copies step_valid at every core clock
  edge, and the reset synchronizer holds reset for two edges, so it is 0
  again before release. Only test mode, which bypasses the synchronizer,
  could show it.
* mixer_low_pass.sv:72, the quadrature saturation constant: no input reaches
  the saturation, since the product is at most 8192 x 32768 = 2^28 and the
  low pass stays inside its inputs' range, so Qf >>> 14 is at most 16384.
* toggle_sync.sv:37, the read return's last toggle stuck at 0: the core loads
  its return word one cycle before it flips the toggle, so the extra captures
  load the same word; the difference needs metastability to show.
