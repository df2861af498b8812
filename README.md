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

Release 2.4 is the current production base: release 2.3's layout, with a
reset of its own for the DDR output added by a functional ECO on release
2.3's finished database (eco/ddr_reset.tcl, doc/plan.rst, sections "Resets"
and "RTL freeze"), so that a soft core reset puts out_data at 0x00 within 4
adc_clk cycles of rising edge 56 of the CTRL write. Sign-off's frozen
check holds revision A's final layout to that database. Ports, pins and
outline are kept, no cell has moved, and six buffers of the old DDR clear
are removed. The clock tree is kept apart from the ECO's two new adc_clk
flops and the eight clock gates behind which the closing rounds put a delay
buffer. The supply ring's two TopMetal2 rings stand 5 um apart, and the
supply pad straps keep 5 um beside each other and the other net's wires, as
the kit's rule TM2.bR asks beside TopMetal2 lines wider than 5 um; the
project's own deck for that rule runs in sign-off's drc check (run 025).
Release 2.3 laid release 2.2's floorplan, pad ring, bond pad map, macro places,
supply grid, spare groups, clock structure and scripts out again from a
repaired RTL. Its repairs keep the five channels of a sample together
across a soft adc reset in traffic, assert a reset from either clock domain
on each FIFO side in step with that side's clock, send a page whose readout
ended 300 ns or more before an accepted ramp_start whole with its own h, N
and block (450 ns at the top RF), keep FRAMES and DROPS across a ramp_start
that is not accepted, hold DROPS at 0 during a soft core reset, and limit
the amplitude reciprocal to 2^24 - 1 (doc/plan.rst, sections "Resets" and
"Pages at the end of an acquisition"; run 022). Each repair has a test in
the chip testbench that fails on the RTL before it. Figures are from the
release runs of release 2.4 (commit `3aa1d25`, run 025); release 2.3
(run 022) is given for comparison.

| target | limit | revision A | revision B | release 2.3, A / B |
|---|---|---|---|---|
| clk_core skew at the register clock pins, slow / fast | 0.20 / 0.12 ns | 0.185 / 0.113 ns | same tree | 0.186 / 0.113 ns |
| clk_core mean insertion delay, slow | 2.2 ns | 1.938 ns | same tree | 1.938 ns |
| SRAM advance, slow, every macro | 0.8 to 1.0 ns | 0.875 to 0.943 ns | same tree | 0.875 to 0.943 ns |
| clk_core network power in the workload (cells, gates, wires, register clock pins apart) | below release 2.1's 7.679 mW; release 2.2's 15% below it (6.527 mW) | 6.836 mW (-11.0%); release 2.2's target missed | same tree | 6.836 mW |
| workload power, typical | below release 2.1's 60.25 / 61.42 mW; release 2.2's 2% below them (59.05 / 60.19 mW) | 59.31 mW; release 2.2's goal missed | 60.44 mW; missed | 59.31 / 60.43 mW |
| hold buffers | fewer than release 2.1's 1,820, < 8% of cell area | 981 (1.27%) | same layout | 982 (1.27%) |
| spare cells | 1 to 3% of the cell area, every register within 300 um of a complete group | 45 groups, 1,710 cells, 20,412 um2; farthest register 253.7 um | same layout | same groups, 253.7 um |
| die area | 2450 x 2185 um (release 1.2), locked bound 6,623,600 um2 | 5,353,250 um2 | same layout | same |
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +1.392 ns, slow corner, extracted | setup +1.030 ns at 8.333 ns | +1.392 / +1.030 ns |
| hold, every mode and corner | >= 0 | +0.062 ns (fast) | +0.062 ns | +0.062 / +0.062 ns |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz | same |
| enable faults detected by scan capture | all 296 detected or shown undetectable | 295 detected, 1 undetectable (NCO phase gate stuck open changes no state) | same netlist | same |
| ECO instances, sign-off's frozen check | at most 1,500 (B) | against release 2.3's finished database: 28 added (8 by the DDR output reset's ECO, 8 gate delays and 12 hold buffers by the closing rounds), 6 removed, 4 resized, 0 moved; 89 nets rerouted | 0 added, resized, moved or removed | 25 / 0 |
| static IR drop | 3% per rail | 0.26% (worst rail) | 0.28% | 0.26% / 0.27% |
| placed cells | about 32,000 | 53,516 routed (TAPS 3) | same layout | 53,517 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 97.4% lines, 95.3% branches; 27 of 30, 16 of 20 | 27 of 30, 17 of 20 | 97.4% lines, 95.2% branches; 26 of 30, 16 / 17 of 20 |
| DRC, kit's whole deck (main, density and extra rules) | no marker beyond release 2.1's | 0 (run 025) | same GDS | 0 |
| DRC (release bars), antennas, LVS | clean | 0 (kit main rules with density, own TM2.bR deck), 0, LVS clean | same GDS | 0 (main rules with density; TM2.bR broken 14 times, not checked then), 0, clean |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

Release 2.4 keeps release 2.3's misses of two targets that release 2.2
met: the tree builder made 539 leaves on release 2.3's placement where it
made 440 on release 2.2's, which costs 0.46 mW of clock network power, and
release 2.3's repairs and 162 more hold buffers cost about 0.3 mW of logic
power. The sign-off goals and `make clock-power-target` bound both below
release 2.1's figures. Sign-off's own clock power figure (clock_power_mw,
every clock's tree cells with the register clock-pin capacitance they
switch) is 9.232 mW (A), against release 2.2's 8.776 mW.

## State

Release 2.4 (commit `3aa1d25`) is signed off: both revisions end in SIGNOFF
PASS with the release bars of their own configuration
(signoff/release_2_4.toml with the locked limits), from one `make signoff
SIGNOFF_ARGS=--release` on a clean checkout of 3aa1d25 with an empty build
folder and an empty home folder, which also passed the own checks of both
revisions and the clock targets (run 025). Revision A's configuration holds
its final layout to release 2.3's finished database with a [frozen] table,
and revision B's holds B to A's final layout. Against the layout of
6a716d6 (run 024) only TopMetal1, TopVia2 and TopMetal2 differ: the supply
ring and pad straps keep TM2.bR, which that layout broke 14 times on each
revision. On this layout the kit's whole DRC deck, extra rules included,
found no marker that sign-off counts, and `make handoff` built and read back
the views of both revisions (run 025).

Closed: TopMetal2's space beside wide lines (TM2.bR), with the own deck in
sign-off's drc check and its drawn case in CI (run 025), the DDR output
reset, with its test (run 023), its sign-off against
release 2.3's finished database (run 024), the bound at the pins that
decides whether a page at the end of an acquisition is sent (interface
specification, "Requests that meet on one address or resource";
specification, "Pages at the end of an acquisition"), and everything of
earlier releases. Open: release 2.2's power targets (above). Nothing is
pending in the sign-off configuration.

## Releases

Release 2.4, commit `3aa1d25` (runs 023 to 025). A clean checkout with an empty
build folder builds and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

It synthesizes release 2.3's RTL (the rtl folder with eco/ddr_reset.patch
taken out) for the layout, lays it out, adds the DDR output reset by
eco/ddr_reset.tcl and runs the closing rounds, and synthesizes the current
RTL for sign-off's netlist comparison. `make full-deck` runs the kit's whole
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
| eco/gate_test_input.patch, eco/gate_test_input.tcl | release 1.3's metal-only change (the gates' test input on scan_en) on release 1.2's layout | `267a571`: `make signoff SIGNOFF_ARGS=--release` |
| eco/spare_trial.patch, eco/spare_trial.tcl, tools/spare_trial_case.sh, tests/cases/spare_trial, signoff/spare_trial.toml, signoff/release_2_2_trial.toml, designs/abeokuta_bpm_release_2_2_trial.json | the spare cell trial on release 2.2's layout | `eb624d5`: `make spare-trial`, `make own-checks-trial`, `make signoff-trial` |
| scripts/compare_masks.py, scripts/rewired_nets.py | the mask and net comparisons of a metal-only change | `eb624d5`: `make masks`, `make masks-bad`, `make rewired-nets`, `make rewired-nets-bad`; at `267a571` for release 1.3 |

The test command (`.ci/run`) passed on a clean checkout of
57b04c6 with an empty home folder, in 7 minutes.

## Known weaknesses

- Power: release 2.4, like release 2.3, misses release 2.2's goals (workload
  59.31 / 60.44 mW against 59.05 / 60.19, clk_core network 6.836 mW against
  6.527). The tree
  builder's leaves hold 5.4 registers on average on the repaired placement,
  against 6.6 on release 2.2's, with slews and cluster spans well inside
  their limits; a trial that let the leaf buffers drive their whole
  capacitance limit built the same tree (run 022).
- Size: 53,517 routed cells against the first estimate of about 32,000. The
  tracker's multiplies and dividers, the position unit's dividers and the
  lanes' filters cost more than the plan's estimate (run 001), and the tap
  count changes little.
- Three mutants of 30 survive the bench on both revisions, and four (A) or
  three (B) of 20 in control logic (run 023). The mixer's quadrature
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
  groups count in its timing. The trial was not made again on the layout of
  release 2.3 or 2.4.
- The group targets come from release 1.3's placement; release 2.0's own
  placement moved the units a little, and the distance rule was checked on
  release 2.4's layouts (253.7 um at most).
- The flow's wire estimate still differs from sign-off's by up to 0.29 ns on
  single endpoints of the 100 worst (mean +0.017 ns, run 014); a trial at
  7.5 ns on release 1.1 needed 3,740 instances, over revision B's limit.
- The RTL comparison of the sign-off rests on random cycles for the points
  it does not prove (run 016 gives the count), the lane multipliers'
  products among them.
- The kit's whole DRC deck takes one to two and a half hours a GDS, so `make signoff`
  keeps the release bars, which leave the extra rules out, and `make
  full-deck` runs them apart (runs 021 to 025). Sign-off's wells table writes
  516 NW.b1 markers inside the two 64 x 64 coefficient tables of its
  black-box copy of the GDS, which keeps the macros' wells but not their
  ties; the chip's own GDS gives none (doc/integration.rst).
- The tree builder's result moves by up to 0.1 ns of skew for any change of
  its inputs (run 020), so a later change of the placement or the tree's
  settings has to be judged by `make clock-targets` again. Release 2.4
  meets the fast-corner skew target by 7 ps. A new layout of release 2.4's
  RTL with the same scripts missed it (0.246 / 0.197 ns, SRAM advance up to
  1.005 ns; at `50bbeeb`, `make gds clock-targets`), which is why release
  2.4 is an ECO on release 2.3's layout (run 023).
- Release 2.4's layout is release 2.3's netlist with the DDR output reset
  put in by eco/ddr_reset.tcl, and the build takes release 2.3's RTL from the
  rtl folder through eco/ddr_reset.patch. A further RTL change needs another
  ECO of this kind, or a new layout, which then has to meet the clock
  targets anew. The ECO's two flops lengthen scan chain 0 by two.
- Revision A's frozen check names the eight clock gates that the closing
  rounds delay among its exceptions, so their new clock drivers are judged
  by sign-off's timing and clock checks and by `make clock-targets`, not by
  the frozen check. Its exceptions are the tools' instance names, which a
  change of the ECO or the rounds renumbers.
- The branches below the gates are held (dont_touch), so no later repair
  resizes them; a spare flop that joins a gated group whose leaves are full
  needs a spare buf_2 as a new leaf (doc/integration.rst, section "Spare
  cells"), which no trial has tried.
- Global route overflow is 18 tracks on 18 gcell edges, with the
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
| `make place`, `make cts`, `make route`, `make gds` | revision A, stage by stage, from release 2.3's netlist with the spare groups placed in the floorplan; `make gds` adds the DDR output reset (eco/ddr_reset.tcl) before the closing rounds |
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
| `make equivalence`, `make equivalence-base` | the synthesized netlist against the RTL; the placed netlist against release 2.3's RTL |
| `make gate-duty`, `make gating-equivalence` | enable duty of every clock gate in both workloads; release 1.0's RTL against the gated netlist with the gates as enables |
| `make layer-rc`, `make rc-correlation` | the flow's layer and wire parasitics fitted to a routed layout's extraction; the flow's slack against sign-off's on the 100 worst setup endpoints |
| `make timing-report`, `make clock-report`, `make unit-picture`, `make clock-power` | routed timing at both periods, clock figures, placement by unit, clock share of the power |
| `make clock-tree`, `make clock-tree-power`, `make clock-targets`, `make clock-power-target` | the clk_core tree by level and role with its wire by layer; its workload power by role (with `SIGNOFF_OUT`); the clock targets on the routed layout and on sign-off's power |

Each own check has a target that feeds it a bad input and must fail
(`floorplan-check-bad`, `utilization-bad`, `scan-shift-bad`, `four-state-bad`,
`four-state-netlist-bad`, `eco-report-bad`, `handoff-check-bad`,
`unit-picture-bad`, `clock-power-bad`, `rc-correlation-bad`,
`spare-check-bad`, `capture-timing-bad`, `enable-faults-bad`,
`fifo-reset-bad`, `clock-targets-bad`, `base-rtl-bad`); the own TM2.bR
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
| eco/ | the DDR output reset's functional ECO and the RTL patch that separates release 2.3's RTL from the current one, timing rounds on a routed database (revision A's closing rounds and revision B); outside the build, release 1.3's metal-only change and the spare cell trial, each with its RTL patch |
| scripts/ | project checks and reports |
| rules/ | the own KLayout deck that sign-off's drc check runs (TM2.bR) |
| signoff/ | sign-off configurations of release 2.4 and the full deck, release 2.2's trial, locked limits |
| designs/ | design files for revisions A and B and release 2.2's trial |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
