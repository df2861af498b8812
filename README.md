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

Release 1.2 lays the same netlist out on a die 19% smaller. Figures are from
the release runs of release 1.2 at commit `ee199be` (run 014 in `runs/`);
release 1.1 (commit `64d329c`, run 012) is given for comparison.

| target | limit | revision A | revision B | release 1.1, A / B |
|---|---|---|---|---|
| die area | at most 5,630,000 um2 (15% below 1.1), locked bound 6,623,600 um2 | 2450 x 2185 um = 5,353,250 um2 | same layout | 6,623,600 um2 |
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +1.186 ns, slow corner, extracted | setup +0.824 ns at 8.333 ns | +0.087 / +0.087 ns |
| hold, every mode and corner | >= 0 | +0.085 ns (func and shift, fast) | +0.085 ns | +0.088 / +0.088 ns |
| workload power, typical | at most 2% above 1.1: A 61.5 mW, B 62.7 mW | 60.31 mW | 61.50 mW | 60.33 / 61.48 mW |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz | same |
| ECO instances | at most 1,500 (B) | 0 in A's closing rounds | 0 added, resized, moved or removed | 166 / 0 |
| utilization at placement | 72.8% (planned for 1.2; 56% for 1.0 and 1.1) | 72.8% placed, 74.8% routed | same layout | 56.0% / 57.4% |
| hold buffers | < 8% of cell area | 2.43% (1,915 cells) | same layout | 1.98% |
| static IR drop | 3% per rail | 0.29% (worst rail) | 0.30% | 0.27% / 0.29% |
| placed cells | about 32,000 | 52,032 routed (TAPS 3) | same layout | 51,124 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 97.2% lines, 94.6% branches; 26 of 30, 17 of 20 | 97.0% lines, 94.4% branches; 26 of 30, 18 of 20 | same |
| DRC, LVS | clean | 0 (kit main rules with density), LVS clean | same GDS: 0, LVS clean | pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

## State

Release 1.2 (commit `ee199be`, tagged `v1.2`) is signed off: both
revisions end in SIGNOFF PASS with the release bars, in the working tree at
that commit and from one `make signoff SIGNOFF_ARGS=--release` on a clean
checkout with an empty build folder (run 014, section "Release runs").
The die area goal of 5,630,000 um2 is met, and nothing is pending.

Closed: specification with the release 1.2 floorplan plan and its review
(doc/plan.rst, doc/design_review.rst rows P1 to P5), seven floorplan trials
(run 013), reference model, RTL with 148 clock gates behind one wrapper,
testbench with twelve runs, constraints for the func and shift modes,
floorplan with pad ring and macro rows, power grid, scan chains, clock trees
with a branch below each gate, flow wire parasitics fitted to sign-off's
extraction (`make layer-rc`, `make rc-correlation`), routing, closing timing
rounds, seal ring, fill and GDS of revision A, revision B by ECO rounds that
changed no instance, hand-off views of both revisions (`make handoff`), and
the integration notes (doc/integration.rst).

## Releases

Release 1.2, commit `ee199be`, tagged `v1.2` (runs 013 and 014), has a die
of 2450 x 2185 um, 19% smaller than release 1.1's, with the same netlist. A clean checkout of it, with an empty build folder,
rebuilds and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

`make handoff` then writes the hand-off views of both revisions (GDS with
fill and seal ring, LEF abstract, Liberty and SPEF at the slow, typical and
fast corners, logical and LVS netlists, SDC of each mode) into
`build/handoff/a` and `build/handoff/b`, reads each back and compares the
timing models with flat timing (doc/integration.rst). Revision B is the same
GDS as revision A, signed off at 120 MHz.

The previous releases are 1.1, commit `64d329c`, tagged `v1.1` (run 012),
which has the same RTL on a die of 2900 x 2284 um, and 1.0, commit
`694b42d`, tagged `v1.0` (run 011), without clock gating. The test command
(`.ci/run`) of each passed on a clean checkout of its tag with an empty home
folder, on the machine that ran release 1.2 (run 014).

## Known weaknesses

- Size: 52,032 routed cells against the first estimate of about 32,000. The
  tracker's multiplies and dividers, the position unit's dividers and the
  lanes' filters cost more than the plan's estimate (run 001), and the tap
  count changes little.
- Four mutants of 30 survive the bench on both revisions, and three (A) or
  two (B) of 20 in control logic. The mixer's quadrature saturation, a loop
  integral of exactly 2^29 and two reset and SPI timing cases are out of
  reach of the bench, which is locked (run 012).
- Scan tests cannot observe the clock gates: test_mode holds every gate open
  in shift and in capture (doc/design_review.rst, G3).
- The tracker spreads along the west edge of release 1.2's core, and the NCO
  phase registers sit 457 um and 587 um from the coefficient tables' pins
  (release 1.1: 103 um and 234 um); timing holds with more than 1 ns of setup
  slack.
- clk_core's tree is 0.49 ns slower and its skew 0.14 ns wider than in
  release 1.1, which took 384 more hold buffers (run 014).
- The flow's wire estimate still differs from sign-off's by up to 0.29 ns on
  single endpoints of the 100 worst (mean +0.017 ns, run 014); a trial at
  7.5 ns on release 1.1 needed 3,740 instances, over revision B's limit.
- The RTL comparison of the sign-off rests on 20,000 random cycles for 464
  of 25,337 compare points, the lane multipliers' products among them, and
  proves the rest (release run of run 014).
- The kit's extra DRC rules are not run on the full chip; sign-off runs the
  main rules with density, as at every release of this size.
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
| `make eco-exercise` | the timing rounds on a copy of revision A at a period that it fails |
| `make equivalence` | the placed netlist against the RTL |
| `make gate-duty`, `make gating-equivalence` | enable duty of every clock gate in both workloads; release 1.0's RTL against the gated netlist with the gates as enables |
| `make layer-rc`, `make rc-correlation` | the flow's layer and wire parasitics fitted to a routed layout's extraction; the flow's slack against sign-off's on the 100 worst setup endpoints |
| `make timing-report`, `make clock-report`, `make unit-picture`, `make clock-power` | routed timing at both periods, clock figures, placement by unit, clock share of the power |

Each own check has a target that feeds it a bad input and must fail
(`floorplan-check-bad`, `utilization-bad`, `scan-shift-bad`, `four-state-bad`,
`four-state-netlist-bad`, `eco-report-bad`, `handoff-check-bad`,
`unit-picture-bad`, `clock-power-bad`, `rc-correlation-bad`).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface.rst, integration.rst, design_review.rst |
| rtl/ | SystemVerilog, one module per file |
| tb/ | chip testbench, scan shift and four-state benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test vectors and the own checks' bad inputs |
| tests/gating/ | release 1.0's enables and register names for the gating checks |
| constraints/ | func.sdc, shift.sdc |
| flow/ | flow settings and hook scripts |
| eco/ | timing rounds on a routed database: revision A's closing rounds and revision B |
| scripts/ | project checks and reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| designs/ | design files for revisions A and B |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
