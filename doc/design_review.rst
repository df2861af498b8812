=============
Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Findings R1 to R16 come from the first
review and S1 to S4 from a second one. L1, L3 and L4 come from a later review
of the finished design and its sign-off scripts, and G1 to G5 from a review
of the clock gating plan of release 1.1 (specification, section "Clock
gating"). P1 to P5 come from a review of release 1.2's smaller outline
(specification, sections "Size", "Pads" and "Macro rows"). C1 to C13 come
from a review of release 1.3's change of the gates' test input to scan_en
(specification, section "Scan capture of the gate enables"). Each row gives the failing case, its
severity, the fix now in the specification (or the reason for none), and the
test or run that covers it. Bench tests are runs of tb/abeokuta_bpm_tb.sv
selected by ``+test=NAME``.

The eleven bench runs (workload, loop, harmonic, spi, reset_core, reset_adc,
reset_rstn, reset_csn, overflow, window, ramp) pass at 8.695 ns in run 005,
and again at 8.333 ns with the 5 MHz cases. The status column names the run
that shows each row, or says what has not been run.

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
     - passes (run 005)
   * - R2
     - A full FIFO or a stopped adc_clk loses samples, the NCO misses steps
       and later samples land in the wrong bins with no flag.
     - serious
     - A saturating drop count travels with the next sample, the NCO takes
       count + 1 steps, the block is marked damaged, and 16 idle cycles or a
       count of 7 end the acquisition with an error.
     - overflow
     - passes (run 005)
   * - R3
     - After power-up, scan or a soft reset the banks hold old words, so the
       first frames are wrong, and a change of h leaves buckets uncleared.
     - serious
     - Every bank is swept after each reset release and at each ramp_start,
       and h, N and the window are latched at ramp_start.
     - ramp, reset_core, reset_rstn
     - passes (run 005)
   * - R4
     - Revision A repaired only to 8.695 ns leaves many paths failing at
       8.333 ns, and the revision B ECO may exceed 1,500 instances.
     - serious
     - Paths are pipelined and repaired for 8.333 ns, and every revision A
       run reports its failing endpoints at 8.333 ns.
     - slack at 8.333 ns in every revision A run of the run table; the revision
       B ECO rounds
     - passes: revision B's ECO round found setup +0.664 ns and hold
       +0.122 ns at 8.333 ns and changed no instance; sign-off setup +0.456 ns
       at 8.333 ns (run 009)
   * - R5
     - spi_cs_n high resets the request toggle after a write, which the core
       takes as a second write of 0 to address 0.
     - serious
     - spi_cs_n resets only the bit counter and shift register, the hand-off
       registers are reset by core reset, and a minimum spi_cs_n hold is
       specified.
     - spi, reset_csn
     - passes (run 005)
   * - R6
     - With h = 1 the bucket number never changes, so no service slots open
       and no frame is sent.
     - serious
     - Every NCO carry is a bucket boundary and travels in the queue entry.
     - harmonic (h = 1)
     - passes (run 005)
   * - R7
     - The lane budget is exactly full at the top RF, so a slightly fast
       adc_clk fills the FIFOs within milliseconds.
     - serious
     - None to the budget, which the requirements fix. Drops keep the phase
       exact, and the covered RF is stated as (f_core - 2 f_adc) / 4.
     - workload (no drop, 200.0 MSPS at 3.75 MHz), overflow (drops and flags
       above the top RF)
     - passes (run 005)
   * - R8
     - At a rational RF many bins stay empty, so a baseline taken per bin
       instead of per sample biases the positions.
     - serious
     - The baseline is the outside-window sum over the outside-window sample
       count, subtracted from every sample, and empty bins are marked.
     - window (rational RF with offset)
     - passes (run 005)
   * - R9
     - The north macro row did not fit the core width, and the clock root
       fell inside the result buffer.
     - serious
     - Core 2150.4 um x 1534.68 um and die 2900 um x 2284 um, grown for the
       cell area of run 001; rows and clock root placed as the specification
       states.
     - floorplan check on the placed design (scripts/check_floorplan.py)
     - passes on the placement of run 001
   * - R10
     - The west edge had no free site, and supply pads abutting other pads
       break the kit's rules.
     - serious
     - 14 pads on the 20 west sites, the other converter pads at the west ends
       of the north and south edges, and an I/O filler beside every supply pad.
     - DRC of the pad ring with the kit's decks
     - no pad-ring rule marker in the first whole sign-off (run 008); the
       command notes and does not count the kit's bond pad against its I/O
       cell (Pad.fR)
   * - R11
     - SRAM clocks only 0.3 to 0.6 ns early leave hold into the SRAM inputs
       short by up to 0.33 ns.
     - minor
     - SRAM clock pins on a tree of their own, 0.8 to 1.0 ns early (0.88 to
       0.93 ns routed at the slow corner, run 002).
     - sign-off hold at the slow and fast corners with the SRAM timing
     - passes: sign-off hold at every corner in both modes, worst +0.070 ns
       (run 009); the SRAMs' timing rests on their Liberty models
   * - R12
     - The NCO took a correction only with a step, so it could wait several
       more cycles.
     - minor
     - The correction is added in the cycle it arrives.
     - loop, and every other run (latency assertion, exactly 12 cycles)
     - passes (run 005)
   * - R13
     - A tap costs about 2,000 cells over both lanes, not 750, so the size
       estimate was low.
     - minor
     - Size table corrected, and TAPS is set from the first full synthesis.
     - first synthesis at TAPS 3, 4 and 5
     - done (run 001): 50,418 / 51,253 / 53,241 cells, TAPS 3
   * - R14
     - Clearing one word per boundary leaves half a page uncleared at
       N = 16.
     - minor
     - Two words read and cleared per bank per boundary on a fixed schedule.
     - workload, harmonic (N = 16)
     - passes (run 005)
   * - R15
     - Results written only for window bins leave stale words in the frame.
     - minor
     - Every bin is written.
     - workload (frames against the model)
     - passes (run 005)
   * - R16
     - Four full bins overflow a 32-bit sum, and a 32-bin window leaves no
       baseline bins.
     - minor
     - The sum is halved (range derived in the specification), and a 32-bin
       window is refused.
     - window (refused 32-bin window); no bench run uses the largest N
     - passes (run 005); the sum range rests on its derivation
   * - S1
     - A negative correction just after a carry takes the phase back below
       zero, and the next step counts the same RF period as a second bucket.
     - serious
     - Wraps are summed with sign between pops, and only a net forward wrap
       at a pop gives a carry.
     - loop, and every other run (assertion that the bucket moves only on a
       carry)
     - passes (run 005)
   * - S2
     - A coefficient address taken from the phase fraction gives the right
       delay at only one RF, so samples shift by up to a bin during the
       ramp.
     - serious
     - The address is the delay in sample periods, from the phase fraction
       times a reciprocal of the step.
     - workload, harmonic, window (cases from 1.25 to 3.75 MHz on one
       coefficient table, entry 39 beyond one sample, frames against the
       model)
     - passes (run 005)
   * - S3
     - With the frequency offset carried by the correction, two corrections
       can fall on one step and none on the next, so the sample phase
       depends on clock alignment.
     - serious
     - The integral term is added to the step (and multiplied with it), and
       the correction carries only the proportional term.
     - loop (exact open-loop drift with a 20 kHz offset, proportional lock
       within 0.02 turn, and the static phase error after a 10 kHz step of
       FREQ_WORD against its prediction)
     - passes (run 005); a first version of the run judged lock too loosely
       and was replaced
   * - S4
     - A window that is accepted but leaves no sample outside it makes the
       baseline 0/0.
     - serious
     - With a zero count the baseline is kept and the frame is flagged
       baseline_invalid.
     - window (the only outside bin receives no sample, frame flagged
       baseline_invalid)
     - passes (run 005)
   * - L1
     - The specification gave the platform's list of cells that synthesis may
       not use as the reason for having no clock gates. That list is a flow
       default, not a design reason, and the requirements allow clock gates
       behind wrappers.
     - minor
     - Release 1.0 stated that no register group is clock gated and gave the
       clocks' share of the workload power. Release 1.1 gates the idle groups
       behind the wrapper clock_gate (specification, section "Clock gating").
     - power check of the whole runs (runs 011, 012), ``make clock-power``
     - fixed in release 1.1 (run 012): the clocks take 41.9% of revision A's
       workload power (55.2% in run 011), which fell from 78.1 to 60.3 mW
   * - L3
     - The pending list was emptied while power and IR drop had passed only in
       runs of those two checks, so it claimed more than any whole run had
       shown.
     - minor
     - signoff/pending holds a row for every check that no whole run on the
       layout of that commit has shown passing, and a row goes only when a
       whole run shows the item passing.
     - whole runs of both revisions (run 011)
     - passes (run 011): the rows went with the release candidate, and no
       check failed
   * - L4
     - make signoff left out the utilization and hold-buffer check, ran the
       scan shift and four-state checks on neither revision's final netlist,
       did not read the ECO round report, and stopped before revision B when
       revision A failed.
     - minor
     - make signoff runs every own check on both revisions (utilization at
       placement, hold-buffer share, scan shift and four-state outputs on each
       final netlist, the ECO round report), then both whole runs, and fails
       if anything failed. Each check has a failing case (utilization-bad,
       four-state-netlist-bad, eco-report-bad).
     - make signoff (run 011)
     - passes (run 011), each failing case shown
   * - G1
     - The tree builder is given the roots' nets and leaves the nets behind
       gates as they are, so no branch would be built below a gate. Each
       gate (sg13g2_slgcp_1, the kit's only size) would drive its whole
       group, up to 139 clock pins. A 64-flop test with the flow's options
       gave a fanout of 64 against the limit of 8, 1.86 ns of slew at the
       registers against 150 ps, and the gate 1.44 ns ahead of its
       registers. With the gate nets named as roots, the gated registers
       came out 0.51 ns late.
     - serious
     - flow/clock_root.tcl moves each gate to the centre of its clock pins
       and builds its branch, one buffer for each cluster of at most eight
       pins and further levels up to the gate, before the single call of
       the tree builder, which then balances the roots' trees against the
       branches. In the test this gave 9 ps between gated and ungated
       registers, 99 ps of slew and the gate 0.76 ns ahead.
     - clock report after the tree; sign-off clocks and electrical checks
     - passes (run 012): 752 branch buffers below 148 gates; sign-off's
       clocks and electrical checks pass
   * - G2
     - The expected saving spread the whole clock tree power over the flops,
       1.85 uW each, but a closed gate stops only its own branch. The
       clk_core leaf buffers of release 1.0's layout take 9.2 of 13.6 mW,
       1.34 uW for each clk_core flop, so the saving was overstated (20.0
       against about 18 mW).
     - minor
     - The specification takes the tree figure from the leaf buffers and
       expects 18.5 mW.
     - power check of the whole runs, ``make clock-power``
     - measured (run 012): 60.3 mW against 78.1 mW for revision A,
       17.8 mW less, and 61.5 against 80.7 mW for revision B
   * - G3
     - The gates' test input takes test_mode, so they are also open in the
       capture cycle of a scan test. No scan pattern observes a gate's latch
       or its enable decode, and a gate stuck closed would pass every scan
       test.
     - minor
     - Not taken in releases 1.1 and 1.2, which hold the gates open by scan
       mode. Taken in release 1.3 by a metal-only ECO on release 1.2: the
       test input takes scan_en, so each gate follows its enable in capture
       (rows C1 to C13).
     - scan shift through every chain on both final netlists; the count of
       enable faults that scan capture detects (``make enable-faults``,
       failing on release 1.2's netlist)
     - passes (run 015): scan capture detects 295 of 296 enable faults, 1
       is proven undetectable; 0 on release 1.2
   * - G4
     - The specification named the level of the synchronized SPI request
       toggle as the qualifier of the register file's gates. That level
       holds from one frame to the next, and a gate opened by it would load
       held data that the next frame changes. Release 1.0 loads on the
       one-cycle request pulse.
     - minor
     - The enables use the one-cycle request pulse, and the specification
       says so.
     - bench run spi; crossings check
     - passes (run 012): bench run spi, crossings check
   * - G5
     - Nothing checked that no gate changes when or what a register loads.
       The selection table shortened some conditions (the result words do
       not load at frame start or abandon, the page information not in a
       ramp restart), and a term missed in the RTL would change a register
       only in a corner case that the bench may never reach.
     - minor
     - The table names the full conditions, and ``make gating-equivalence``
       proves release 1.0's RTL equal to release 1.1's synthesized netlist
       with every clock gate taken as its flops' enable.
     - equivalence of release 1.0 with release 1.1
     - passes (run 012): ``make gating-equivalence`` EQUIVALENT, with the
       renamed registers paired by a table and the clear taken to win at its
       release edge
   * - P1
     - The outline and utilization changed, but the specification's "RTL
       freeze" section still gave the 2900 x 2284 um die, and the
       integration notes the old die, pad counts and bond pad map with
       adc_b[3:2] on the north edge. A floorplan or utilization check that
       still held 56% fails on the first release 1.2 placement.
     - moderate
     - "RTL freeze" gives release 1.2's die, core and 72.8% with the reason.
       The floorplan and utilization checks take 72.8%, and the integration
       notes' pad table and map are made again from the routed layout. The
       locked outline goal (at most 6,623,600 um2) still holds, and the
       project's own configuration adds the goal of at most 5,630,000 um2.
     - floorplan check and utilization check on the release 1.2 placement;
       sign-off goals
     - passes (run 014): floorplan check and utilization check at 72.8%, goals
       die_area_um2 5,353,250 within both bounds
   * - P2
     - The plan said the trials changed only the outline and macro
       positions, but release 1.1's 23 north pads (1,900 um with fillers)
       cannot fit the 1,810 um north pad row of a 2450 um die, so the trials
       must have used another pad map.
     - minor
     - The plan names the trials' pad map (adc_b[3:2] on the west edge) and
       gives F7, the kept outline with the release's pad map (adc_b[4:2] on
       the west edge), placed and routed globally.
     - global route overflow of the release layout; floorplan check (pin
       sides)
     - F7: overflow 40, worst slack +1.23 ns (run 013)
   * - P3
     - The "Placement by unit" picture and table were release 1.1's, with
       lane 0 between the coefficient pair and bank b and the phase queue
       above the result buffer, which release 1.2 moves into the north band.
     - minor
     - The picture and table are made again from release 1.2's placement.
     - ``make unit-picture`` on the release 1.2 placement
     - done (run 014): ``make unit-picture`` on the release 1.2 placement
   * - P4
     - Four sentences were wrong: Metal5 was implied to carry north-south
       wires over a macro, though it runs east-west; two moved converter
       pads were put at the "west end" of the west edge; the pad map was
       said to stay the same for the board; and the west row's shift was
       not derived.
     - minor
     - Corrected. North-south wires pass a macro row only through its
       channels; the moved pads are at the north end; every bond pad moves;
       the west row now holds adc_clk at the centre with VDD and VSS south
       of it.
     - floorplan check (pin sides and counts)
     - passes (run 014): floorplan check, pads 17 / 20 / 20 / 15 per side
   * - P5
     - The rewrite dropped what the floorplan check holds and gave no macro
       keep-outs, which the requirements make a floorplan target.
     - minor
     - The plan gives the 10 um halo of every macro, none between the
       back-to-back coefficient tables, the soft blockages in the bank
       channels, and the list of what the floorplan check holds.
     - floorplan check on the release 1.2 placement
     - passes (run 014): floorplan check, halos and soft blockages
   * - C1
     - The register port's clk_core gates decode held_addr, which lives
       in the spi_sck domain. With a capture edge on all three clock pads
       at once, the decode changes after spi_sck's edge while the gate's
       latch closes at clk_core's, so whether the 12 flops load depends
       on the skew between the trees and between the tester's clock
       channels. In release 1.2 test_mode on the test input hid the
       decode.
     - serious
     - The tester gives the capture edge to one clock pad per pattern,
       with the other two low, so no decode from another domain changes
       at the capture edge. The protocol is in the specification.
     - capture mode in sign-off; enable fault count with one capture
       clock per pattern
     - passes (run 015): capture mode at every corner; enable faults
       counted with one capture clock per pattern
   * - C2
     - Data paths between the domains in the capture cycle (a Gray
       pointer bit into its first synchronizer stage, the SPI request
       toggle, FIFO entries read in the edge that writes them) are hold
       races when all three pads capture at once, and the plan set no
       pass criterion for them.
     - moderate
     - One capture clock per pattern removes the race. The capture mode
       times the scan clock on all three pads, so every path between the
       trees is held to the same edge, which bounds the protocol from the
       safe side, and sign-off fails it on any negative hold.
     - capture mode in sign-off, hold at every corner
     - passes (run 015): capture hold +0.085 ns at the fast corner, setup
       +2.806 ns at the slow one
   * - C3
     - The capture timing ran only in the project's own script, on
       OpenROAD's extraction and without the sign-off's OCV, though the
       requirements ask for setup and hold in every mode at sign-off.
     - moderate
     - capture is a mode of release 1.3's sign-off configuration, with
       the shift mode's clock limits. ``make capture-timing`` stays as
       the check of the scan_en paths and of the trees' nets.
     - sign-off timing of the capture mode
     - passes (run 015): capture mode in both revisions' whole sign-off
       runs
   * - C4
     - The plan said func and shift timing were unchanged, but the ECO
       reroutes 55 nets and draws the metal fill again, which moves
       coupling on neighbouring nets, clock nets included, and a metal-
       only change cannot add a hold buffer.
     - moderate
     - Release 1.3 is signed off afresh in every mode and corner. The
       router was held to the changed nets, so no other net's wiring
       changed.
     - whole sign-off of both revisions; per-net comparison of the routed
       DEF with release 1.2's
     - passes (run 015): both revisions signed off in func, shift and
       capture; 55 nets rerouted, no other wire changed
   * - C5
     - The plan named no RTL patch and no sign-off configuration, and the
       Gate section read as an edit of the RTL, which would stop make
       from rebuilding release 1.2.
     - moderate
     - The specification names eco/gate_test_input.patch, applied to a
       copy, the configuration signoff/gate_test.toml with its [frozen]
       table and targets, and the checks that run on release 1.3.
     - ``make gate-test-rtl``, equivalence of both netlists with the
       patched RTL
     - passes (run 015): patch applies, equivalence of both netlists with
       the patched RTL
   * - C6
     - No check exercised the one state in which releases 1.2 and 1.3
       differ (test_mode 1, scan_en 0). An SCE moved to a net that is 0
       in func and 1 in shift but is not scan_en would pass equivalence,
       scan shift and timing.
     - moderate
     - The enable fault count simulates shift, capture and shift-out on
       the routed netlist and compares with the fault-free netlist, with
       faults also planted in copies of the netlist. The capture timing
       counts the gates reached from scan_en.
     - ``make enable-faults`` (and its failing case on release 1.2),
       ``make capture-timing``
     - passes (run 015): 295 detected, 1 undetectable, 3 planted faults
       as counted; fails on release 1.2
   * - C7
     - An undriven scan_en in the testbench would put X on every closed
       gate in the four-state run once SCE follows scan_en.
     - minor
     - None needed. The locked testbench drives scan_en and test_mode low
       from time 0, and the four-state bench ties both low.
     - four-state check on the patched RTL and on both netlists
     - passes (run 015): four-state check on the patched RTL and both
       netlists
   * - C8
     - The plan gave every scan enable 30 ns in capture, but the 43
       falling-edge flops of adc_clk capture at the falling edge 10 ns
       after scan_en falls.
     - minor
     - scan_en now changes only while the clocks are low, 5 ns after a
       falling edge, so the falling-edge flops capture at the end
       of the capture pulse (with adc_clk as capture clock) and have 35 ns,
       and the gates and rising-edge flops 15 ns. The capture timing times
       each scan enable against the edge of its flop.
     - capture mode in sign-off, ``make capture-timing``
     - passes (run 015): ``make capture-timing`` at slow and fast
   * - C9
     - Revision B shares release 1.2's base masks only if its timing
       rounds change no instance, which the plan stated as the normal
       case only.
     - minor
     - The condition is stated, and the mask comparison runs on revision
       B against release 1.2's revision A.
     - ``make masks``, revision B's ECO report
     - passes (run 015): revision B changed no instance, its GDS has
       release 1.2's base layers
   * - C10
     - The mask comparison fails only on layers other than metal and via
       layers, while the plan says that TopMetal1, TopMetal2 and their
       vias, and the Activ and GatPoly fill, stay as they are.
     - minor
     - The report names every layer that differs and every layer seen
       equal, so the plan's statement is read from it. The bar stays on
       the base layers, which are what a metal-only change must keep.
     - ``make masks`` report
     - passes (run 015): 12 metal and via masks changed, TopMetal and
       front-end fill equal
   * - C11
     - Antenna repair on the rerouted nets was not stated, and a diode
       would be a new cell.
     - minor
     - The ECO inserts no diode, checks the antenna rules after routing
       and stops on a violation.
     - ECO report, sign-off antenna check
     - passes (run 015): 0 antenna violations in the ECO and at sign-off
   * - C12
     - The modes and clocks tables listed no capture state, and the plan
       said the test_mode tree keeps every repeater while 17 branch heads
       move to scan_en.
     - minor
     - A capture row is in both tables, and the plan says that no
       repeater is removed.
     - none (specification)
     - done
   * - C13
     - The plan did not say when the tester first strobes out_data after
       capture, and a strobe after the first shift-out edge would lose
       one bit per chain.
     - minor
     - The tester strobes 35 ns into each cycle, so the first strobe, 35 ns
       after the capture edge, reads the captured bit before the first
       shift-out edge.
     - enable fault count, which strobes the same way
     - passes (run 015): the count strobes each shift-out cycle before
       its edge
