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

![placed cells by unit, spare cell groups in black](doc/img/units.png)

## Targets and results

Release 2.1 is the production base: release 1.3's function (every clock
gate's test input on scan_en, in rtl/) on release 1.2's die, pad ring and
floorplan, with 45 groups of spare cells over the standard-cell area, so
that a logic fix after the masks costs metal and via masks only. It is
release 2.0 (commit `85e257b`) with the supply pad straps mended after the
kit's whole DRC deck, extra rules included, found two TopMetal2 pieces
wider than 30 um without slits at the west and east VSS pads (run 018).
A trial functional ECO (STATUS bit 8, made from spare cells alone) shows
that the spares can be used; it does not ship. Figures are from the release
runs of release 2.1 at commit `530a26c` (run 018); release 2.0 (run 016) is
given for comparison.

| target | limit | revision A | revision B | release 2.0, A / B |
|---|---|---|---|---|
| DRC, kit's whole deck (main, density and extra rules) | no marker | 0 (run 018) | same GDS | 2 Slt.c.TM2 (run 018) |
| spare cells | 1 to 3% of the cell area, every register within 300 um of a complete group | 45 groups, 1,710 cells, 20,412 um2 (2.2%); farthest register 252.8 um | same layout | same |
| die area | 2450 x 2185 um (release 1.2), locked bound 6,623,600 um2 | 5,353,250 um2 | same layout | same |
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +1.415 ns, slow corner, extracted | setup +1.140 ns at 8.333 ns | +1.064 / +0.875 ns |
| hold, every mode and corner | >= 0 | +0.074 ns (fast) | +0.074 ns | +0.080 / +0.080 ns |
| workload power, typical | at most 1% above release 1.3 (60.91 / 62.12 mW) | 60.25 mW | 61.42 mW | 60.26 / 61.43 mW |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz | same |
| enable faults detected by scan capture | all 296 detected or shown undetectable | 295 detected, 1 undetectable (NCO phase gate stuck open changes no state) | same netlist | 295, 1 undetectable |
| ECO instances | at most 1,500 (B) | | 0 added, resized, moved or removed | 0 |
| hold buffers | < 8% of cell area | 2.35% (1,820 cells) | same layout | 2.33% (1,791 cells) |
| static IR drop | 3% per rail | 0.29% (worst rail) | 0.30% | 0.33% / 0.34% |
| placed cells | about 32,000 | 53,911 routed (TAPS 3) | same layout | 53,790 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 97.2% lines, 94.6% branches; 26 of 30, 17 of 20 | 97.0% lines, 94.4% branches; 26 of 30, 18 of 20 | 97.2% / 94.6%; 26 of 30, 17 of 20 (A), 18 of 20 (B) |
| DRC (release bars), antennas, LVS | clean | 0 (kit main rules with density), 0, LVS clean | same GDS | same |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

The spare cell trial, made again on release 2.1's revision A (run 018;
release 2.0's trial in run 017):

| target | limit | trial on release 2.1 | trial on release 2.0 |
|---|---|---|---|
| spare cells used | spares only | 1 flop and 17 gates from groups g21, g28 and g32 | the same 18 |
| instances added, resized, moved, removed | 0 | 0; 39 nets rewired, 38 rerouted | 0; 39 rewired, 35 rerouted |
| base layers against the release's revision A | all equal | 20 base layers equal; 12 metal and via masks changed | the same |
| own case (tests/cases/spare_trial) | passes on the trial's netlist | passes | passes |
| DRC, kit's whole deck | no marker | 0 (run 018) | 2 Slt.c.TM2 (the release's) |
| setup, every mode and corner; hold | >= 0 | +0.811 ns (SPI crossing into return_data[8]); hold +0.070 ns | +0.325 ns; hold +0.080 ns |
| sign-off with [frozen] base layers, ports, pins, pin order, outline, clock tree | SIGNOFF PASS | SIGNOFF PASS (whole run); power 60.27 mW | SIGNOFF PASS (whole run); power 60.28 mW |

## State

Release 2.1 (commit `530a26c`) is signed off: both revisions end in
SIGNOFF PASS with the release bars of their own configuration
(signoff/release_2_1.toml with the locked limits), in the working tree at
that commit (revision A's run at acbc4f2, whose inputs are the same) and
from one `make signoff SIGNOFF_ARGS=--release` on a clean checkout with an
empty build folder and an empty home folder, with the same figures (run
018, section "Release runs"). The kit's whole DRC deck, extra rules
included, finds no marker on release 2.1's GDS (both revisions share it)
and on its spare cell trial's (`make full-deck`, run 018). The trial ends
in SIGNOFF PASS in a whole run of its own configuration
(signoff/spare_trial.toml, with release 2.1's base layers, ports, pins, pin
order, outline and clock tree kept). Nothing is pending.

Closed: the kit's whole DRC deck on release 2.0 (signoff/full_deck.toml,
`make full-deck`; two Slt.c.TM2 markers, mended in flow/pad_straps.tcl),
release 2.1 with the mended straps, the deck again on release 2.1 and its
trial, and everything of release 2.0: the spare cell plan and its review
(doc/plan.rst, section "Spare cells"; doc/design_review.rst rows D1 to
D13), release 1.3's patched RTL as rtl/, the spare groups in the floorplan,
revision B by the ECO rounds, the spare check, the enable fault count and
capture timing, the trial (eco/spare_trial.patch, eco/spare_trial.tcl,
tests/cases/spare_trial) with its equivalence, mask comparison and
sign-off, hand-off views of both revisions (`make handoff`) and the
integration notes with the spare groups' places (doc/integration.rst).

## Releases

Release 2.1, commit `530a26c` (run 018). A clean checkout with an empty
build folder builds and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

the spare cell trial with `make signoff-trial`, and runs the kit's whole
DRC deck on both revisions and the trial with `make full-deck` (about two
hours; run no whole sign-off beside it). `make handoff` then writes the
hand-off views of both revisions (GDS with fill and seal ring, LEF
abstract, Liberty and SPEF at the slow, typical and fast corners with a
func and a shift model, logical and LVS netlists, SDC of each mode) into
`build/handoff/a` and `build/handoff/b`, reads each back and compares the
timing models with flat timing (doc/integration.rst).

Earlier releases are built from their own commits; a clone holds no tags.
In a checkout of the commit, with an empty build folder:

| release | commit | what it is | build and sign-off |
|---|---|---|---|
| 2.0 | `85e257b` (runs 016, 017) | the spare cell base, signed off with the main and density rules | `make signoff SIGNOFF_ARGS=--release` |
| 1.3 | `267a571` (run 015) | release 1.2 with the gates' test input on scan_en, metal and via masks only | `make signoff SIGNOFF_ARGS=--release` (it rebuilds release 1.2 first) |
| 1.2 | `ee199be` (runs 013, 014) | the same cells on a die of 2450 x 2185 um | `make signoff SIGNOFF_ARGS=--release` |
| 1.1 | `64d329c` (run 012) | clock gating, die of 2900 x 2284 um | `make signoff SIGNOFF_ARGS=--release` |
| 1.0 | `694b42d` (run 011) | without clock gating | `make signoff SIGNOFF_ARGS=--release` |

At `267a571`, `make signoff SIGNOFF_RELEASE=1.2` signs off release 1.2's two
revisions instead. The test command (`.ci/run`) passed on a clean checkout
of acbc4f2 with an empty home folder, in 18 minutes.

## Known weaknesses

- Size: 53,790 routed cells against the first estimate of about 32,000. The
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
- Spare cells: the groups hold no antenna diode, so a later ECO relies on
  the router's layer changes for a long new net; a spare flop's clock and
  reset pins are tied, so a fix connects them to a leaf with a free load,
  and the flop it uses is outside the scan chains unless the fix also
  restitches a chain. The mix has one nor4_1 and one a21o_1 a group, so a
  change like the trial's spans three groups, whose nets between groups
  count in its timing.
- The trial leaves its flop outside the chains, so the flop, its 17 gates
  and the value that return_data[8] captures from it are not covered by
  scan tests. Its own case covers the set by a start with CTRL.enable = 0
  and by a refused start, writes of 0 and of bits 7 to 4, and the clear;
  a set and a clear in one cycle and the soft resets are not in it.
- The group targets come from release 1.3's placement; release 2.0's own
  placement (release 2.1's is the same) moved the units a little, and the
  distance rule was checked on release 2.1's layouts (252.8 um at most).
- The flow's wire estimate still differs from sign-off's by up to 0.29 ns on
  single endpoints of the 100 worst (mean +0.017 ns, run 014); a trial at
  7.5 ns on release 1.1 needed 3,740 instances, over revision B's limit.
- The RTL comparison of the sign-off rests on random cycles for the points
  it does not prove (run 016 gives the count), the lane multipliers'
  products among them.
- The kit's whole DRC deck takes about two hours a GDS (its front-end
  extra rule set alone 1 h 50 min on one core), so `make signoff` keeps the
  release bars, which leave the extra rules out, and `make full-deck` runs
  them apart (run 018). The main rules' wells table writes 516 NW.b1
  markers inside the two 64 x 64 coefficient tables, a kit macro that
  sign-off does not check inside; the macro alone gives none (`make
  kit-cell-drc`), and where the chip's connectivity makes them was not
  traced.
- Release 2.1's pad straps hold one TopVia2 array per finger end, and a
  finger beside the ring's own pad connection can be as narrow as 5.4 um;
  the supply still enters mostly through the ring's connections, as in
  every release (run 018).
- The shift-mode timing models hold only for one tester clock on all three
  clock pads, and the netlist for LVS is read back but not run through LVS
  on its own.

## Use

The tools are the installed `signoff` command, the team's synthesis, place and
route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD-flow-
scripts with the IHP SG13G2 platform, Verilator, Yosys and KLayout, and the
Python package python-sat (1.9.dev24 from PyPI, `python3 -m pip install
python-sat`) for the enable fault count, and GNU time (`/usr/bin/time`, Debian's
package time) for `make full-deck`. `PDK_ROOT` and `FLOW_HOME` must be
set.

Test command (CI):

    make ci

Other targets:

| target | what it builds or checks |
|---|---|
| `make synth`, `make place`, `make cts`, `make route`, `make gds` | revision A, stage by stage, with the spare groups placed in the floorplan |
| `make revision-b` | revision B from revision A's routed database |
| `make spare-check-a`, `make spare-check-b`, `make spare-table` | the spare groups against the plan; their places for the integration notes |
| `make spare-trial`, `make own-checks-trial`, `make signoff-trial` | the spare cell trial's layout, its own checks (ECO report, spare check, scan shift, four-state, equivalence with its patched RTL, timing at both periods, masks, rewired nets, its case on the netlist) and its whole sign-off |
| `make spare-trial-rtl`, `make spare-trial-synth`, `make spare-trial-case` | the trial's patched RTL, its synthesis, its own case |
| `make capture-timing`, `make enable-faults`, `make masks`, `make rewired-nets` | scan_en paths and tree nets in capture; enable faults detected by scan capture; masks of the trial against release 2.1; the rewired nets and their picture |
| `make full-deck`, `make kit-cell-drc` | the kit's whole DRC deck, extra rules included, on both revisions and the trial (sign-off's drc check of signoff/full_deck.toml, with time and peak memory); the deck on the 64x64 coefficient table macro alone |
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
`unit-picture-bad`, `clock-power-bad`, `rc-correlation-bad`,
`spare-check-bad`, `spare-trial-rtl-bad`, `spare-trial-case-bad`,
`capture-timing-bad`, `enable-faults-bad`, `masks-bad`, `rewired-nets-bad`).

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface.rst, integration.rst with the spare groups' places (spare_groups.rst), design_review.rst |
| rtl/ | SystemVerilog, one module per file |
| tb/ | chip testbench, scan shift and four-state benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test vectors, the spare cell trial's case and the own checks' bad inputs |
| tests/gating/ | release 1.0's enables and register names for the gating checks |
| constraints/ | func.sdc, shift.sdc, capture.sdc |
| flow/ | flow settings and hook scripts, the spare groups' plan and placement |
| eco/ | timing rounds on a routed database (revision A's closing rounds and revision B), the spare cell trial's RTL patch and its metal-only ECO |
| scripts/ | project checks and reports |
| signoff/ | sign-off configurations of release 2.1, the trial and the full deck, locked limits |
| designs/ | design files for revisions A and B and the trial |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
