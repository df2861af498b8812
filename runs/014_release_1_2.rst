Release 1.2: a die 19% smaller
==============================

Release 1.2 keeps release 1.1's RTL and netlist (synthesis gives the same
netlist byte for byte) and lays revision A out on a smaller outline: a die of
2450 um x 2185 um (5,353,250 um2) against 2900 um x 2284 um (6,623,600 um2),
19.2% smaller and under the target of 5,630,000 um2. The outline comes from
the plan's derivation and the trials of run 013, and the review of the new
floorplan gave rows P1 to P5. Revision B is built from revision A's routed
database by the ECO rounds at 8.333 ns, as before.

.. figure:: img/routed.png
   :width: 60%

   Revision A of release 1.2, routed, with the pad ring.

.. figure:: ../doc/img/units.png
   :width: 60%

   Standard cells of release 1.2 at global placement, coloured by unit
   (``make unit-picture``; table in the specification, section "Placement
   by unit").

Changes
-------

* Floorplan (run 013, F4 with the release's pad map): banks a and b at the
  north edge and c and d at the south edge, flush with the core's east edge
  less 30 um; the coefficient pair alone in the centre row, 130 um off the
  west edge; the sine table above lane 0's table and the result buffer at
  the east end of the north band. adc_b[4:2] moved from the north edge to
  the west edge, so that clk_core sits over the channel between banks a and
  b. The clk_core roots stand 40 um east of the coefficient pair.
* Wire parasitics: the flow's layer and wire resistance and capacitance
  (flow/layer_rc.tcl, ``make layer-rc``) are fitted to OpenROAD's extraction
  of run 012's routed layout, as sign-off extracts it (51,520 nets): about
  0.44 ohm/um on Metal2 to Metal5 and 20 ohm per via, against the platform's
  0.63 to 2.54 ohm/um and 2 ohm. Vias carry 86% of the extracted net
  resistance, and the platform's values left them out. The timing rounds
  use the same values for the nets they change.
* Pad straps: on the new outline a VSS strap's last finger ended 0.88 um from
  a TopMetal1 stripe of its own net, which the router reported as a spacing
  fault. flow/pad_straps.tcl now keeps the spacing from such a stripe; the
  router then reports no fault.
* Scan shift check: timing repair put pairs of inverters on the long
  test_mode net and on three chain outputs, which the check did not follow,
  so it reported every chain as broken although the simulation shifted all
  eight. It now follows buffers and inverter pairs, and still fails on a cut
  chain (``make scan-shift-bad``).
* Clock gates: all 148 gates stay (specification, section "Clock gating").
  Run 012's group table left release 1.0's leaf buffers out of its before
  column. scripts/gate_leaf_share.py counts them::

    group                        flops 1.0 flops 1.0 leaves  before 1.1 flops  gates   after  saving  (mW)
    sample pipeline                 68     0.361      0.090   0.450     0.231  0.153   0.383   0.067
    NCO phase                       34     0.213      0.048   0.261     0.145  0.048   0.194   0.067
    mixer state                     80     0.436      0.105   0.541     0.324  0.092   0.416   0.125
    link FIFO read register         16     0.041      0.009   0.050     0.026  0.006   0.032   0.018
    phase queue read registers      44     0.240      0.059   0.298     0.152  0.072   0.224   0.075

  Taking out the six gates of the first three groups was built and checked
  on the RTL: every bench run passed at both periods, mutants 26 of 30 on
  both revisions, coverage 97.2% and 97.0% of lines, and both
  ``make gating-equivalence`` and ``make equivalence`` EQUIVALENT. It added
  7,158 um2 (1.0%) of synthesized cells and would cost about 0.26 mW, so it
  was not taken.

Correlation with sign-off
-------------------------

``make rc-correlation`` takes the 100 worst setup endpoints at the slow corner
on sign-off's parasitics of the final layout, and times the same endpoints on
the flow's global-route estimate of 5_1_grt with the platform's values
(before) and the fitted ones (after). Difference is flow minus sign-off, in
ns, positive where the flow is optimistic.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - mean
     - most optimistic
     - most pessimistic
   * - run 012, platform values
     - +0.220
     - +1.600
     - -0.093
   * - run 012, fitted values
     - -0.007
     - +0.511
     - -0.249
   * - run 014, platform values
     - +0.093
     - +0.656
     - -0.209
   * - run 014, fitted values
     - +0.017
     - +0.291
     - -0.292

All 100 endpoints matched in each. In run 012 the worst was the SPI crossing
that the first routed layout of release 1.1 missed by 0.024 ns. Revision A's
closing rounds at 8.695 ns now change nothing (release 1.1: 166 instances)::

  start: setup slow 1.185 ns, hold slow 0.268 ns, hold fast 0.085 ns at 8.695 ns
  round 1: setup and hold met, no instance changed
  all rounds: added 0, resized 0, moved 0, removed 0 (0)

and revision B's ECO rounds at 8.333 ns neither::

  start: setup slow 0.823 ns, hold slow 0.268 ns, hold fast 0.085 ns at 8.333 ns
  round 1: setup and hold met, no instance changed
  all rounds: added 0, resized 0, moved 0, removed 0 (0 of at most 1500)

Before and after
----------------

Sign-off figures come from the runs that recorded runs/signoff.csv
(``--only ... --record``) on the final layouts of both revisions.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1 (run 012)
     - release 1.2 (run 014)
   * - die (um, um2)
     - 2900 x 2284, 6,623,600
     - 2450 x 2185, 5,353,250
   * - core (um, um2)
     - 2066.88 x 1534.68, 3,172,000
     - 1700.16 x 1436.40, 2,442,110
   * - utilization, placed / routed
     - 56.0% / 57.4%
     - 72.8% / 74.8%
   * - standard cells over the rows outside the macros, placed
     - 38.5%
     - 56.8%
   * - global route overflow, wire length at global route
     - 19, 3.534 m
     - 15, 3.533 m
   * - routed wire length (sign-off)
     - 2.612 m
     - 2.625 m
   * - cells, routed (cell area)
     - 51,124 (918,271 um2)
     - 52,032 (923,842 um2)
   * - clock tree buffers (tree, gate branches, roots and delays)
     - 1,986 (1,204, 752, 30)
     - 1,932 (1,166, 727, 39)
   * - hold buffers, share of cell area
     - 1,531, 1.98%
     - 1,915, 2.43%
   * - clk_core latency, slow, mean; skew, slow / fast
     - 2.29 ns; 0.335 / 0.169 ns
     - 2.78 ns; 0.474 / 0.244 ns
   * - SRAM clock advance, slow
     - 0.84 to 0.93 ns
     - 0.84 to 0.92 ns
   * - worst setup, func, slow, A at 8.695 / B at 8.333
     - +0.087 / +0.087 ns (SPI crossing)
     - +1.186 / +0.824 ns (ramp_restart to lane 0)
   * - worst setup, func, typical / fast
     - +3.055 / +3.733 ns
     - +2.662 / +3.287 ns (link register to out_data[5])
   * - worst setup, shift, slow / typical / fast
     - +6.078 / +7.109 / +7.691 ns
     - +2.807 / +5.302 / +6.507 ns (scan clock to out_clk)
   * - worst hold, func, slow / typical / fast
     - +0.261 / +0.159 / +0.088 ns
     - +0.268 / +0.178 / +0.085 ns
   * - worst hold, shift, slow / typical / fast
     - +0.261 / +0.159 / +0.088 ns
     - +0.268 / +0.178 / +0.085 ns
   * - worst gate enable setup, A / B; hold, func / shift
     - +1.371 / +1.009; +0.336 / +0.303 ns
     - +1.384 / +1.022; +0.292 / +0.292 ns
   * - static IR drop, VDD / VSS, A
     - 0.25% / 0.27%
     - 0.28% / 0.29% (3.39 / 3.48 mV)
   * - static IR drop, VDD / VSS, B
     - 0.26% / 0.29%
     - 0.30% / 0.30% (3.55 / 3.65 mV)
   * - workload power, A / B
     - 60.33 / 61.48 mW
     - 60.31 / 61.50 mW
   * - ECO instances, A's closing rounds / B
     - 166 / 0
     - 0 / 0
   * - routing faults (sign-off routing check)
     - 0
     - 0

Release 1.2's setup at the typical and fast corners and in shift mode is
read from the timing reports of its release runs, as the worst over all
paths, ports included. Release 1.1's column in those three rows is run
012's and was not read again for this table.

The die is smaller but the clock tree is slower: clk_core's mean latency
rose by 0.49 ns and its skew by 0.14 ns at the slow corner. The tree builder
now sees the vias' resistance, which the platform's values left out, and
builds with it. The wider skew costs 384 more hold buffers, still 2.43% of
the cell area against the 8% limit. Power stays within 0.03% of release
1.1's in both revisions, since the shorter wires and the tree's extra
latency about cancel.

What limits a further shrink
----------------------------

The width holds the two banks of an edge row with the region west of them,
the north band's sine table and result buffer with the channel between them,
and the centre row's channels. The height sets the density: at 1330 um (F5,
5.094 mm2) and 1247 um (F6, 4.890 mm2) the north band overflows at the
result buffer's west end (765 and 576 tracks). A smaller die needs the
result buffer moved out of the north band or a macro row that crosses
fewer wires; the pad ring alone would allow 2300 um x 2030 um.

Release runs
------------

The release commit is ee199be (tag v1.2), whose build inputs are those of
the runs that recorded runs/signoff.csv. In the working tree at that commit,
``make signoff SIGNOFF_ARGS=--release`` rebuilt synthesis and both layouts,
passed the own checks of both revisions and ran both whole runs side by side
(7 cores each, 28.8 GB of memory at most, 55 minutes in all). Both end in
SIGNOFF PASS::

  PASS  lock         3 of 3 items passed, 1 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  mutants      2 of 2 items passed, 2034 s
  PASS  lvs          26 of 26 items passed, 2414 s
  PASS  drc          3 of 3 items passed, 2686 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-a: 30 passed; not applicable: frozen, rebuilt, levels, faults

  PASS  mutants      2 of 2 items passed, 2099 s
  PASS  lvs          26 of 26 items passed, 2099 s
  PASS  drc          3 of 3 items passed, 2693 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-b: 31 passed; not applicable: rebuilt, levels, faults

The goals include the project's die area goal of at most 5,630,000 um2
(5,353,250 um2). Then, with no other run on the machine, a clean clone of
ee199be, with no build folder and an empty home folder, ran the same single
command. It rebuilt synthesis and both layouts (the final DEF is
byte-identical to the working tree's), passed the own checks::

  floorplan check passed
  utilization: placed within 1.0 point of 72.8%, hold buffers under 8.0% of the cell area
  scan shift: all 8 chains passed
  four_state: outputs passed on the RTL (0 s)
  four_state: outputs passed on build/scan_shift/6_final.v (2 s)
  four_state: outputs passed on build/scan_shift/revb/6_final.v (1 s)
  eco report: timing met at 8.333 ns with 0 instances changed

and both whole runs side by side ended in SIGNOFF PASS, in 65 minutes in
all and 28.9 GB at most::

  PASS  mutants      2 of 2 items passed, 2482 s
  PASS  drc          3 of 3 items passed, 3260 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

  PASS  lvs          26 of 26 items passed, 2635 s
  PASS  drc          3 of 3 items passed, 3369 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS abeokuta_bpm-b: 30 passed; not applicable: lock, rebuilt, levels, faults

The clone has no locked copy of the limits beside it, so its lock check has
nothing to compare; the working tree's runs compared it and passed. Every
figure of the clean clone's runs equals the working tree's (97 figures of
A, 103 of B), the simulators' run times aside, and the record check found
each recorded figure within its tolerance of runs/signoff.csv. The figures
in the README are these runs':

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - A
     - B
   * - setup, func, slow / typical / fast (ns)
     - +1.186 / +2.662 / +3.287
     - +0.824 / +2.662 / +3.287
   * - setup, shift, slow / typical / fast (ns)
     - +2.807 / +5.302 / +6.507
     - same
   * - hold, func and shift, slow / typical / fast (ns)
     - +0.268 / +0.178 / +0.085
     - same
   * - workload power (mW): internal, switching, leakage
     - 60.31: 42.90, 17.40, 0.014
     - 61.50: 44.84, 16.64, 0.014
   * - static IR drop, worst rail
     - 0.29% (3.48 mV)
     - 0.30% (3.65 mV)
   * - coverage, lines / branches
     - 97.2% / 94.6%
     - 97.0% / 94.4%
   * - mutants, all / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 18 of 20
   * - DRC (kit deck, main rules with density), LVS
     - 0, clean
     - 0, clean

The DRC check left out 831 markers inside the black boxes, where the kit's
bond pad meets its I/O cell (Pad.fR on Metal2 to TopMetal2), as at release
1.1. The RTL comparison proves 24,873 of 25,337 compare points and rests on
20,000 random cycles for the other 464, the lane multipliers' products among
them.

``make handoff`` then wrote the hand-off views of both revisions from the
working tree's layouts at ee199be, and its checks passed for each: the GDS
read back, and the timing models at the slow, typical and fast corners
against flat timing (4 minutes).

The test command of the earlier releases, ``.ci/run``, passed on clean
checkouts of the tags v1.1 (8 minutes) and v1.0 (10 minutes) with an empty
home folder on the same machine.

Not checked
-----------

The kit's extra DRC rules are not run, as at every release of this size.
The distances in the specification's macro table are from trial F4's
placement; on the release layout's placement each is within 4 um of them.
The tags v1.0 and v1.1 were built only as far as their own test command
goes (checks of the RTL and bench, synthesis and placement), not through
routing and sign-off.
