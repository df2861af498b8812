Release 1.3: scan capture of the clock gate enables
===================================================

Release 1.2 took test_mode on every clock gate's test input, so every gate
was open in the capture cycle of a scan test and no scan pattern observed a
gate's enable (review row G3). Release 1.3 takes scan_en there instead, as a
metal-only ECO on release 1.2's routed revision A: the same cells in the same
places, the same fill cells and the same layers below Metal1, with 35 pins
moved between existing nets of the test_mode and scan_en trees and 55 nets
routed again. The RTL change is a patch on a copy of rtl/, and release 1.3
has its own sign-off configuration (specification, section "Scan capture of
the gate enables"; review rows C1 to C13).

.. figure:: img/gate_test_rewired.png
   :width: 60%

   The 55 rewired nets of release 1.3's revision A (``make rewired-nets``):
   scan_en nets that gained a load in red, test_mode nets that lost one in
   blue, moved repeater inputs as filled and moved gate test inputs as open
   squares. The rest of the layout is release 1.2's (img/routed.png).

Cause and fix
-------------

A stuck enable passed every scan test of release 1.2. Scan capture detected
0 of the 296 enable faults on release 1.2's routed netlist (``make
enable-faults-bad``), because SCE = test_mode = 1 opened every gate in
capture. The ECO (eco/gate_test_input.tcl) traces both trees from
their pads, moves each test_mode branch that feeds only gate test inputs at
its head repeater (17 branches, 130 gates) and each other gate test input by
itself (18), each to the nearest scan_en net of the same inversion with a
free load under the fanout limit of 8, and routes only the nets whose pins
changed. The router kept every other wire: the routed DEF differs from
release 1.2's in the wiring of exactly the 55 nets whose connections changed,
and in the metal fill (``make rewired-nets``). Sign-off counts 56 rerouted
nets; no component differs::

    rewired: 35 pins, 55 nets, 148 gates on scan_en, 0 test_mode nets left without a load
    round 1: nets routed again 55; added 0, resized 0, moved 0, removed 0; 0 router violations,
      0 antenna violations, routed 1

Revision B's rounds at 8.333 ns on release 1.3's revision A found setup and
hold met and changed no instance, so both revisions share one layout and one
GDS::

    start: setup slow 0.822 ns, hold slow 0.268 ns, hold fast 0.085 ns at 8.333 ns
    round 1: setup and hold met, no instance changed
    all rounds: added 0, resized 0, moved 0, removed 0 (0 of at most 1500)

.. list-table:: Moved pins by unit (a branch that reaches gates of several
   units counts once in each)
   :header-rows: 1
   :widths: 40 30 30

   * - unit
     - gates
     - pins moved
   * - position unit
     - 43
     - 15
   * - input unit (FIFOs)
     - 27
     - 4
   * - phase queue
     - 18
     - 2
   * - tracker
     - 17
     - 5
   * - output link
     - 17
     - 9
   * - register port
     - 10
     - 5
   * - lanes 0 and 1
     - 6 and 6
     - 5 and 4
   * - accumulators a to d
     - 1 each
     - 1 each
   * - total
     - 148
     - 35

Capture mode
------------

The capture cycle is a timed mode of release 1.3's sign-off
(constraints/capture.sdc): the shift mode with scan_en an input of the scan
clock that changes 5 ns after a falling edge, while the clocks are low. Its
worst paths are those of the shift mode, and ``make capture-timing`` gives
the scan_en paths on OpenROAD's extraction::

    slow_1p08V_125C:
    clock gate test inputs: 148 of 148 on scan_en, setup 9.894 ns, hold 23.99 ns
    flop scan enables: 7754 of 7754 on scan_en, setup 9.075 ns, hold 4.956 ns
    u_pad_scan_en tree: 1395 nets, 7902 loads, largest fanout 8, largest slew 1.315 ns, 0 nets over a slew, capacitance or fanout limit
    u_pad_test_mode tree: 64 nets, 40 loads, largest fanout 6, largest slew 0.411 ns, 0 nets over a slew, capacitance or fanout limit
    fast_1p32V_m40C:
    clock gate test inputs: 148 of 148 on scan_en, setup 12.379 ns, hold 24.394 ns
    flop scan enables: 7754 of 7754 on scan_en, setup 12.098 ns, hold 4.855 ns

A first protocol let scan_en change anywhere from 0 to 5 ns after a falling
edge. Sign-off's capture mode then missed hold by 0.071 ns at the fast corner
(0.042 ns at typical) from scan_en to the scan enables of the falling-edge
converter capture flops, whose edge scan_en could follow at once. The
tester now changes scan_en 5 ns after the edge, which leaves 4.86 ns. An
earlier protocol, with scan_en changing 10 ns after a rising edge while the
clocks were high, made the falling-edge flops capture at the end of the
last shift pulse, before the capture edge, which the specification's order
of events and the simulated capture did not follow. On release 1.2's layout
the check fails with 0 of 148 gate test inputs on scan_en, and on release
1.3's under a 0.2 ns transition limit (``make capture-timing-bad``).

The largest slew of the scan_en tree, 1.315 ns at the slow corner, is on a
branch that moved from test_mode with its repeaters, where it had the same
slew.

Masks
-----

``make masks`` compares release 1.2's revision A GDS with release 1.3's
revisions A and B, layer by layer over the whole die with fill, seal ring
and pads. Twelve masks changed, all metal or via layers, and all 20 base
layers are equal (the same for revision B)::

    12 layers differ:
      Metal2.drawing  10/0   metal/via  180.2461
      Metal2.filler   10/22  metal/via  520.8850
      Via1.drawing    19/0   metal/via  0.7220
      Via2.drawing    29/0   metal/via  11.6964
      Metal3.drawing  30/0   metal/via  544.9328
      Metal3.filler   30/22  metal/via  879.0806
      Via3.drawing    49/0   metal/via  4.4042
      Metal4.drawing  50/0   metal/via  354.8710
      Metal4.filler   50/22  metal/via  925.6994
      Via4.drawing    66/0   metal/via  1.8050
      Metal5.drawing  67/0   metal/via  367.4620
      Metal5.filler   67/22  metal/via  1671.8400
    verdict: PASS, metal-only change (12 metal or via layers changed, 20 base layers equal)

Metal1, TopVia1, TopMetal1, TopVia2 and TopMetal2, and the Activ and GatPoly
fill, came out equal. ``make masks-bad`` moves one cell by one site in a copy
of release 1.2's GDS, and the comparison then fails on Activ, GatPoly, Cont
and pSD.

Enable faults
-------------

``make enable-faults`` counts the stuck-at-0 and stuck-at-1 faults on the
GATE pin of each of the 148 gates (296 faults) that scan capture detects on
the routed netlist: shift in through all eight chains, one capture edge with
scan_en low, test_mode and rst_n high, shift out, and compare with the
fault-free netlist. The capture edge goes to one clock pad a pattern, as the
tester gives it. 64 random patterns (seed 7) take clk_core, adc_clk and
spi_sck in turn. Every fault left is then analysed on its enable's cone with
a SAT solver (python-sat, on the cells' Liberty functions), which either
gives a scan state that sets the enable opposite to the stuck value and lets
a flop behind the gate change, or proves that none exists. Each such state
becomes a targeted pattern on the gate's own clock and is simulated. 123
gates are on clk_core and 25 on adc_clk; spi_sck has none.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - enable faults of 296
     - release 1.2 (``make enable-faults-bad``)
     - release 1.3 (``make enable-faults``)
   * - detected by the 64 random patterns
     - 0
     - 221
   * - detected by targeted patterns
     - 0
     - 74 (T0 to T73)
   * - proven undetectable
     - 0
     - 1
   * - undetected
     - 296 (SCE is 1 in every capture state, so every gate is open)
     - 0
   * - verdict
     - fails
     - passes

The one undetectable fault is the NCO phase gate stuck at 1
(u_core.u_tracker.u_nco.u_gate_phase): every flop behind it holds its value
whenever its enable is 0 (UNSAT), because the gate only skips edges that
would load the phase it already holds (specification, section "Clock
gating"). A stuck-open phase gate therefore changes no state, and no test can
see it.

Three faults were planted in copies of the netlist, GATE tied to a constant,
and simulated from reset against a copy without them. Each shift-out
differed first where the count said::

    u_core.u_adc.u_pair0_fifo.g_entry[0].u_gate_entry.u_cell GATE tied 0: pattern T0, shift-out differs first at byte 820, chain 0, as counted
    u_core.u_acc_a.u_gate_sweep.u_cell GATE tied 1: pattern R6, shift-out differs first at byte 6384, chain 1, as counted
    u_core.u_lane0.u_gate_pop.u_cell GATE tied 0: pattern T24, shift-out differs first at byte 125, chain 1, as counted
    totals: 296 faults: 295 detected, 1 undetectable, 0 undetected
    enable faults PASS

The same patterns on release 1.2's netlist detect none, and the check fails
there.

Before and after
----------------

Release 1.3's figures come from whole sign-off runs of both revisions on
the final layouts; release 1.2's from run 014.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.2 (run 014)
     - release 1.3
   * - die (um, um2)
     - 2450 x 2185, 5,353,250
     - same
   * - cells, routed (cell area)
     - 52,032 (923,842 um2)
     - same cells and places (0 added, resized, moved, removed)
   * - nets routed again by the ECO, sign-off's count
     - 
     - 55 (56)
   * - wire length of the changed nets; all routed wire (sign-off)
     - 6,420.7 um; 2.625 m
     - 6,398.9 um; 2.625 m
   * - scan_en tree: nets, loads, largest fanout, largest slew (slow)
     - 1,358 nets, 7,754 scan enables, 8, 0.667 ns
     - 1,395 nets, 7,754 scan enables and 148 gates, 8, 1.315 ns
   * - test_mode tree: nets, loads, largest fanout, largest slew (slow)
     - 101 nets, 148 gates and 40 other loads, 8, 1.315 ns
     - 64 nets, 40 loads, 6, 0.411 ns
   * - worst setup, func, slow, A at 8.695 / B at 8.333
     - +1.186 / +0.824 ns
     - +1.184 / +0.822 ns
   * - worst setup, func, typical / fast
     - +2.662 / +3.287 ns
     - +2.662 / +3.287 ns
   * - worst setup, shift, slow / typical / fast
     - +2.807 / +5.302 / +6.507 ns
     - +2.806 / +5.301 / +6.506 ns
   * - worst setup, capture, slow / typical / fast
     - not timed
     - +2.806 / +5.301 / +6.506 ns
   * - worst hold, func, slow / typical / fast
     - +0.268 / +0.178 / +0.085 ns
     - +0.268 / +0.178 / +0.085 ns
   * - worst hold, shift and capture, slow / typical / fast
     - +0.268 / +0.178 / +0.085 ns (shift)
     - +0.268 / +0.178 / +0.085 ns
   * - static IR drop, VDD / VSS, A; worst rail B
     - 0.28% / 0.29%; 0.30%
     - 0.28% / 0.29%; 0.30%
   * - workload power, A / B
     - 60.31 / 61.50 mW
     - 60.31 / 61.50 mW
   * - hold buffers, share of cell area
     - 1,915, 2.43%
     - same
   * - DRC (kit deck, main rules with density), antennas, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - enable faults detected by scan capture, of 296
     - 0 detected
     - 295 detected, 1 undetectable

The worst setup of revision A moved by 0.002 ns (+1.1845 ns, against +1.186
in run 014) on the same path, from the tracker's ramp_restart register to
lane 0. The changed nets are constant in func and shift, so their loads time
nothing there, and no other wire moved.

Release runs
------------

The release commit is 267a571 (tag v1.3). In the working tree at that
commit both revisions ran ``signoff run signoff/gate_test.toml --release``
side by side (7 cores each) and ended in SIGNOFF PASS, with the lock
compared and passed::

  PASS  lock         2 of 2 items passed, 1 s
  PASS  frozen       6 of 6 items passed, 578 s
  PASS  lvs          26 of 26 items passed, 3131 s
  PASS  mutants      2 of 2 items passed, 3203 s
  PASS  drc          3 of 3 items passed, 4004 s
  PASS  goals        7 of 7 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-gate-test-a: 31 passed; not applicable: rebuilt, levels, faults

  PASS  frozen       6 of 6 items passed, 682 s
  PASS  mutants      2 of 2 items passed, 3129 s
  PASS  lvs          26 of 26 items passed, 3529 s
  PASS  drc          3 of 3 items passed, 4035 s
  PASS  goals        9 of 9 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-gate-test-b: 31 passed; not applicable: rebuilt, levels, faults

Then, with no other run on the machine, a clean clone of 267a571, with no
build folder and an empty home folder, ran ``make signoff
SIGNOFF_ARGS=--release``. It rebuilt release 1.2's synthesis and revision A
(its final DEF is byte-identical to the working tree's), applied the ECO
(the same moves and the same final DEF), built revision B, passed the own
checks::

  floorplan check passed
  utilization: placed within 1.0 point of 72.8%, hold buffers under 8.0% of the cell area
  four_state: outputs passed on the RTL (1 s)
  scan shift: all 8 chains passed
  four_state: outputs passed on build/scan_shift/gate_test/6_final.v (6 s)
  capture timing met
  enable faults PASS: 296 faults: 295 detected, 1 undetectable, 0 undetected
  verdict: PASS, metal-only change (12 metal or via layers changed, 20 base layers equal)
  eco report: timing met at 8.333 ns with 0 instances changed

and both whole runs side by side ended in SIGNOFF PASS, 96 minutes after the
command started::

  PASS  frozen       6 of 6 items passed, 667 s
  PASS  mutants      2 of 2 items passed, 2876 s
  PASS  lvs          26 of 26 items passed, 3208 s
  PASS  drc          3 of 3 items passed, 3600 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-gate-test-a: 30 passed; not applicable: lock, rebuilt, levels, faults

  PASS  frozen       6 of 6 items passed, 674 s
  PASS  mutants      2 of 2 items passed, 2780 s
  PASS  lvs          26 of 26 items passed, 3242 s
  PASS  drc          3 of 3 items passed, 3605 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-gate-test-b: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so its lock check has
nothing to compare; the working tree's runs compared it and passed. Every
figure of the clean clone's runs equals the working tree's (112 figures of
each revision), the simulator's run time aside, and the README's figures
are these runs'. The test command (``.ci/run``) passed on a clean checkout of
267a571 and of the tag v1.2, each with an empty home folder, on the machine
that ran these runs; ``make handoff`` wrote and read back the views of both
revisions, with the models within 0.018 ns of flat timing in func and
0.015 ns in shift, and the arcs of rst_n and ramp_start within 0.004 ns.

Not checked
-----------

* The capture simulation of the enable faults runs without cell delays;
  the capture timing stands in for delays.
* The enable fault count covers the gates' GATE pins only, not the logic
  behind each enable; a full stuck-at fault count of the chip was not run.
* The kit's extra DRC rules are not run, as at every release of this size.
* The RTL comparison of the sign-off rests on 20,000 random cycles for 464
  (A) and 569 (B) of 25,337 compare points, and proves the rest.
