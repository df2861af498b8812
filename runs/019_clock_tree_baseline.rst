Release 2.1's clk_core tree, measured and diagnosed
===================================================

The plan builds the clk_core trees with a skew bound of 0.15 ns, and run 002
measured 0.145 and 0.068 ns at the slow and fast corners. Since clock gating
(release 1.1) and the smaller die (release 1.2) the tree has drifted from
that. This run measures release 2.1's tree with the project's scripts and
finds where its latency, skew and power arise.

Layout and scripts
------------------

Release 2.1 was laid out again from the working tree at fef568a, whose RTL,
netlist, flow scripts and constraints are those of 530a26c. Its workload
power came out at 60.253 mW in a run of sign-off's power check, release
2.1's recorded 60.25 mW. The figures come from the routed and extracted
layout (OpenROAD's extraction, as sign-off's), the slow corner with late and
the fast corner with early derates:

* ``make clock-report`` (scripts/clock_report.tcl): latency and skew at the
  register clock pins, SRAM pins apart, and the SRAM advance.
* ``make clock-tree`` (scripts/clock_tree.tcl, scripts/clock_wires.py):
  every cell below the clk_core pad with its level and role, each
  register's latency split by the role of the stages it passes, and the
  clock wire by layer. The roles are trunk (the chain from the pad to the
  first fork), tree, delay (cells with one load), leaf (cells that drive
  registers), gate, branch (cells below a gate) and sram (cells that drive
  only SRAM pins).
* ``make clock-tree-power`` (scripts/clock_tree_power.py) and ``make
  clock-power`` on the sign-off run's typical-corner power table: the
  tree's workload power by role, each cell's switching power split over the
  wire, the tree cells' own pins and the register clock pins it drives.

Baseline
--------

.. list-table:: clk_core tree of release 2.1, revision A
   :header-rows: 1
   :widths: 45 55

   * - figure
     - release 2.1
   * - mean / worst insertion delay to registers, slow
     - 2.659 / 2.855 ns
   * - skew at the register clock pins, slow / fast
     - 0.518 / 0.261 ns
   * - ungated and gated registers' spread, slow
     - 0.213 (2,914 registers) / 0.518 ns (3,915 registers)
   * - SRAM advance, slow, eight macros
     - 0.776 to 0.839 ns (results buffer 0.776, lane 1 coefficients 0.784)
   * - tree cells, by role
     - 1,811: trunk 1, tree 211, delay 62, leaf 721, gate 123, branch 668,
       sram 25
   * - levels below the pad
     - 14 (registers at depths 7 to 14)
   * - leaves
     - 721, 654 of them buf_2, 4.0 registers on average
   * - clock wire, by layer (um)
     - Metal2 31,426, Metal3 35,757, Metal4 59,172, Metal5 75,945; 202,300
       in all, 67,657 of it below the gates
   * - clk_core network, workload (cells, gates, wires and the tree
       cells' own pins)
     - 7.679 mW (tree 3.204, leaf 2.557, branch 0.853, gate 0.458, sram
       0.316, delay 0.250, trunk 0.041)
   * - register clock pins switched by the tree; the registers' own
       clock-pin power
     - 1.660 mW; 14.409 mW
   * - clock tree cells of every clock (scripts/clock_power.py)
     - 10.172 mW of 60.253 mW
   * - hold buffers
     - 1,820

Mean latency by stage role at the slow corner (``make clock-tree``)::

  slow   group    registers     pad   trunk    tree   delay    leaf    gate  branch    sram   total
  slow   ungated       2914   0.288   0.197   1.798   0.220   0.178   0.000   0.000   0.000   2.682
  slow   gated         3915   0.288   0.197   1.252   0.168   0.000   0.407   0.330   0.000   2.642
  slow   ungated  latency min 2.579 mean 2.682 max 2.792 spread 0.213
  slow   gated    latency min 2.337 mean 2.642 max 2.855 spread 0.518

Diagnosis
---------

Entry and trunk. The pad takes 0.288 ns and the entry buffer with the
715 um trunk to the root 0.197 ns. Both are the plan's and stay.

The gates. flow/clock_root.tcl moved each gate to the centre of its clock
pins and built its branch by script, one buf_4 or buf_8 for each cluster of
at most eight pins, so a gate (sg13g2_slgcp_1, strength 1) drove up to eight
of these buffers across its group. The gate stage took 0.407 ns on average
and up to 0.91 ns::

  gate      123 cells  loads mean 3.5 max 8  net mean 203.7 max 956.9 um
  2.337 u_core.u_tracker.q_entry[14]: ... > u_core.u_tracker.u_gate_entry.u_cell(sg13g2_slgcp_1 gate 1.047)
        > clock_gate_buffer_709(sg13g2_buf_8 branch 1.957)

The branches below the gates. The script's levels were as deep as each
group's size and span made them, one to three, so the gated registers lay
at depths 7 to 14. Their spread, 0.518 ns against 0.213 ns for the ungated
registers, is the chip's skew.

The tree above. The builder balanced the register tree against the slow
branches, so the 2,914 ungated registers waited for them through up to 12
levels. The tree role takes 1.798 ns of their 2.682 ns, and the builder's own
log gave the gap::

  [WARNING CTS-0927] ... reaches a clock gate or divider 2098.4 ps before its last register.
  [INFO CTS-0901]  Latency 1656.0 - 2160.1 ps, skew 504.1 ps, largest slew at a register 114.9 ps

The leaves. Under the builder's default slew aim (83.6 ps, LPN-0154), a
leaf drove 4.0 registers on average, so 721 leaves and the levels above them
took 5.76 mW of the 7.68 mW network. A flop's clock-pin energy changes by 3%
between 0.1 and 0.33 ns of input transition, so the aim bought nothing.

The SRAM delay chain. With the registers at 2.66 ns the SRAM tree arrived
1.683 ns too early, and the advance step put eight buf_8 on the SRAM root to
bring the mean to 0.850 ns at placement. After routing two macros fell
below the plan's window (0.776 and 0.784 ns). Sign-off's hold check covers
the SRAM inputs, so the release passed, but the plan's window did not hold.

Hold buffers. The 1,820 hold buffers follow the skew: paths from late
gated registers into early ones need them.

The redesign that follows from this is in the plan's section "Clock
structure" and its trials in run 020.

Hand-off views of release 2.1
-----------------------------

``make handoff`` was run on the same layout for both revisions. Every view
was read back, and each of the twelve timing models lay within tolerance of
flat timing::

  a model_slow_1p08V_125C: compared 732 arcs over 2 passes, worst difference 0.018 ns
  a model_shift_slow_1p08V_125C: compared 704 arcs over 2 passes, worst difference 0.011 ns
  a model_fast_1p32V_m40C: compared 732 arcs over 2 passes, worst difference 0.005 ns
  b model_slow_1p08V_125C: compared 732 arcs over 2 passes, worst difference 0.018 ns

The integration notes give the table of both releases.

NW.b1 markers
-------------

Sign-off's drc check on the same GDS (``--only drc``) wrote 516 NW.b1
markers into its wells report, all in the two coefficient tables, for
example the gap at x 1284.19 to 1285.85 um, y 1073.60 to 1092.52 um in lane
1's table. Sign-off's checked copy of the GDS holds 61 cells and no kit
macro cell: inside the tables it keeps NWell and the metals (a window round
the gap above holds NWell and Metal1 to TopMetal2) but no Activ
and no contacts, so no well is tied. The kit's deck with the nwell table in
deep mode on the flow's own GDS found no NW.b1 marker on the whole chip, on
windows round one and both tables with and without the chip's wiring over
them, and on the macro alone, and found the same gaps, 1.66 um wide, all
on one net. The chip's supply connection of the macro takes no part, and no
script changes.

Pictures
--------

.. figure:: img/release_2_1_clock_tree.png

   Release 2.1's clk_core tree (``scripts/clock_picture.py``): routed
   wires and cells in the colour of their driver's level below the pad.

Not run
-------

The adc_clk and spi_sck trees were not diagnosed beyond their figures in
``make clock-report``. The picture was drawn from release 2.1's routed layout
before its closing rounds, which changed no instance.
