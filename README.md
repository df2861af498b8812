# Abeokuta-BPM

Abeokuta-BPM is the beam position monitor processor of a ramping ion-therapy
synchrotron, a full chip in IHP SG13G2 with pad ring and seal ring. Two 14-bit
converters deliver four button signals and the RF cavity reference at 50 MSPS.
The chip locks a 32-bit NCO to the reference, resamples every button sample onto
32 phase bins of its RF bucket, accumulates the bins over a programmed number of
turns in four SRAM banks and sends difference-over-sum positions to a board FPGA
over an 8-bit DDR link. Registers and tables are reached over SPI.

Revision A signs off at 115 MHz core clock. Revision B is the same RTL, closed at
120 MHz by timing ECO rounds on revision A's routed database.

![routed layout of revision A](runs/img/routed.png)

## Targets and results

Figures are from the release runs of both revisions (run 011 in `runs/`):
`make signoff SIGNOFF_ARGS=--release` in a clean checkout of commit `694b42d`,
tagged `v1.0`, which built both layouts from the committed files and signed
them off side by side.

| target | limit | revision A | revision B |
|---|---|---|---|
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +0.818 ns, slow corner, extracted | setup +0.456 ns at 8.333 ns |
| hold, every mode and corner | >= 0 | +0.070 ns (shift, fast) | +0.070 ns |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz |
| ECO instances | at most 1,500 | | 0 added, resized, moved or removed |
| die area | at most 6,623,600 um2 | 2900 x 2284 um = 6,623,600 um2 | same layout |
| utilization at placement | 56% | 56.1% placed, 57.1% routed | same layout |
| hold buffers | < 8% of cell area | 1.04% (733 cells) | same layout |
| workload power, typical | | 78.1 mW, 55% of it in the clocks | 80.7 mW, 57% in the clocks |
| static IR drop | 3% per rail | 0.39% (VSS), 0.34% (VDD) | 0.41% (VSS), 0.36% (VDD) |
| placed cells | about 32,000 | 60,627 routed (TAPS 3) | same layout |
| coverage, mutants | 90%, 26 of 30 | 97.0% lines, 94.3% branches; 27 of 30 | same |
| DRC, LVS | clean | both pass (kit decks, main rules) | both pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

## State

Signed off. Both revisions end in SIGNOFF PASS with the release bars in run
011, every check passing, and the project's own checks pass on both final
netlists under `make signoff`. The pending list is empty.

Closed: specification, reference model, RTL (frozen, see doc/plan.rst),
testbench, constraints for the func and shift modes, floorplan with pad ring
and macro rows, power grid, scan chains, clock trees, routing, seal ring, fill
and GDS of revision A, revision B by ECO rounds that changed no instance, the
ECO rounds' repair branch on a layout that fails (run 010), hand-off views of
both revisions (`make handoff`), and the integration notes
(doc/integration.rst).

No register group is clock gated in this release: every flop is clocked on
every cycle, and the clock trees with the flops' clock pins take 55% of
revision A's workload power (run 011). Gating the idle groups is later work.

## Release 1.0

Release 1.0 is commit `694b42d`, tagged `v1.0`. A clean checkout of it,
with an empty build folder, rebuilds and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

in 1 h 20 min on 15 cores (run 011), and reproduces the figures above.
`make handoff` then writes the hand-off views of both revisions (GDS with
fill and seal ring, LEF abstract, Liberty and SPEF at the slow, typical and
fast corners, logical and LVS netlists, SDC of each mode) into
`build/handoff/a` and `build/handoff/b`, reads each back and compares the
timing models with flat timing (doc/integration.rst). Revision B is the same
GDS as revision A, signed off at 120 MHz.

## Known weaknesses

- Size: 60,627 routed cells against the first estimate of about 32,000. The
  tracker's multiplies and dividers, the position unit's dividers and the
  lanes' filters cost more than the plan's estimate (run 001), and the tap
  count changes little.
- Three mutants of 30 survive the bench because their effect cannot reach a
  port, and four of 20 in control logic (runs 005, 011).
- No clock gating (doc/design_review.rst, L1).
- The kit's extra DRC rules are not run on the full chip; sign-off runs the
  main rules with density, as at every release of this size.
- The ECO rounds judge hold at the fast corner only, and their own timing reads
  -0.062 ns of slow-corner hold on an adc_a capture register where sign-off
  reads it met (run 010). A trial that needed repair changed 1,843 instances,
  so a hold miss of that size would not fit revision B's limit.
- The hand-off models leave out the setup arcs of rst_n and ramp_start, which
  the constraints bound by a maximum delay, and no shift-mode model is
  written. The netlist for LVS is read back but not run through LVS on its
  own.

## Use

The tools are the installed `signoff` command, the team's synthesis, place and
route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD-flow-
scripts with the IHP SG13G2 platform, Verilator, Yosys and KLayout. `PDK_ROOT`
and `FLOW_HOME` must be set.

Test command (CI):

    make ci

Other targets:

| target | what it builds or checks |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | revision A, stage by stage |
| `make revision-b` | revision B from revision A's routed database |
| `make signoff` | own checks of both revisions, then both whole sign-off runs side by side (`SIGNOFF_ARGS=--release` for a release) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists and SDC of both revisions, each read back, and the models against flat timing |
| `make utilization`, `make scan-shift`, `make four-state` | utilization and hold-buffer share, scan shift through every chain, outputs known after reset |
| `make eco-exercise` | the ECO rounds on a copy of revision A at a period that it fails |
| `make equivalence` | the placed netlist against the RTL |
| `make timing-report`, `make clock-report`, `make unit-picture`, `make clock-power` | routed timing at both periods, clock figures, placement by unit, clock share of the power |

Each own check has a target that feeds it a bad input and must fail
(`floorplan-check-bad`, `utilization-bad`, `scan-shift-bad`, `four-state-bad`,
`four-state-netlist-bad`, `eco-report-bad`, `handoff-check-bad`,
`unit-picture-bad`, `clock-power-bad`).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface.rst, integration.rst, design_review.rst |
| rtl/ | SystemVerilog, one module per file |
| tb/ | chip testbench, scan shift and four-state benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test vectors and the floorplan check's bad input |
| constraints/ | func.sdc, shift.sdc |
| flow/ | flow settings and hook scripts |
| eco/ | revision B's ECO round script |
| scripts/ | project checks and reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| designs/ | design files for revisions A and B |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
