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

Release 1.1 gates the clocks of the idle register groups. Figures are from
the runs of release 1.1 (run 012 in `runs/`), at commit `64d329c`; release 1.0
(commit `694b42d`, run 011) is given for comparison.

| target | limit | revision A | revision B | release 1.0, A / B |
|---|---|---|---|---|
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +0.087 ns, slow corner, extracted | setup +0.087 ns at 8.333 ns | +0.818 / +0.456 ns |
| hold, every mode and corner | >= 0 | +0.088 ns (func and shift, fast) | +0.088 ns | +0.070 / +0.070 ns |
| workload power, typical | A at most 66.4 mW, B at most 68.6 mW (15% below 1.0) | 60.3 mW, 42% of it in the clocks | 61.5 mW, 43% in the clocks | 78.10 / 80.66 mW, 55% / 57% in the clocks |
| clock gating | groups idle in the workload | 148 gates over 4,515 of 7,754 flops, enable duty 0.130 | same gates, duty 0.136 | none |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz | same |
| ECO instances | at most 1,500 (B) | 166 in A's closing rounds | 0 added, resized, moved or removed | 0 |
| die area | at most 6,623,600 um2 | 2900 x 2284 um = 6,623,600 um2 | same layout | same |
| utilization at placement | 56% | 56.0% placed, 57.4% routed | same layout | 56.1% / 57.1% |
| hold buffers | < 8% of cell area | 1.98% (1,531 cells) | same layout | 1.04% (733 cells) |
| static IR drop | 3% per rail | 0.27% (worst rail) | 0.29% | 0.39% / 0.41% |
| placed cells | about 32,000 | 51,124 routed (TAPS 3) | same layout | 60,627 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 97.2% lines, 94.6% branches; 26 of 30, 17 of 20 | 26 of 30, 18 of 20 | 27 of 30, 16 of 20 |
| DRC, LVS | clean | both pass (kit decks, main rules) | both pass | pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

## State

Release 1.1 is signed off. Both revisions end in SIGNOFF PASS with the
release bars in run 012, every check passing, and the project's own checks
pass on both final netlists under `make signoff`. The pending list is empty.

Closed: specification with the clock gating plan and its review
(doc/plan.rst, doc/design_review.rst rows G1 to G5), reference model, RTL
with 148 clock gates behind one wrapper, testbench with twelve runs,
constraints for the func and shift modes, floorplan with pad ring and macro
rows, power grid, scan chains, clock trees with a branch below each gate,
routing, closing timing rounds, seal ring, fill and GDS of revision A,
revision B by ECO rounds that changed no instance, the ECO rounds' repair
branch on a layout that fails (runs 010 and 012), hand-off views of both
revisions (`make handoff`), and the integration notes (doc/integration.rst).

The worst setup path of both revisions is the SPI crossing from held_addr to
return_data under its 8.0 ns maximum delay, which does not depend on the
period. The clk_core paths have more room at both periods (run 012).

## Releases

Release 1.1 is commit `64d329c`, tagged `v1.1`. It gates the clocks of the
register groups that are idle in the workload, and the workload power fell
23% in both revisions. A clean checkout of it, with an empty build folder,
rebuilds and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

(run 012). In run 012 four whole runs shared the machine and revision B's
was stopped for lack of memory; it passed when run again alone in the same
clean checkout. `make handoff` then writes the hand-off views of both revisions
(GDS with fill and seal ring, LEF abstract, Liberty and SPEF at the slow,
typical and fast corners, logical and LVS netlists, SDC of each mode) into
`build/handoff/a` and `build/handoff/b`, reads each back and compares the
timing models with flat timing (doc/integration.rst). Revision B is the same
GDS as revision A, signed off at 120 MHz.

The previous release, 1.0, is commit `694b42d`, tagged `v1.0` (run 011). It
has no clock gating, a core 83.52 um wider, and its own figures in the last
column of the table above.

## Known weaknesses

- Size: 51,124 routed cells against the first estimate of about 32,000. The
  tracker's multiplies and dividers, the position unit's dividers and the
  lanes' filters cost more than the plan's estimate (run 001), and the tap
  count changes little.
- Four mutants of 30 survive the bench on both revisions, and three (A) or
  two (B) of 20 in control logic. The mixer's quadrature saturation, a loop
  integral of exactly 2^29 and two reset and SPI timing cases are out of
  reach of the bench, which is locked in this release (run 012).
- Scan tests cannot observe the clock gates: test_mode holds every gate open
  in shift and in capture (doc/design_review.rst, G3).
- Some gated groups with an enable duty near 0.43 save little or nothing:
  the tracker's sample pipeline costs 0.02 mW more gated than ungated, and
  the mixer state and NCO phase gates save under 0.02 mW each (run 012).
- The flow times the layout on the place-and-route tool's own extraction,
  which gives long wires far less resistance than sign-off's; revision A's
  closing rounds repair on sign-off's parasitics, and a trial at 7.5 ns
  needed 3,740 instances, over revision B's limit.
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
| `make gate-duty`, `make gating-equivalence` | enable duty of every clock gate in both workloads; release 1.0's RTL against release 1.1's netlist with the gates as enables |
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
