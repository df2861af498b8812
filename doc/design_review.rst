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
(specification, section "Scan capture of the gate enables"). D1 to D13 come
from a review of release 2.0's spare cells (specification, section "Spare
cells"), and K1 to K5 from a review of release 2.2's clock structure
(specification, section "Clock structure"). Each row gives the failing case, its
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
       the correction carries only the proportional term. The integral is 42
       bits wide, so it carries the offset from FREQ_WORD's RF to any RF from
       0.78125 MHz to f_core / 20 (6.25 MHz either way).
     - loop (exact open-loop drift with a 20 kHz offset, proportional lock
       within 0.02 turn, the static phase error after a 10 kHz step of
       FREQ_WORD against its prediction, and the bunch within a bin of its
       place in lock over a 50 kHz per ms ramp of 20 kHz); the model's ramps
       of 25 kHz and across 0.78125 to 5 MHz both ways
     - passes (runs 005 and 026); a first version of the run judged lock too
       loosely and was replaced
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
   * - D1
     - A later fix adds a flop to the position unit. A complete group is
       near enough. With north-south wires kept off the macros, every free
       point of the unit's region lies within 245 um of a group at its legal
       place (260 um over the whole core). The timing behind the 300 um rule
       is not shown, though. It takes the wire delay of sg13g2_nand2_1
       (0.345 ns into 51 fF at the slow corner), while nor2_1, nor2b_1,
       xor2_1 and nor4_1 of the mix take 0.58, 0.64, 0.65 and 1.16 ns into
       the same load, and the slack it relies on is left to run 016, which
       has not been made. Release 1.3 ended with +0.822 ns of setup at
       8.333 ns, less than the 1.1 ns that the plan counts for a change to a
       group 300 um away and back. The new flop's clock and reset are not
       settled either. Of the unit's 1,919 flops, 1,772 are behind 43 gates,
       and the unit runs on the processing reset, while the trial's rule
       takes an ungated leaf and the core reset.
     - moderate
     - The distance rule is derived for each kind (nand2_1 0.34 ns, nor2_1
       0.58 ns, nor2b_1 and xor2_1 0.65 ns, nor4_1 1.16 ns into 300 um at
       the slow corner): NAND, inverter or buf_2 outputs take the long nets,
       the slow kinds the nets inside a group. The register port's
       crossing paths, which are bounded at 8.0 ns, are timed before a
       change is judged. A flop that joins gated registers takes a leaf of
       that gate's tree and their reset tree (specification, section
       "Spare cells").
     - the trial's timing at both periods and its sign-off timing
     - passes (run 017): the trial's setup +0.574 ns at 8.695 ns and +0.516 ns at
       8.333 ns on its final extraction, from +1.273 and +0.973 ns before it
   * - D2
     - The placement rules hold. Between a VDD and a VSS strap 29.8 um stay
       free after the 2 um clearances, the 28.32 um block fits, and both
       edge strips are exactly five rows high. The plan then says that the
       ECO may use Metal2 to Metal5 over a group because no strap or via
       stack lies there, but nothing keeps release 2.0's own signal routing
       off the groups, and the ECO holds every other net as routed. Nine
       groups (g02 to g06, g42 to g45) fill the five-row strips, where the
       plan puts the converter capture registers and their wires west, and
       g37 stands at the south mouth of the channel between banks a and b.
       A spare pin under held wires can be left without an access point, and
       the ECO's routing then fails.
     - moderate
     - The plan's sentence is corrected: release 2.0's own wires may run over
       a group, the router routes the changed nets round them, and the nets
       that block a spare pin are routed again where needed. No routing
       adjustment over the groups is set, since it would cost release 2.0's
       own routing everywhere for a case that the trial did not meet.
     - the trial's ECO report (router violations, nets routed)
     - passes (run 017): 57 nets routed, 0 router violations; the router also moved
       the wires of 35 neighbouring nets
   * - D3
     - A spare flop taken into use stays outside the chains, for the stated
       reason that restitching changes every chain's length. Adding a flop
       lengthens only its own chain. Release 1.3's 7,754 flops give six
       chains of 969 and two of 970, so a flop added to a chain of 969 leaves
       the longest chain and the 38.8 us load as they were, and any logic fix
       needs new patterns anyway. Outside the chains the trial's ramp_seen is
       a state that no pattern sets, and it feeds return_data[8], a chain
       flop, in the capture cycle. That bit is then unknown to the tester
       whenever a pattern reads address 2, and the flop and its 15 gates are
       never tested.
     - moderate
     - Not taken for the trial: its flop stays outside the chains, and the
       plan says that a flop taken into use can be stitched into the chain of
       its clock and edge by metal, and that the trial's flop, its 17 gates
       and return_data[8]'s captured value are not covered by scan tests
       (listed in the README as a weakness). The enable fault count is run
       again on release 2.0.
     - ``make enable-faults`` on release 2.0; scan shift on the trial's
       netlist
     - passes (run 016): 295 of 296 enable faults detected, 1 undetectable; the
       trial's scan shift passes with its flop outside the chains. The flop
       stays untested by scan (README)
   * - D4
     - Release 2.0's netlists hold 90 spare flops with clock and reset tied
       low and 1,170 spare gates with tied inputs, and the plan does not say
       how the netlist checks take them. The sign-off's structure check
       rejects a constant output that no allow entry lists, and every spare
       output is constant. The equivalence checks compare registers by next
       state and clock, and the spare flops have no RTL counterpart and a
       constant clock. CI's equivalence of the placed netlist meets the same
       90 flops, because the spares are placed at the floorplan. The reference
       itself is right, since rtl/ now holds exactly release 1.3's patched
       RTL (release 1.3's patch applied to its commit gives the same files).
     - moderate
     - No change needed if the checks take the spares as they are: the
       equivalence check of the placed netlist drops the unobservable spare
       flops, and the sign-off's structure and equivalence checks are run
       on release 2.0 and the trial.
     - CI's equivalence of the placed netlist; the sign-off's structure,
       equiv and rtl checks on release 2.0
     - passes: the equivalence check of release 2.0's placed netlist and the sign-
       off's structure and equiv checks on both revisions (run 016)
   * - D5
     - Timing repair, the tree builder, the placers and filler insertion
       leave the spares alone as planned, since every spare is dont_touch
       and fixed before placement and no spare clock pin is a sink. Antenna
       repair cannot serve a later ECO, though. A metal-only change cannot
       add a diode, and no group holds one. A nor4_1 input has 0.2418 um2 of
       gate, so at the kit's cumulative ratio of 200 it takes about 48 um2 of
       metal (about 240 um of Metal2) not yet joined to a driver, while the
       trial's three groups lie 115 to 304 um apart.
     - minor
     - No diode is added to the groups. The router changes layers to meet the
       antenna rule on a long new net, and the ECO stops on any antenna
       violation that check_antennas finds.
     - the trial's ECO report; the sign-off's antenna check on the trial
     - passes (run 017): 0 antenna violations after the trial's routing, and the
       sign-off's antenna check
   * - D6
     - The spares raise the utilization that the checks hold (cells and
       macros over the core) by 0.84 points, not 1.4. A group's cells take
       381.0 um2 by the kit's LEF (the plan gives 362.4 um2), 453.6 um2 with
       the ties, and 20,412 um2 for 45 groups over the 2,442,110 um2 core.
       The 1.4 points match only the share of the free rows. Release 1.2's
       72.8% at placement then becomes about 73.6%, against the utilization
       check's 72.8% within 1.0 point, which leaves 0.16 points (about
       3,900 um2) for the spread between syntheses. The plan gives no figure
       for congestion.
     - moderate
     - The figures are corrected (20,412 um2, 2.2% of release 1.3's routed
       cell area, 0.8 points of utilization). The utilization check keeps
       release 1.2's plan of 72.8% within 1.0 point, which release 2.0's
       placement meets at 73.56%.
     - utilization and floorplan checks on release 2.0; global route overflow
     - passes (run 016): placed utilization 73.56%, hold buffers under 8%
   * - D7
     - The plan's own example of a small change (a sticky bit with its set,
       clear and read terms) does not fit one group. The trial takes three
       nor4_1 and two each of and2_1, nor2b_1 and a21o_1, and a group holds
       one of each, so the change draws on three groups. The register port's
       two groups lie 251 um apart and the next one (g20) 115 um from g22.
       The 300 um rule counts one group out and back, not the wires between
       groups, which nor4_1 outputs drive here (about 1.0 ns into 250 um at
       the slow corner).
     - moderate
     - The mix is kept, and the plan states that a change may span several
       groups and that the nets between them count in its timing; the trial
       takes three groups.
     - the trial's ECO report (groups used) and its timing
     - failed on a first try: the nor4_1 of group g21 drove the wire to the nand4_1
       in g28 with 3.19 ns of slew at the slow corner (sign-off's electrical
       check, limit 2.507 ns). Each nor4_1 away from the nand4_1's group now
       drives its own group's buf_2; passes (run 017) with groups g21, g28
       and g32
   * - D8
     - The trial's new paths from held_addr, held_data and held_write
       (spi_sck) into ramp_seen and return_data[8] (clk_core) are qualified
       by the request pulse like the sticky bits of STATUS, so the crossing
       itself is sound. Its timing is not budgeted. The functional
       constraints bound these paths at 8.0 ns without clock latency. The
       pair held_addr to return_data was the chip's worst path in release 1.1
       (+0.087 ns, and -0.024 ns at its first sign-off), and in release 1.2
       it had at least +1.186 ns.
       The trial adds a nor4_1 driving a wire between groups, a nand4_1, a
       nor2_1 and an a21o_1 with their wires, and a metal-only change can
       neither resize nor buffer. In shift and capture modes the spi_sck
       registers are clocked about 1.4 ns ahead of the clk_core registers
       (run 007), the new flop's D is timed there because its SCE is tied
       low, and no hold cell can be added either.
     - moderate
     - The ECO reads the held registers near the register port and builds the
       decode in the groups nearest return_data[8]. The new paths are judged
       by the trial's timing report at both periods and by its sign-off in
       func, shift and capture at every corner.
     - the trial's timing report and sign-off timing
     - passes (run 017): worst setup of all paths +0.574 ns at 8.695 ns on the
       trial's extraction; sign-off timing of the trial in run 017
   * - D9
     - The plan says that bit 8 is 0 after reset but names no reset. The
       register port and the ramp synchronizer run on the core reset (rst_n
       alone), so a soft core or converter reset leaves bit 8 as it is, and
       a ramp_start edge during a soft core reset sets it while the start
       itself is ignored. The plan is right that no locked check changes,
       because the locked bench reads STATUS with every bit only right after
       reset and never writes 1 to bit 8 (its clears write 0x0f, 0x20, 0x40
       and 0xf0). Coverage and mutants on the patched RTL then count nothing
       that reads or clears the bit.
     - minor
     - The plan states that bit 8 is cleared by rst_n only, like the other
       STATUS bits. The short bench covers the set by a start with
       CTRL.enable = 0 and by a refused start, a write of 0, a clear of bits
       7 to 4 alone and the clear of bit 8; it is an extra bench of the
       trial's configuration. Set against clear in one cycle and the soft
       resets are not in it.
     - tests/cases/spare_trial on the patched RTL and the trial's netlist,
       failing on release 2.0's RTL; coverage and mutants of the trial's
       configuration
     - passes (run 017): the case on the patched RTL and the trial's netlist,
       failing on release 2.0's RTL and netlist; mutants 26 of 30 and 17 of
       20 with the case as an extra bench
   * - D10
     - The trial's checks leave out the scan shift, four-state, capture
       timing and enable fault checks, which release 1.3's metal-only ECO
       ran on both its netlists, though the trial adds a clocked flop on a
       clk_core leaf, a load on a reset leaf and a term into a chain flop's
       D. Its equivalence with the patched RTL has to pair
       u_core.u_spi.ramp_seen with a cell named spare_<group>_sdfrbpq_1_<n>,
       which a metal-only change cannot rename, and the plan names no
       pairing (release 1.1's gating equivalence needed a table for renamed
       registers, row G5).
     - minor
     - The trial's own checks add scan shift and four-state on its netlist;
       its sign-off has the capture mode. Its equivalence takes the pairing
       of u_core.u_spi.ramp_seen with the spare flop from the ECO report.
       The enable fault count is not run on the trial, whose clock gates and
       their enables are release 2.0's.
     - scan shift, four-state and equivalence on the trial's netlist; the
       trial's sign-off (capture mode)
     - passes (run 017): scan shift through all eight chains, four-state,
       equivalence with the patched RTL
   * - D11
     - The distance rule is argued at 8.333 ns, but the trial is made and
       signed off on revision A alone, whose sign-off times func at
       8.695 ns. A spare fix of a shipped release must hold in revision B
       too, whose database is revision A's only if its timing rounds change
       no instance.
     - minor
     - The trial is signed off at revision A's period, since it rewires
       revision A; its setup at 8.333 ns comes from its timing report. A fix
       of a revision B whose rounds changed instances would be an ECO of its
       own on that database (release 2.0's rounds changed none).
     - the trial's timing report at 8.333 ns; revision B's ECO report
     - passes (run 017): +0.520 ns at 8.333 ns; revision B's rounds changed no
       instance (run 016)
   * - D12
     - Section "Files and checks" still says that release 1.2's RTL and
       scripts stay as they are, so that make rebuilds its database. Release
       2.0 changes them in place. rtl/ holds release 1.3's patched RTL, and
       flow/config.mk builds the spare groups after the grid. make can then
       no longer rebuild release 1.2's database, release 1.3's patch no
       longer applies to rtl/, and section "RTL freeze" ends at release 1.2.
     - moderate
     - The specification says that releases 1.2 and 1.3 are built from their
       own commits (ee199be and 267a571, since a clone holds no tags), and
       "RTL freeze" names release 2.0.
     - none (specification); the README's build commands for each release
     - done
   * - D13
     - Some figures of the section disagree with the files. The control
       units hold 8 of the 45 groups (18%), not a quarter, so on a tenth of
       the core the groups are about 1.8 times as dense there, not three
       times. scripts/spare_plan.py plans with a 28.8 um block by default,
       while flow/spare_cells.tcl builds 28.32 um (59 sites). Release 1.3's
       cell area is given as about 880,000 um2 (est.), though run 015
       measured it. The distance rule and the cost cite run 016, which has
       not been made.
     - minor
     - The figures are corrected. The plan's block of 28.8 um, one site wider
       than the built block, is kept as a margin in scripts/spare_plan.py.
     - none (specification)
     - done
   * - K1
     - A leaf of eight flops in a cluster 100 um across carries about 185 um
       of wire (30 fF at the slow corner), not the 12 to 15 fF the plan gave
       for 100 um, so a buf_2 leaf reaches 0.177 ns at the slow corner. Read
       against a 150 ps limit at the slow corner, the aim fails by 30 ps, and
       the held branch leaves can not be repaired later.
     - major
     - The wire figure is corrected. Sign-off's clock slew limit of 150 ps
       applies at the typical corner, where the aim gives about 0.12 ns, and
       Liberty's clock-pin limit of 2.5 ns at every corner, so the aim is
       kept.
     - sign-off's clocks check (slew at the typical corner) and electrical
       check
     - passes (run 021): 86.5 ps at the typical corner, no pin over a limit
   * - K2
     - At the 0.8 ns bottom of the advance window a register that drives an
       SRAM input directly fails the macro's hold by 0.03 ns at the slow
       corner with 5% OCV, and one root delay for eight macros lets one
       macro's routed advance fall to 0.73 to 0.76 ns.
     - moderate
     - The step aims at a mean of 0.95 ns at placement, and make
       clock-targets checks every macro's routed advance against 0.8 to
       1.0 ns. The SRAM inputs keep their hold repair, and sign-off times
       the SRAM hold at every corner.
     - make clock-targets; sign-off's slack check
     - passes (run 021): 0.871 to 0.914 ns; hold +0.088 ns at the fast
       corner
   * - K3
     - The untrimmed advance comes to about 1.09 ns by the plan's own budget,
       and buffers in front of the register root can only raise it, so the
       step would never reach 0.95 ns.
     - minor
     - The step puts its buffer in front of either root: the SRAM root's
       lowers the advance. The plan now says so.
     - the tree step's log (FLW-0301)
     - passes (run 021): one buf_4 in front of the register root, 0.774 to
       0.940 ns at placement
   * - K4
     - Held branch leaves at the new aim leave no room for a spare flop. A
       flop added 100 um away takes a leaf from 0.158 to 0.217 ns and moves
       its seven flops by 0.04 ns, and groups whose size is a multiple of
       eight may have every leaf full.
     - moderate
     - A spare flop takes a clk_core leaf with fewer than eight loads. Where
       it joins a gated group whose leaves are full, a spare buf_2 hung on
       the gate's first buffer makes a new leaf (integration notes, section
       "Spare cells").
     - the spare cell trial on release 2.2
     - passes (run 021) for the trial's flop, which joins an ungated leaf;
       the gated case was not tried
   * - K5
     - The plan did not say that the adc_clk rising-edge tree is balanced
       against its 25 held branches. If it were not, a write into a
       converter FIFO entry would fail hold at the fast corner by 0.08 ns.
     - minor
     - The builder balances each main tree against the held branches below
       it, the adc_clk tree included. The plan now says so.
     - sign-off's slack and clocks checks (adc_clk port skew)
     - passes (run 021): hold +0.088 ns, adc_clk port skew 0.163 ns at the
       slow corner
