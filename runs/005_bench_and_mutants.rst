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

Two of them show real weaknesses of the bench. The loop run judged lock by a
drift of the NCO phase against the reference under 0.1 turn between reads,
which the 0.3% frequency offset of the run also meets with no loop
correction at all, and the SPI run did not read the sine table back after
register writes. The row ``abeokuta_bpm:mutants`` stands in signoff/pending
until better tests catch enough of them.
