=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Findings R1 to R16 come from the first
review and S1 to S4 from a second one. Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none), and the
test or run that covers it. Bench tests are runs of tb/abeokuta_bpm_tb.sv
selected by ``+test=NAME``.

None of the bench tests or layout runs below has been run yet, because the RTL
and the layout do not exist at this revision of the document. The status
column says so for every row and changes as the runs are made.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 20 10

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - A soft reset of one side of an input or output FIFO mid-traffic leaves
       the other side's pointer behind, and stale entries are popped and
       binned.
     - serious
     - Each FIFO is reset as a whole, both ends stay closed until both sides
       are done, and the running block is marked damaged.
     - reset_core, reset_adc
     - not run yet
   * - R2
     - A full FIFO or a stopped adc_clk loses samples, the NCO misses steps
       and later samples land in the wrong bins with no flag.
     - serious
     - A saturating drop count travels with the next sample, the NCO takes
       count + 1 steps, the block is marked damaged, and 16 idle cycles or a
       count of 7 end the acquisition with an error.
     - overflow
     - not run yet
   * - R3
     - After power-up, scan or a soft reset the banks hold old words, so the
       first frames are wrong, and a change of h leaves buckets uncleared.
     - serious
     - Every bank is swept after each reset release and at each ramp_start,
       and h, N and the window are latched at ramp_start.
     - ramp, reset_core, reset_rstn
     - not run yet
   * - R4
     - Revision A repaired only to 8.695 ns leaves many paths failing at
       8.333 ns, and the revision B ECO may exceed 1,500 instances.
     - serious
     - Paths are pipelined and repaired for 8.333 ns, and every revision A
       run reports its failing endpoints at 8.333 ns.
     - runs/ table: failing endpoints at 8.333 ns
     - not run yet
   * - R5
     - spi_cs_n high resets the request toggle after a write, which the core
       takes as a second write of 0 to address 0.
     - serious
     - spi_cs_n resets only the bit counter and shift register, the hand-off
       registers are reset by core reset, and a minimum spi_cs_n hold is
       specified.
     - spi, reset_csn
     - not run yet
   * - R6
     - With h = 1 the bucket number never changes, so no service slots open
       and no frame is sent.
     - serious
     - Every NCO carry is a bucket boundary and travels in the queue entry.
     - harmonic
     - not run yet
   * - R7
     - The lane budget is exactly full at the top RF, so a slightly fast
       adc_clk fills the FIFOs within milliseconds.
     - serious
     - None to the budget, which the requirements fix. Drops keep the phase
       exact, and the covered RF is stated as (f_core - 2 f_adc) / 4.
     - workload (no drop), overflow (drops and flags above the top RF)
     - not run yet
   * - R8
     - At a rational RF many bins stay empty, so a baseline taken per bin
       instead of per sample biases the positions.
     - serious
     - The baseline is the outside-window sum over the outside-window sample
       count, subtracted from every sample, and empty bins are marked.
     - window (rational RF with offset)
     - not run yet
   * - R9
     - The north macro row did not fit the core width, and the clock root
       fell inside the result buffer.
     - serious
     - Core about 2.15 mm x 1.21 mm, die about 2.90 mm x 1.96 mm, rows and
       clock root placed as the specification states.
     - floorplan run and scripts/check_floorplan.py
     - not run yet
   * - R10
     - The west edge had no free site, and supply pads abutting other pads
       break the kit's rules.
     - serious
     - 14 pads on the west, the other converter pads at the west ends of the
       north and south edges, and an I/O filler beside every supply pad.
     - DRC of the pad ring in the first full pass
     - not run yet
   * - R11
     - SRAM clocks only 0.3 to 0.6 ns early leave hold into the SRAM inputs
       short by up to 0.33 ns.
     - minor
     - SRAM clocks 0.8 to 1.0 ns early.
     - sign-off hold at slow and fast
     - not run yet
   * - R12
     - The NCO took a correction only with a step, so it could wait several
       more cycles.
     - minor
     - The correction is added in the cycle it arrives.
     - loop (16-cycle latency assertion)
     - not run yet
   * - R13
     - A tap costs about 2,000 cells over both lanes, not 750, so the size
       estimate was low.
     - minor
     - Size table corrected, and TAPS is set from the first full synthesis.
     - first synthesis count
     - not run yet
   * - R14
     - Clearing one word per boundary leaves half a page uncleared at
       N = 16.
     - minor
     - Two words read and cleared per bank per boundary on a fixed schedule.
     - workload, harmonic (N = 16)
     - not run yet
   * - R15
     - Results written only for window bins leave stale words in the frame.
     - minor
     - Every bin is written.
     - workload (frames against the model)
     - not run yet
   * - R16
     - Four full bins overflow a 32-bit sum, and a 32-bin window leaves no
       baseline bins.
     - minor
     - The sum is halved (range derived in the specification), and a 32-bin
       window is refused.
     - window (refused 32-bin window); no bench test runs the largest N
     - not run yet
   * - S1
     - A negative correction just after a carry takes the phase back below
       zero, and the next step counts the same RF period as a second bucket.
     - serious
     - Wraps are summed with sign between pops, and only a net forward wrap
       at a pop gives a carry.
     - loop (wrap-count assertion)
     - not run yet
   * - S2
     - A coefficient address taken from the phase fraction gives the right
       delay at only one RF, so samples shift by up to a bin during the
       ramp.
     - serious
     - The address is the delay in sample periods, from the phase fraction
       times a reciprocal of the step.
     - workload, window (two RFs, one coefficient table, frames against the
       model)
     - not run yet
   * - S3
     - With the frequency offset carried by the correction, two corrections
       can fall on one step and none on the next, so the sample phase
       depends on clock alignment.
     - serious
     - The integral term is added to the step (and multiplied with it), and
       the correction carries only the proportional term.
     - loop (lock with the step set away from the RF)
     - not run yet
   * - S4
     - A window that is accepted but leaves no sample outside it makes the
       baseline 0/0.
     - serious
     - With a zero count the baseline is kept and the frame is flagged
       baseline_invalid.
     - window (window with no outside sample)
     - not run yet
