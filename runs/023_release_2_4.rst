Release 2.4: DDR output reset, functional ECO
=============================================

Release 2.4 mends one defect of release 2.3's RTL: after a soft core reset
the frame in flight went on at the pins for up to 4.5 adc_clk cycles after
rising edge 56 of the CTRL write, where the interface specification gives 4.
The repair was first laid out anew and then, because that layout missed the
clock targets, made as a functional ECO on release 2.3's finished layout.
Revision B is built from revision A's routed database by the ECO rounds, as
before. The same release states when a page at the end of an acquisition is
sent (interface specification, "Requests that meet on one address or
resource"), a change of documents alone.

Defect and repair
-----------------

The DDR output registers (the link's held low byte and both halves of each
pin) were cleared only by the adc side reset. Release 2.3 stopped clearing
the output FIFO's read side asynchronously from clk_core, so after a soft
core reset out_data fell to 0x00 only when the read side learned of the
write side's request: the CTRL write (up to three clk_core cycles), the
processing reset's register, the write side's request flop and two adc_clk
flops. The DDR output now has a reset synchronizer of its own
(u_ddr_reset), asserted asynchronously by the adc side reset's request or
by the processing reset and released on an adc_clk edge, so out_data is
0x00 within four clk_core cycles of edge 56. No FIFO side is cleared from
the other domain. The DDR output is the only register group in adc_clk that
drives pins, so no other register shares the cause.

Test
----

``check_reset_output`` reads out_data 1 ps after edge 56 + 80 ns and after
every adc_clk edge, rising and falling, for as long as the soft reset is
held, for both soft resets. It counted rising edges before and allowed 6
for a soft core reset. Runs reset_core and reset_adc each add six soft
resets in frame 0 of new acquisitions, with edge 56 stepped from 7 to 18 ns
after the rising edge of byte 0. A sweep of 40 delays at both core periods
on release 2.3's RTL put the slow case there: out_data was 0x00 only from
(95 - delay) / 20 cycles. On release 2.3's RTL every one of the six trials
fails, and Verilator stops at the first::

  BENCH FAIL: out_data 0x01 at 4.00 adc_clk cycles after rising edge 56 of the write of CTRL = 0x5, 0x00 only from 4.65 cycles

With ``+verilator+error+limit+100`` the six trials reach 0x00 from 4.65,
4.54, 4.43, 4.32, 4.21 and 4.10 cycles. With the repair all twelve runs
pass in 26 s; the soft adc resets reach 0x00 by 1.10 to 1.65 cycles.

A new layout
------------

The repaired RTL was laid out with release 2.3's scripts and settings
unchanged (at 50bbeeb, ``make gds revision-b clock-targets``). Timing closed
with no closing round at all (setup +0.984 ns, hold +0.097 ns at 8.695 ns),
but the clk_core tree missed three targets::

  MISS clk_core skew, slow (ns)                  0.246 <= 0.2
  MISS clk_core skew, fast (ns)                  0.197 <= 0.12
  MISS highest sram advance, slow (ns)           1.005 <= 1.0

Synthesis of the repaired RTL gives 41,882 cells against release 2.3's
41,842, but the counts by cell type differ by 1,638 in all, so placement and
tree came out anew. The builder's own estimate of
the register tree was 186 ps against release 2.3's 166 ps. Of the root's
three subtrees, one (860 registers) runs three buffers deeper than the
rest, and its registers come 0.895 ns after the fast corner's edge on
average against 0.841 ns for the largest subtree; the earliest subtree
(922 registers) sits at 0.807 ns. No gate arrived early, so the closing
rounds' gate delays had nothing to act on. The builder reported that its
reserve of 144 ps for routing took up the bound of 150 ps; a second build
with a bound of 0.21 ns gave the same tree to the picosecond. The tree
builder's own repair of a routed tree (run on a copy) judges clk_core's
skew over every clock pin, the SRAMs' intended advance included (1.68 ns),
and left the register skew at 0.249 / 0.196 ns.

Functional ECO
--------------

Release 2.3's layout met every clock target, and the repair touches 24
registers in adc_clk, so release 2.4 is made on release 2.3's database. The
flow synthesizes release 2.3's RTL again (the rtl folder with
eco/ddr_reset.patch taken out; the netlist equals release 2.3's byte for
byte), lays it out as before, and ``eco/ddr_reset.tcl`` then changes the
finished database:

* adds the synchronizer's two scan flops on an adc_clk leaf with room for
  two, its clear (AND of the adc side reset's clear and the processing
  reset, which in test mode are both rst_n), the test-mode bypass mux, a tie
  and three buf_4, one for each eight DDR registers;
* moves the 24 DDR output registers' clears onto the new reset and removes
  the six buffers of the adc side reset that then drove nothing;
* links the two flops into the scan chain after the adc side reset's stage
  register (chain 0 grows from 975 to 977);
* taps every net at the copy nearest the new cells that keeps within the
  fanout limit of 8;
* legalizes the new cells with every other cell fixed, routes again only the
  nets it touched, and checks the router's rules and antennas.

::

  added 8 cells: ddr_reset_eco_clear ddr_reset_eco_tie {u_core.u_ddr_reset.stage$_DFF_PP0_} {u_core.u_ddr_reset.released$_DFF_PP0_} u_core.u_ddr_reset.u_bypass ddr_reset_eco_buffer_0 ddr_reset_eco_buffer_1 ddr_reset_eco_buffer_2
  rewired 24 DDR output registers to u_core.ddr_rst_n through 3 buffers
  removed 6 buffers that drove only DDR output registers: load_slew8868 rebuffer8146 load_slew8891 rebuffer8147 load_slew10962 load_slew8826
  router violations 0, antenna violations 0, routed 1

The first version of the script tapped a scan_en net with eight loads and
gave one buf_8 all 24 registers: capture-timing and sign-off's electrical
check failed on fanouts of 10 and 24, and both were mended before the runs
below. Revision A's closing rounds then ran as in release 2.3::

  gates with early registers: 8
  start: setup slow 1.390 ns, hold slow 0.277 ns, hold fast 0.062 ns at 8.695 ns
  round 1: added 20, resized 4, moved 0, removed 0; setup slow 1.390 ns, hold slow 0.278 ns, hold fast 0.086 ns
  all rounds: added 20, resized 4, moved 0, removed 0 (24)
  revision B: all rounds: added 0, resized 0, moved 0, removed 0 (0 of at most 1500)

The eight gate delays are release 2.3's, and 12 hold buffers go in where
release 2.3 took 13. The clock targets hold (``make clock-targets``)::

  met  clk_core skew, slow (ns)                  0.185 <= 0.2
  met  clk_core skew, fast (ns)                  0.113 <= 0.12
  met  clk_core mean latency, slow (ns)          1.938 <= 2.2
  met  lowest sram advance, slow (ns)            0.875 >= 0.8
  met  highest sram advance, slow (ns)           0.943 <= 1.0
  met  hold buffers                            981.000 <= 1819

.. figure:: img/release_2_4_routed.png

   Release 2.4, revision A, routed (both revisions share the layout).

.. figure:: img/release_2_4_clock_tree.png

   The clk_core tree of release 2.4 by level.

Pages at the end of an acquisition
----------------------------------

The interface specification's row on a page finished just before the
acquisition ends now gives the bound at the pins (300 ns from the write of
the sample whose carry ends the readout to the event, 450 ns at f_RF,max),
and the specification derives it from the pipeline's stages. The stages
were read from the RTL and timed in run ramp by a copy of the chip
testbench that reads the tracker's, lanes' and position unit's signals (the
copy is not in the tree), at 115 and 120 MHz:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - from the write of a sample into the input FIFOs
     - 115 MHz (ns)
     - 120 MHz (ns)
   * - to the tracker's pop
     - 26.1 to 51.6
     - 25.0 to 33.8
   * - to the first service slot of its boundary (TAPS 3)
     - 95.7 to 104.4 (11.0 to 12.0 T)
     - 91.7 to 100.0 (11.0 to 12.0 T)
   * - from there to the last word in its bank queue
     - 113.1 (13 T)
     - 13 T
   * - ramp_start pin to ramp_restart, in the trial traced
     - 17.6 (2.02 T)
     -

With TAPS 5 the slots came one sample (20 ns) later. In the one trial of run
ramp whose page was still being taken at the edge, the edge came 295 ns
after the write, every queue held its last word and the page was sent whole.
No bench test was added for the bound; the ramp test's edges lie 215 to 391
ns after the end of a readout, with one before it.

Sign-off
--------

The first whole sign-off of the ECO (``make signoff SIGNOFF_ARGS=--record``)
passed the own checks of both revisions and ended in SIGNOFF PASS for both,
with the clock targets and the clk_core network power met::

  SIGNOFF PASS abeokuta_bpm-release-2-4-a: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS abeokuta_bpm-release-2-4-b: 30 passed; not applicable: rebuilt, levels, faults, record
  met  clk_core network, workload (mW)           6.836 <= 7.679
  eco report: timing met at 8.333 ns with 0 instances changed
  enable faults PASS: 296 faults: 295 detected, 1 undetectable, 0 undetected
  PASS  crossings    14 of 14 items passed

The mutant draw moved with the new RTL. On A it caught 27 of 30 and 16 of
20 in control logic, on B 27 of 30 and 17 of 20. The survivors are the
NCO's step flag without reset (7), the mixer's quadrature saturation
constant (26), the SPI return toggle's edge detector (30), a bank's stage-b
valid flag without reset (90), the table-wait term of the SPI read return
(101, A only), the input FIFOs' core-side open flag without reset (104) and
a bank's sweep term in its stage-a valid (109). Each is argued in the
README's known weaknesses; none has a test that catches it.

Release runs
------------

A clean clone of a6934e9 ran ``make signoff SIGNOFF_ARGS=--release`` and
failed sign-off's gatesim, size, equiv and record checks: nothing in ``make
signoff`` built the synthesis of the current RTL, which sign-off compares the
layout with, and the working tree had it from an earlier build. ee87881 adds
it to the sign-off inputs. A clean clone of ee87881 with no build folder and
an empty home folder then ran ``make signoff SIGNOFF_ARGS=--release
SIGNOFF_CORES=6`` beside the kit's whole deck. It laid out both revisions
again (final DEFs byte-identical to the working tree's), passed the own
checks, and ended in SIGNOFF PASS for both, with every figure equal to the
working tree's (106 of A, 112 of B), the simulator's time aside (31 min
wall time, 9.8 GB peak of one process)::

  SIGNOFF PASS abeokuta_bpm-release-2-4-a: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
  SIGNOFF PASS abeokuta_bpm-release-2-4-b: 30 passed; not applicable: lock, rebuilt, levels, faults
  met  clk_core network, workload (mW)           6.836 <= 7.679

The lock check has nothing to compare in a clone; the working tree's run
compared it and passed.

``make full-deck`` ran the kit's whole deck, extra rules included, on
revision A's GDS (58 min, 4.3 GB peak, beside the clean-checkout run);
revision B's GDS equals revision A's byte for byte, so that run stands for
it. Every extra rule set and the front-end and density tables gave 0
markers. The back-end table's 831 Pad.fR markers of the kit's bond pad
against its I/O cell and the wells table's 516 NW.b1 markers inside the
coefficient tables' black-box copy are those of releases 2.2 and 2.3,
noted by sign-off and not counted::

  PASS  drc          3 of 3 items passed, 3452 s
  full-deck: revision B's GDS equals revision A's byte for byte, so A's run stands for it

``make handoff`` built and read back every view of both revisions, and
every timing model was within tolerance (worst difference 0.033 ns, func
model at the slow corner).

The test command (.ci/run) passed on a clean clone of 50491b9 with an
empty home folder in 6 minutes. It now proves the synthesis of the current
RTL equal to the RTL and the placed netlist equal to release 2.3's RTL, and
sees the patch check fail on an rtl folder with one line more.

.. list-table:: Revision A (B where it differs), release 2.3 (run 022) and release 2.4
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - release 2.3
     - release 2.4
   * - setup slack, slow corner, A / B (ns)
     - +1.392 / +1.030
     - +1.392 / +1.030
   * - hold slack, fast corner (func; shift and capture) (ns)
     - +0.087; +0.062
     - +0.087; +0.062
   * - workload power, A / B (mW)
     - 59.31 / 60.43
     - 59.31 / 60.44
   * - clk_core network power, workload (mW)
     - 6.836
     - 6.836
   * - sign-off's clock_power_mw, A / B
     - 9.231 / 9.661
     - 9.232 / 9.662
   * - clk_core skew, slow / fast (ns); mean latency, slow (ns)
     - 0.186 / 0.113; 1.938
     - 0.185 / 0.113; 1.938
   * - SRAM advance, slow (ns)
     - 0.875 to 0.943
     - 0.875 to 0.943
   * - routed cells; hold buffers
     - 53,517; 982
     - 53,516; 981
   * - cell area (um2)
     - 946,206
     - 946,324
   * - static IR drop, worst rail, A / B
     - 0.26% / 0.27%
     - 0.26% / 0.27%
   * - coverage, lines / branches
     - 97.4% / 95.2%
     - 97.4% / 95.3%
   * - mutants, all / control, A; B
     - 26 of 30 / 16 of 20; 27 of 30 / 17 of 20
     - 27 of 30 / 16 of 20; 27 of 30 / 17 of 20
   * - scan flops; chain 0 shift length
     - 7,812; 975
     - 7,814; 977

Not run
-------

The stricter antenna deck was not run. The spare cell trial was not made
again on this layout. The bound of 450 ns at f_RF,max with full input FIFOs
is derived and not simulated.

