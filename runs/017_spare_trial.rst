Spare cell trial: STATUS bit 8 from spare cells
===============================================

The trial shows that release 2.0's spares can carry a logic fix with metal
and via masks alone. The change is a sticky status bit that a user could
ask for: STATUS bit 8, ramp_seen, set by every ramp_start edge that the
core sees and cleared by writing 1 to it (specification, section
"Spare-cell ECO trial"). Its RTL is eco/spare_trial.patch, which make
applies to a copy of rtl/ (``make spare-trial-rtl``). The layout change is
eco/spare_trial.tcl on release 2.0's routed revision A, in a flow variant
of its own, followed by the flow's final report and GDS steps. The trial
does not ship.

.. figure:: img/spare_trial_2_0_rewired.png
   :width: 60%

   The nets that the trial routed again (``make rewired-nets``), over
   release 2.0's revision A, with a mark on each cell that has a pin on
   another net; of the 46 moved pins, 45 are inputs of the
   spare cells used and one is the D pin of STATUS register return_data[8].

The change
----------

The script builds the new logic from register outputs only, so that it
does not depend on how synthesis named or shared a decode, and takes each
cell from the spare group nearest to return_data[8] that has a free one::

    spares used: 18: spare_g21_buf_2_0 spare_g21_nor4_1_0 spare_g28_a21o_1_0 spare_g28_and2_1_0
      spare_g28_inv_1_0 spare_g28_nand3_1_0 spare_g28_nand4_1_0 spare_g28_nor2_1_0 spare_g28_nor2_1_1
      spare_g28_nor2b_1_0 spare_g28_nor4_1_0 spare_g28_sdfrbpq_1_0 spare_g28_xor2_1_0 spare_g32_a21o_1_0
      spare_g32_and2_1_0 spare_g32_buf_2_0 spare_g32_nor2b_1_0 spare_g32_nor4_1_0
    register u_core.u_spi.ramp_seen: spare_g28_sdfrbpq_1_0
    clock: clknet_leaf_10_u_core_u_tracker_u_error_u_gate_error_clk (4 loads); reset: net12933 (4 loads)
    round 1: nets routed again 57; added 0, resized 0, moved 0, removed 0; 0 router violations,
      0 antenna violations, routed 1

The clock leaf is an ungated clk_core leaf (named after the net that it
buffers, the clock input of the error unit's gate), so ramp_seen is clocked
every cycle like the other STATUS bits.

.. list-table:: Spare cells used
   :header-rows: 1
   :widths: 30 20 50

   * - cell
     - group
     - function
   * - sdfrbpq_1
     - g28
     - ramp_seen (CLK on a clk_core leaf with 4 loads, RESET_B on a leaf
       of the register port's reset tree with 4 loads)
   * - xor2_1
     - g28
     - SPI request pulse from u_request's toggle and its last value
   * - and2_1, nor2b_1
     - g28, g32
     - write and read (request with held_write)
   * - nor2b_1
     - g28
     - ramp_start_pulse from the ramp synchronizer and its last value
   * - nor4_1 (3), nor2_1, nand4_1, inv_1, nor2_1
     - g21, g28, g32
     - held_addr = 2
   * - buf_2 (2)
     - g21, g32
     - repeaters for the nor4_1 outputs that run to g28
   * - nand3_1, a21o_1
     - g28
     - clear (write, address 2, held_data[8]) and the next state
   * - and2_1, a21o_1
     - g32
     - the read term into return_data[8]'s D

The change took three groups, since a group holds one nor4_1; the nets
between them count in the timing below. A first try let the nor4_1 of g21
drive the 290 um to the nand4_1 in g28 itself; sign-off's electrical check
failed that net with 3.19 ns of slew at the slow corner (limit 2.507 ns),
and each nor4_1 away from the nand4_1's group now drives its own group's
buf_2. 57 nets were routed again: the 18 new nets, the source nets that
gained a load, return_data[8]'s old D net, the clock and reset leaves and
the tie nets that lost a load. The router also moved the wires of 35
neighbouring nets (``make rewired-nets``); no component changed::

    nets with changed connections: 39
    nets rerouted without a connection change: 35
    nets only in the final layout: 18
    components changed: 0

Checks
------

``make own-checks-trial``::

    spare groups: 45, complete 42; spare cells 1710, 20412 um2
    registers: 7755; farthest from a complete group: 472.0 um (u_core.u_adc.u_ref_fifo.memory[3][4]$_DFF_PN0_), not judged after an ECO (18 spares used)
    verdict: PASS
    scan shift: all 8 chains passed
    four_state: outputs passed on build/scan_shift/spare_trial/6_final.v
    Verdict: EQUIVALENT (exit 0) ... registers free (not paired one to one), assuming inputs held
      at constants: test_mode=0, scan_en=0
    spare_trial_case: passed on build/scan_shift/spare_trial/6_final.v

The equivalence check proves the trial's routed netlist equal to the
patched RTL, with the RTL's ramp_seen renamed to the spare flop that the
ECO report names. The trial's case (tests/cases/spare_trial) passes on the
patched RTL (``make spare-trial-case``) and on the trial's netlist, and
fails on release 2.0's RTL (``make spare-trial-case-bad``) and on release
2.0's routed netlist (``tools/spare_trial_case.sh --netlist
build/scan_shift/6_final.v``) at its first check::

    19.031 us: FAIL: ramp_seen set by ramp_start with CTRL.enable 0 (0x0002 reads 0x00000000, expected 0x00000100 under mask 0x00000100)

With the case as an extra bench, the trial's configuration kills 26 of 30
mutants and 17 of 20 in control logic, and covers 97.2% of lines and 94.6%
of branches (its bench, coverage and mutants, as CI runs them).

Three groups used by the trial are no longer complete, so the farthest
register from a complete group lies 472 um away; the 300 um rule is release
2.0's and the check reports it without a limit after an ECO.

Masks
-----

``make masks`` compares release 2.0's revision A GDS with the trial's, layer
by layer over the whole die with fill, seal ring and pads. Twelve metal and
via masks changed, and all 20 base layers, Metal1 and the top metals are
equal::

    12 layers differ:
      Metal2.drawing  10/0   metal/via  430.3463
      Metal2.filler   10/22  metal/via  921.9678
      Via1.drawing    19/0   metal/via  1.8797
      Via2.drawing    29/0   metal/via  14.1018
      Metal3.drawing  30/0   metal/via  1019.2542
      Metal3.filler   30/22  metal/via  759.4683
      Via3.drawing    49/0   metal/via  11.8408
      Metal4.drawing  50/0   metal/via  813.9928
      Metal4.filler   50/22  metal/via  2101.5219
      Via4.drawing    66/0   metal/via  11.3354
      Metal5.drawing  67/0   metal/via  1259.7970
      Metal5.filler   67/22  metal/via  833.3600
    verdict: PASS, metal-only change (12 metal or via layers changed, 20 base layers equal)

Timing before and after
-----------------------

On each layout's final extraction (``make timing-report`` and ``make
spare-trial-timing``, one nominal SPEF for both corners):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.0, A
     - trial
   * - setup, slow, at 8.695 ns, all paths (clk_core group)
     - +1.273 (+1.335) ns
     - +0.574 (+0.878) ns
   * - setup, slow, at 8.333 ns
     - +0.973 ns
     - +0.516 ns
   * - hold, fast
     - +0.078 ns
     - +0.083 ns

In sign-off the trial's worst setup path is the register port's existing
read multiplexer from held_addr[7] into return_data[8], which now runs on
to the spare a21o_1 in g32 before the flop: +0.325 ns under the 8.0 ns
bound of the spi_sck to clk_core crossing at the slow corner, where
release 2.0's worst crossing path (into return_data[1]) has +1.064 ns.
Hold stays at +0.080 ns in every mode.

Sign-off
--------

The trial's configuration (signoff/spare_trial.toml) has release 2.0's
limits and modes, the trial's case as an extra bench, no instance changed,
workload power at most 60.91 mW and [frozen] base layers, ports, pins, pin
order, outline and clock tree against release 2.0's routed revision A, with
the spare flop's CLK on a leaf as the one allowed change of the clock tree.
Its whole run (``signoff run signoff/spare_trial.toml --record``) ended in
SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 757 s
            note: clock_tree: frozen.except allows 1 changes
    PASS  equiv        6 of 6 items passed, 1391 s
    PASS  slack        51 of 51 items passed, 3930 s
    PASS  rtl          7 of 7 items passed, 4207 s
    PASS  gatesim      24 of 24 items passed, 4434 s
    PASS  drc          3 of 3 items passed, 4450 s
    PASS  mutants      2 of 2 items passed, 5058 s
    SIGNOFF PASS abeokuta_bpm-spare-trial: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table:: The trial against release 2.0's revision A (sign-off)
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 2.0, A (run 016)
     - trial
   * - instances added, resized, moved, removed
     - 
     - 0, 0, 0, 0
   * - nets rerouted (sign-off's count)
     - 
     - 93
   * - routed wire
     - 2.651 m
     - 2.666 m
   * - worst setup, func, slow, at 8.695 ns
     - +1.064 ns (SPI crossing into return_data[1])
     - +0.325 ns (SPI crossing into return_data[8])
   * - worst setup, shift and capture, slow
     - +2.751 ns
     - +2.749 ns
   * - worst hold, func, shift and capture, fast
     - +0.080 ns
     - +0.080 ns
   * - workload power, static IR drop
     - 60.26 mW, 0.33%
     - 60.28 mW, 0.33%
   * - RTL comparison: points on random cycles
     - 565 of 25,340
     - 567 of 25,340
   * - mutants (all, control), coverage
     - 26 of 30, 17 of 20; 97.2%, 94.6%
     - 26 of 30, 17 of 20; 97.2%, 94.6%
   * - DRC, antennas, LVS
     - 0, 0, clean
     - 0, 0, clean

The locked bench ran on the trial's RTL and on its synthesized and final
netlists (bench and gatesim) and no check of it changed: it reads STATUS
with every bit only right after reset, where bit 8 is 0.

What was not run
----------------

The trial's flop stays outside the scan chains, so no scan pattern sets or
reads it; the enable fault count was not run on the trial, whose gates and
enables are release 2.0's. The trial has no revision B of its own: its
setup at 8.333 ns comes from its timing report on the final extraction.
Set against clear in one cycle and the soft resets are not in the trial's
own case.
