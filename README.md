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

Release 1.3 drives the clock gates' test input from scan_en, so that scan
capture tests the gate enables, by a metal-only ECO on release 1.2's routed
layout: the same cells in the same places and the same base masks, with 12
metal and via masks remade. Figures are from the release runs of release
1.3 at commit `267a571` (run 015 in `runs/`); release 1.2 (commit `ee199be`,
run 014) is given for comparison.

| target | limit | revision A | revision B | release 1.2, A / B |
|---|---|---|---|---|
| enable faults detected by scan capture | all 296 detected or shown undetectable | 295 detected, 1 undetectable (NCO phase gate stuck open changes no state) | same netlist | 0 of 296 detected |
| base layers against release 1.2 | unchanged (metal-only change) | 20 base layers equal, 12 metal and via masks changed; 0 cells added, resized, moved or removed | same GDS | |
| die area | 2450 x 2185 um (release 1.2), locked bound 6,623,600 um2 | 5,353,250 um2 | same layout | same |
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +1.184 ns, slow corner, extracted | setup +0.822 ns at 8.333 ns | +1.186 / +0.824 ns |
| hold, every mode and corner | >= 0 | +0.085 ns (func, shift and capture, fast) | +0.085 ns | +0.085 / +0.085 ns |
| workload power, typical | within 1% of release 1.2 | 60.31 mW | 61.50 mW | 60.31 / 61.50 mW |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz | same |
| ECO instances | 0 (A, metal-only), at most 1,500 (B) | 0; 35 pins moved, 55 nets routed again | 0 added, resized, moved or removed | 0 / 0 |
| hold buffers | < 8% of cell area | 2.43% (1,915 cells) | same layout | same |
| static IR drop | 3% per rail | 0.29% (worst rail) | 0.30% | same |
| placed cells | about 32,000 | 52,032 routed (TAPS 3) | same layout | same |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 97.2% lines, 94.6% branches; 26 of 30, 17 of 20 | 97.0% lines, 94.4% branches; 26 of 30, 18 of 20 | same |
| DRC, antennas, LVS | clean | 0 (kit main rules with density), 0, LVS clean | same GDS | same |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

## State

Release 1.3 (commit `267a571`, tagged `v1.3`) is signed off: both
revisions end in SIGNOFF PASS with the release bars of their own sign-off
configuration (signoff/gate_test.toml), which has release 1.2's limits and
keeps release 1.2's base layers, ports, pins, pin order, outline and clock
tree, in the working tree at that commit and from one `make signoff
SIGNOFF_ARGS=--release` on a clean checkout with an empty build folder
(run 015, section "Release runs"). Nothing is pending.

Closed: specification with the plan of the change and its review
(doc/plan.rst, section "Scan capture of the gate enables";
doc/design_review.rst rows C1 to C13 and G3), the RTL patch
(eco/gate_test_input.patch, applied by make to a copy of rtl/), the
metal-only ECO on release 1.2's routed revision A (eco/gate_test_input.tcl),
a timed capture mode (constraints/capture.sdc), revision B by the ECO rounds
on it, the mask comparison with release 1.2, the count of enable faults that
scan capture detects, hand-off views of both revisions with the arcs of
rst_n and ramp_start and a shift-mode model (`make handoff`), and the
integration notes (doc/integration.rst). Release 1.2's RTL and scripts are
unchanged, so make still rebuilds its database, on which release 1.3 starts.

## Releases

Release 1.3, commit `267a571`, tagged `v1.3` (run 015), changes only metal
and via masks of release 1.2. A clean checkout of it, with an empty
build folder, rebuilds release 1.2's revision A, applies the ECO, builds
revision B and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

`make signoff SIGNOFF_RELEASE=1.2` signs off release 1.2's two revisions with
their own configuration instead. `make handoff` then writes the hand-off
views of both revisions of release 1.3 (GDS with fill and seal ring, LEF
abstract, Liberty and SPEF at the slow, typical and fast corners with a
func and a shift model, logical and LVS netlists, SDC of each mode) into
`build/handoff/a` and `build/handoff/b`, reads each back and compares the
timing models with flat timing (doc/integration.rst). Revision B is the same
GDS as revision A, signed off at 120 MHz.

The previous releases are 1.2, commit `ee199be`, tagged `v1.2` (runs 013 and
014), which has the same cells on the same die, 1.1, commit `64d329c`,
tagged `v1.1` (run 012), with the same RTL on a die of 2900 x 2284 um, and
1.0, commit `694b42d`, tagged `v1.0` (run 011), without clock gating.
The test command (`.ci/run`) passed on clean checkouts of `267a571` and of
the tag `v1.2` with an empty home folder on the machine that ran release
1.3, and on the tags `v1.0` and `v1.1` at release 1.2 (run 014).

## Known weaknesses

- Size: 52,032 routed cells against the first estimate of about 32,000. The
  tracker's multiplies and dividers, the position unit's dividers and the
  lanes' filters cost more than the plan's estimate (run 001), and the tap
  count changes little.
- Four mutants of 30 survive the bench on both revisions, and three (A) or
  two (B) of 20 in control logic. The mixer's quadrature saturation, a loop
  integral of exactly 2^29 and two reset and SPI timing cases are out of
  reach of the bench, which is locked (run 012).
- Scan capture detects 295 of the 296 gate enable faults; the NCO phase
  gate stuck open is undetectable, because its flops hold their value
  whenever its enable is low. The count covers the gates' GATE pins, not the
  logic behind each enable, and no full stuck-at count of the chip was run.
- The tester must give the capture edge to one clock pad per pattern; the
  capture mode times the scan clock on all three pads at once, which bounds
  that protocol from the safe side, and the capture simulation runs without
  cell delays (run 015).
- The test_mode tree keeps the repeaters that now serve its 40 remaining
  loads, more than they need, because a metal-only change removes no cell.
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
  (A) and 569 (B) of 25,337 compare points, the lane multipliers' products
  among them, and proves the rest (run 015).
- The kit's extra DRC rules are not run on the full chip; sign-off runs the
  main rules with density, as at every release of this size.
- The shift-mode timing models hold only for one tester clock on all three
  clock pads, and the netlist for LVS is read back but not run through LVS
  on its own.

## Use

The tools are the installed `signoff` command, the team's synthesis, place and
route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD-flow-
scripts with the IHP SG13G2 platform, Verilator, Yosys and KLayout, and the
Python package python-sat (1.9.dev24 from PyPI, `python3 -m pip install
python-sat`) for the enable fault count. `PDK_ROOT` and `FLOW_HOME` must be
set.

Test command (CI):

    make ci

Other targets:

| target | what it builds or checks |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | revision A, stage by stage |
| `make revision-b` | release 1.2's revision B from its revision A's routed database |
| `make gate-test-layouts` | release 1.3: the metal-only ECO on release 1.2's routed revision A, and revision B by the ECO rounds on it |
| `make gate-test-rtl`, `make gate-test-synth`, `make gate-test-equivalence`, `make gate-test-four-state` | release 1.3's patched RTL, its synthesis, equivalence with a netlist, outputs known after reset |
| `make capture-timing`, `make enable-faults`, `make masks`, `make rewired-nets` | scan_en paths and tree nets in capture; enable faults detected by scan capture; masks against release 1.2; the rewired nets and their picture |
| `make signoff` | own checks of both revisions of release 1.3, then both whole sign-off runs side by side (`SIGNOFF_ARGS=--release` for a release, `SIGNOFF_RELEASE=1.2` for release 1.2) |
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
`unit-picture-bad`, `clock-power-bad`, `rc-correlation-bad`,
`gate-test-rtl-bad`, `gate-test-synth-bad`, `capture-timing-bad`,
`enable-faults-bad`, `masks-bad`, `rewired-nets-bad`).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface.rst, integration.rst, design_review.rst |
| rtl/ | SystemVerilog, one module per file |
| tb/ | chip testbench, scan shift and four-state benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test vectors and the own checks' bad inputs |
| tests/gating/ | release 1.0's enables and register names for the gating checks |
| constraints/ | func.sdc, shift.sdc, capture.sdc |
| flow/ | flow settings and hook scripts |
| eco/ | timing rounds on a routed database (revision A's closing rounds and revision B), release 1.3's RTL patch and its metal-only ECO |
| scripts/ | project checks and reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| designs/ | design files for revisions A and B of releases 1.2 and 1.3 |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
