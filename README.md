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

Figures are from commit `COMMIT`, runs named in `runs/`.

| target | limit | result | run |
|---|---|---|---|
| core clock, revision A | 8.695 ns | routed clk_core setup slack +1.454 ns, slow corner, extracted | 002 |
| core clock, revision B | 8.333 ns | routed clk_core setup slack +1.092 ns at 8.333 ns (revision A layout) | 002 |
| hold, fast corner | >= 0 | +0.098 ns | 002 |
| throughput at the top RF | 200.0 MSPS at 3,750 kHz | 200.0 MSPS at 3,750 kHz (bench, workload) | 005 |
| utilization | 56% | 56.1% at placement, 56.4% routed | 002 |
| hold buffers | < 8% of cell area | 0.23% | 002 |
| placed cells | about 32,000 | 58,313 instances at placement (TAPS 3) | 001 |
| static IR drop | 3% per rail | not run yet | |
| sign-off | SIGNOFF PASS | not signed off: see below | |

## State

Closed: specification, reference model, RTL, testbench (eleven runs, all
passing), constraints for the func and shift modes, floorplan with pad ring and
macro rows, power grid, scan replacement and eight stitched chains, clock trees
with the SRAM branch 0.9 ns early, routing, seal ring and GDS of revision A.
The placed netlist is proved equal to the RTL.

Open: the mutant bar (23 of 30 caught against 26), the adc_clk port skew at the
slow corner, Activ and GatPoly fill for the density rules, the kit's DRC and LVS
on the GDS, power and IR drop, the whole sign-off run, and revision B. Each miss
stands in `signoff/pending` with its figure.

## Use

The tools are the installed `signoff` command, the team's synthesis, place and
route, simulation and equivalence tools (see `tools/README.rst`), OpenROAD-flow-
scripts with the IHP SG13G2 platform, Verilator, Yosys and KLayout. `PDK_ROOT`
and `FLOW_HOME` must be set.

Test command (CI):

    make ci

Other targets: `make synth`, `make place`, `make cts`, `make route`, `make gds`,
`make scan-shift`, `make four-state`, `make equivalence`, and
`signoff run signoff/abeokuta_bpm.toml` for the whole sign-off.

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
| scripts/ | project checks and reports |
| signoff/ | sign-off configuration, locked limits, pending items |
| designs/ | design files for revisions A and B |
| runs/ | run table and run records |
| tools/ | everything specific to the team's tools |
