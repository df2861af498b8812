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

Release 2.2 is the production base: release 2.1's RTL, synthesized netlist,
die, pad ring, bond pad map, macro places, supply grid and spare groups with
a clk_core tree built by design (doc/plan.rst, section "Clock structure").
Each clock gate's branch is built first and held, the SRAM tree on strong
buffers, and the main trees with leaves of eight clock pins within 100 um,
so that the tree is balanced against branches whose delay is known.
Revision A's closing rounds give a delay cell to gates whose registers come
out early on the final extraction (runs 019, 020, 021). A trial functional
ECO (STATUS bit 8, made from spare cells alone) shows that the spares can
still be used; it does not ship. Figures are from the release runs of
release 2.2 at commit `eb624d5` (run 021); release 2.1 (run 018, clock
figures run 019) is given for comparison.

| target | limit | revision A | revision B | release 2.1, A / B |
|---|---|---|---|---|
| clk_core skew at the register clock pins, slow / fast | 0.20 / 0.12 ns | 0.163 / 0.117 ns | same tree | 0.518 / 0.261 ns |
| clk_core mean insertion delay, slow | 2.2 ns | 1.940 ns | same tree | 2.659 ns |
| SRAM advance, slow, every macro | 0.8 to 1.0 ns | 0.871 to 0.914 ns | same tree | 0.776 to 0.839 ns |
| clk_core network power in the workload (cells, gates, wires, register clock pins apart) | 15% below release 2.1 (6.527 mW) | 6.380 mW (-16.9%) | same tree | 7.679 mW |
| workload power, typical | 2% below release 2.1 (59.05 / 60.19 mW) | 58.56 mW | 59.66 mW | 60.25 / 61.42 mW |
| hold buffers | fewer than release 2.1's 1,820, < 8% of cell area | 820 (1.08%) | same layout | 1,820 (2.35%) |
| DRC, kit's whole deck (main, density and extra rules) | no marker beyond release 2.1's | 0 (run 021) | same GDS | 0 |
| spare cells | 1 to 3% of the cell area, every register within 300 um of a complete group | 45 groups, 1,710 cells, 20,412 um2; farthest register 252.8 um | same layout | same groups, 252.8 um |
| die area | 2450 x 2185 um (release 1.2), locked bound 6,623,600 um2 | 5,353,250 um2 | same layout | same |
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +1.478 ns, slow corner, extracted | setup +1.224 ns at 8.333 ns | +1.415 / +1.140 ns |
| hold, every mode and corner | >= 0 | +0.088 ns (fast) | +0.088 ns | +0.074 / +0.074 ns |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz | same |
| enable faults detected by scan capture | all 296 detected or shown undetectable | 295 detected, 1 undetectable (NCO phase gate stuck open changes no state) | same netlist | same |
| ECO instances | at most 1,500 (B) | 8 in A's closing rounds (4 gate delays, 2 hold buffers, 2 resized) | 0 added, resized, moved or removed | 0 / 0 |
| static IR drop | 3% per rail | 0.27% (worst rail) | 0.28% | 0.29% / 0.30% |
| placed cells | about 32,000 | 51,753 routed (TAPS 3) | same layout | 53,911 |
| coverage, mutants | 90%, 26 of 30, 14 of 20 | 97.2% lines, 94.6% branches; 26 of 30, 17 of 20 | 26 of 30, 18 of 20 | same |
| DRC (release bars), antennas, LVS | clean | 0 (kit main rules with density), 0, LVS clean | same GDS | same |
| sign-off | SIGNOFF PASS | SIGNOFF PASS (release) | SIGNOFF PASS (release) | SIGNOFF PASS (release) |

Sign-off's own clock power figure (clock_power_mw, every clock's tree cells
with the register clock-pin capacitance they switch) is 8.776 mW against
release 2.1's 10.172 mW, 13.7% lower.

The spare cell trial, made again on release 2.2's revision A (run 021;
release 2.1's trial in run 018):

| target | limit | trial on release 2.2 | trial on release 2.1 |
|---|---|---|---|
| spare cells used | spares only | 1 flop and 17 gates from groups g21, g28 and g32 | the same 18 |
| instances added, resized, moved, removed | 0 | 0; 39 nets rewired, 22 rerouted | 0; 39 nets rewired, 38 rerouted |
| base layers against the release's revision A | all equal | 20 base layers equal; 12 metal and via masks changed | 20 base layers equal; 12 metal and via masks changed |
| own case (tests/cases/spare_trial) | passes on the trial's netlist | passes | passes |
| DRC, kit's whole deck | no marker | 0 (run 021) | 0 |
| setup, every mode and corner; hold | >= 0 | +0.713 ns (SPI crossing into return_data[8]); hold +0.074 ns | +0.811 ns; hold +0.070 ns |
| sign-off with [frozen] base layers, ports, pins, pin order, outline, clock tree | SIGNOFF PASS | SIGNOFF PASS (whole run); power 58.57 mW | SIGNOFF PASS (whole run); power 60.27 mW |

## State

Release 2.2 (commit `eb624d5`) is signed off: both revisions end in SIGNOFF
PASS with the release bars of their own configuration
(signoff/release_2_2.toml with the locked limits) in the working tree at
that commit, and from one `make signoff SIGNOFF_ARGS=--release` on a clean
checkout of that commit with an empty build folder and an empty home
folder, alone on the machine, with the same figures and byte-identical
DEFs (run 021, section "Release runs"). Both runs also met the clock
targets (`make clock-targets`, `make clock-power-target`). The kit's whole
DRC deck, extra rules included, finds no marker on release 2.2's GDS (both
revisions share it) and on its spare cell trial's (run 021). The trial ends
in SIGNOFF PASS in a whole run of its own configuration
(signoff/spare_trial.toml, with release 2.2's base layers, ports, pins, pin
order, outline and clock tree kept). Nothing is pending.

Closed: release 2.1's hand-off views rebuilt and checked (`make handoff`,
run 019), the 516 NW.b1 markers traced to sign-off's black-box copy of the
kit macros (doc/integration.rst, section "Hand-off views"), release 2.1's
clock tree measured and diagnosed (run 019), the clock plan redesigned and
reviewed (doc/plan.rst, section "Clock structure"; doc/design_review.rst
rows K1 to K5), the trials (run 020), release 2.2 with its clock targets
(`make clock-targets`, `make clock-power-target`) and every figure of
release 2.1 held, and everything of earlier releases. Nothing is pending.

## Releases

Release 2.2, commit `eb624d5` (run 021). A clean checkout with an empty
build folder builds and signs off both revisions with

    make signoff SIGNOFF_ARGS=--release

the spare cell trial with `make signoff-trial`, and runs the kit's whole
DRC deck on both revisions and the trial with `make full-deck` (one to
two hours a GDS; run no whole sign-off beside it). `make handoff` then writes the
hand-off views of both revisions (GDS with fill and seal ring, LEF
abstract, Liberty and SPEF at the slow, typical and fast corners with a
func and a shift model, logical and LVS netlists, SDC of each mode) into
`build/handoff/a` and `build/handoff/b`, reads each back and compares the
timing models with flat timing (doc/integration.rst).

Earlier releases are built from their own commits; a clone holds no tags.
In a checkout of the commit, with an empty build folder:

| release | commit | what it is | build and sign-off |
|---|---|---|---|
| 2.1 | `530a26c` (run 018) | release 2.0 with the supply pad straps mended, the kit's whole DRC deck clean | `make signoff SIGNOFF_ARGS=--release` |
| 2.0 | `85e257b` (runs 016, 017) | the spare cell base, signed off with the main and density rules | `make signoff SIGNOFF_ARGS=--release` |
| 1.3 | `267a571` (run 015) | release 1.2 with the gates' test input on scan_en, metal and via masks only | `make signoff SIGNOFF_ARGS=--release` (it rebuilds release 1.2 first) |
| 1.2 | `ee199be` (runs 013, 014) | the same cells on a die of 2450 x 2185 um | `make signoff SIGNOFF_ARGS=--release` |
| 1.1 | `64d329c` (run 012) | clock gating, die of 2900 x 2284 um | `make signoff SIGNOFF_ARGS=--release` |
| 1.0 | `694b42d` (run 011) | without clock gating | `make signoff SIGNOFF_ARGS=--release` |

At `267a571`, `make signoff SIGNOFF_RELEASE=1.2` signs off release 1.2's two
revisions instead. The test command (`.ci/run`) passed on a clean checkout
of 2eea280 with an empty home folder, in 11 minutes.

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
  placement (releases 2.1 and 2.2 keep it) moved the units a little, and the
  distance rule was checked on release 2.2's layouts (252.8 um at most).
- The flow's wire estimate still differs from sign-off's by up to 0.29 ns on
  single endpoints of the 100 worst (mean +0.017 ns, run 014); a trial at
  7.5 ns on release 1.1 needed 3,740 instances, over revision B's limit.
- The RTL comparison of the sign-off rests on random cycles for the points
  it does not prove (run 016 gives the count), the lane multipliers'
  products among them.
- The kit's whole DRC deck takes about two hours a GDS (its front-end
  extra rule set alone 1 h 50 min on one core), so `make signoff` keeps the
  release bars, which leave the extra rules out, and `make full-deck` runs
  them apart (runs 018, 021). Sign-off's wells table writes 516 NW.b1
  markers inside the two 64 x 64 coefficient tables of its black-box copy of
  the GDS, which keeps the macros' wells but not their ties; the chip's own
  GDS gives none (doc/integration.rst).
- The tree builder's result moves by up to 0.1 ns of skew for any change of
  its inputs (run 020), so a later change of the placement or the tree's
  settings has to be judged by ``make clock-targets`` again. Release 2.2
  meets the fast-corner skew target by 3 ps, and only after the closing
  rounds' four gate delays.
- Sign-off's own clock power figure (every clock's tree cells with the
  register clock-pin capacitance they switch) fell by 13.7%, less than the
  clk_core network's 16.9%; the register pins and the adc_clk and spi_sck
  trees did not change (run 021).
- The branches below the gates are held (dont_touch), so no later repair
  resizes them; a spare flop that joins a gated group whose leaves are full
  needs a spare buf_2 as a new leaf (doc/integration.rst, section "Spare
  cells"), which the trial did not try.
- Global route overflow is 34 tracks on 31 gcell edges (release 2.1: 19),
  with the non-default rule on the clock nets above the leaves; detailed
  routing ends clean.
- The pad straps (since release 2.1) hold one TopVia2 array per finger end, and a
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
| `make capture-timing`, `make enable-faults`, `make masks`, `make rewired-nets` | scan_en paths and tree nets in capture; enable faults detected by scan capture; masks of the trial against release 2.2; the rewired nets and their picture |
| `make full-deck`, `make kit-cell-drc` | the kit's whole DRC deck, extra rules included, on both revisions and the trial (sign-off's drc check of signoff/full_deck.toml, with time and peak memory); the deck on the 64x64 coefficient table macro alone |
| `make signoff` | own checks of both revisions, then both whole sign-off runs side by side (`SIGNOFF_ARGS=--release` for a release) |
| `make handoff` | GDS, LEF, Liberty and SPEF at three corners, netlists and SDC of both revisions, each read back, and the models against flat timing |
| `make utilization`, `make scan-shift`, `make four-state` | utilization and hold-buffer share, scan shift through every chain, outputs known after reset |
| `make eco-exercise` | the timing rounds on a copy of revision A at a period that it fails |
| `make equivalence` | the placed netlist against the RTL |
| `make gate-duty`, `make gating-equivalence` | enable duty of every clock gate in both workloads; release 1.0's RTL against the gated netlist with the gates as enables |
| `make layer-rc`, `make rc-correlation` | the flow's layer and wire parasitics fitted to a routed layout's extraction; the flow's slack against sign-off's on the 100 worst setup endpoints |
| `make timing-report`, `make clock-report`, `make unit-picture`, `make clock-power` | routed timing at both periods, clock figures, placement by unit, clock share of the power |
| `make clock-tree`, `make clock-tree-power`, `make clock-targets`, `make clock-power-target` | the clk_core tree by level and role with its wire by layer; its workload power by role (with `SIGNOFF_OUT`); release 2.2's clock targets on the routed layout and on sign-off's power |

Each own check has a target that feeds it a bad input and must fail
(`floorplan-check-bad`, `utilization-bad`, `scan-shift-bad`, `four-state-bad`,
`four-state-netlist-bad`, `eco-report-bad`, `handoff-check-bad`,
`unit-picture-bad`, `clock-power-bad`, `rc-correlation-bad`,
`spare-check-bad`, `spare-trial-rtl-bad`, `spare-trial-case-bad`,
`capture-timing-bad`, `enable-faults-bad`, `masks-bad`, `rewired-nets-bad`,
`clock-targets-bad`).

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
| signoff/ | sign-off configurations of release 2.2, the trial and the full deck, locked limits |
| designs/ | design files for revisions A and B and the trial |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
