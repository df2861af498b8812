Whole sign-off of revisions A and B
===================================

The layout was rebuilt with the shift-mode hold repair (run 007), the
spi_sck tree brought up to the converter port registers' mean, the signal
ports on the bond pads' Metal5 and the Metal2 to Metal4 fill. Revision B's
ECO round read that routed database at 8.333 ns::

  start: setup slow 0.664 ns, hold fast 0.122 ns at 8.333 ns
  round 1: setup and hold met, no instance changed
  all rounds: added 0, resized 0, moved 0, removed 0 (0 of at most 1500)

so revision B's database and GDS are revision A's. Both revisions then went
through the whole sign-off command side by side, seven cores each.

.. list-table:: Whole runs (worst slack over all paths, extracted, 5% derates)
   :header-rows: 1

   * - figure
     - revision A (8.695 ns)
     - revision B (8.333 ns)
   * - setup, func, slow / fast (ns)
     - +0.818 / +3.327
     - +0.456 / +3.327
   * - hold, func, slow / fast (ns)
     - +0.280 / +0.088
     - +0.280 / +0.088
   * - setup, shift, slow (ns)
     - +2.767
     - +2.767
   * - hold, shift, slow / fast (ns)
     - +0.280 / +0.070
     - +0.280 / +0.070
   * - bench throughput, RF
     - 200.0 MSPS, 3,750 kHz
     - 200.0 MSPS, 5,000 kHz
   * - frozen (against revision A)
     - 
     - passes

Every check passed in both runs except power and ir: 27 for revision A and
28 for revision B, among them the kit's DRC (main rules, density included,
the bond pads' 831 Pad.fR markers noted and not counted) and LVS. The power
check refused the workload run::

  fail period/clk_core: the workload test=workload runs clk_core at 20 ns,
  and the mode func signs it off at 8.695 ns

The bench loaded the tables with a 20 ns core clock to save simulation time,
before the steady window that power is taken over. The workload run now keeps
the signed-off period throughout (the eleven runs take 29 s instead of 18 s).
power and ir were then run again on the same layout:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A
     - revision B
   * - power (mW)
     - 78.1
     - 80.7
   * - static IR drop (% of the supply)
     - 0.39
     - 0.41

The routed layout holds 60,627 cells (57.1% with the macros) and 733 hold
cells, 1.04% of the cell area. Scan shift through all eight chains and the
four-state check pass on this layout's netlist. The Metal2 to Metal4 fill
cleared the density rules of run 008::

  PASS  drc          3 of 3 items passed, 3606 s
  SIGNOFF FAIL abeokuta_bpm-a (not signed off): 27 passed; failed: power, ir
  SIGNOFF FAIL abeokuta_bpm-b (not signed off): 28 passed; failed: power, ir

Not checked: the kit's extra DRC rules (off, as at a release of this size),
and a whole run after the bench change. The ECO's repair branch has not been
run to completion on a layout that needed it.
