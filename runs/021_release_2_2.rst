Release 2.2: the clk_core tree by design
========================================

Release 2.2 is release 2.1's RTL and synthesized netlist on release 2.1's
die, pad ring, bond pad map, macro places, supply grid, spare groups and
placement, with the clock structure of the plan's section "Clock structure":
each clock gate's branch built first and held, the SRAM tree on buf_8 and
buf_16 and held, and the main trees with a leaf slew aim of 0.18 ns, leaves
of eight clock pins within 100 um on buf_2 or buf_4 and buf_8 or buf_16 with
the builder's non-default rule above them. The SRAM advance step puts one
sized buffer in front of either root, and revision A's closing rounds give a
buf_1 to the four gates whose registers came out before the earliest ungated
register on the final extraction. Revision B is built from revision A's
routed database by the ECO rounds and changes nothing. Run 019 measured
release 2.1's tree and run 020 gives the trials that led here.

Before and after
----------------

.. list-table:: Revision A, release 2.1 (run 018, clock figures run 019) and release 2.2
   :header-rows: 1
   :widths: 48 26 26

   * - figure
     - release 2.1
     - release 2.2
   * - clk_core skew at the register clock pins, slow / fast
     - 0.518 / 0.261 ns
     - 0.163 / 0.117 ns
   * - mean / worst insertion delay to registers, slow
     - 2.659 / 2.855 ns
     - 1.940 / 2.028 ns
   * - mean insertion delay, fast
     - 1.107 ns
     - 0.813 ns
   * - SRAM advance, slow, every macro
     - 0.776 to 0.839 ns
     - 0.871 to 0.914 ns
   * - tree cells below the clk_core pad (trunk, tree, delay, leaf, gate,
       branch, sram)
     - 1,811 (1, 211, 62, 721, 123, 668, 25)
     - 1,580 (1, 120, 21, 440, 123, 867, 8)
   * - levels below the pad; registers a leaf
     - 14; 4.0
     - 10; 6.6
   * - clk_core wire, Metal2 / 3 / 4 / 5 (um)
     - 31,426 / 35,757 / 59,172 / 75,945 (202,300)
     - 30,842 / 36,489 / 52,612 / 61,796 (181,738)
   * - clk_core network in the workload (cells, gates, wires and the tree
       cells' own pins)
     - 7.679 mW
     - 6.380 mW (-16.9%)
   * - register clock pins switched by the tree
     - 1.660 mW
     - 1.659 mW
   * - clock tree cells of every clock (sign-off's clock_power_mw)
     - 10.172 mW
     - 8.776 mW (-13.7%)
   * - workload power, A / B
     - 60.25 / 61.42 mW
     - 58.56 / 59.66 mW
   * - hold buffers (share of the cell area)
     - 1,820 (2.35%)
     - 820 (1.08%)
   * - routed cells (cell area)
     - 53,911 (947,414 um2)
     - 51,753 (931,054 um2)
   * - worst setup, func, slow, A at 8.695 / B at 8.333 ns
     - +1.415 / +1.140 ns
     - +1.478 / +1.224 ns
   * - worst setup, func, typical / fast (A)
     - 
     - +2.738 / +3.394 ns
   * - worst setup, shift and capture, slow / typical / fast (A)
     - 
     - +3.012 / +5.425 / +6.583 ns
   * - worst hold, func, shift and capture, slow / typical / fast
     - +0.074 ns (fast)
     - +0.261 / +0.165 / +0.088 ns
   * - clock slew at the register pins, typical; port skew, worst
     - 
     - 86.5 ps; 0.368 ns (scan_clk, capture, slow)
   * - static IR drop, A / B
     - 0.29% / 0.30%
     - 0.27% / 0.28%
   * - instances changed by A's closing rounds and by B's rounds
     - 0 and 0
     - 8 (4 gate delays, 2 hold buffers, 2 resized) and 0
   * - coverage, A; mutants A / B (all, control)
     - 97.2%, 94.6%; 26 and 17 / 26 and 18 of 30 and 20
     - the same
   * - enable faults detected by scan capture, of 296
     - 295, 1 undetectable
     - 295, 1 undetectable
   * - spare groups; farthest register
     - 45 complete; 252.8 um
     - 45 complete; 252.8 um
   * - NCO phase registers to the coefficient tables, lane 1 / lane 0
       (``make macro-distance``)
     - 493 / 623 um
     - 493 / 623 um (the same placement)
   * - test_mode tree (``make tree-cells``)
     - 
     - 46 nets, 45 repeaters, 40 loads, largest fanout 6

The clock targets are checked by ``make clock-targets`` (among revision A's
own checks) and ``make clock-power-target`` (after sign-off, on its power
table)::

  met  clk_core skew, slow (ns)                  0.163 <= 0.2
  met  clk_core skew, fast (ns)                  0.117 <= 0.12
  met  clk_core mean latency, slow (ns)          1.940 <= 2.2
  met  lowest sram advance, slow (ns)            0.871 >= 0.8
  met  highest sram advance, slow (ns)           0.914 <= 1.0
  met  clk_core network, workload (mW)           6.380 <= 6.527
  clock targets: 6 of 6 met

``make clock-targets-bad`` shows the check failing on the report with the
slow skew raised to 0.25 ns and on a hold buffer bar one below the count.

The gated branches now have their own leaves (867 branch cells against
668), but most groups are idle for most edges, so the branches take
1.241 mW of the network against 0.853 mW. The savings are in the tree
above the gates (2.612 against 3.204 mW), the leaves (1.739 against
2.557 mW) and the delay cells (0.187 against 0.250 mW). Sign-off's clock
power figure also counts every clock's tree cells and the register clock
pins they switch, which did not change, and falls by 13.7%, less than the
network.

Fewer hold buffers follow from the skew: 546 came with the tree (against
1,021 in release 1.1, run 012), 272 at global route and 2 in the closing
rounds.

Pictures
--------

.. figure:: img/release_2_2_clock_tree.png

   Release 2.2's clk_core tree: routed wires and cells in the colour of
   their driver's level below the pad; release 2.1's is in run 019.

.. figure:: img/release_2_2_routed.png
   :width: 70%

   Release 2.2's routed revision A (both revisions share it).

Spare cell trial
----------------

The trial's script (eco/spare_trial.tcl) ran unchanged on release 2.2's
routed revision A and took the same 18 spares. Its flop found a leaf of the
ungated register tree with room (clkbuf_leaf_261, a buf_2, eight loads with
the flop), so the held branches were not touched. No instance was added,
resized, moved or removed, 39 nets were rewired and 22 routed again, 12
metal and via masks changed and all 20 base layers stayed equal (``make
masks``), and the trial's own case passed on its routed netlist. Its whole
run of signoff/spare_trial.toml, with release 2.2's revision A frozen in its
base layers, ports, pins, pin order, outline and clock tree::

  SIGNOFF PASS abeokuta_bpm-spare-trial: 30 passed; not applicable: rebuilt, levels, faults, record

Setup +0.713 ns (the SPI crossing from held_addr into return_data[8]),
hold +0.074 ns, workload power 58.57 mW, recorded in runs/signoff.csv.

.. figure:: img/spare_trial_rewired.png
   :width: 60%

   The nets that the trial on release 2.2 routed again (``make
   rewired-nets``).

Hand-off views
--------------

``make handoff`` built and read back every view of both revisions, and each
timing model lay within tolerance of flat timing. The worst differences
grew with the changed clock arcs but stay inside the tolerance of 10 ps
plus 0.5% of the delay::

  a model_slow_1p08V_125C: compared 732 arcs over 2 passes, worst difference 0.034 ns
  a model_shift_slow_1p08V_125C: compared 704 arcs over 2 passes, worst difference 0.019 ns
  a model_fast_1p32V_m40C: compared 732 arcs over 2 passes, worst difference 0.011 ns

Kit's whole DRC deck
--------------------

sign-off's drc check of signoff/full_deck.toml (the release configuration
with the kit's extra rules on) ran on revision A's GDS, which revision B's
equals byte for byte (``cmp``), and on the trial's, side by side at 6 and 4
cores with the release runs, the trial's sign-off and the hand-off beside
them, started by hand with the command line of ``make full-deck``::

  PASS  drc          3 of 3 items passed, 4502 s      (revision A, 1:15:03, 4.23 GB)
  PASS  drc          3 of 3 items passed, 4403 s      (trial, 1:13:24, 4.23 GB)

Every one of the six extra rule sets, the front-end rules and the density
rules found no marker on either GDS. The main rules gave what they gave on
release 2.1: the 831 Pad.fR markers where a bond pad meets its I/O cell,
which sign-off notes and does not count, and the 516 NW.b1 markers of its
black-box copy of the coefficient tables (run 019).

Release runs
------------

The configurations are signoff/release_2_2.toml with signoff/release_2_2_a.toml
and signoff/release_2_2_b.toml, whose goals hold the workload power to 2%
below release 2.1 (59.05 and 60.19 mW) and clk_core's mean arrival at the
slow corner to 2.2 ns. A first whole run of each revision at eb624d5's
inputs (``make signoff SIGNOFF_ARGS=--record``) ended in SIGNOFF PASS and
recorded the figures in runs/signoff.csv; its own checks of revision A
failed only the enable fault count, for want of the python-sat package on
the machine, which passed once installed (295 detected, 1 undetectable).
Then, in the working tree at eb624d5, with the full deck runs of revision A
and of the trial beside them::

  signoff run signoff/release_2_2.toml --release -j 5
  SIGNOFF PASS abeokuta_bpm-release-2-2-a: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff run signoff/release_2_2.toml -D rev=b --release -j 5
  SIGNOFF PASS abeokuta_bpm-release-2-2-b: 31 passed; not applicable: rebuilt, levels, faults

Then, alone on the machine, a clean clone checked out at eb624d5 with no
build folder and an empty home folder ran ``make signoff
SIGNOFF_ARGS=--release`` as the README gives it. It synthesized and laid
out both revisions again (final DEFs byte-identical to the working tree's),
passed the own checks of both revisions, ended in SIGNOFF PASS for both and
met the network power target on revision A's sign-off power (34 min wall
time, 9.5 GB peak of one process)::

  SIGNOFF PASS abeokuta_bpm-release-2-2-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS abeokuta_bpm-release-2-2-b: 30 passed; not applicable: lock, rebuilt, levels, faults
  met  clk_core network, workload (mW)           6.380 <= 6.527

The lock check has nothing to compare in a clone; the working tree's runs
compared it and passed. Every figure equals the working tree's (106 of A,
112 of B), the simulator's time aside. The test command (.ci/run) passed on
a clean clone of 2eea280 with an empty home folder in 11 minutes.

Not run
-------

The kit's stricter antenna deck was not run. The trial did not try a spare
flop on a gated group whose leaves are full (review row K4). The adc_clk and
spi_sck trees were rebuilt with the new settings but were not redesigned;
their figures are in ``make clock-report``. The release build ran at 8
threads and the trials at 4, and no second draw of any trial was made.
