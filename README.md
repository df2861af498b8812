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

Figures are from the layout that `make gds` builds at commit `9d951b8` (run 009 in
`runs/`): whole sign-off runs of both revisions, with power and IR drop from a
rerun after the last bench change.

| target | limit | revision A | revision B |
|---|---|---|---|
| core clock | 8.695 ns (A), 8.333 ns (B) | setup +0.818 ns, slow corner, extracted | setup +0.456 ns at 8.333 ns |
| hold, every mode and corner | >= 0 | +0.070 ns (shift, fast) | +0.070 ns |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz (A), 5,000 kHz (B) | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 5,000 kHz |
| ECO instances | at most 1,500 | | 0 added, resized, moved or removed |
| utilization | 56% | 56.1% placed, 57.1% routed | same layout |
| hold buffers | < 8% of cell area | 1.04% (733 cells) | same layout |
| static IR drop | 3% per rail | 0.39% (78.1 mW workload) | 0.41% (80.7 mW) |
| placed cells | about 32,000 | 60,627 routed (TAPS 3) | same layout |
| coverage, mutants | 90%, 26 of 30 | 97.0% lines, 94.3% branches; 27 of 30 | same |
| DRC, LVS | clean | both pass (kit decks, main rules) | both pass |
| sign-off | SIGNOFF PASS | not signed off | not signed off |

## State

Not signed off. In the whole runs of run 009, 27 checks passed for revision A
and 28 for revision B, DRC and LVS among them: bench, gatesim, coverage,
mutants, equivalence, the RTL comparison, structure, crossings, placement,
macros, grid, routing, antenna, DRC, LVS, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions, goals, and for revision B frozen.
Power and IR drop failed there only because the workload loaded its tables
with a slow core clock; after that bench change they pass for both revisions
in runs of those two checks on the same layout, but no whole run has yet
shown them passing together with the rest.

Closed: specification, reference model, RTL (frozen, see doc/plan.rst),
testbench, constraints for the func and shift modes, floorplan with pad ring
and macro rows, power grid, scan chains, clock trees, routing, seal ring, fill
and GDS of revision A, and revision B by ECO rounds that changed no instance.

The size is far above the planned 32,000 cells: the tracker's multiplies and
dividers, the position unit's dividers and the lanes' filters cost more than
the plan's estimate (run 001), and the tap count changes little.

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
| `make scan-shift`, `make four-state` | scan shift through every chain, outputs known after reset |
| `make equivalence` | the placed netlist against the RTL |
| `make timing-report`, `make clock-report`, `make utilization` | routed timing at both periods, clock figures, utilization and hold-buffer share |
| `signoff run signoff/abeokuta_bpm.toml [-D rev=b]` | the whole sign-off of a revision |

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
