Release 2.4: frozen check of revision A
=======================================

Release 2.4 is made by a functional ECO (eco/ddr_reset.tcl) on the
finished database of release 2.3's netlist, followed by revision A's
closing rounds. Revision A's release configuration had no [frozen] table,
so sign-off compared nothing of revision A's final layout with that
database, and run 023's release run printed::

  SIGNOFF PASS abeokuta_bpm-release-2-4-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The figures given for the ECO (8 cells added, 6 removed, 24 instances in
the closing rounds) came from the ECO script's own report. The layout, the
RTL, the testbench and the constraints are unchanged in this run.

Start database
--------------

The flow keeps the finished database of release 2.3's netlist as
6_base.odb before the ECO. Sign-off's frozen check could not read it::

  error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

because the place-and-route tool writes a newer database schema than
sign-off's OpenROAD reads. 6_base.odb is now a flow target of its own
(6870c72), its DEF is written by the flow's DEF rule, and ``make signoff``
builds it (6a716d6). The configuration keeps what the README says the ECO
keeps: ports, pins, pin order, outline, clock tree and placement.

First check
-----------

With no exceptions the check failed on two items::

  fail clock_tree: 18 changes: clock_gate_delay14721 (added), clock_gate_delay14722 (added), ... and 13 more
  fail placement: 6 changes: load_slew10962 (removed), load_slew8826 (removed), load_slew8868 (removed), load_slew8891 (removed), rebuffer8146 (removed) and 1 more
  figures: cells_added=28 cells_removed=6 cells_resized=4 cells_moved=0 nets_rerouted=89

The six removed cells are the buffers that drove only the DDR output
registers' old clear. Eighteen clock tree changes are the ECO's two
synchronizer flops, new sinks of adc_clk, the closing rounds' eight buf_1
delays, and the eight clock gates that those delays now drive::

  u_core.u_acc_b.u_gate_sweep.u_cell (was sg13g2_slgcp_1 on clkbuf_leaf_23_u_core_u_tracker_u_error_u_gate_error_clk.X
    at 1769.76 1239.84 MX, is sg13g2_slgcp_1 on clock_gate_delay14721.X at 1769.76 1239.84 MX)

The gate delays are part of the clock structure (specification, "Clock
structure"): revision A's closing rounds put a buf_1 in front of the clock
pin of each gate whose registers reach their clock before every ungated
clk_core register on the final extraction. Release 2.3's closing rounds
added eight as well (run table, run 022). They are what keeps the gated
registers from arriving before the ungated ones, so the ECO and the rounds
were not changed. No cell moved.

Exceptions
----------

The except list names each cell by its instance name: the two flops, the
six removed buffers, the eight gate delays and the eight gates behind
them. A trial that listed the flops, the buffers and the delays alone
still failed on the eight gates. With all 24 names the check passed, and no name
matched nothing::

  PASS  frozen       7 of 7 items passed
        pass clock_tree: 0 changes
        pass placement: 0 changes
        pass listed: 0 frozen.except names that match no change
        note: clock_tree: frozen.except allows 18 changes
        note: placement: frozen.except allows 6 changes
  figures: cells_added=28 cells_removed=6 cells_resized=4 cells_moved=0 nets_rerouted=89

The 28 added cells are the ECO's 8 and the closing rounds' 8 gate delays
and 12 hold buffers. The 4 resized cells are hold buffers of the start database
that the closing rounds changed to delay cells of another size (hold14639,
hold14645, hold14648, hold14649). The 89 rerouted nets are
those whose pins the ECO or the rounds touched. The instance names are the
tools' and are reproduced by every rebuild at a fixed thread count, so a
change of the ECO or the rounds must list its cells again.

Release runs
------------

Two clean clones of 6a716d6 with no build folder and an empty home folder
ran ``make signoff SIGNOFF_ARGS=--release SIGNOFF_CORES=6`` (31 and 29 min
wall time). The first lay where sign-off finds no lock to compare. Each
laid out both revisions again, with both final DEFs byte-identical to run
023's and 6_base.def equal to the DEF of run 023's start database, passed
the own checks and the clock targets, and ended in SIGNOFF PASS for both::

  PASS  frozen       7 of 7 items passed, 207 s
  SIGNOFF PASS abeokuta_bpm-release-2-4-a: 30 passed; not applicable: lock, rebuilt, levels, faults
  PASS  frozen       6 of 6 items passed, 195 s
  SIGNOFF PASS abeokuta_bpm-release-2-4-b: 30 passed; not applicable: lock, rebuilt, levels, faults
  clock targets: 6 of 6 met

The second clone compared the lock as well, and its figures and DEFs equal
the first's::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       7 of 7 items passed, 197 s
  SIGNOFF PASS abeokuta_bpm-release-2-4-a: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS abeokuta_bpm-release-2-4-b: 31 passed; not applicable: rebuilt, levels, faults

Every figure equals run 023's: setup +1.392 / +1.030 ns, hold +0.062 ns
(shift and capture) and +0.087 ns (func), power 59.31 / 60.44 mW, IR drop
0.26% / 0.27%, coverage 97.4% of lines and 95.3% of branches, mutants 27
of 30 and 16 of 20 (A), 27 of 30 and 17 of 20 (B), and the clock figures
of run 023. The layout picture of run 023 (runs/img/release_2_4_routed.png)
shows this layout.

.. list-table:: Revision A's sign-off against its start database
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - run 023
     - run 024
   * - frozen check of A
     - not applicable (no table)
     - PASS, 7 of 7 items
   * - cells added, removed, resized, moved
     - from the ECO's report: 8 added, 6 removed; closing rounds 20
       added, 4 resized
     - 28, 6, 4, 0
   * - nets rerouted
     - not counted
     - 89
   * - A's checks passed (lock compared)
     - 29 (no)
     - 31 (yes)

Not run
-------

``make full-deck`` and ``make handoff`` were not run again: the final DEFs
are run 023's byte for byte, and the GDS differs only in the date of its
header. The stricter antenna deck was not run.
