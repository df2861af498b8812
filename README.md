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

Release 2.5 is the current production base. Its RTL widens the phase
loop's integral to 42 bits, so that the loop follows a ramp from the RF of
FREQ_WORD to any RF from 0.78125 MHz to f_core / 20 (doc/plan.rst, section
"Phase loop and its latency bound"; doc/interface.rst, "Phase tracker"; run
026). The run loop
of the chip testbench follows a 50 kHz per ms ramp over 20 kHz and fails on
release 2.4's RTL. Release 2.5 lays the repaired RTL out again with release
2.4's floorplan, pad ring, bond pad map, macro places, supply grid, spare
groups, clock structure and scripts, so the DDR output reset that release
2.4 added by a functional ECO now comes from the RTL. The supply ring and
pad straps keep 5 um of TopMetal2 space beside lines wider than 5 um, as the
kit's rule TM2.bR asks, and the project's own deck for that rule runs in
sign-off's drc check (run 025). Revision A's closing rounds put a delay
buffer in front of the clk_core groups that arrive early, here one clock
gate and two main tree leaves, which brings the skew inside its targets.
Figures are from the release runs of release 2.5 (commit `f467512`,
run 026); release 2.4 (run 025) is given for comparison.

| target | limit | revision A | revision B | release 2.4, A / B |
|---|---|---|---|---|
| clk_core skew at the register clock pins, slow / fast | 0.20 / 0.12 ns | 0.178 / 0.104 ns | same tree | 0.185 / 0.113 ns |
| clk_core mean insertion delay, slow | 2.2 ns | 1.948 ns | same tree | 1.938 ns |
| SRAM advance, slow, every macro | 0.8 to 1.0 ns | 0.861 to 0.939 ns | same tree | 0.875 to 0.943 ns |
| clk_core network power in the workload (cells, gates, wires, register clock pins apart) | 15% below release 2.1's 7.679 mW (6.527 mW) | 6.230 mW (-18.9%) | same tree | 6.836 mW |
| workload power, typical | 2% below release 2.1's 60.25 / 61.42 mW (59.05 / 60.19 mW) | 58.80 mW | 59.90 mW | 59.31 / 60.44 mW |
| hold buffers | fewer than release 2.1's 1,820, < 8% of cell area | 833 (1.06%) | same layout | 981 (1.27%) |
| spare cells | 1 to 3% of the cell area, every register within 300 um of a complete group | 45 groups, 1,710 cells, 20,412 um2; farthest register 246.2 um | same layout | same groups, 253.7 um |
| placed utilization (own check) | 72.8% within 1.0 point (release 1.2's plan; the spare groups take 0.84) | 73.92%, missed by 0.12 points | same placement | 73.76% |
| die area | 2450 x 2185 um (release 1.2), locked bound 6,623,600 um2 | 5,353,250 um2 | same layout | same |
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +1.447 ns, slow corner, extracted | setup +1.334 ns at 8.333 ns | +1.392 / +1.030 ns |
| hold, every mode and corner | >= 0 | +0.093 ns (fast) | +0.093 ns | +0.062 / +0.062 ns |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz | same |
| closed loop on a ramp | follows the RF from FREQ_WORD's to any RF from 0.78125 MHz to f_RF,max | bench: bunch within 0.26 bin over a 50 kHz per ms ramp of 20 kHz; model: 0.78125 to 5 MHz both ways | same RTL | 32-bit integral, 6.1 kHz at most: 3.57 bins off at 20 kHz |
| enable faults detected by scan capture | all 296 detected or shown undetectable | 295 detected, 1 undetectable (NCO phase gate stuck open changes no state) | same netlist | same |
| ECO instances | at most 1,500 (B, sign-off's frozen check) | 3 clock delays by the closing rounds | 0 added, resized, moved or removed | A: 28 against release 2.3's database; B: 0 |
| static IR drop | 3% per rail | 0.27% (worst rail) | 0.29% | 0.26% / 0.28% |
| placed cells | about 32,000 | 53,321 routed (TAPS 3) | same layout | 53,516 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 97.3% lines, 95.0% branches; 27 of 30, 16 of 20 | 27 of 30, 17 of 20 | 97.4% lines, 95.3% branches; 27 of 30, 16 / 17 of 20 |
| DRC, kit's whole deck (main, density and extra rules) | no marker beyond release 2.1's | 0 (run 026) | same GDS | 0 |
| DRC (release bars), antennas, LVS | clean | 0 (kit main rules with density, own TM2.bR deck), 0, LVS clean | same GDS | same |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

Release 2.5 meets release 2.2's power goals again, which releases 2.3 and
2.4 missed: on the new placement the tree builder made 453 leaves where it
made 539 on release 2.3's, and 148 fewer hold buffers were needed.
Sign-off's own clock power figure (clock_power_mw, every clock's tree
cells with the register clock-pin capacitance they switch) is 8.600 mW
(A), against release 2.4's 9.232 mW. The placed utilization misses the own
utilization check by 0.12 points (run 026, Known weaknesses).

## State

Both revisions of release 2.5 (commit `f467512`) end in SIGNOFF PASS with
the release bars of their own configuration (signoff/release_2_5.toml with
the locked limits), from one `make signoff SIGNOFF_ARGS=--release` on a
clean checkout of f467512 with an empty build folder and an empty home
folder, which also met the clock targets (run 026). The own checks pass on
both revisions but for the utilization check, which the placed design misses
by 0.12 points, so that make target ends with "not signed off". Revision
B's configuration holds B to A's final layout with a [frozen] table;
revision A is a new layout and has none. The kit's whole DRC deck, extra
rules included, found no marker that sign-off counts on this layout, and
`make handoff` built and read back the views of both revisions (run 026).

Closed: the closed loop on a ramp (the 42-bit integral, with its bench and
model tests, run 026), TopMetal2's space beside wide lines (TM2.bR), with the
own deck in sign-off's drc check and its drawn case in CI (run 025), the DDR
output reset, with its test (run 023), release 2.2's power goals, met again
by release 2.5, and everything of earlier releases. Open: the placed
utilization (73.92% against 72.8% within 1.0 point). Nothing is pending in
the sign-off configuration.

## Releases

Release 2.5, commit `f467512` (run 026). A clean checkout with an empty
build folder builds and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

It synthesizes the RTL, lays it out, runs revision A's closing rounds and
revision B's ECO rounds, and runs the own checks and sign-off of both
revisions. `make full-deck` runs the kit's whole
DRC deck on both revisions (one to two and a half hours a GDS; run no whole sign-off
beside it). `make handoff` then writes the
hand-off views of both revisions (GDS with fill and seal ring, LEF
abstract, Liberty and SPEF at the slow, typical and fast corners with a
func and a shift model, logical and LVS netlists, SDC of each mode) into
`build/handoff/a` and `build/handoff/b`, reads each back and compares the
timing models with flat timing (doc/integration.rst).

Earlier releases are built from their own commits; a clone holds no tags.
In a checkout of the commit, with an empty build folder:

| release | commit | what it is | build and sign-off |
|---|---|---|---|
| 2.4 | `3aa1d25` (runs 023 to 025) | release 2.3's layout with the DDR output reset added by a functional ECO, and the TopMetal2 space of TM2.bR; 32-bit loop integral | `make signoff SIGNOFF_ARGS=--release` |
| 2.4 before TM2.bR | `6a716d6` (run 024) | release 2.4 with the TopMetal2 rings 2 um apart and strap fingers 2 to 3 um from each other and the other net's wires, 14 breaks of TM2.bR a revision | `make signoff SIGNOFF_ARGS=--release` |
| 2.3 | `ebe63ed` (run 022) | release 2.2's floorplan and scripts laid out again from the repaired RTL | `make signoff SIGNOFF_ARGS=--release` |
| 2.2 | `eb624d5` (runs 019 to 021) | release 2.1's RTL with the clk_core tree by design, and the spare cell trial (`make signoff-trial`, `make full-deck` with the trial) | `make signoff SIGNOFF_ARGS=--release` |
| 2.1 | `530a26c` (run 018) | release 2.0 with the supply pad straps mended, the kit's whole DRC deck clean | `make signoff SIGNOFF_ARGS=--release` |
| 2.0 | `85e257b` (runs 016, 017) | the spare cell base, signed off with the main and density rules | `make signoff SIGNOFF_ARGS=--release` |
| 1.3 | `267a571` (run 015) | release 1.2 with the gates' test input on scan_en, metal and via masks only | `make signoff SIGNOFF_ARGS=--release` (it rebuilds release 1.2 first) |
| 1.2 | `ee199be` (runs 013, 014) | the same cells on a die of 2450 x 2185 um | `make signoff SIGNOFF_ARGS=--release` |
| 1.1 | `64d329c` (run 012) | clock gating, die of 2900 x 2284 um | `make signoff SIGNOFF_ARGS=--release` |
| 1.0 | `694b42d` (run 011) | without clock gating | `make signoff SIGNOFF_ARGS=--release` |

At `267a571`, `make signoff SIGNOFF_RELEASE=1.2` signs off release 1.2's two
revisions instead.

The scripts and patches of earlier ECOs and metal changes stay in the tree,
outside the build and CI, and run at their own commits:

| files | what they made | commit and targets |
|---|---|---|
| eco/ddr_reset.patch, eco/ddr_reset.tcl | release 2.4's functional ECO (the DDR output reset) on release 2.3's finished layout, with the rules that take the patch out of the rtl folder for release 2.3's netlist | `3aa1d25`: `make signoff SIGNOFF_ARGS=--release`, `make equivalence-base`, `make base-rtl-bad` |
| eco/gate_test_input.patch, eco/gate_test_input.tcl | release 1.3's metal-only change (the gates' test input on scan_en) on release 1.2's layout | `267a571`: `make signoff SIGNOFF_ARGS=--release` |
| eco/spare_trial.patch, eco/spare_trial.tcl, tools/spare_trial_case.sh, tests/cases/spare_trial, signoff/spare_trial.toml, signoff/release_2_2_trial.toml, designs/abeokuta_bpm_release_2_2_trial.json | the spare cell trial on release 2.2's layout | `eb624d5`: `make spare-trial`, `make own-checks-trial`, `make signoff-trial` |
| scripts/compare_masks.py, scripts/rewired_nets.py | the mask and net comparisons of a metal-only change | `eb624d5`: `make masks`, `make masks-bad`, `make rewired-nets`, `make rewired-nets-bad`; at `267a571` for release 1.3 |

The test command (`.ci/run`) passed on a clean checkout of
f467512 with an empty home folder, in 11 minutes.

## Known weaknesses

- Utilization: the placed design fills 73.92% of the core, 0.12 points
  beyond the own check's 72.8% within 1.0 point, so `make signoff` ends
  with "not signed off" although both sign-off runs pass. Design review D6
  kept release 1.2's 72.8% when the spare groups took 0.84 points, which
  left 0.16 points for growth; release 2.3's repairs and the wider integral
  took them (run 026). The target was not changed. Routing is clean.
- Power: release 2.5 meets release 2.2's goals by 0.25 mW (A) and 0.29 mW
  (B) of workload power and 0.30 mW of clock network power. The margin
  rests on the tree builder's leaf count, which moves with any change of
  the placement (539 leaves on release 2.3's placement, 453 on release
  2.5's, run 026).
- Closed loop: the bench's ramp spans 20 kHz at 50 kHz per ms; the
  integral's range across 0.78125 to 5 MHz is shown only by the reference
  model (model/test_model.py), whose closed loop is not cycle exact. The
  lag figures in the integration notes (one bin at 100 kHz per ms with KP
  20000 and KI 200) come from the model. A frame's bunch centroid varies by
  about 0.15 bin, and the bench's value in lock is the mean of two frames.
  The integral's zero test, which opens its gate for the clear, is tested
  at bits 29 and 33 only.
- Size: 53,321 routed cells against the first estimate of about 32,000. The
  tracker's multiplies and dividers, the position unit's dividers and the
  lanes' filters cost more than the plan's estimate (run 001), and the tap
  count changes little.
- Three mutants of 30 survive the bench on both revisions, and four (A) or
  three (B) of 20 in control logic (run 026). The mixer's quadrature
  saturation cannot be reached (the filter state stays below 2^29). Lost
  resets of the NCO's step flag, of a bank's stage-b valid flag and of the
  input FIFOs' core-side open flag change no output, because each follows
  its input at the first clock of any reset. A bank's sweep term in its
  stage-a valid is redundant, because no lane operation comes during a
  sweep. The SPI return toggle's edge detector and, on A, its table-wait term
  move only the return toggle, whose data is loaded long before the SPI side
  takes it. These are argued, not proved.
- The FIFO reset bench (tests/fifo_reset) delays the handshake levels
  against the pointers, not the reverse; the reverse case rests on a
  one-cycle margin in the handshake that is argued, not simulated.
- The ramp test places accepted ramp_start edges 10 to 19 samples after the
  end of a page's readout and one before it; edges 0 to 9 samples after it
  are not tested, and which samples fall before or after the end is known
  only to a core cycle or two. The bound of 450 ns at f_RF,max, where the
  input FIFOs can fill, is derived from the pipeline's stages and not
  simulated.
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
  change like release 2.2's trial spans three groups, whose nets between
  groups count in its timing. The trial was not made again on the layouts of
  releases 2.3 to 2.5.
- The group targets come from release 1.3's placement; release 2.0's own
  placement moved the units a little, and the distance rule was checked on
  release 2.5's layouts (246.2 um at most).
- The flow's wire estimate still differs from sign-off's by up to 0.29 ns on
  single endpoints of the 100 worst (mean +0.017 ns, run 014); a trial at
  7.5 ns on release 1.1 needed 3,740 instances, over revision B's limit.
- The RTL comparison of the sign-off rests on random cycles for the points
  it does not prove (run 016 gives the count), the lane multipliers'
  products among them.
- The kit's whole DRC deck takes one to two and a half hours a GDS, so `make signoff`
  keeps the release bars, which leave the extra rules out, and `make
  full-deck` runs them apart (runs 021 to 026). Sign-off's wells table writes
  516 NW.b1 markers inside the two 64 x 64 coefficient tables of its
  black-box copy of the GDS, which keeps the macros' wells but not their
  ties; the chip's own GDS gives none (doc/integration.rst).
- The tree builder's result moves by up to 0.1 ns of skew for any change of
  its inputs (run 020), so a later change of the placement or the tree's
  settings has to be judged by `make clock-targets` again. Release 2.5's
  tree came out at 0.205 / 0.130 ns of skew, and meets the targets (0.178
  / 0.104 ns) only because revision A's closing rounds delay the groups that
  arrive early: the tracker's queue entry gate, whose branch starts high in
  the tree, and two main tree leaves that drive one register each (run 026).
  The rounds judge the groups on one extraction and do not check the skew
  again after the delays are routed; `make clock-targets` does.
- The branches below the gates are held (dont_touch), so no later repair
  resizes them; a spare flop that joins a gated group whose leaves are full
  needs a spare buf_2 as a new leaf (doc/integration.rst, section "Spare
  cells"), which no trial has tried.
- Global route overflow is 13 tracks on 12 gcell edges, with the
  non-default rule on the clock nets above the leaves; detailed routing ends
  clean.
- The pad straps (since release 2.1) hold one TopVia2 array per finger end.
  With the 5 um that TM2.bR asks beside wide TopMetal2 lines, the fingers
  at the west and east VSS pads are as narrow as 3.33 um (8.33 and 5.38 um
  before, run 025); the supply enters there mostly through the ring's own
  pad connections, as in every release (run 018).
- The kit's deck runs TM2.bR but finds no pair of wide TopMetal2 lines
  (run 025), so sign-off's drc check holds the layout to that rule through
  the project's own deck (rules/topmetal2_wide_space.drc), whose drawn case
  runs in CI. No other rule of the kit was checked for the same fault.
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
| `make synth` | synthesis of the current RTL, the netlist that sign-off compares the layout with |
| `make place`, `make cts`, `make route`, `make gds` | revision A, stage by stage, from the synthesized netlist with the spare groups placed in the floorplan; `make gds` runs the closing rounds on the finished database |
| `make revision-b` | revision B from revision A's routed database |
| `make spare-check-a`, `make spare-check-b`, `make spare-table` | the spare groups against the plan; their places for the integration notes |
| `make capture-timing`, `make enable-faults` | scan_en paths and tree nets in capture; enable faults detected by scan capture |
| `make fifo-reset` | the FIFO reset handshake on a bench of its own, three seeds |
| `make full-deck`, `make kit-cell-drc` | the kit's whole DRC deck, extra rules included, on both revisions (sign-off's drc check of signoff/full_deck.toml, with time and peak memory); the deck on the 64x64 coefficient table macro alone |
| `make topmetal2-rule-case` | the own TM2.bR deck on drawn TopMetal2 line pairs: it must mark the four that break the rule and none of the five others |
| `make signoff` | own checks of both revisions, then both whole sign-off runs side by side (`SIGNOFF_ARGS=--release` for a release) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists and SDC of both revisions, each read back, and the models against flat timing |
| `make utilization`, `make scan-shift`, `make four-state` | utilization and hold-buffer share, scan shift through every chain, outputs known after reset |
| `make eco-exercise` | the timing rounds on a copy of revision A at a period that it fails |
| `make equivalence` | the synthesized netlist against the RTL (`EQUIVALENCE_NETLIST=` another netlist, the placed one in CI) |
| `make gate-duty`, `make gating-equivalence` | enable duty of every clock gate in both workloads; release 1.0's RTL against the gated netlist with the gates as enables |
| `make layer-rc`, `make rc-correlation` | the flow's layer and wire parasitics fitted to a routed layout's extraction; the flow's slack against sign-off's on the 100 worst setup endpoints |
| `make timing-report`, `make clock-report`, `make unit-picture`, `make clock-power` | routed timing at both periods, clock figures, placement by unit, clock share of the power |
| `make clock-tree`, `make clock-tree-power`, `make clock-targets`, `make clock-power-target` | the clk_core tree by level and role with its wire by layer; its workload power by role (with `SIGNOFF_OUT`); the clock targets on the routed layout and on sign-off's power |

Each own check has a target that feeds it a bad input and must fail
(`floorplan-check-bad`, `utilization-bad`, `scan-shift-bad`, `four-state-bad`,
`four-state-netlist-bad`, `eco-report-bad`, `handoff-check-bad`,
`unit-picture-bad`, `clock-power-bad`, `rc-correlation-bad`,
`spare-check-bad`, `capture-timing-bad`, `enable-faults-bad`,
`fifo-reset-bad`, `clock-targets-bad`); the own TM2.bR
deck's is `topmetal2-rule-case`, whose drawn pairs break and keep the rule.

## Layout of the repository

| folder | content |
|---|---|
| doc/ | specification (plan.rst), interface.rst, integration.rst with the spare groups' places (spare_groups.rst), design_review.rst |
| rtl/ | SystemVerilog, one module per file |
| tb/ | chip testbench, scan shift and four-state benches |
| model/ | bit-exact reference model and the case generator |
| tests/cases/ | generated test vectors, the spare cell trial's case and the own checks' bad inputs |
| tests/fifo_reset/ | bench of the FIFO reset handshake |
| tests/gating/ | release 1.0's enables and register names for the gating checks |
| constraints/ | func.sdc, shift.sdc, capture.sdc |
| flow/ | flow settings and hook scripts, the spare groups' plan and placement |
| eco/ | timing rounds on a routed database (revision A's closing rounds and revision B); outside the build, release 1.3's metal-only change, the spare cell trial and release 2.4's DDR output reset, each with its RTL patch |
| scripts/ | project checks and reports |
| rules/ | the own KLayout deck that sign-off's drc check runs (TM2.bR) |
| signoff/ | sign-off configurations of release 2.5 and the full deck, release 2.2's trial, locked limits |
| designs/ | design files for revisions A and B and release 2.2's trial |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
