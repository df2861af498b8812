==========================
Abeokuta-BPM specification
==========================

Abeokuta-BPM is the beam position monitor processor of a ramping ion-therapy
synchrotron. Two 14-bit converters deliver four button signals (a, b, c, d) and
the RF cavity reference at 50 MSPS over double data rate pins. The chip locks a
32-bit numerically controlled oscillator (NCO) to the reference, places every
button sample in one of 32 phase bins of its RF bucket, accumulates the bins
over a programmed number of turns and sends difference-over-sum positions to a
board FPGA over an 8-bit double data rate link.

It is a full chip in IHP SG13G2 with a pad ring and a seal ring. Revision A
runs the core at 115 MHz. Revision B is the same RTL, closed at 120 MHz by
timing ECO rounds on revision A's routed database. Everything at the ports and
registers is specified in the Abeokuta-BPM interface specification.

Measured figures name the run that produced them (runs 001 to 004 of the run
records). Figures marked (est.) rest on the SRAMs' Liberty models or on
synthesis estimates.


Units and data path
===================

.. list-table::
   :header-rows: 1
   :widths: 18 16 16 50

   * - unit
     - module (instance)
     - clock
     - function
   * - input unit
     - adc_rx (u_adc)
     - adc_clk, clk_core
     - DDR capture of 35 data pins, three asynchronous FIFOs of 8 entries
       (reference, lane 0 pair, lane 1 pair), drop count
   * - phase tracker
     - phase_tracker (u_tracker)
     - clk_core
     - mixer against the sine table, low pass, amplitude normalization, PI
       filter, NCO, bucket, turn and page counters, acquisition control
   * - phase queue
     - phase_queue (u_queue)
     - clk_core
     - 16 entries of 18 bits, one writer, two readers
   * - resampler lanes
     - resampler_lane (u_lane0, u_lane1)
     - clk_core
     - baseline subtraction, fractional-delay FIR of TAPS taps, outside-window
       residual
   * - bin accumulators
     - bin_accumulator (u_acc_a to u_acc_d)
     - clk_core
     - read-add-write of one button's bank with same-address bypass, clear
       sweep, read-and-clear service
   * - position unit
     - position_unit (u_position)
     - clk_core
     - baseline update, difference over sum, result buffer
   * - output link
     - output_link (u_link)
     - clk_core, adc_clk
     - framer with CRC-16, asynchronous FIFO into adc_clk, DDR output
   * - register port
     - spi_regs (u_spi)
     - spi_sck, clk_core
     - SPI slave, register file, table windows

The core module bpm_core (u_core) holds these units and the reset
synchronizers. The top module abeokuta_bpm holds the pad cells, the test-mode
output multiplexer and u_core.

A sample travels as follows. The five converter channels are captured on both
edges of adc_clk and written on the same adc_clk edge into the three FIFOs,
which are written together or not at all, so a sample index means the same
instant in every channel. The tracker pops a reference sample whenever the
phase queue has space and it did not pop in the previous cycle, advances the NCO by the sample's step, and pushes the
sample's bin, bucket, page and coefficient address into the queue. Each lane
pops one pair word and the matching queue entry together, filters the two
buttons of the pair in two consecutive cycles, and adds each filter output to
its button's bank at {page, bucket, bin}. At every bucket boundary each lane
gives each of its two banks two service slots, in which a word of the finished
page is read for the position unit and cleared. The position unit forms
positions for every bin of the finished page and writes them to the result
buffer. When a page is complete the output link reads it from the result
buffer and sends it as one frame through its FIFO into adc_clk.

The NCO advances once per reference sample, by the stored step times the
number of samples it stands for, so its phase is exact at every converter
instant whatever the ratio of the two clocks. A bucket ends at every NCO
carry, h buckets make a turn, and N turns make a page. The two bank pages are
used alternately.

Lane budget
-----------

Each lane spends one cycle on each button of a sample, so 2 f_adc = 100 M
cycles per second, and four cycles at every bucket boundary (two service slots
for each of its two banks). A bucket boundary comes once per RF period, so a
lane needs 100 M + 4 f_RF cycles per second. The covered RF is therefore

    f_RF,max = (f_core - 2 f_adc) / 4

for the actual clock frequencies. This is 3.75 MHz at 115 MHz (revision A) and
5 MHz at 120 MHz (revision B). The budget has no margin at the top RF. An excess
fills the input FIFOs and is handled as a drop, which keeps the NCO phase exact
and marks the block damaged. The RF must not exceed f_core / 20, the rate at
which the position unit turns the two words of each bucket boundary into
results, above which frames are not valid. With adc_clk 20 ppm fast against clk_core at the
top RF the FIFOs fill in about 8 ms.

Phase loop and its latency bound
--------------------------------

A reference sample that leaves its FIFO output register must reach the NCO
phase register, with its correction applied, within 16 core cycles. The
pipeline takes 12 cycles, which leaves 4. An assertion in phase_tracker
(correction_at_fixed_latency) requires corr_valid exactly 11 cycles after
every pop while CTRL.enable and loop_enable have been held over that time,
and it is evaluated in every bench run.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - edge
     - register loaded
   * - 0
     - reference sample popped from the FIFO output register
   * - 1
     - stepmul = (c + 1) x step_eff
   * - 2
     - NCO phase (phase of the popped sample)
   * - 3
     - sine table address taken by the SRAM
   * - 4
     - table word in the DOUT register
   * - 5, 6
     - mixer products I and Q (two stages)
   * - 7
     - low pass If, Qf
   * - 8, 9
     - normalization (Qf x Ramp, shift and saturation)
   * - 10, 11
     - PI products, sum and clamp, corr_valid
   * - 12
     - NCO phase with the correction

The NCO takes phase + step + correction in one three-input 32-bit add, and
takes a correction in the cycle it arrives, whether or not a step falls in
that cycle. The integral term enters the step (step_eff), so it is multiplied
by the number of samples a pop stands for, and the correction carries only the
proportional term. The integral is 42 bits wide, so step_eff reaches FREQ_WORD
plus or minus 2^29 (6.25 MHz at 50 MSPS), and the integral alone carries the
offset to any RF from 0.78125 MHz to f_core / 20. On a linear ramp the loop
settles to a constant phase lag, in proportion to the ramp rate over KI. The
amplitude reciprocal and the coefficient-address reciprocal come from two
sequential dividers that run continuously outside the loop. The amplitude divider holds its quotient at 2^24 - 1 when the quotient
would need more bits (A = 64), and the reciprocal resets to 2^24 - 1, the
value for the reset amplitude of 64.

Clear sweep
-----------

After every release of the processing reset and at every accepted ramp_start,
the four accumulators clear all 512 words of their banks through port B, in
parallel, one word per cycle. The sweep takes 512 cycles, 4.45 us at 115 MHz
and 4.27 us at 120 MHz. No sample is binned meanwhile, and the first bucket 0
starts at the first NCO carry after the sweep.

Frame length and rate
---------------------

A frame of h buckets holds 4 sync bytes, 8 header bytes, 32 h result words of
8 bytes and 2 CRC bytes, which is 256 h + 14 bytes. At two bytes per adc_clk
cycle (100 MB/s) it takes (2.56 h + 0.14) us. A page is read out over exactly
16 turns after its last bucket and the next page ends N >= 16 turns after it,
so the link has at least 16 turns, 16 h / f_RF, for each frame. At 5 MHz that
is 3.2 h us, which exceeds the frame time for every h from 1 to 8 (the margin
is 0.50 us at h = 1 and 4.98 us at h = 8). At 3.75 MHz the margin is larger.
A page that is ready while the previous frame is still being sent is dropped
and counted.

Bank sum range
--------------

A filter output y lies in -8192 .. 8191, so its magnitude is at most 2^13. A
bin lasts 1 / (32 f_RF), which is 40 ns, two sample periods, at 0.78125 MHz
(f_adc / 64), so at and above that RF a bin receives at most 2 samples per
bucket. Over a page of N <= 65535 turns a bin receives fewer than 2^17
samples, so the sum stays below 2^17 x 2^13 = 2^30 in magnitude, which fits
the 31-bit signed sum of a bank word. Below 0.78125 MHz the coefficient
address saturates at 63 and the product of N and the samples per bin per
bucket must stay below 2^17. The bank sum wraps at 31 bits and is not
saturated.

The position sum S of four bins is below 2^32 in magnitude, so S >>> 1 fits
the 32-bit result field. A page holds at most 65535 x 8 x 64 < 2^25 samples at
0.78125 MHz, so the 40-bit outside-window residual cannot overflow.

Result buffer bandwidth
-----------------------

The position unit writes two result words per bucket boundary, at most
10 M words/s at 5 MHz. The output link reads one word per four adc_clk cycles,
12.5 M words/s. The single port gives the position unit priority and still
has more than 100 M free cycles per second for the link.

Pages at the end of an acquisition
----------------------------------

The position unit keeps each page's h, N, block number and flags with the
page and builds the frame header from them, so a page is sent with the
settings of the acquisition that made it. At an accepted ramp_start the page
being taken is finished if its bank queues already hold all of its remaining
words: the takes go on, no new page starts, and its frame is sent whole. Any
other page is discarded. Its queues are flushed, the service words still
arriving are refused for the next nine core cycles, and no result of it still
in the position engines is written, so no frame and no word of it remain. A
frame already going out is sent to its end.

The last service words of a page are read in the four service slots of the
bucket boundary whose NCO carry ends its readout. Counted in core cycles T
from the rising edge of adc_clk that writes the sample with that carry into
the input FIFOs, while the lanes keep up with the converter:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - stage
     - core cycles
   * - write pointer synchronizer and FIFO output register, tracker pop,
       tracker stages to the queue entry, queue output register, lane pop
     - 9 to 10
   * - with TAPS = 5, the wait for the next sample, which the filter needs
     - 20 ns more
   * - x and y slots of the sample before the carry sample, then the service
       slots begin
     - 2
   * - four service slots, five slot stages and four accumulator stages, until
       the last word is pushed into its bank queue
     - 13

So the last word is in its queue at most 25 T after the write, or 26 T if the
pointer synchronizer resolves a cycle late, and 20 ns later with TAPS = 5.
The ramp_start edge reaches ramp_restart, at which the page is judged,
through a two-flop synchronizer and the edge register, no sooner than 2 T
after it. An accepted edge 24 T or more after the write (209 ns at 115 MHz,
200 ns at 120 MHz, and 20 ns more with TAPS = 5) therefore finds the page's
remaining words in the queues, and the page is sent whole. A refused edge,
CTRL.enable = 0 and ERROR flush nothing, so the page is finished once the
tracker has taken the carry sample within the acquisition, at most 7 T after
the write. The interface specification gives one bound of 300 ns for all
four events, which leaves at least 71 ns. An event that comes earlier finds
the page either complete or unfinished, and an unfinished page is never sent,
so its frame is sent whole or not at all.

Below f_RF,max the lanes make up the four service slots of a boundary long
before the next one, so no sample waits ahead of the carry sample in the
input FIFOs. At f_RF,max the budget has no margin and the FIFOs can fill
(section "Lane budget"). Up to 8 samples then wait ahead of the carry
sample, each taking the lane 2 T, which adds at most 16 T and a boundary's 3
slot cycles, 165 ns at 115 MHz. The interface specification gives 450 ns at
that RF.

FRAMES and DROPS are cleared by the accepted edge, one core cycle after the
synchronized edge. An edge refused for its window, or one that comes with
CTRL.enable = 0, leaves them unchanged. DROPS is also held at 0 while the
processing units are in reset, as FRAMES is.


Memories
========

Every macro sits behind a wrapper (sram_1p_256x32, sram_1p_64x64,
sram_2p_512x32, sram_1p_512x64), with the BIST inputs tied off and A_DLY and
B_DLY tied to 1. The macro instance inside each wrapper is u_macro.

.. list-table::
   :header-rows: 1
   :widths: 26 30 14 30

   * - instance
     - macro
     - size (um)
     - use
   * - u_core/u_tracker/u_sine
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.6 x 118.8
     - sine and cosine (Q1.15), read once per reference sample, written over
       SPI while disabled
   * - u_core/u_lane0/u_coef, u_core/u_lane1/u_coef
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 784.5 x 64.4
     - filter coefficients, read once per sample, written over SPI while
       disabled
   * - u_core/u_acc_a/u_bank to u_core/u_acc_d/u_bank
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.5 x 219.8
     - bins of one button, two pages of 8 buckets x 32 bins; port A reads,
       port B writes
   * - u_core/u_position/u_results
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.5 x 191.3
     - results, two pages of 8 x 32 words of {x, y, sum}

The eight macros take 0.903 mm2. The Liberty models give a slow-corner
clock-to-DOUT of 6.56 ns for the banks, 6.42 ns for the result buffer and
5.15 ns for the other macros, input setup below zero, and address and data
hold of up to 1.03 ns (est.). DOUT therefore goes straight into a register
placed next to the pins, and the SRAM clock pins have a clock tree of their
own that arrives 0.8 to 1.0 ns ahead of the registers around them (section
"Clock structure").

DOUT capture margin at 8.333 ns, for a bank with its clock 0.8 ns early (the
least favourable end of the range):

    8.333 + 0.8 - 0.261 - 1.05 x 6.56 - 0.15 = 1.83 ns (est.)

where 0.261 ns is the setup uncertainty, 1.05 the OCV derate and 0.15 ns the
register setup and the wire. The same sum gives 1.98 ns for the result buffer
and 3.31 ns for the other macros (est.). Hold into the SRAM inputs is covered
without delay cells, because the launching register's clock is at least
0.8 ns later than the SRAM clock and its clock-to-output adds about 0.3 ns,
against 1.03 ns of hold and 0.05 ns of uncertainty.

The SRAMs are not reset and hold random words after power-up. The banks are
cleared by the sweep. The tables must be written over SPI before the first
acquisition. The result buffer is written in full for every page before it is
read.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 30 18 38

   * - clock
     - source
     - period (ns)
     - registers
   * - clk_core
     - pad clk_core
     - 8.695 (A), 8.333 (B)
     - every register of the processing units, the register file and the
       FIFO core sides
   * - adc_clk
     - pad adc_clk
     - 20
     - DDR capture (both edges), input FIFO write sides, output FIFO read
       side, DDR output (both edges)
   * - out_clk
     - generated on port out_clk from adc_clk, divide 1
     - 20
     - none (forwarded clock)
   * - spi_sck
     - pad spi_sck
     - 100
     - SPI bit counter, shift register, held request, read return and MISO,
       all on the rising edge
   * - scan_clk
     - pads clk_core, adc_clk and spi_sck, shift and capture modes only
     - 40
     - every scan flop

The three functional clocks are asynchronous to each other. Every crossing is
an asynchronous FIFO with Gray pointers and two-flop synchronizers, a toggle
handshake with held data, or a two-flop synchronizer of a level, and each is
bounded by a maximum delay of 8.0 ns. out_clk is adc_clk passed through one
buffer cell (clock_forward) to the out_clk pad. Negative-edge registers are
used only for the DDR capture of the low half-word and the DDR output (43
flops in the netlist of run 001). The DDR output uses two registers whose outputs are combined by XOR, so
no clock drives data logic.

Resets
======

rst_n is asserted asynchronously and released through a reset synchronizer in
each clock domain. Two soft resets in CTRL reset one domain alone.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - reset
     - source
     - registers reset
   * - core_rst_n
     - rst_n through reset_sync in clk_core
     - register file, SPI back end, reset handshakes and pointers of the
       clk_core FIFO sides, and through the processing reset everything in
       the next row
   * - processing reset (proc_rst_n)
     - core_rst_n and not CTRL.soft_core_reset, registered, then reset_sync in
       clk_core
     - tracker, queue, lanes, accumulators, position unit, output link core
       side; closes the input FIFOs' core sides and the output FIFO's write
       side through their reset handshakes
   * - adc_rst_n
     - rst_n through reset_sync in adc_clk
     - reset handshakes and pointers of the adc_clk FIFO sides, and through
       the adc side reset the next row
   * - adc side reset
     - adc_rst_n and not CTRL.soft_adc_reset (two-flop synchronizer, then
       reset_sync in adc_clk)
     - DDR capture; closes the input FIFOs' write sides and the output FIFO's
       read side through their reset handshakes
   * - DDR output reset
     - adc_rst_n, not CTRL.soft_adc_reset (synchronized) and the processing
       reset, then reset_sync in adc_clk (u_ddr_reset)
     - DDR output (the link's held low byte and both halves of each pin)
   * - SPI front end
     - spi_cs_n high or core_rst_n, asynchronous
     - bit counter, shift register, frame header and MISO register only
   * - SPI hand-off
     - core_rst_n
     - request toggle, held address and data, read-return capture

Each side of an asynchronous FIFO is cleared asynchronously only by its own
domain's chip reset (core_rst_n or adc_rst_n). A soft reset reaches a FIFO
side as a level in that side's own clock domain, the processing reset on the
clk_core sides and the adc side reset on the adc_clk sides, and each side acts
on it at an edge of its own clock. The three input FIFOs share one reset
handshake (fifo_reset), so their sides open, close and clear together. The
output FIFO has its own.

A side whose domain is reset raises a request and closes, keeping its
pointers. The far side sees the request through a two-flop synchronizer and,
at one edge of its own clock, closes, clears its pointers and acknowledges.
The requesting side clears its pointers when it sees the acknowledgement and
drops its request once its own reset has ended. The far side reopens when it
sees the request drop, and the requesting side reopens when it sees the
acknowledgement drop. A request that comes while the last acknowledgement is
still up waits for it to fall, so every acknowledgement answers the request
in force. A side whose far clock is stopped stays closed until that clock runs
and the far side has gone down. While closed, a write side refuses words and
counts no drop (the input unit's drop count is cleared), and a read side shows
empty from the edge at which it learns of the far side's reset.

When the core sides of the input FIFOs go down, the phase queue, the lanes'
entries that still wait for a later sample and the tracker's queue entries in
flight are flushed at the same clk_core edge, so that every button pair is
matched with its own reference sample after the reopen. The NCO keeps its
phase. The first sample after the reopen marks its page damaged.

The DDR output drives only the pins, so it is the one register group in
adc_clk that a clk_core reset clears asynchronously. Its reset is asserted at
once by either soft reset and released through its own synchronizer, after
the read side of the output FIFO has closed.

A soft adc reset puts out_data at 0x00 within 4 adc_clk cycles of rising
edge 56 of the CTRL write: the CTRL bit is written within three clk_core
cycles of the edge (toggle synchronizer and write), reaches adc_clk after at
most two more rising edges, and the DDR output reset then clears the DDR
output at once. A soft core reset is quicker. The processing reset's register
takes the CTRL bit one clk_core cycle after it is written, and the processing
reset clears the DDR output at once through the DDR output reset, so out_data
is 0x00 within four clk_core cycles of edge 56 and the path's delay (under
40 ns, 2 adc_clk cycles, at 115 and 120 MHz). Both lie within 4 adc_clk
cycles.

The observable effect of each reset alone (rst_n, soft core reset, soft adc
reset, spi_cs_n) is given in the interface specification, section "Resets".
In short:

* rst_n resets both domains and the SPI port. No SPI frame is taken while it
  is low, and none for 1 us after its release. A sweep follows the release.
* A soft core reset stops the processing units, abandons the frame in
  flight, and leaves the register file and the SPI port working. Table
  windows refuse access while it lasts.
* A soft adc reset closes the input FIFOs and the output link's adc side.
  A running acquisition then ends in its error state, because no sample
  arrives for 16 core cycles.
* spi_cs_n high ends a frame. A frame cut short writes nothing.

In test_mode every reset synchronizer is bypassed and its output is rst_n,
and the SPI frame clear is rst_n as well. Each bypass is a kit multiplexer
cell (sg13g2_mux2_1) instantiated in the RTL and kept through synthesis.
The cell keeps synthesis from folding the raw reset into the synchronized
one, which would let rst_n reach the flops unsynchronized in functional mode.


Modes and scan
==============

The chip has two sign-off modes, func and shift. Release 1.3 adds the scan
capture cycle as a third timed mode.

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - mode
     - test_mode
     - scan_en
     - clocks
   * - func
     - 0
     - 0
     - clk_core, adc_clk and spi_sck independent
   * - shift
     - 1
     - 1
     - one 25 MHz clock on the clk_core, adc_clk and spi_sck pads; rst_n held
       high and ramp_start held low by the tester
   * - capture
     - 1
     - 0 for one cycle
     - as in shift, with one capture edge on one clock pad (release 1.3,
       section "Scan capture of the gate enables")

Every flop is on one of eight scan chains, and the SRAM contents are not. The
flops become scan flops of the same name after floorplanning and are stitched
after global placement. The stitching groups them by the clock pad and edge
that drive them, orders each group in 30 um bands from north to south,
alternately east and west, and cuts the order into eight chains that differ by
one flop at most. The netlist of run 001 has 7,754 flops (6,828 on clk_core,
745 on the rising and 43 on the falling edge of adc_clk, 138 on spi_sck), so a
chain holds 969 or 970 flops and a load takes 970 x 40 ns = 38.8 us at 25 MHz.

The chain inputs scan_in[6:0] come from the pad outputs of adc_a[6:0] and
scan_in[7] from adc_b[0]. Chain k leaves on out_data[k] through a multiplexer
that the stitching places at the core edge next to the pad and test_mode
selects, so the functional path keeps its length (scan_out[7:0] is constant 0
in the RTL). A lockup latch (sg13g2_dllrq_1, open while the launching clock is
low) is placed only where a chain passes from a rising-edge flop to a
rising-edge flop of another clock tree. A change of edge already leaves half a
period between launch and capture, and a latch there would only add a shift
cycle and a hold race. No chain ends on the first stage of a synchronizer.

Every clock gate is open while scan_en is high (section "Scan capture of
the gate enables"), so the chains shift through gated clocks as through the
free-running ones, and in the capture cycle each gate follows its enable.

The scan data pins (SCD) are timed in shift mode only. In func mode scan_en is
held at 0, but the library times SCD whatever scan_en is, and a chain
neighbour in another clock domain puts the crossing bound on it (four such
endpoints failed by up to 0.484 ns in run 002). They are therefore false paths
in the func constraints.


Floorplan
=========

Size
----

The plan estimated 0.6 mm2 of standard cells and about 32,000 placed cells.
The first synthesis (run 001) is far above that at every accepted tap count.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - figure
     - plan (est.)
     - run 001
   * - cells at synthesis, TAPS 3 / 4 / 5
     - 32,000 placed
     - 50,418 / 51,253 / 53,241
   * - phase tracker cells
     - 5,000
     - about 13,000
   * - flops
     - 4,700
     - 7,754
   * - standard cell area at synthesis, TAPS 3
     - 0.6 mm2
     - 0.78 mm2
   * - standard cell area at placement, scan and repair included
     -
     - 0.94 mm2 (943,263 um2)

TAPS is 3, the smallest of the three. The tap count moves the size little,
because the 64-bit coefficient word is split evenly, and three taps of 21 bits
cost about as many partial products as four of 16. The tracker is large
because each of its multiplies, its two dividers and the delay multiply of the
coefficient address is a full array.

Releases 1.0 and 1.1 sized the core for the specification's starting
utilization of 56%: a die of 2900 um x 2284 um (6,623,600 um2) around a core
of 2066.88 um x 1534.68 um in release 1.1, where the standard cells took
0.873 mm2 and the eight SRAMs 0.903 mm2. The standard cells then filled about
38% of the rows outside the macros.

Release 1.2 takes the die down to what the pads, the macro rows and routing
allow, since die cost sets the part's price. The target is at most
5,630,000 um2, 15% below release 1.1.

Ring
~~~~

The pad ring takes 320 um on each side: 70 um of seal-ring offset, 70 um of
bond pad and 180 um of pad. A further 55 um holds the core supply ring (two
10 um rings, 4.5 um from the core, 2 um apart on TopMetal1 and 5 um apart on
TopMetal2) and the straps from the ring to the supply pads. The core edges lie on the site and row grid, 374.2 to
375.0 um inside the die edge, so the die is the core plus about 750 um in each
direction. The ring's share falls as the die shrinks, but it never falls below
these widths, which the kit's pad and bond pad sizes set.

The pad row lies 140 um inside the die edge between 180 um corner cells, so a
side of length L holds (L - 640) / 80 pad sites of 80 um. The 72 pads need 72
sites plus a 10 um I/O filler on each side of every supply pad. The fullest
side is the north, with 20 pads and six fillers in 1,660 um, so the pad ring
alone allows a die of 2,300 um x 2,030 um (west: 17 pads and 3 fillers,
1,390 um). Neither figure binds the release 1.2 outline below.

Macro rows and width
~~~~~~~~~~~~~~~~~~~~

The SRAMs block Metal1 to Metal4, and Metal5 runs east-west and is partly
taken over a macro by its supply straps, so north-south wires pass a macro
only through the channels beside it. Three rows of macros across the core set
the width:

* The north and south edge rows each hold two banks (2 x 685.49 um with a
  39.5 um channel) flush with the core's east edge less 30 um. West of them
  lie the input unit's capture registers and the tracker, near the converter
  pads, and about 260 um is the least that holds them.
* The centre row holds only the coefficient pair (784.48 um), 130 um off the
  west edge, since the west converter pads' wires enter the core at
  mid-height. The rest of the row is the channel for north-south wires.
* The north band between the centre row and the north row holds the sine
  table (416.64 um) above lane 0's table and the result buffer (784.48 um) at
  the east edge, with a channel of about 340 um between them.

Each gives about 1,700 um, and the core is 1700.16 um wide (3,542 sites).
Every macro keeps a 10 um halo free of standard cell rows, except between
the two coefficient tables, which stand back to back 2 um apart, and the bank
channels carry soft placement blockages. The floorplan check holds the placed
design to the macro positions and orientations, the halos, the soft
blockages, the pad sides and counts, the utilization, the routing layers and
the scan chains.

Height and trials
~~~~~~~~~~~~~~~~~

With the width fixed, the height sets the standard cell density outside the
macros, and global routing judges it. Seven outlines were placed and globally
routed with release 1.1's netlist, in the flow of the release with only the
outline, the macro positions and the pad map changed (the trials took the
pad map of section "Pads" with adc_b[3:2] on the west edge, and the release
layout adc_b[4:2]). Overflow is the global router's total
after its repair passes, and worst slack is the flow's setup slack at 8.695 ns
after global routing (run 013).

.. list-table::
   :header-rows: 1
   :widths: 8 18 12 32 10 10 10

   * - trial
     - die (um)
     - area (mm2)
     - macros
     - overflow
     - worst slack (ns)
     - wire (m)
   * - release 1.1
     - 2900 x 2284
     - 6.624
     - sine and banks a, b north; coefficient pair and result buffer centre
     - 19
     - 
     - 3.534
   * - F1
     - 2670 x 2080
     - 5.554
     - as release 1.1, centre row 30 um from both core edges
     - 1,018
     - +0.94
     - 3.471
   * - F1b
     - 2670 x 2080
     - 5.554
     - as F1, centre row 100 um and 70 um from the edges
     - 326
     - +1.03
     - 3.641
   * - F2
     - 2450 x 2185
     - 5.353
     - sine above lane 0's table; coefficient pair and result buffer in the
       centre row, 30 um from the edges
     - 6,396
     - -0.88
     - 3.741
   * - F3
     - 2450 x 2049
     - 5.020
     - as F2
     - 3,893
     - +0.89
     - 3.487
   * - F4
     - 2450 x 2185
     - 5.353
     - sine above lane 0's table, result buffer in the north band at the east
       edge, coefficient pair alone in the centre row
     - 34
     - +1.09
     - 3.531
   * - F5
     - 2450 x 2079
     - 5.094
     - as F4
     - 765
     - +1.39
     - 3.527
   * - F6
     - 2450 x 1996
     - 4.890
     - as F4
     - 576
     - +0.92
     - 3.463

F1 keeps release 1.1's rows and shrinks both edges. Its overflow lies in the
30 um strips between the centre row and the core's west and east edges, where
the converter pads and the output pads bring their wires in at mid-height.
F1b moves the centre row off the edges and leaves its overflow in the 181 um
channel between the coefficient pair and the result buffer. Every outline
with both centre macros in one row is short of north-south tracks (F2, F3),
so release 1.2 moves the result buffer into the north band (F4). F5 and F6
squeeze the north band to 85 um and 65 um above and below the result buffer
and overflow at its west end, where lane 0 and banks a and b reach the
position unit. F4 is kept. With the release's pad map (adc_b[4] also on the
west edge, clk_core over the bank channel) and the clock root east of the
coefficient pair, F4 placed and routed globally with an overflow of 40 and
+1.23 ns of worst slack (F7).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - outline
     - release 1.1
     - release 1.2 (F4)
   * - die (um)
     - 2900 x 2284
     - 2450 x 2185
   * - die area (um2)
     - 6,623,600
     - 5,353,250
   * - core (um)
     - 2066.88 x 1534.68
     - 1700.16 x 1436.40
   * - core area (um2)
     - 3,172,000
     - 2,442,110
   * - utilization at placement
     - 56.0%
     - 72.8%
   * - standard cells over the rows outside the macros
     - 38%
     - 56.8%

The release 1.2 utilization of 72.8% at placement (0.874 mm2 of cells and
0.903 mm2 of macros in 2.442 mm2) replaces the starting 56% of releases 1.0
and 1.1 in the floorplan check, which allows 5 points for the spread between
synthesis runs, and in the utilization check, which allows 1 point. A further shrink is limited by the north band's height (F5, F6)
and by the width of the edge rows.

Pads
----

There are 54 signal pads and 18 supply pads. Every input uses
sg13g2_IOPadIn and every output sg13g2_IOPadOut16mA. The supply pads are one
VDD and VSS pair on each side, and five IOVDD and IOVSS pairs (north-west,
south-west, south, and two on the east beside the DDR drivers). Every supply
pad is separated from its neighbours by an I/O filler. Pad instances are named
u_pad_<port>[_<bit>]. The pad ring places the pads in before the macros, so it
works out the gap between banks a and b from the core's east edge and the
banks' width, as the macro script places them.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - side
     - pads
     - pads / sites
   * - west
     - adc_clk at the centre, adc_ref[6:0] around it, adc_b[4:0] at the
       north end, adc_d[1:0], VSS and VDD at the south end
     - 17 / 19
   * - north, west end
     - adc_a[6:0], adc_b[6:5], IOVDD, IOVSS
     - 11 / 22
   * - north, rest
     - clk_core at the mouth of the channel between banks a and b, rst_n,
       ramp_start, spi_sck, spi_cs_n, spi_mosi, spi_miso, VDD, VSS
     - 9 / 22
   * - south, west end
     - adc_c[6:0], adc_d[6:2], IOVDD, IOVSS
     - 14 / 22
   * - south, rest
     - test_mode, scan_en, VDD, VSS, IOVDD, IOVSS
     - 6 / 22
   * - east
     - out_clk at the centre, out_data[7:0] around it, two IOVDD and IOVSS
       pairs, VDD, VSS
     - 15 / 19

Three converter pads, adc_b[4:2], moved from the north edge to the north end
of the west edge, next to adc_b[1:0], so that the control group fits on the
2,450 um north edge with clk_core at the mouth of the channel between banks a
and b. The north edge then holds 1,660 um of pads and fillers in 1,810 um,
and the west edge 1,390 um in 1,545 um, with VDD and VSS moved south of
adc_clk so that adc_clk stays at the centre. Lane 0's converter pads (buttons a and b) face its band
in the north, lane 1's (c and d) face the south band, and the reference comes
in at the west beside the tracker.

The core supply pads stay at one VDD and VSS pair a side. Release 1.1 dropped
0.25% (VDD) and 0.27% (VSS) at 60.3 mW through the same four pairs over a
longer ring, so the drop is expected far below the 3% limit. Fewer pairs
would still meet it, but four keep every side's current short. The bond pad
coordinates all change with the die, and adc_b[4:2] change sides, so the
board takes release 1.2's pad map (integration notes).

Macro rows
----------

The SRAMs have every signal pin on their bottom edge and block Metal1 to
Metal4, and Metal5 runs east-west, so no signal can cross a macro from north
to south. The macros are never rotated (R0 and MX only) and their pins face
logic. Positions are in core coordinates (um) after snapping to the site and
row grid, as placed in trial F4.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - row
     - macros, west to east
     - orientation
   * - north edge, y 1187 to 1407
     - bank a at x 260, bank b at x 984
     - R0, pins facing south
   * - north band
     - sine table at x 130 (y 896 to 1015), result buffer at x 886 (y 888 to
       1080)
     - R0, pins facing south
   * - centre, y 654 to 785
     - coefficient pair at x 130 (lane 1 y 654 to 718, lane 0 above it from
       720, back to back)
     - lane 0 MX, pins facing north; lane 1 R0, pins facing south
   * - south edge, y 30 to 250
     - bank c at x 260, bank d at x 984
     - MX, pins facing north

The sine table's pins face lane 0's table across a 110 um channel, which both
tables' address logic shares. The result buffer lies halfway between lane 0's
table and bank b (about 104 um above and 107 um below it). The west region of
260 um beside the edge rows and the 130 um strip beside the centre row hold
the input unit's capture registers and the tracker, next to the converter
pads. The position unit and the output link sit at the east, below the result
buffer, between banks b and d and next to the east pads. The gaps between the
banks of each edge row are 39.5 um wide and carry soft placement blockages.
The 30 um strips between the edge rows and the core edge hold the DDR capture
registers of the converter pads above and below them and carry their wires
west.

The distances below are Manhattan distances at global placement of trial F4,
from the centroid of the 32 NCO phase registers and of the position unit's
1,914 flops to the nearest point of each macro's pin edge. On the release
layout's placement (run 014) every distance is within 4 um of these.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - macro
     - from NCO phase (um)
     - from position unit (um)
     - release 1.1 (NCO / position)
   * - coefficient table, lane 0
     - 587
     - 635
     - 234 / 693
   * - coefficient table, lane 1
     - 457
     - 505
     - 103 / 563
   * - bank a
     - 1,094
     - 1,007
     - 1,066 / 817
   * - bank b
     - 1,818
     - 626
     - 1,791 / 661
   * - bank c
     - 157
     - 691
     - 731 / 531
   * - bank d
     - 881
     - 311
     - 1,456 / 375
   * - result buffer
     - 1,421
     - 328
     - 990 / 48
   * - sine table
     - 699
     - 1,114
     - 787 / 1,645

The NCO phase registers went to the south-west corner beside bank c in trial
F4, because the tracker spreads along the west edge from the north-west to
the south-west corner. The worst setup slack after global routing is still
+1.09 ns at 8.695 ns over all paths, and the NCO update, a register to itself
through the loop correction's adder, stays inside the tracker.

Placement by unit
-----------------

.. figure:: img/units.png
   :width: 100%

   Standard cells at global placement coloured by unit, with the SRAMs
   outlined and the pad groups named. Grey marks inserted buffers, the scan
   enable tree and scan glue, and the reset synchronizers. Lane 0 lies in
   the north band around the sine table, lane 1 and the phase queue in the
   south band, and the position unit and output link at the east below the
   result buffer. The tracker runs along the west edge.

Synthesis keeps hierarchical names only on registers and macros. Every other
cell is given the unit that most of its neighbours on signal nets already
have, one ring of neighbours at a time outward from the registers, and clock,
reset and scan pins and nets of more than 40 pins are not followed. The
picture and the table below are made by ``make unit-picture`` from the placed
DEF of release 1.2 (run 014). The area share is of the standard cell area
(873,759 um2), macros excluded.

.. list-table::
   :header-rows: 1
   :widths: 22 30 14 14 20

   * - unit
     - instance
     - registers
     - cells
     - share of cell area
   * - input unit
     - u_adc
     - 877
     - 1,847
     - 7.5%
   * - phase tracker
     - u_tracker
     - 1,195
     - 11,656
     - 20.4%
   * - phase queue
     - u_queue
     - 323
     - 959
     - 3.1%
   * - resampler lane 0
     - u_lane0
     - 809
     - 6,444
     - 12.1%
   * - resampler lane 1
     - u_lane1
     - 777
     - 6,324
     - 11.8%
   * - bin accumulators
     - u_acc_a to u_acc_d
     - 960
     - 4,034
     - 10.2%
   * - position unit
     - u_position
     - 1,919
     - 6,995
     - 19.5%
   * - output link
     - u_link
     - 487
     - 1,188
     - 4.3%
   * - register port
     - u_spi
     - 423
     - 1,798
     - 4.6%
   * - buffers, scan glue, reset synchronizers
     - 
     - 20
     - 6,912
     - 6.7%

Power grid
==========

The grid has a core ring on TopMetal1 and TopMetal2, stripes on TopMetal1
(north-south) and TopMetal2 (east-west) at a 75.6 um pitch, Metal1 rails in
the standard cell rows, and Metal5 straps over each SRAM joined to its Metal4
supply pins VDD!, VDDARRAY! and VSS!. The straps take only part of the Metal5
tracks over a macro, and the rest carry signals east and west. The core supply
pads carry VDD and VSS only on the pad ring's buses, which stop short of the
pads' inner edge, so each VDD and VSS pad is joined to its ring by a strap of
its own. Beside a TopMetal2 line wider than 5 um, over a parallel run of more
than 50 um, the kit asks 5 um of space (TM2.bR, a recommended rule that its
deck runs but does not find): the two rings stand 5 um apart on TopMetal2,
and the straps keep 5 um from the other net's wires, between their fingers
and from the ring's own pad connections. The project's own deck for that
rule (rules/topmetal2_wide_space.drc) runs in sign-off's drc check. Static IR drop must stay at or below 3% of the supply on each rail
(36 mV at 1.2 V) at the workload's power, fed from the pads alone. The chip is
signed off flat as one level, so the whole 3% belongs to it. Pad and I/O
supplies (IOVDD, IOVSS) are connected in the flow by global connection and
are left open in the RTL. The run records give the measured drop.


Clock structure
===============

The clk_core pad drives an entry buffer at the mouth of the channel between
banks a and b, which drives two roots on the core's centre line, 40 um east
of the coefficient pair and about 100 um east of the core's centre. One root
takes every register, the other, 8 um above it, only the 12 SRAM clock pins.
flow/clock_root.tcl builds the trees in three calls of the tree builder, in
this order, and every tree uses buffers only:

1. Gate branches. Each of the 148 clock gates moves to the centre of the
   clock pins it drives and gets a tree of its own. The gate, a strength-1
   cell, then drives a single buffer beside it. The branch cells are held
   (dont_touch) once built.
2. SRAM tree. The 12 SRAM pins on eight macros across the core get buf_8 and
   buf_16 only and a skew bound of 0.05 ns, and are held too.
3. Main trees. The register tree, both adc_clk trees and the spi_sck tree are
   built in one call, each balanced on its own, with a skew bound of 0.15 ns.
   The sinks of the register tree and of the adc_clk rising-edge tree are
   their ungated registers and their gates' clock pins, and the builder
   balances each against its held branches from their insertion delay as
   built. Leaves are buf_2 or buf_4 driving at most eight
   clock pins within 100 um, the levels above are buf_8 or buf_16, and every
   net above the leaves is routed on the builder's non-default rule.

Buffers are then added in front of one root until the mean SRAM advance
over the registers around each macro lies within 0.03 ns of 0.95 ns at the
slow corner. A buffer in front of the register root raises the advance, one
in front of the SRAM root lowers it, and each is sized from buf_1 to buf_16
to land nearest. Routing moves the advance down by 0.05 to 0.08 ns, so the
routed advance lies inside the 0.8 to 1.0 ns that the SRAM timing needs, and
``make clock-targets`` checks every macro's routed advance against that
window. The tree's insertion delay to ordinary registers must therefore
exceed 1.0 ns.

The builder balances the register tree on estimated wires, and on the final
extraction a few branches come out earlier than the ungated registers.
Revision A's closing rounds (eco/timing_rounds.tcl) therefore time the
routed tree at both corners and give each gate whose registers arrive before
the earliest ungated register a buf_1 in front of its clock pin, which adds
about 0.13 ns at the slow corner and 0.065 ns at the fast one, unless that
would take its latest register past the latest ungated one. Revision B and
later fixes keep the tree as revision A leaves it.

.. list-table:: Sizes of the clk_core tree
   :header-rows: 1
   :widths: 40 20 40

   * - size
     - value
     - derivation
   * - loads per clock net
     - at most 8
     - the kit's fanout limit, which sign-off applies to clock nets
   * - slew aim at register pins, slow corner
     - 0.18 ns
     - a buf_2 reaches 0.18 ns at about 55 fF (0.162 ns at 47 fF, 0.258 ns
       at 78 fF); eight clock pins take 23.5 fF and the wire of a cluster
       100 um across (about 185 um) up to 30 fF. A flop's clock-pin energy
       rises by 3% from 0.1 to 0.33 ns of input transition (typical
       corner). Sign-off's limit of 150 ps applies at the typical corner,
       where the aim gives about 0.12 ns, and Liberty allows 2.5 ns at the
       clock pins at every corner
   * - leaf cluster span
     - 100 um
     - keeps the leaf net within the aim above on buf_2
   * - gate load
     - one buffer input
     - slgcp_1 reaches 0.163 ns of output transition at 23 fF, so it drives
       one buffer (buf_8 8.0 fF, buf_4 3.5 fF) beside it
   * - SRAM advance, placement / routed
     - 0.95 / 0.8 to 1.0 ns
     - the macros' input hold needs up to 1.03 ns at the slow corner, which
       the 0.8 ns advance with the input path covers, and the read data
       needs the rest of the cycle
   * - insertion delay to registers, slow corner
     - 1.9 to 2.2 ns
     - pad 0.29 ns, entry and trunk 0.19 ns, register root to the leaves
       about 1.2 ns over five levels, leaf stage 0.23 ns

Release 2.1 built the branches below the gates by script, with each gate
driving up to eight buf_4 or buf_8 spread over as much as 957 um. The gate
stage took 0.41 ns on average and up to 0.91 ns at the slow corner, the
branches differed in depth, and the tree builder delayed the 2,914 ungated
registers through up to 12 levels to the gated registers' mean. The gated
registers spread over 0.52 ns, and the tree's 1,811 cells averaged 4.0
registers a leaf under the builder's default slew aim of 0.084 ns (run 019).

The input pad passes a falling adc_clk edge later than a rising one (about
0.56 ns at the slow corner in run 004), and the tree builder balances rising edges only. The
adc_clk pad therefore drives two roots beside it at the west core edge: one
for the inverters in front of the falling-edge registers, one for every other
load, the forwarded clock included. Buffers are added at the root of the
earlier tree until the mean arrivals of the rising-edge and falling-edge port
registers lie within 0.1 ns at the slow corner. The port registers must lie
within 0.3 ns of their mean, each measured by the edge that triggers it. In
run 004 six buffers were added on the rising side, and the routed port
registers lie -0.031 to +0.041 ns from their mean at the slow corner.

The spi_sck tree starts at its pad and serves the SPI front end near the north
pads. Revision B keeps every tree, so the early SRAM clocks are built in
revision A.


Clock gating
============

Release 1.0 clocked every flop on every cycle, and a register that held its
value recirculated through a multiplexer ahead of its D pin. In revision A's
workload (78.1 mW at the typical corner, run 011) the clock tree cells with
the clock wires and clock-pin loads they drive took 13.3 mW, and the flops'
internal power at their clock pins another 29.8 mW, 55% of the chip's power
in all. Revision B's workload gave 45.8 of 80.7 mW (56.8%). Release 1.1
therefore gates the register groups that hold their value for most of the
workload, as later-review row L1 proposed.

Gate
----

Every gate is one instance of the wrapper clock_gate (rtl/clock_gate.sv),
named u_gate_<group> in the unit that owns the group. It holds the kit's
latch-based integrated clock gate with a test input (sg13g2_slgcp_1). The
latch is open while the clock is low, so the enable is taken just before the
rising edge and the gated clock has no glitch. scan_en drives the test input
and opens every gate while the chains shift, so scan shift clocks every flop
whatever the enables hold (test_mode in releases 1.1 and 1.2). The gate is also open while its group's reset is asserted.
A simulator applies an asynchronous reset that is low from the start only at
a clock edge, so a closed gate would leave the group at its power-up value in
the testbench's Verilator runs (the spi run read HARMONIC as 0 before this
was added). In silicon the registers are held in reset either way. The
registers of a gated group are clocked by the gate's output, keep their
asynchronous reset and lose their recirculating multiplexer. A group is a set of registers that load under exactly the same
condition. Where a register loads under several conditions, the enable is
their OR and the D input selects among them. Synchronous clears are part of
the enable. One gate serves three small registers of the register port
(CTRL, HARMONIC and LPF_SHIFT, 12 flops) on a write to any of their
addresses, and each of them keeps its own select.

No gate changes when or what a register loads. Each enable is the load
condition of release 1.0, with two exceptions that are equal on every edge:
the NCO phase, which was loaded every cycle but changes only with a step or a
correction, and the loop integral, which was cleared every cycle while the
loop was open and is now cleared only when it is not already zero.

Selection
---------

A gated flop that is disabled for a share (1 - d) of its clock's edges saves
that share of its clock-pin power and of the tree that drives it. Run 011
gives 29.8 mW of clock-pin power over 6,828 clk_core flops and 788 adc_clk
flops, which is 4.16 uW for a clk_core flop at 115 MHz once the adc_clk flops
are weighted by 50/115. A closed gate also stops the leaf buffers of its
branch, but not the trunk and the levels above the gates. The clk_core leaf
buffers of release 1.0's layout take 9.2 mW at the typical corner, 1.34 uW
for each clk_core flop. A gate's own clock pin and the tree branch to it are
counted as two flops. The saving of a group of n flops behind g gates is
therefore

    n (1 - d) x 5.5 uW - 2 g x 5.5 uW

at clk_core, and 50/115 of that at adc_clk. A group pays when it has about
eight flops or more and its enable is low for most edges. The duty d is the
share of the clock's rising edges in the workload's power window at which
the enable is high, measured on the RTL simulation of revision A's workload
run by scripts/gate_duty.py (enables written over release 1.0's signals in
tests/gating/release_1_0.enables).
The rows of the position unit's take, page information and pending groups,
the frame counters and DROPS and the loop integral give the registers and
enables of release 2.5; their duty and saving are the earlier figures and
were not measured again.

.. list-table::
   :header-rows: 1
   :widths: 11 13 26 16 5 5 8 6 7

   * - unit
     - group
     - registers
     - enable
     - gates
     - flops
     - clock
     - duty
     - saving (uW)
   * - position unit
     - bank queue slots
     - slots of banks[0..3].u_queue
     - push into that slot
     - 16
     - 512
     - clk_core
     - 0.013
     - 2602
   * - position unit
     - request slots
     - slots of u_requests
     - push into that slot
     - 4
     - 36
     - clk_core
     - 0.012
     - 152
   * - position unit
     - take
     - turn, take_word
     - take or discard
     - 1
     - 9
     - clk_core
     - 0.053
     - 36
   * - position unit
     - page information
     - block, flags, h and N of each page
     - first take of that page
     - 2
     - 78
     - clk_core
     - 0.000
     - 176
   * - position unit
     - pending
     - pending_info, pending_harmonic, pending_turns
     - page_done
     - 1
     - 37
     - clk_core
     - 0.000
     - 82
   * - position unit
     - sums
     - sums_address, sum_ab, sum_ad, sum_bc, sum_cd and flags
     - take
     - 1
     - 139
     - clk_core
     - 0.053
     - 713
   * - position unit
     - totals
     - totals_address, total, difference_x, difference_y and flags
     - sums_valid
     - 1
     - 110
     - clk_core
     - 0.053
     - 562
   * - position unit
     - engine operands
     - divisor, half_sum, signs and result_address of each engine
     - engine start
     - 2
     - 152
     - clk_core
     - 0.027
     - 792
   * - position unit
     - engine dividers
     - remainder, shift and step of four dividers
     - divider start or busy
     - 4
     - 212
     - clk_core
     - 0.455
     - 592
   * - position unit
     - result
     - port_data
     - write_now
     - 1
     - 64
     - clk_core
     - 0.053
     - 322
   * - position unit
     - frame
     - frame_info
     - last result of a page written
     - 1
     - 45
     - clk_core
     - 0.000
     - 236
   * - position unit
     - baseline residuals
     - residual[0..3], count
     - lane0_valid, lane1_valid
     - 2
     - 192
     - clk_core
     - 0.000
     - 1034
   * - position unit
     - baselines
     - previous and baseline_used of each lane
     - lane valid or ramp restart
     - 2
     - 128
     - clk_core
     - 0.000
     - 682
   * - position unit
     - next baselines
     - baseline_next[0..3]
     - update of that button
     - 4
     - 64
     - clk_core
     - 0.000
     - 308
   * - position unit
     - baseline divider
     - remainder, shift, step
     - divider start or busy
     - 1
     - 56
     - clk_core
     - 0.018
     - 291
   * - input unit
     - converter FIFO entries
     - memory[0..7] of u_ref_fifo, u_pair0_fifo and u_pair1_fifo
     - write into that entry
     - 24
     - 584
     - adc_clk
     - 0.125
     - 1107
   * - input unit
     - converter FIFO read registers
     - read_data of the three FIFOs
     - read_load
     - 3
     - 73
     - clk_core
     - 0.435
     - 194
   * - output link
     - link FIFO entries
     - memory[0..7] of u_fifo
     - write into that entry
     - 8
     - 128
     - clk_core
     - 0.023
     - 600
   * - output link
     - link FIFO read register
     - read_data of u_fifo
     - read_load
     - 1
     - 16
     - adc_clk
     - 0.430
     - 17
   * - output link
     - frame header
     - page, block, harmonic, turns, flags, dropped_byte, crc_index
     - frame start
     - 1
     - 64
     - clk_core
     - 0.000
     - 341
   * - output link
     - frame counters
     - frames_sent, frames_dropped
     - count or accepted ramp start
     - 2
     - 32
     - clk_core
     - 0.000
     - 154
   * - output link
     - fetch
     - fetch_count
     - start, abandon or request
     - 1
     - 9
     - clk_core
     - 0.047
     - 36
   * - output link
     - result words
     - next_data, current_data
     - word returned, word taken, neither at frame start or abandon
     - 2
     - 128
     - clk_core
     - 0.046
     - 649
   * - output link
     - word index and CRC
     - word_index, crc
     - start or byte accepted
     - 2
     - 27
     - clk_core
     - 0.187
     - 99
   * - register port
     - configuration
     - cfg_freq_word, turns, win_start, win_len, cfg_kp, cfg_ki; control, harmonic, lpf_shift behind one gate
     - write to its address (one gate for the three small registers)
     - 5
     - 103
     - clk_core
     - 0.000
     - 512
   * - register port
     - drops
     - drops
     - drop seen, accepted ramp start or processing reset
     - 1
     - 16
     - clk_core
     - 0.000
     - 77
   * - register port
     - table windows
     - address and write data of the sine, coef0 and coef1 windows
     - access to that table
     - 3
     - 118
     - clk_core
     - 0.000
     - 616
   * - register port
     - read return
     - return_data
     - read or table read return
     - 1
     - 32
     - clk_core
     - 0.000
     - 165
   * - phase queue
     - queue slots
     - slots[0..15]
     - push into that slot
     - 16
     - 272
     - clk_core
     - 0.027
     - 1279
   * - phase queue
     - read registers
     - entry0, read_pointer0, entry1, read_pointer1
     - load0, load1
     - 2
     - 44
     - clk_core
     - 0.435
     - 115
   * - phase tracker
     - sample pipeline
     - sample1 to sample3, q_entry and their flags
     - ref_pop, valid1 to valid3
     - 4
     - 68
     - clk_core
     - 0.435
     - 167
   * - phase tracker
     - NCO phase
     - phase, pending
     - step or correction valid
     - 1
     - 34
     - clk_core
     - 0.435
     - 95
   * - phase tracker
     - mixer state
     - in_phase, quadrature, quadrature_scaled
     - difference_valid
     - 1
     - 80
     - clk_core
     - 0.435
     - 238
   * - phase tracker
     - phase error
     - error
     - product_valid
     - 1
     - 16
     - clk_core
     - 0.435
     - 39
   * - phase tracker
     - loop terms
     - correction, integral_step
     - product_valid
     - 1
     - 56
     - clk_core
     - 0.435
     - 163
   * - phase tracker
     - loop integral
     - integral
     - integral_valid, or clear of a non-zero integral
     - 1
     - 42
     - clk_core
     - 0.000
     - 165
   * - phase tracker
     - divider operands
     - divisor_held and quotient of both dividers
     - count at its start or end value
     - 4
     - 92
     - clk_core
     - 0.028
     - 448
   * - phase tracker
     - acquisition
     - win_start, win_len, harmonic, turns, bucket, turn, block, page_done_info
     - accept, carry, page end
     - 4
     - 83
     - clk_core
     - 0.008
     - 409
   * - resampler lanes
     - pop
     - history_x, history_y and the entry fields
     - pop
     - 2
     - 254
     - clk_core
     - 0.435
     - 768
   * - resampler lanes
     - page
     - baseline_x, baseline_y, stream_page, finished
     - page toggle or ramp restart
     - 2
     - 68
     - clk_core
     - 0.000
     - 352
   * - resampler lanes
     - word
     - next_word
     - page toggle or bubble
     - 2
     - 18
     - clk_core
     - 0.027
     - 74
   * - resampler lanes
     - table low half
     - low_half
     - table write of a low half
     - 2
     - 64
     - clk_core
     - 0.000
     - 330
   * - resampler lanes
     - residual
     - resid_x, resid_count; resid_y
     - sample of that button outside the window, or ramp restart
     - 4
     - 192
     - clk_core
     - 0.434
     - 554
   * - bin accumulators
     - sweep
     - sweep_active, sweep_address
     - sweep request or sweep
     - 4
     - 40
     - clk_core
     - 0.000
     - 176


The 148 gates cover 4,515 of the 7,754 flops, and the expected saving is
18.5 mW at 115 MHz, 24% of the workload power. Revision B's workload
(5 MHz RF at 120 MHz) gives nearly the same duties, so its saving is
expected to take about the same share.

Release 1.2 keeps every gate. Run 012's per-group power table put the
tracker's sample pipeline at 0.383 mW gated against 0.361 mW before, and the
mixer state and NCO phase gates at a saving under 0.02 mW each. Its before
column counts the flops alone, while its after column counts the flops with
their gates and branch buffers, so the leaf buffers that clocked the same
flops in release 1.0 are missing from before. scripts/gate_leaf_share.py
gives each release 1.0 flop its share of the buffer that drove its clock pin,
from release 1.0's and release 1.1's power runs, and then the three groups
save 0.067, 0.067 and 0.125 mW, about 1.3 uW of leaf buffer a flop as the
estimate above assumes. Taking their six gates out was built and checked
(every bench run, 26 of 30 mutants and both equivalence proofs passed), but
it would cost about 0.26 mW and 1% more synthesized cell area for the hold
multiplexers, so it was not taken. The link FIFO's and the phase queue's read
registers, which also save under 0.02 mW in that table, save 0.018 and
0.075 mW with their leaf buffers counted.

Groups that stay on the free-running clock:

.. list-table::
   :header-rows: 1
   :widths: 45 10 45

   * - registers
     - flops
     - reason
   * - filter taps and products, filter total and result, accumulator
       read-add-write stages, mixer products, tap and PI multiplier products,
       dividers' work, remainder and count registers in the tracker
     - about 2,400
     - load on every cycle
   * - operands of each lane, slot stage 0 of each lane
     - 112
     - enable high on 87 to 98% of edges, which leaves less than the gate's cost
   * - FIFO pointers, Gray pointers, synchronizer stages, reset synchronizers
     - about 170
     - a synchronizer stage must not be gated, and the pointers come in groups
       of three to five flops that load on 18% to nearly 100% of their clock's
       edges
   * - the SPI front end (spi_sck)
     - 138
     - spi_sck has no edge in the workload, so there is no clock power to save
   * - result buffer read register rd_data
     - 64
     - loaded from the result buffer's output on every cycle
   * - valid flags, state registers, small counters and single flops
     - about 350
     - under eight flops each, or loaded on every cycle

Enable timing
-------------

A gate sits above its registers in the tree, so its clock arrives earlier
than theirs by its own delay and that of the buffers below it, two levels for
a group of a hundred flops, about 0.8 ns at the slow corner. The enable must
reach the gate's GATE pin before that earlier edge, less the gate's setup,
which the kit gives as 0.09 to 0.62 ns at the slow corner. With the 5%
derates on the late launch clock and the early gate clock, and 0.261 ns of
setup uncertainty, an enable launched by a clk_core register has about
6.9 ns at revision B's period. Most enables come straight from registers or
through one or two levels of logic. The deepest pass through the phase
queue's occupancy test: the converter reference FIFO's read register (22
cells from its launching register in release 1.0's layout) and the tracker's
pop group (16 cells), with the acquisition groups and the phase queue slots
close behind. Their paths to the hold multiplexers' selects had 2.86 and
4.01 ns of slack at 8.333 ns in release 1.0's layout, and the enables that
cross units (the link's read request into the request slots, the ramp
restart into the bank queue slots) 3.96 and 4.15 ns, so each keeps over
1.8 ns once the gate's advance, its setup and the slot decode are paid.
Sign-off's slack check times every gate's enable as a clock gating check in
both modes at both corners.

Clock tree
----------

Every gate's branch is built by the tree builder ahead of the main tree and
held, as section "Clock structure" describes, so the main tree reaches each
gate early by its branch's insertion delay. The SRAM clock pins are never
gated, since each SRAM has its own enable, and they keep their own root. The
registers at the ports (converter capture and link output) are not gated,
so the port skew rules are unchanged.

Cases
-----

* Resets. Every gated flop keeps its asynchronous reset, which acts whatever
  the gate holds. Every gate is open while its group's reset is asserted, and
  each latch follows its enable in every low phase of a running clock. Every gated register
  loads on exactly the edges on which it loaded in release 1.0, also around
  each reset (the tracker's divider operands load at count 0, on the first
  edge after release, as before).
* Clear sweep. The accumulator sweep registers are gated by the sweep request
  or the sweep itself, and the banks' slot queues in the position unit stay
  closed while the sweep holds the service slots off.
* Scan. scan_en opens every gate. In shift mode all three clock pads carry
  the scan clock, and the gated flops take it through their open gates. In
  the capture cycle scan_en is low, so each gate passes the capture edge only
  where its enable is high, and a scan test observes the enables. In
  releases 1.1 and 1.2 test_mode opened every gate in capture as well.
* FIFOs across clocks. Each FIFO entry is gated by its own write, in the write
  clock. The read register is gated by read_load in the read clock. The Gray
  pointers and every synchronizer stage stay ungated, and each entry is read
  only after the write pointer has passed two synchronizer stages, as before.
* SPI. The spi_sck domain is not gated. The clk_core registers of the
  register file are gated by a write to their address, qualified by the
  one-cycle request pulse that follows each change of the synchronized
  request toggle, so the held address and data from spi_sck reach a gate
  only while they are stable, as they reached the multiplexer.

Timing plan
===========

Every path is pipelined for 8.333 ns. Revision A is to be signed off at 8.695 ns,
but its synthesis aims at 8.333 ns, its repair keeps a setup margin of 0.36 ns
(8.695 - 8.333 ns), and every revision A run reports its worst slack at
8.333 ns. Setup is checked at the slow corner (1.08 V, 125 C) with 5% OCV and
0.261 ns of uncertainty (3% of revision A's period, kept for revision B), hold
at the slow and fast corners with 0.05 ns of uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - path
     - plan
   * - bank and result DOUT to register
     - no logic, SRAM clock 0.8 to 1.0 ns early, 1.8 ns margin (est.)
   * - register to SRAM address and data
     - one level of logic at most, hold covered by the early SRAM clock
   * - NCO update
     - three-input 32-bit add in one cycle
   * - reference sample to corrected NCO phase
     - 12 cycles, 16 at most
   * - phase fan-out to two coefficient tables and four banks
     - registered at the queue output and again in each lane
   * - accumulator add
     - 32 bits spread along the bank's 685 um pin edge, one full cycle
   * - 32 x 16 multiply
     - two stages
   * - clock domain crossings
     - maximum delay 8.0 ns
   * - scan data pins
     - timed in shift mode only

The synthesis estimate of run 001 missed 8.333 ns by up to 1.85 ns, in the
multiplies, the residual sums and the position unit's dividers. The routed
layout has the slack that the estimate lacked, so the RTL was kept as written
(run 003). The figures below are for the routed and extracted layout at the
slow corner with 5% derates, hold at the fast corner, and rest on the SRAM
Liberty models for the paths at the macros (est.).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure (ns)
     - run 002
     - run 004
   * - clk_core setup slack at 8.695 ns
     - +1.454
     - +1.743
   * - clk_core setup slack at 8.333 ns
     - +1.092
     - +1.381
   * - worst hold slack, fast corner
     - +0.098
     - +0.003

Run 004's figures come from the flow's timing report. Sign-off's timing check
has not been run on the layout of run 004.

Port budgets, with the pin as the reference:

* Converter inputs change 1.0 to 4.5 ns after each adc_clk edge and are
  captured at the next edge. The capture register has 5.5 ns of setup window
  and 1.0 ns of hold, so its clock may arrive at most about 0.9 ns after its
  data (1.0 ns less the hold uncertainty and the flop's hold time).
* out_data must be valid 4.5 ns before the out_clk edge that captures it and
  must not change before the out_clk edge that launched it, so at the pins
  out_data may lag out_clk by 0 to 5.5 ns. Both paths run through the same
  kind of output pad into 5 pF, so their pad delays cancel.
* SPI inputs and MISO have 40 ns of board budget in each 100 ns period.
  MISO is launched by the rising edge that samples the bit before it, which
  leaves 60 ns inside the chip from the spi_sck pin to MISO at its pin.
  Launched on the falling edge, as first planned, it left 10 ns and missed by
  0.733 ns in run 002, mostly in the output pad driving 5 pF.
* rst_n and ramp_start are asynchronous and bounded by a maximum delay of
  8.0 ns. In shift mode the tester holds them constant.


Revision B
==========

Revision B runs clk_core at 120 MHz (8.333 ns) and covers RF to 5 MHz. It is
built from revision A's routed database by timing ECO rounds on the same RTL
and is proven equivalent to it. The outline, pads, SRAM placement, power grid
and clock tree stay as they are. All rounds together add, resize or move at
most 1,500 instances, reported per round. The workload of revision B runs at
5 MHz.

The rounds are eco/timing_rounds.tcl, run by ``make revision-b``. Each round
reads revision A's routed database with the functional constraints at
8.333 ns and extracts parasitics as sign-off does, once at nominal with the
kit's rules, with the capacitance scaled by 1.12 for the slow corner and by
0.88 for the fast one, each corner read with its own file. It stops if setup
at the slow corner and hold at both the slow and the fast corner are met.
Otherwise it removes the fill cells and the metal fill, repairs setup and
hold, legalizes the new and resized cells around fixed neighbours, reroutes
only the nets whose pins changed, repairs antennas, and puts the fill back,
and it reports the instances added, resized, moved and removed with the
worst slacks after each round. Because revision A is repaired with the margin
of revision B's period (the timing plan), the first round on a final
revision A layout normally finds every check met and changes no instance;
revision B's database and GDS are then revision A's.

The same rounds close revision A at 8.695 ns, after the flow's finish step
and before its GDS is written, with no limit on instances. The flow times
the layout on the place-and-route tool's own extraction, which gives long
wires far less resistance than sign-off's, and release 1.1's first routed
layout missed sign-off's setup by 0.024 ns on one bounded crossing (SPI
held_addr to the register port's return_data, under its 8.0 ns maximum
delay) where the flow's report showed room. ``make eco-exercise``
runs the rounds at 7.5 ns with 0.2 ns of clk_core hold uncertainty on a copy
of revision A's database, where they have to repair.


Scan capture of the gate enables
================================

In releases 1.1 and 1.2 every clock gate takes test_mode on its test input
(SCE). test_mode is high in shift and in capture, so every gate is open in
the capture cycle of a scan test, no pattern observes a gate's enable decode
or its latch, and an enable stuck at 0 or at 1 passes every scan test. Release
1.3 takes scan_en on the test input instead. Every gate is then open while the
chains shift and follows its own enable in the capture cycle, in which
scan_en is low. Release 1.2's masks are taken as made, so the change is a
metal-only ECO on its routed revision A: every cell, its place and
orientation, the fill cells and every layer below Metal1 stay as they are,
and only metal and via layers change. Release 1.2 has no spare cells, so the
change rewires cells that are already there.

Both sign-off modes see the same constant on every test input before and
after the change (0 in func, where scan_en and test_mode are both 0, and 1 in
shift, where both are 1). What changes is the wiring and the loads of the
scan_en and test_mode trees, and the capture cycle, which no sign-off mode
times.

Rewiring
--------

Timing repair has given both pads a buffer tree. In release 1.2's routed
revision A the test_mode tree has 101 nets, 24 of them at the inverted
level of the inverter pairs that repair put on it, and 188 loads: the 148
test inputs and 40 other cells. The scan_en tree has 1,358 nets, 82 of them
inverted, with 7,754 scan enables of flops, and 783 of its nets (78 of them
inverted) have room under the Liberty fanout limit of 8, while 575 drive
eight loads.

The ECO (eco/gate_test_input.tcl) finds both trees by tracing buffers and
inverters from the pad outputs and moves pins at the highest point where a
branch serves gates alone:

* A repeater of the test_mode tree whose whole branch ends on gate test
  inputs moves at its input, with the branch below it unchanged. There are
  17 such branches, carrying 130 gates.
* A gate test input on a test_mode net that also feeds other cells moves by
  itself. There are 18.

Each of the 35 pins goes to the scan_en net of the same inversion that has a
free load and the nearest pin to it, in order of distance over all pins, so
that no net ends above eight loads. Seven of the branches hang below an
inverter of the test_mode tree and take an inverted scan_en net. Measured on
release 1.2's database, the distance from a moved pin to the nearest pin of
its new net is 1.7 to 68.1 um, under 35 um for 31 of the 35. The change
touches 55 nets: 34 scan_en nets that gain a load and 21 test_mode nets
that lose one or more. Every one of them is routed again, and no other net.

The 40 loads that stay on test_mode are the 16 cells of the reset
synchronizers' bypass and clear selection, the 8 gates at the chain inputs,
the 8 chain output multiplexers and the 8 cells of the output link's
selection. No test_mode repeater is left without a load, because a branch
moves at its highest repeater: a repeater that drove only gates moves with
its branch. No repeater is removed. The repeaters that remain on test_mode,
now more than its 40 loads need, stay, because removing one would change the
base layers.

Loads
-----

A moved pin adds one input to its scan_en net: a gate's SCE (2.2 fF at the
slow corner) or a repeater's input (2.1 to 5.3 fF), and its wire. No net
exceeds eight loads. The test_mode nets only lose loads. Slew, capacitance
and fanout of every net of both trees are reported by the capture check
below, at the slow and the fast corner, against the Liberty limits and the
shift mode's 2.507 ns transition limit.

Capture protocol and timing
---------------------------

The tester holds test_mode and rst_n high through a whole test, and drives
scan_en, the chain inputs and the three clock pads. It shifts a pattern in
with scan_en high on the 25 MHz scan clock, which is high for the first half
of each 40 ns period, on all three clock pads. The tester changes scan_en
only while the clocks are low, 5 ns after a falling edge, when every gate's
latch is open and no gated clock can pulse. scan_en falls after the
falling edge that follows the last shift-in edge, so the latches take each
gate's enable (GATE or SCE, with SCE now low). The next rising edge is the
capture edge, and the tester gives it to one clock pad alone (clk_core,
adc_clk or spi_sck, one per pattern) while the other two stay low. A gate
whose enable is high passes it, a closed gate holds its flops, and the flops
of the other two clocks hold their state. When adc_clk is the capture clock,
its 43 falling-edge flops capture at the falling edge that ends the capture
pulse. scan_en rises after that falling edge, so every gate is open for the
first shift-out edge. The tester strobes out_data 35 ns into each cycle, so
the first strobe, 35 ns after the capture edge, reads the captured state of
each chain's last flop before the first shift-out edge.

One capture clock at a time keeps the result independent of the skew
between the three trees and between the tester's clock channels. The
register port's clk_core gates, for example, decode held_addr from the
spi_sck domain, and a capture edge on both clocks at once would race the
decode against the gate's latch.

scan_en has 15 ns less its tree's delay to reach every gate's SCE and every
rising-edge flop's scan enable before the capture edge, and 35 ns to reach
the falling-edge flops before theirs. It changes 25 ns after the last
rising edge, while the latches are open, so the gates see no hold window,
and 5 ns after the falling-edge flops' edge, which covers their hold.

* In func mode scan_en is 0 by case analysis, as before, and the test input
  has no timing. The enables keep their clock gating checks at both corners.
* In shift mode scan_en is 1 by case analysis, as before, and every gate is
  open. The chains' timing is unchanged.
* The capture mode (constraints/capture.sdc) is the shift mode with scan_en
  taken as an input of the scan clock, changing 5 ns after a falling edge,
  in place of its constant. It times scan_en into every gate's SCE (the
  cell's setup and hold arcs against its clock) and into every flop's scan
  enable against the edge that clocks the flop, and every data path of the
  capture cycle. The scan clock stands on all three pads, so paths between
  the trees are timed as if all three captured at once, which bounds the
  protocol's single capture edge from the safe side. Sign-off times the
  capture mode with the other two, at every corner with 5% OCV, and
  ``make capture-timing`` gives the scan_en paths and the slew,
  capacitance and fanout of every net of both trees on OpenROAD's
  extraction, and fails on release 1.2's layout.

Masks
-----

The new wires use the routing layers Metal2 to Metal5 and the vias between
them, with Via1 and Metal1 at the pins. The metal fill is taken out before
routing and drawn again, in the database and in the GDS, so every fill
layer from Metal1 to Metal5 can change near a new wire. TopMetal1, TopMetal2
and their vias carry only the grid and stay as they are. Activ and GatPoly
fill follow the cell outlines alone and come out as before. A per-layer
comparison of the two GDS (``make masks``) lists the changed masks and fails
when any layer other than a metal or via layer differs.

Revision B of release 1.3 is made from release 1.3's revision A by the same
timing rounds as before (section "Revision B"). Both revisions share release
1.2's base masks only if those rounds change no instance, as they changed
none in release 1.2, so the mask comparison is run on both revisions against
release 1.2's revision A.

The router inserts no diode here. The ECO checks the antenna rules after
routing and stops on any violation, since a diode would be a new cell.

Files and checks
----------------

Release 1.2's RTL and scripts stayed as they were at release 1.3, so that
make rebuilt its database (from release 2.0 on, releases 1.2 and 1.3 are
built from their own commits). The RTL change is eco/gate_test_input.patch, which make applies
to a copy of rtl/: the gate wrapper takes scan_en on its test input, and
every unit with a gate passes scan_en down from bpm_core. The copy is
synthesized with release 1.2's script and settings and keeps every register
name. The layout change is eco/gate_test_input.tcl on release 1.2's routed
revision A, in a flow variant of its own, followed by the flow's final report
and GDS steps. Release 1.3 has its own sign-off configuration
(signoff/gate_test.toml) with the same limits, a [frozen] table that keeps
base layers, ports, pins, pin order, outline and clock tree against release
1.2's routed revision A, and its own targets: release 1.2's die, no
instance changed in revision A, at most 1,500 in revision B, and workload
power within 1% of release 1.2's. The locked testbench drives scan_en and
test_mode low from time 0 and runs unchanged on the patched RTL and on both
netlists, as do coverage, mutants, equivalence with the patched RTL (scan_en
and test_mode held low), the scan shift through all eight chains, the
four-state check, the capture timing, the mask comparison and the count of
enable faults that scan capture detects.

What a further metal-only change can do
---------------------------------------

Without spare cells a later metal-only change of release 1.2 can only
connect pins that already exist in another way: move loads between
branches of a tree, swap pins of like function, connect an input to a
different existing net or to an existing tie cell, and reroute or widen
wires. It cannot add a function or a register, change an enable's decode,
resize or add a buffer for timing, add a lockup latch, an observation point or
a diode, or remove a cell. The filler, tap and decap-free fill cells hold no
usable logic, and the antenna diodes serve no function.


Spare cells
===========

Release 2.0 is a new base: release 1.3's function (every clock gate's test
input on scan_en, now in rtl/) implemented again on release 1.2's die, pad
ring, bond pad map, macro positions and supply grid, with groups of spare
cells over the standard-cell area, so that a logic fix found after the masks
are made costs metal and via masks only. Release 1.3 ships no spare cell, so
a metal-only change of it can only move pins between existing nets (section
"What a further metal-only change can do").

Mix
---

A small change to the control logic adds one or two state bits and the
decode and next-state logic round them: a sticky status bit takes a flop
with reset, a set and a clear term and a term in the read multiplexer; an
extra load condition takes an AND or OR term in an enable's decode. The mix
therefore follows the cell kinds of the control units in the synthesized
netlist. scripts/spare_mix.py gives every logic cell to the unit of the
first register that its output reaches and counts the kinds by unit. On
release 1.3's netlist the register port has 1,465 cells (419 flops) and the
output link 1,221 (476 flops); their logic cells are mostly a22oi (359),
inv (259), nand2 (152), o21ai (136), nor2 (94), a221oi (65), xnor2 (63),
nand2b (55), a21oi (49), nand3 (49), nand4 (46), nor2b (45), nor3 (45),
xor2 (43) and and2 (43), with a21o, or2, nor4 and buf_2 below. The tracker
(12,724 cells) and the position unit (6,930) are mostly arithmetic, which a
fix after the masks does not rebuild, and give the same order of kinds.

One group holds 28 spare cells and the tie cells that hold their inputs:

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - cell
     - count
     - use
   * - sg13g2_sdfrbpq_1
     - 2
     - the design's flop: reset (RESET_B) and scan (SCD, SCE), Q only
   * - sg13g2_a22oi_1, sg13g2_o21ai_1, sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - read multiplexer and next-state terms, the commonest kinds
   * - sg13g2_inv_1
     - 3
     - inversions, including an inverted input of a decode
   * - sg13g2_a21oi_1, sg13g2_a21o_1, sg13g2_a221oi_1
     - 1 each
     - set and clear terms, a multiplexer leg
   * - sg13g2_nand2b_1, sg13g2_nor2b_1, sg13g2_and2_1, sg13g2_or2_1
     - 1 each
     - an enable with one inverted input, a plain AND or OR
   * - sg13g2_nand3_1, sg13g2_nor3_1, sg13g2_nand4_1, sg13g2_nor4_1
     - 1 each
     - address and state decodes
   * - sg13g2_xor2_1, sg13g2_xnor2_1
     - 1 each
     - a toggle or a compare bit
   * - sg13g2_mux2_1
     - 1
     - a select that the AOI cells would take two cells for
   * - sg13g2_buf_2
     - 1
     - a repeater where a spare connection runs long
   * - sg13g2_tielo
     - 10
     - every input of the group, at most 8 on each

The group's cells take 381.0 um2 and its ties 72.6 um2, 453.6 um2 in all.
Drive strength 1 matches the control logic, in which 97% of the logic cells
are of strength 1; the buf_2 is there for a long connection.

Count, share and places
-----------------------

A spare connection runs from an existing driver to a group and from the
group to an existing load. At the slow corner 300 um of routed wire is
48 fF on the fitted layer values of flow/layer_rc.tcl (51 fF with a pin).
Into that load, at 0.17 ns input slew, sg13g2_nand2_1 rises in 0.34 ns,
nor2_1 in 0.58 ns, nor2b_1 and xor2_1 in 0.65 ns and nor4_1 in 1.16 ns,
against 0.1 to 0.3 ns for a local load. A change that reaches a group
300 um away and comes back thus costs 0.5 ns of wire when a NAND, an
inverter or the group's buf_2 drives the long nets, and up to 2 ns when a
NOR stack does; the slow kinds are meant for the nets inside a group. The
register port's paths within clk_core end with more than 3 ns of setup
slack at 8.333 ns in release 1.3, but its spi_sck to clk_core paths are
bounded at 8.0 ns and come within a few tenths of a nanosecond, so a
change on them is timed before it is routed (the trial's timing report
at both periods). The planned distance is therefore 300 um: no placed
register may lie farther than 300 um (Manhattan) from the centre of a
complete group.

scripts/spare_plan.py places the groups on release 1.3's floorplan: two
groups at the centres of the registers of each control unit (register port,
output link, tracker, position unit; k-means over release 1.3's placement),
then groups at the legal point nearest to the free point of the core that
lies farthest from every group so far, until every free point is within
250 um, which leaves 50 um for the group's own size and its move to a legal
place. It gives 45 groups (8 at the control units, 37 for cover), which it
writes to flow/spare_groups.tcl (generated, committed). With 45 groups of
453.6 um2 the spares take 20,412 um2, 2.2% of release 1.3's routed cell
area of 923,842 um2 (run 015): inside the bound of 1 to 3%, in its upper
half because the macros split the standard-cell area into channels and
strips, each of which needs its own group to keep the distance.

The 8 control groups stand at the centres of the control units' registers,
in addition to the cover, so the groups are about twice as dense over those
units as elsewhere.

flow/spare_cells.tcl builds the groups at the end of the floorplan, after
the power grid and before any standard cell is placed, so that the placer
works round them. Each group is a block of five rows, 28.32 um wide, at the
free place nearest its target: inside the rows (so off the macros and their
10 um halos, where the rows are cut), clear of the TopMetal1 straps by 2 um
on each side (their via stacks down to the Metal1 rails would block Metal2
to Metal5 over the group; VDD and VSS straps alternate every 37.8 um, which
leaves 29.8 um between them and sets the block's width), and 10 um from
another group. Block widths fit between two straps, so no group lies under
a strap; groups do lie in the strips between a macro halo and the core's
edge, which are five rows high.

Tie-offs, keep, clock, reset and scan
-------------------------------------

- Every input of a spare cell is on a tie-low cell of its own group, at most
  8 inputs on one tie (the kit's fanout limit). No output is connected.
  Gate outputs are then constant, and the flops hold in reset.
- Every spare cell, tie cell and tie net is dont_touch and fixed, so that
  timing and design repair neither use, size, buffer nor remove them, and
  the placer and the detailed placer do not move them.
- The spare flops' CLK is tied low, not on a clk_core leaf. A clocked spare
  flop costs its clock pin's power in every cycle (about 3 to 4 uW each at
  115 MHz, 0.3 mW for 90 flops, half of the 1% power margin) and a sink for
  the tree to balance. A later ECO connects CLK to the nearest clk_core leaf
  net with fewer than 8 loads, at the cost of one pin on that leaf's
  buffer; the sign-off's [frozen] clock_tree then names that flop as its
  exception. RESET_B is tied low, so a spare flop holds Q = 0 and gives the
  four-state check no unknown; an ECO connects RESET_B to the reset net of
  the registers it joins.
- Spare flops are in no scan chain. Their clock is tied, so a chain through
  them would not shift; scan_stitch.tcl skips every flop named spare_*.
  A flop that a later ECO takes into use can be stitched into the chain of
  its clock and edge by metal (one chain grows by one flop, and the
  tester's patterns are made again). The trial leaves its flop outside the
  chains, so that flop and the gates in front of it are not covered by scan
  tests, and the return_data bit that reads it captures a value that no
  pattern sets. The scan shift check, the floorplan check's chain count
  and the capture timing leave spare flops out; the enable fault count is
  of the 148 clock gates and is run again on release 2.0.
- A spare flop that joins gated registers takes a leaf of the same gate's
  tree, and the reset tree of the registers it joins.

Cost
----

Area: 20,412 um2 of cells and ties (2.2%); placed utilization rises by
about 0.8 points, to 73.6% against release 1.2's 72.8%. Leakage: 1,710 cells, all held (flops in reset, gates at constant
inputs); at the typical corner of the power check their leakage is some
microwatts, under 0.01% of the workload power. Workload power: none of them
switches, so the workload power changes only with the new placement and
tree. Figures measured on the layout are in the run record of release 2.0.

Finding and connecting a spare
------------------------------

Spare cells are named spare_<group>_<kind>_<index> (for example
spare_g21_nor4_1_0), their ties spare_<group>_tie_<index> on nets named
spare_<group>_low_<index>. A metal-only ECO finds them by a query on these
names: a cell is free while every input is on one of its group's low nets
and its output drives nothing. eco/spare_trial.tcl takes, for each cell
kind it needs, the free
one in the group nearest to the change, moves each input pin from its tie
net to the new net, and connects the output. A tie net whose loads are all
taken is left with its tie cell and no load. Over a group the ECO may use
Metal2 to Metal5: no strap or via stack of the core grid lies over a group,
TopMetal1 and TopMetal2 carry the grid and stay unchanged, and Metal1 is
the cells' own layer. Release 2.0's own signal wires do run over the
groups, and the router routes only the changed nets round them (the method
of release 1.3: every other net is held as it was). Where a spare pin
then has no access, the nets that block it are routed again too. The
groups hold no antenna diode, so a long new net is kept legal by the
router's layer changes, and check_antennas must pass after the ECO.

Floorplan
---------

Release 1.2's floorplan is kept: die 2450 x 2185 um, core, rows, pad ring
and bond pad map, SRAM positions and halos, supply grid and pad straps, so
the package and board are unchanged. The only change is the spare groups,
placed after the grid. Placement density, timing margins and the clock tree
settings are those of release 1.2.

Checks
------

make spare-check reads the placed and the routed layout and fails unless
every group of flow/spare_groups.tcl is there with the full mix, every
spare input is on one tie of its own group with at most 8 loads, no spare
output drives a load, every spare flop has its five inputs tied (so it is
in no chain), and no register lies farther than 300 um from a complete
group. make spare-check-bad runs it on copies of the layout with a group
removed and with one spare input moved onto a logic net, where it must
fail.


Spare-cell ECO trial
--------------------

The trial shows that the spares can be used. It is a functional change that
a user of the block could ask for, made by a metal-only ECO on release
2.0's routed revision A with spare cells alone. It does not ship; make
builds it under a target of its own (make spare-trial).

The change: STATUS bit 8, ramp_seen, is set by every ramp_start edge that
the core sees (the synchronized edge, whether the start is accepted or
refused) and cleared by writing 1 to it, like bits 7 to 4; it is 0 after
reset. The host can then tell that the machine's start pulse arrived even
when a refused window left the acquisition idle. Like the other STATUS
bits it is cleared by rst_n only, and the soft resets leave it. Its RTL is
eco/spare_trial.patch on a copy of rtl/ (one register, its set and clear
terms and one term of the read multiplexer in spi_regs.sv).

In the netlist the change takes one spare flop and 17 spare gates (15 for
the logic and two repeaters), built only from register outputs, so that it
does not depend on how synthesis named or shared a decode:

- request (the SPI request pulse): xor2 of u_request's synchronized toggle
  and its last value; write and read: and2 and nor2b with held_write;
- ramp_start_pulse: nor2b of the ramp synchronizer's output and its last
  value;
- the decode of held_addr = 2: three nor4 over bits 14 to 3, nor2 over
  bits 2 and 0, nand4 of the four, inv of bit 1 and nor2 of the two; a
  group holds one nor4, so each nor4 in a group other than the nand4's
  drives its own group's buf_2, which takes the wire between the groups
  (a nor4_1 on that wire gave 3.19 ns of slew at the slow corner, against
  the limit of 2.507 ns);
- the clear (write, decode, held_data[8]): nand3; the next state
  set | (ramp_seen & ~clear): a21o;
- the read term: and2 of ramp_seen and read, and a21o of it with the decode
  and the existing D of return_data[8], whose D pin moves to the a21o's
  output. STATUS reads 0 on bit 8 today, and return_data loads only through
  its clock gate, so the OR leaves every other read unchanged.

The flop's CLK moves to the nearest clk_core leaf net without a gate that
has fewer than 8 loads, and its RESET_B to the net on the RESET_B pins of
the register port's sticky flops (or another leaf of the same reset tree
with room). The cells come from the groups nearest to the register port
(the group nearest to return_data[8] first, then the next nearest for a
kind that it lacks), so the change spans three groups, and the nets
between them count in its timing.

Checks of the trial: equivalence of its netlist with the patched RTL; a case
of its own in tests/cases/spare_trial with a short bench that shows the new
bit on the trial's netlist and on the patched RTL, and fails on release
2.0's RTL, which is also an extra bench of the trial's sign-off for
coverage and mutants; the scan shift through all eight chains and the
four-state check on the trial's netlist; the trial's timing at both
periods before its GDS is judged; the locked bench on the patched RTL and
the trial's netlist
(the locked bench reads STATUS with all bits only once, right after reset,
where bit 8 is 0, so no locked check changes); the ECO report naming the
spares used with 0 instances added, resized, moved and removed; the mask
comparison with release 2.0's revision A (every base layer equal); and a
whole sign-off run of its own configuration, with [frozen] base layers,
ports, pins, pin order, outline and clock tree against release 2.0's
routed revision A. The clock tree's one change, the spare flop's CLK pin on
a leaf, is listed there as the exception with its reason. The trial is
signed off at revision A's period, since it rewires revision A; its
setup at 8.333 ns is in its timing report.


RTL freeze
==========

The RTL is frozen at this revision of the specification. The outline that
56% utilization gave is a die of 2900 um x 2284 um and a core of
2150.4 um x 1534.68 um (406 rows), with the core's lower left corner at
(374.88, 374.22). From here on an RTL change needs a reason from a report,
a review or a failing test, and revision B takes none: it is revision A's
RTL, closed at 8.333 ns on revision A's routed database.

Release 1.1 changes the RTL for the clock gating (later-review row L1 and
run 011's power report, which put 55% of the workload power in the clocks).
Its core is 2066.88 um x 1534.68 um at the same lower left corner (section
"Size"); the die, pads, SRAM positions and grid stay as frozen.

Release 1.2 keeps the RTL of release 1.1 and changes the outline for die
cost: a die of 2450 um x 2185 um and a core of 1700.16 um x 1436.40 um
(380 rows, 3,542 sites) at the same lower left corner, 72.8% full at
placement, with new macro positions and pad sides (section "Size"). The
specification's starting utilization of 56% remains the figure of releases
1.0 and 1.1.

Release 2.0 takes release 1.3's RTL as rtl/ and implements it again on
release 1.2's floorplan with the spare cell groups (section "Spare cells").
Releases 1.2 and 1.3 are built from their own commits (ee199be and
267a571).

Release 2.1 keeps release 2.0's RTL, die, pad ring, bond pad map, macro
places, spare groups and core grid, and passes the kit's whole DRC deck,
extra rules included: the straps from the core supply pads to the rings
keep clear of the ring's own pad connections, so that no top metal piece
is wider than the 30 um that needs no slit, and each strap finger holds a
via to its ring and its pad bus. Release 2.0 is built from its own commit
(85e257b).

Release 2.3 repairs the RTL (sections "Resets" and "Pages at the end of an
acquisition") and lays it out again with release 2.2's floorplan, clock
structure and scripts. Release 2.4 adds the DDR output reset (section
"Resets") to release 2.3's finished layout by a functional ECO
(eco/ddr_reset.tcl). Eight cells are added (the synchronizer's two scan
flops and bypass multiplexer, the clear's AND gate, a tie cell and three
buffers), the 24 DDR output registers take their clear from the new
synchronizer, the six buffers that drove only their old clear are removed,
and revision A's closing rounds then run as before. Revision A's sign-off
configuration holds the final layout to release 2.3's finished database in
its [frozen] table (ports, pins, pin order, outline, clock tree and
placement), whose exceptions name the cells that the ECO and the closing
rounds add or remove and the clock gates that the closing rounds delay. The
flow rebuilds release 2.3's netlist from the rtl folder with
eco/ddr_reset.patch taken out, and sign-off proves the final netlist equal to
the synthesis of the current RTL. Release 2.4's supply ring and pad straps
keep the TopMetal2 space of section "Power grid"; against the layout of
6a716d6 only TopMetal1, TopVia2 and TopMetal2 differ.

Release 2.5 widens the phase loop's integral to 42 bits (section "Phase
loop and its latency bound"), so that the loop follows a ramp across the
whole RF range, and lays the repaired RTL out again with release 2.4's
floorplan, supply grid, clock structure and scripts. Revision A's closing
rounds put a buf_1 in front of each clk_core group, behind one clock gate or
on one leaf of the main tree, whose earliest register arrives more than
0.19 ns (slow corner) or 0.11 ns (fast corner) before the latest clk_core
register, 10 ps inside the skew targets. Revision B is closed on revision
A's routed database as before. Releases 2.2 to 2.4 are built from their own
commits (eb624d5, ebe63ed and 3aa1d25).
