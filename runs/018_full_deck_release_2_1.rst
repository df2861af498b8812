The kit's whole DRC deck, and release 2.1
=========================================

Every release so far was signed off with the kit's main DRC rules and its
density rules; a release of over 10,000 cells leaves the kit's extra rule
sets out, and on this chip they had never run to completion (run 006
stopped two of them after 110 minutes beside other runs). This run takes
release 2.0 (85e257b) through the whole deck, mends what it found in the
script that drew it, and makes the result release 2.1.

Configuration and runs
----------------------

signoff/full_deck.toml is the release configuration with the kit's extra
rules on (``[decks] extra_rules = true``) and every tool's time-out raised
(patience 24 against the release's 4). ``make full-deck`` runs sign-off's
drc check with it on revision A, on revision B where B's GDS differs from
A's in any byte, and on the spare cell trial, each with its own output
folder, and records each run's wall time and peak memory
(build/signoff/full_deck_*.time, from ``/usr/bin/time -v``). The runs below
were started by hand with the target's own command line (``signoff run
signoff/full_deck.toml -D rev=... --only drc -j 7``, for release 2.1 with
``-D flow=`` naming the folder it was laid out in). Sign-off splits
the extra rules into six rule sets, each a KLayout run on one core: the
front-end set (194 rules), LU.a, LU.d, LU.d1, LU.c with LU.c1, and the
metal, via, fill and slit set (93 rules).

No whole sign-off run was on the machine during these runs. The runs of
revision A and of the trial ran side by side at 7 cores each; the second
pair (release 2.1) started 27 minutes before the first pair ended, and
other work (layouts, own checks, partial sign-off runs) ran beside them.
Revision B's GDS equals revision A's byte for byte in both releases
(``cmp``; revision B changes no instance), so revision A's run stands for
it.

.. list-table:: Full deck runs on release 2.0 (85e257b; configuration of fffb49b)
   :header-rows: 1

   * - GDS
     - wall time
     - peak memory (largest process)
     - front-end set; LU.a; LU.d; LU.d1; LU.c, LU.c1; metal set
     - result
   * - revision A (and B)
     - 2:01:08
     - 4.27 GB
     - 6,653; 688; 1,284; 1,051; 2,966; 807 s
     - FAIL: rule/Slt.c.TM2, 2 markers
   * - spare cell trial
     - 2:00:23
     - 4.27 GB
     - 6,629; 688; 1,288; 1,056; 2,996; 792 s
     - FAIL: rule/Slt.c.TM2, 2 markers (the same)

Sign-off's lines for release 2.0's revision A::

    FAIL  drc          3 of 4 items passed, 7264 s
            fail rule/Slt.c.TM2: 2 of 'Max. TopMetal2 width without requiring a slit = 30.00' at (335.19, 603.33) in abeokuta_bpm, (2114.77, 513.33) in abeokuta_bpm
            note: not counted: 831 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

(``ran 863 KLayout rules, density``, against 591 without the extra rules.)

Every run finished within its time-out; none crashed or lost a report.
The same runs on release 2.1 (below) overlapped the last 27 minutes of the
first pair:

.. list-table:: Full deck runs on release 2.1 (layout built from dce8702, unchanged at the release commit 530a26c; configuration of 21f37d5)
   :header-rows: 1

   * - GDS
     - wall time
     - peak memory (largest process)
     - front-end set; LU.a; LU.d; LU.d1; LU.c, LU.c1; metal set
     - result
   * - revision A (and B)
     - 2:00:07
     - 4.27 GB
     - 6,569; 667; 1,323; 1,185; 3,146; 888 s
     - PASS: no marker of any rule
   * - spare cell trial
     - 2:00:32
     - 4.27 GB
     - 6,572; 678; 1,326; 1,187; 3,104; 915 s
     - PASS: no marker of any rule

Sign-off's lines for release 2.1's revision A (the trial's are the same,
7228 s)::

    PASS  drc          3 of 3 items passed, 7204 s
            note: not counted: 831 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
    SIGNOFF PARTIAL abeokuta_bpm-full-deck-a (not signed off): 1 passed; not run: lock, design, bench, ...

Every extra rule set wrote an empty report on both GDS files.

.. list-table:: Markers by rule, before and after the fix
   :header-rows: 1

   * - rule set
     - release 2.0, A (= B)
     - release 2.0, trial
     - release 2.1, A (= B)
     - release 2.1, trial
   * - front-end extra rules (194)
     - 0
     - 0
     - 0
     - 0
   * - LU.a, LU.d, LU.d1, LU.c, LU.c1
     - 0
     - 0
     - 0
     - 0
   * - metal, via, fill and slit rules (93): Slt.c.TM2
     - 2
     - 2
     - 0
     - 0
   * - main rules with density
     - 0 counted (831 Pad.fR noted)
     - 0 counted (831 Pad.fR noted)
     - 0 counted (831 Pad.fR noted)
     - 0 counted (831 Pad.fR noted)

Markers
-------

.. list-table:: Markers of the extra rules on release 2.0
   :header-rows: 1
   :widths: 12 6 22 60

   * - rule
     - count
     - places (um)
     - layer, object, cause and fix
   * - Slt.c.TM2 (TopMetal2 wider than 30 um needs a slit)
     - 2
     - (300 to 370.38, 581.66 to 625) and (2079.54 to 2150, 491.66 to 535)
     - TopMetal2 at the west and east VSS pads (u_pad_vss_w, u_pad_vss_e):
       the supply grid's own 13.33 um connection from the inner VSS ring to
       the pad's VSS bus (the ring's pad connection) lies across the 3 um
       gap between the two 20.17 um fingers of the project's pad strap
       (flow/pad_straps.tcl), so that the three merge into one piece of
       70.38 x 43.34 um. Run 006 had split the straps into fingers for
       this rule and saw these two by the rule's own sizing, but they were
       not mended then. Fix in flow/pad_straps.tcl: the fingers now keep
       3 um from every wire of the same net on their layer across the
       strap (the ring's connection, and at the west pad the end of a VSS
       stripe as well).
   * - every other extra rule
     - 0
     - 
     - the front-end set, the latch-up rules and the rest of the metal set
       found nothing on either GDS, in the design's own shapes or inside
       the kit's cells, macros and pads

The fix also showed that the straps had never held a via of their own:
their via fill took the largest TopMetal1 to TopMetal2 via of the grid
(18 x 20 um), which fits neither the 10 um ring nor the 18 um pad bus with
the 1 um margin, so each finger joined the grid only where it overlapped a
wire of its own layer. Each finger on the other layer than its ring or pad
pin now holds the largest of the grid's vias that fits the shared area (one
array each), and a finger too narrow for any of them is left out::

    u_pad_vss_w: TopMetal2 strap to the west ring, fingers of 8.33 (1 and 1 vias), 5.38 (1 and 1 vias) um beside 2 supply wires; 0 too narrow for a via
    u_pad_vss_e: TopMetal2 strap to the east ring, fingers of 8.33 (1 and 1 vias), 15.68 (1 and 1 vias) um beside 1 supply wires; 0 too narrow for a via
    u_pad_vss_n: TopMetal1 strap to the north ring, fingers of 20.68 (1 vias), 12.9 (1 vias), 12.9 (1 vias) um beside 1 supply wires; 0 too narrow for a via
    u_pad_vdd_w: TopMetal2 strap to the west ring, fingers of 13.5 (1 vias), 13.5 (1 vias) um beside 0 supply wires; 0 too narrow for a via

.. figure:: img/release_2_0_vss_strap.png
   :width: 45%

   Release 2.0 at the west VSS pad (``scripts/layer_window.py``, box 270 to
   400 by 540 to 650 um): TopMetal1 blue, TopMetal2 red, TopVia2 black.
   The ring's connection fills the gap between the two fingers.

.. figure:: img/release_2_1_vss_strap.png
   :width: 45%

   Release 2.1 at the same place (``make
   runs/img/release_2_1_vss_strap.png``): the connection stands alone, and
   the fingers beside it carry their own vias to the ring and the pad bus.

The main rules in the same runs gave what every release run gives: 831
Pad.fR markers where the kit's bond pad meets its I/O cell (noted by
sign-off, not counted), and 516 NW.b1 markers, 258 inside each of the two
64 x 64 coefficient tables (RM_IHPSG13_1P_64x64_c2_bm_bist, a kit macro
placed unchanged, which sign-off does not check inside). ``make
kit-cell-drc`` runs the kit's deck on that macro alone: its nwell table in
deep mode with connectivity, as sign-off runs it on the chip, finds no
NW.b1 marker; the whole deck with the extra rules in flat mode finds only
1,024 metal1_pin_Offgrid markers on the macro's pin texts, a table that
sign-off leaves out. The NW.b1 markers thus come from the chip's
connectivity of the macro's wells, not from its drawing alone; that was not
traced further.

Release 2.1
-----------

Release 2.1 is release 2.0 with the mended pad straps: the same RTL,
synthesized netlist (byte for byte), die, pad ring, bond pad map, macro
places, spare groups and supply grid in the core. The floorplan, global
placement and detailed placement are identical component by component; the
clock tree builder placed one leaf buffer (clkbuf_leaf_137 of the phase
error gate) one site further west, and the repair after the tree and the
routing differ from there (1,024 changed component lines after the tree
step). Why the tree step saw the change outside the core was not traced.

.. figure:: img/release_2_1_routed.png
   :width: 60%

   Release 2.1's routed revision A (``make routed-picture``).

Revision B's ECO rounds found setup and hold met at 8.333 ns in the first
round and changed no instance, so both revisions share one layout and one
GDS, as in release 2.0::

    start: setup slow 1.131 ns, hold slow 0.239 ns, hold fast 0.074 ns at 8.333 ns
    round 1: setup and hold met, no instance changed
    eco report: timing met at 8.333 ns with 0 instances changed

Own checks of both revisions (``make own-checks-a own-checks-b``)::

    floorplan check passed
    utilization: placed within 1.0 point of 72.8%, hold buffers under 8.0% of the cell area
    6_final.def            53911     947327     903170   75.77   1820     22295    2.35
    scan shift: all 8 chains passed
    four_state: outputs passed on build/scan_shift/6_final.v (3 s)
    spare groups: 45, complete 45; spare cells 1710, 20412 um2
    registers: 7755; farthest from a complete group: 252.8 um (u_core.u_tracker.u_mixer.quadrature_low[4]$_DFF_PN0_), limit 300 um
    capture timing met
    enable faults PASS: 296 faults: 295 detected, 1 undetectable, 0 undetected
    four_state: outputs passed on build/scan_shift/revb/6_final.v (3 s)

The spare cell trial was made again on release 2.1's revision A by the
same script (``make spare-trial``). It took the same 18 spares, changed no
instance, rewired 39 nets and rerouted 38 (35 on release 2.0), and its own
checks passed (``make own-checks-trial``)::

    spares used: 18: spare_g21_buf_2_0 spare_g21_nor4_1_0 spare_g28_a21o_1_0 ...
    spare groups: 45, complete 42; spare cells 1710, 20412 um2
    verdict: PASS, metal-only change (12 metal or via layers changed, 20 base layers equal)
    verdict: PASS, 39 nets rewired and 38 rerouted, no component changed
    spare_trial_case: passed on build/scan_shift/spare_trial/6_final.v (14 s)

The flow's own report on the trial's final extraction gives +0.752 ns
setup at the slow corner (+0.923 ns within clk_core at 8.333 ns) and hold
+0.076 ns at the fast corner.

.. figure:: img/spare_trial_2_1_rewired.png
   :width: 60%

   The nets that the trial on release 2.1 routed again (``make
   rewired-nets``); release 2.0's picture is in run 017.

Before and after
----------------

.. list-table:: Release 2.1 against release 2.0 (sign-off figures)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0 (run 016)
     - release 2.1
   * - kit's whole DRC deck (main, density and extra rules), A = B; trial
     - 2 Slt.c.TM2; 2 Slt.c.TM2
     - 0; 0
   * - die, pad ring, bond pads, macro places, spare groups
     - 2450 x 2185 um, 45 groups
     - same (floorplan and placement identical)
   * - cells, routed (cell area)
     - 53,790 (946,066 um2)
     - 53,927 (947,414 um2)
   * - global route overflow; routed wire (sign-off)
     - 32; 2.651 m
     - 19; 2.656 m
   * - worst setup, func, slow, A at 8.695 / B at 8.333
     - +1.064 / +0.875 ns
     - +1.415 / +1.140 ns (A: out_data[7] output budget; B: bank b read data)
   * - worst setup, func, typical / fast
     - +2.625 / +3.304 ns
     - +2.709 / +3.313 ns
   * - worst setup, shift and capture, slow / typical / fast
     - +2.751 / +5.264 / +6.482 ns
     - +2.751 / +5.262 / +6.481 ns
   * - worst hold, func, shift and capture, slow / typical / fast
     - +0.277 / +0.161 / +0.080 ns
     - +0.239 / +0.152 / +0.074 ns
   * - static IR drop, worst rail, A / B
     - 0.33% / 0.34%
     - 0.29% / 0.30%
   * - workload power, A / B (limit 60.91 / 62.12 mW)
     - 60.26 / 61.43 mW
     - 60.25 / 61.42 mW
   * - hold buffers, share of cell area
     - 1,791, 2.33%
     - 1,820, 2.35%
   * - instances changed by A's closing rounds and by B's rounds
     - 0 and 0
     - 0 and 0
   * - coverage, A; mutants A / B (all, control)
     - 97.2%, 94.6%; 26 and 17 / 26 and 18 of 30 and 20
     - the same
   * - enable faults detected by scan capture, of 296
     - 295, 1 undetectable
     - 295, 1 undetectable
   * - RTL comparison: points on random cycles, of all
     - 565 of 25,340
     - 464 of 25,340
   * - DRC (release bars), antennas, LVS
     - 0, 0, clean
     - 0, 0, clean

Hold at the fast corner is 6 ps lower than release 2.0's and setup 0.35 ns
higher at the slow corner; both follow from the repair after the tree and
the routing, which start one buffer apart (above). The lower IR drop comes
from the strap vias.

Release runs
------------

The figures of both revisions were recorded by a partial run with
``--record`` (the checks that give them: bench, size, placement, routing,
slack, exceptions, constrained, power) and committed as acbc4f2. In the
working tree at acbc4f2, ``make signoff SIGNOFF_ARGS=--release`` ran both
revisions' release runs side by side, 7 cores each (a dry run of the make
target, whose recipe holds the sign-off commands beside a recursive make,
started them; the own checks of both revisions had passed on the same
layout before, as above, and run again in the clean checkout below).
Revision A ended in SIGNOFF PASS; revision B failed only its record item,
since the partial record run had left out the frozen check, which gives B's
eco_instances figure::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  rtl          7 of 7 items passed, 1931 s
    PASS  mutants      2 of 2 items passed, 1940 s
    PASS  lvs          26 of 26 items passed, 2060 s
    PASS  drc          3 of 3 items passed, 2397 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-1-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

    FAIL  record       18 of 19 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): eco_instances
    SIGNOFF FAIL abeokuta_bpm-release-2-1-b (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

A second partial record run of revision B with the frozen and goals checks
wrote eco_instances = 0 (commit 530a26c, the release commit). Revision A's
run stands for 530a26c: its 45 hashed inputs (RTL, constraints, design file,
netlist, DEF and GDS) are unchanged there, and 530a26c adds only revision
B's row to runs/signoff.csv.

The trial's whole run (``make signoff-trial SIGNOFF_ARGS=--record``, its own
checks first), with release 2.1's revision A as the frozen start, ran beside
the release runs and ended in SIGNOFF PASS; its figures replace release
2.0's trial rows in runs/signoff.csv::

    PASS  frozen       7 of 7 items passed, 431 s
    PASS  power        5 of 5 items passed, 965 s
    PASS  lvs          26 of 26 items passed, 1996 s
    PASS  drc          3 of 3 items passed, 2466 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-spare-trial: 30 passed; not applicable: rebuilt, levels, faults, record

Its worst setup is the SPI crossing from held_addr into return_data[8],
+0.811 ns under its 8.0 ns bound (+0.325 ns on release 2.0), hold +0.070 ns
at the fast corner, power 60.27 mW, and the frozen check counted 0 changes in
base layers, ports, pins, pin order, outline and clock tree, with the spare
flops set aside by the configuration's one exception.

Revision B's release run at 530a26c, in the working tree::

    PASS  lock         2 of 2 items passed, 1 s
    PASS  frozen       6 of 6 items passed, 341 s
    PASS  mutants      2 of 2 items passed, 1644 s
    PASS  lvs          26 of 26 items passed, 1927 s
    PASS  drc          3 of 3 items passed, 2559 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-1-b: 31 passed; not applicable: rebuilt, levels, faults

Then, with no other run on the machine, a clean clone of 530a26c, with no
build folder and an empty home folder, ran ``make signoff
SIGNOFF_ARGS=--release``. It synthesized, placed and routed revision A
(its final DEF is byte-identical to the working tree's; its GDS differs in
bytes but holds the same cells and shapes by KLayout's layout comparison,
so the full deck's result stands for it), built revision B, passed the own
checks of both revisions (floorplan, utilization, scan shift, four-state,
spare check, capture timing, enable faults 295 detected and 1
undetectable, ECO report with 0 instances) and ended in SIGNOFF PASS for
both, 70 minutes after the command started (9.1 GB peak)::

    PASS  lvs          26 of 26 items passed, 2215 s
    PASS  mutants      2 of 2 items passed, 2246 s
    PASS  drc          3 of 3 items passed, 2851 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-1-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

    PASS  frozen       6 of 6 items passed, 502 s
    PASS  mutants      2 of 2 items passed, 2235 s
    PASS  lvs          26 of 26 items passed, 2737 s
    PASS  drc          3 of 3 items passed, 2968 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS abeokuta_bpm-release-2-1-b: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so its lock check has
nothing to compare; the working tree's runs compared it and passed. Every
figure of the clean clone's runs equals the working tree's (106 figures of
A, 112 of B), the simulator's run time aside, and the README's figures are
these runs'.

What was not run
----------------

- Revision B's GDS was not taken through the whole deck on its own: it
  equals revision A's byte for byte in both releases (``cmp``), so A's run
  stands for it.
- Each full deck run shared the machine with the other GDS's run, and the
  first pair on release 2.1 overlapped the last 27 minutes of release 2.0's
  pair, with layouts, own checks and partial sign-off runs beside them; the
  times above are wall times under that load. No whole sign-off run ran
  beside them.
- The own checks of both revisions and of the trial ran on release 2.1's
  layout in a second layout folder (``FLOW_WORK``), the same content as the
  release commit builds; the clean checkout ran them again with the release
  runs.
- Why the clock tree step placed one leaf buffer differently after a change
  outside the core, and where the chip's connectivity makes the NW.b1
  markers inside the coefficient tables, was not traced.
- ``make handoff``, ``make clock-report``, ``make macro-distance`` and
  ``make tree-cells`` were not run on release 2.1; the hand-off views in
  the integration notes are release 2.0's until they are built again.
- The stricter antenna deck of the kit (a driver joined only by a higher
  metal counts as none) was not run.
