Release 2.0: a new base with spare cells
========================================

Release 1.3 carries no spare cell, so a metal-only change of it can only
move pins between existing nets. Release 2.0 implements release 1.3's
function again, from rtl/ (release 1.3's patched RTL, every clock gate's
test input on scan_en), on release 1.2's die, pad ring, bond pad map, macro
positions and supply grid, with 45 groups of spare cells placed in the
floorplan (specification, section "Spare cells"; review rows D1 to D13).
Revision B comes from revision A by the ECO rounds at 8.333 ns. A file
comparison of rtl/ with the copy that make patched for release 1.3 at
267a571 (build/gate_test/rtl there) is empty, and both synthesize to the
same netlist, byte for byte.

.. figure:: ../doc/img/units.png
   :width: 60%

   Release 2.0's placement by unit (``make unit-picture``), with the 45
   spare groups in black.

Plan and build
--------------

scripts/spare_mix.py counts the cell kinds of the control units in the
synthesized netlist, and the group's mix follows the register port's and
the output link's logic: two sg13g2_sdfrbpq_1 flops (reset and scan, the
design's flop) and 26 gates of 20 kinds at strength 1, with ten tie-low
cells, 453.6 um2 a group. scripts/spare_plan.py put two groups at the
centres of the registers of each control unit in release 1.3's placement,
then groups at the legal point nearest to the free point farthest from any
group, until every free point of the core lay within 250 um: 45 groups in
flow/spare_groups.tcl. flow/spare_cells.tcl builds them after the power
grid, each a fixed, dont_touch block of five rows 28.32 um wide between two
TopMetal1 straps, every input on a tie of its group with at most 8 loads::

    spare cells: 45 groups, 1710 cells, 20412.0 um2, blocks 28.32 um wide
    spare groups: 45, complete 45; spare cells 1710, 20412 um2
    registers: 7755; farthest from a complete group: 252.8 um (u_core.u_tracker.u_mixer.quadrature_low[4]$_DFF_PN0_), limit 300 um
    verdict: PASS

(the check on the routed layout; at placement the farthest register lay
277.4 um away). The placer worked round the blocks; placed utilization is 73.56% against
release 1.2's 72.8% (the check allows 1.0 point), and the floorplan check
passed with the same eight chains (969 or 970 flops, spare flops left out).

A first build tied the spare flops' clock pins nowhere, since the script
took signal inputs only; the spare check found 90 flops with CLK on no net
and the script now ties clock inputs too. A second build named each tie
net as its tie cell, which stopped the netlist simulation of the scan shift
check (an instance with the name of a net); the nets are now
spare_<group>_low_<index>.

Timing closure
--------------

The flow closed revision A with no closing round, and revision B's rounds
changed nothing, so both revisions share one layout and one GDS::

    start: setup slow 1.064 ns, hold slow 0.277 ns, hold fast 0.080 ns at 8.695 ns
    round 1: setup and hold met, no instance changed
    start: setup slow 0.875 ns, hold slow 0.277 ns, hold fast 0.080 ns at 8.333 ns
    all rounds: added 0, resized 0, moved 0, removed 0 (0 of at most 1500)

Sign-off's worst setup at 8.695 ns is the SPI crossing from held_addr into
return_data[1], +1.064 ns under its 8.0 ns bound; within clk_core it is the
tracker's phase error into the loop's proportional product, +1.237 ns at
8.695 ns and +0.875 ns at 8.333 ns (revision B's worst), all at the slow
corner. Hold is +0.080 ns at the fast
corner in func, shift and capture. The flow's own report on its final
extraction gave +1.273 and +0.973 ns (``make timing-report``).

Before and after
----------------

.. list-table:: Release 2.0 against release 1.3 (sign-off figures)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.3 (run 015)
     - release 2.0
   * - die (um, um2)
     - 2450 x 2185, 5,353,250
     - same
   * - cells, routed (cell area)
     - 52,032 (923,842 um2)
     - 53,790 with 1,710 spares (946,066 um2)
   * - spare cells
     - none
     - 45 groups, 20,412 um2 (2.2%), every register within 252.8 um of a group
   * - placed utilization; global route overflow
     - 72.8%; 15
     - 73.56%; 32
   * - routed wire (sign-off)
     - 2.625 m
     - 2.651 m
   * - worst setup, func, slow, A at 8.695 / B at 8.333
     - +1.184 / +0.822 ns
     - +1.064 / +0.875 ns (A: SPI crossing into return_data[1]; B: phase error into the loop)
   * - worst setup, func, typical / fast
     - +2.662 / +3.287 ns
     - +2.625 / +3.304 ns
   * - worst setup, shift and capture, slow / typical / fast
     - +2.806 / +5.301 / +6.506 ns
     - +2.751 / +5.264 / +6.482 ns
   * - worst hold, func, shift and capture, slow / typical / fast
     - +0.268 / +0.178 / +0.085 ns
     - +0.277 / +0.161 / +0.080 ns
   * - clk_core latency, slow, mean; skew, slow / fast (``make clock-report``)
     - 2.78 ns; 0.474 / 0.244 ns
     - 2.70 ns; 0.527 / 0.312 ns
   * - NCO phase registers to the coefficient tables' pins, lane 1 / lane 0 (``make macro-distance``, placement)
     - 458 / 589 um
     - 493 / 623 um
   * - test_mode tree: nets, repeaters, loads, largest fanout (``make tree-cells``)
     - 64 nets; 63 repeaters (14 buf_1, 10 buf_2, 15 buf_4, 7 buf_8, 3 buf_16, 7 inv_1, 2 inv_2, 4 inv_4, 1 inv_8); 40 loads; 6
     - 42 nets; 41 repeaters (7 buf_1, 12 buf_2, 7 buf_4, 6 buf_8, 3 buf_16, 4 inv_1, 1 inv_4, 1 inv_8); 40 loads; 6
   * - static IR drop, worst rail, A / B
     - 0.29% / 0.30%
     - 0.33% / 0.34%
   * - workload power, A / B (limit 60.91 / 62.12 mW)
     - 60.31 / 61.50 mW
     - 60.26 / 61.43 mW
   * - leakage, A
     - 
     - 0.014 mW
   * - hold buffers, share of cell area
     - 1,915, 2.43%
     - 1,791, 2.33%
   * - instances changed by A's closing rounds and by B's rounds
     - 0 and 0
     - 0 and 0
   * - coverage, A; mutants A / B (all, control)
     - 97.2%, 94.6%; 26 and 17 / 26 and 18 of 30 and 20
     - 97.2%, 94.6%; 26 and 17 / 26 and 18 of 30 and 20
   * - enable faults detected by scan capture, of 296
     - 295, 1 undetectable
     - 295, 1 undetectable
   * - RTL comparison: points on random cycles, of all
     - 464 (A), 569 (B) of 25,337
     - 565 of 25,340 (A and B)
   * - DRC (kit deck, main rules with density), antennas, LVS
     - 0, 0, clean
     - 0, 0, clean

Own checks
----------

``make signoff`` runs the own checks of both revisions before the whole
runs::

    floorplan check passed
    utilization: placed within 1.0 point of 72.8%, hold buffers under 8.0% of the cell area
    scan shift: all 8 chains passed
    four_state: outputs passed on build/scan_shift/6_final.v
    spare groups: 45, complete 45; spare cells 1710, 20412 um2
    registers: 7755; farthest from a complete group: 252.8 um (u_core.u_tracker.u_mixer.quadrature_low[4]$_DFF_PN0_), limit 300 um
    capture timing met
    enable faults PASS: 296 faults: 295 detected, 1 undetectable, 0 undetected
    four_state: outputs passed on build/scan_shift/revb/6_final.v
    eco report: timing met at 8.333 ns with 0 instances changed

The equivalence check of the placed netlist (CI) passed with the spares in
it; the checker leaves the spare flops out as unobservable. Sign-off's
structure, equivalence and crossing checks took the spares without an
entry. Both whole runs (``signoff run signoff/release_2_0.toml --record``,
revision B with ``-D rev=b``) ended in SIGNOFF PASS::

    PASS  lvs          26 of 26 items passed, 3086 s
    PASS  rtl          7 of 7 items passed, 3192 s
    PASS  mutants      2 of 2 items passed, 3242 s
    PASS  drc          3 of 3 items passed, 4019 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-0-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed, 777 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-0-b: 30 passed; not applicable: rebuilt, levels, faults, record

Release runs
------------

The release commit is 85e257b. In the working tree at that commit both
revisions ran ``signoff run signoff/release_2_0.toml --release`` side by
side (7 cores each, with the trial's whole run beside them) and ended in
SIGNOFF PASS, with the lock compared and passed and every figure equal to
the whole runs above, the simulator's run time aside (106 figures of A, 112
of B)::

    PASS  lock         2 of 2 items passed, 2 s
    PASS  mutants      2 of 2 items passed, 3194 s
    PASS  lvs          26 of 26 items passed, 3495 s
    PASS  drc          3 of 3 items passed, 3852 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-0-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 752 s
    PASS  mutants      2 of 2 items passed, 3110 s
    PASS  lvs          26 of 26 items passed, 3219 s
    PASS  drc          3 of 3 items passed, 4455 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-0-b: 31 passed; not applicable: rebuilt, levels, faults

Then, with no other run on the machine, a clean clone of 85e257b, with no
build folder and an empty home folder, ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized, placed and routed revision A
with the spare groups (its final DEF is byte-identical to the working
tree's), built revision B (the same), passed the own checks::

    floorplan check passed
    utilization: placed within 1.0 point of 72.8%, hold buffers under 8.0% of the cell area
    scan shift: all 8 chains passed
    four_state: outputs passed on the RTL
    four_state: outputs passed on build/scan_shift/6_final.v
    registers: 7755; farthest from a complete group: 252.8 um (u_core.u_tracker.u_mixer.quadrature_low[4]$_DFF_PN0_), limit 300 um
    capture timing met
    enable faults PASS: 296 faults: 295 detected, 1 undetectable, 0 undetected
    four_state: outputs passed on build/scan_shift/revb/6_final.v
    eco report: timing met at 8.333 ns with 0 instances changed

and both whole runs side by side ended in SIGNOFF PASS, 72 minutes after the
command started::

    PASS  lvs          26 of 26 items passed, 2408 s
    PASS  mutants      2 of 2 items passed, 2542 s
    PASS  drc          3 of 3 items passed, 3126 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-0-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 2604 s
    PASS  drc          3 of 3 items passed, 3214 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-0-b: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so its lock check has
nothing to compare; the working tree's runs compared it and passed. Every
figure of the clean clone's runs equals the working tree's (106 figures of
A, 112 of B), the simulator's run time aside, and the README's figures are
these runs'.

What was not run
----------------

The kit's extra DRC rules were not run, as at every release of this size.
No full stuck-at fault count of the chip was run; the enable fault count
covers the 148 gates' GATE pins. The spare flops are outside the scan
chains and are not tested by scan; no spare cell is tested until an ECO
uses it.
