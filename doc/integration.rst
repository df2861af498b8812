=================
Integration notes
=================

Abeokuta-BPM sits between two 14-bit converters (a quad for the four buttons
and a single one for the RF reference, on one forwarded clock) and a board
FPGA that receives the position frames. A host programs it over SPI. These
notes give what the board and the host must provide. The behaviour at every
port is specified in the Abeokuta-BPM interface specification, and the sizes
in the Abeokuta-BPM specification.


Package and pads
================

The die is 2.900 mm x 2.284 mm with a pad ring and a seal ring, and has
54 signal pads and 18 supply pads. Inputs are sg13g2_IOPadIn cells and outputs
sg13g2_IOPadOut16mA cells, both CMOS at IOVDD levels. The converter pads fill
the west edge and the west ends of the north and south edges, the output link
is on the east edge, and SPI, clock, reset, ramp_start and test pads are on the
north and south edges (pad table in the specification, section "Floorplan").

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - supply
     - pads
     - nominal
   * - VDD, VSS
     - 4 each, one per side
     - 1.2 V core (timing is checked at 1.08 V and 1.32 V)
   * - IOVDD, IOVSS
     - 5 each: north-west, south-west, south, two on the east
     - 3.3 V pad ring

The supply pads are connected in the layout by global connection and do not
appear as ports of the netlist. A converter whose outputs do not reach IOVDD
CMOS levels needs level translation on the board.


Board loads and drivers
=======================

Outputs are specified into 5 pF. Input timing assumes a board driver as
strong as sg13g2_buf_8. out_data and out_clk leave through the same kind of
pad into the same load, so their traces should be matched to keep the 4.5 ns
setup at the FPGA. spi_miso is driven at all times and cannot share a line
with another slave.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - clock
     - frequency
     - note
   * - clk_core
     - 115 MHz (rev A), 120 MHz (rev B)
     - free-running, asynchronous to the others
   * - adc_clk
     - 50 MHz
     - the converters' forwarded clock; data changes 1.0 to 4.5 ns after
       each edge
   * - spi_sck
     - 10 MHz at most
     - mode 0, low between frames
   * - out_clk
     - 50 MHz
     - adc_clk forwarded to the FPGA

The top RF that the chip processes without loss is (f_core - 2 f_adc) / 4 for
the actual clocks, 3.75 MHz for revision A and 5 MHz for revision B at
nominal frequencies. A clk_core source below nominal lowers that limit, and
one above nominal is outside the timed range. The bank sums are guaranteed
not to wrap down to 0.78125 MHz.


Reset sequence
==============

1. Apply VDD and IOVDD, hold rst_n low, ramp_start low, test_mode and scan_en
   low.
2. Start clk_core and adc_clk and keep rst_n low for at least 100 ns with
   both running.
3. Release rst_n. The banks are cleared during the next 4.45 us (512 core
   cycles).
4. Wait at least 1 us before the first SPI frame.

The two soft reset bits in CTRL reset the core or the converter side alone.
Each stays in reset until its bit is written back to 0.


SPI programming sequence
========================

Frames are 56 clocks long (write bit, 15-bit address, 8 turnaround clocks,
32 data bits). Keep spi_cs_n low for 20 ns after the last rising edge and high
for 100 ns between frames.

1. Read ID (0x0000) and expect 0x4250_4D41.
2. With CTRL = 0, write the sine table (0x1000 to 0x10FF) and both coefficient
   tables (0x2000 to 0x207F and 0x2100 to 0x217F, lower half before upper
   half of each entry). Read them back if wanted. A table access with
   CTRL.enable = 1 is refused and sets STATUS[5].
3. Write FREQ_WORD, HARMONIC, TURNS, WINDOW (length 31 at most), LPF_SHIFT and
   LOOP_GAIN.
4. Write CTRL = 0x1 (enable), or 0x3 to close the phase loop.
5. Wait at least 200 core cycles after the last FREQ_WORD write, then raise
   ramp_start for at least 3 core cycles.
6. Poll STATUS. Clear its sticky bits [7:4] by writing 1 to them.

FREQ_WORD is round(2^32 x f_RF / f_adc) for the RF at which the ramp starts:
for example 0x1333_3333 for 3.75 MHz and 0x1999_999A for 5 MHz. In closed
loop the NCO follows the ramp from there.


Table formats
=============

Sine table word k holds sine and cosine of 2 pi k / 256 in Q1.15, sine in
bits [31:16] and cosine in bits [15:0], for example
round(32767 sin(2 pi k / 256)).

Coefficient entry e holds the fractional-delay filter for a delay of e / 32
sample periods, from the start of the sample's bin back to the sample. With
TAPS taps of W = floor(64 / TAPS) bits, tap i sits in bits [W i + W - 1 : W i]
as a signed value with W - 2 fraction bits, and unused upper bits are 0. The
chip is built with TAPS = 3, so the taps are 21 bits wide in Q2.19, weight
s(n+1), s(n) and s(n-1) (tap 0 to tap 2), and bit 63 is 0. A three-point
Lagrange interpolator, for example, gives for a delay d:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - tap
     - coefficient
   * - 0, s(n+1)
     - -d (1 - d) / 2
   * - 1, s(n)
     - (1 + d) (1 - d)
   * - 2, s(n-1)
     - d (1 + d) / 2

The TAPS value is fixed in the netlist and is not readable over SPI. The two
lanes' tables may differ, for example to match the two converters.


Frame receiver
==============

The FPGA captures out_data on both edges of out_clk. Byte 2k of the stream is
captured at a falling edge of out_clk and byte 2k + 1 at the next rising
edge. Between frames the bytes are 0x00. A receiver should:

1. look for the sync bytes 0x1A 0xCF 0xFC 0x1D starting at a falling edge,
2. read the 8 header bytes and take the length 256 h + 14 from h (byte 8),
3. check the CRC-16/CCITT-FALSE over bytes 4 to 11 + 256 h against the last
   two bytes,
4. drop the frame on a CRC error and search for the next sync.

A reset of either clock domain cuts a frame short, which the CRC check
catches. The sync pattern can occur inside a payload, so the receiver should
not restart its search inside a frame whose header it has accepted. Byte 10
counts frames dropped since ramp_start, and the block number in bytes 4 and 5
shows which pages are missing. The flags in byte 9 mark a damaged page (a
sample was dropped or a FIFO was reset), a page whose baseline is still the
initial 0 (blocks 0 and 1), and a page without outside-window samples. A
position of 0x8000 marks a bin without samples.


Scan access
===========

Scan shift uses test_mode = 1 and scan_en = 1 with one 25 MHz clock on the
clk_core, adc_clk and spi_sck pads. Chain inputs are adc_a[6:0] (chains 0 to
6) and adc_b[0] (chain 7), and chain k comes out on out_data[k]. The eight
chains hold 969 or 970 flops each (7,754 flops in the netlist of run 001), so
a load takes 38.8 us. Hold rst_n high and ramp_start low while shifting. In
test_mode the reset synchronizers and the SPI frame clear are bypassed, so
rst_n resets every flop directly. A capture cycle uses test_mode = 1,
scan_en = 0 and one clock pulse. Only the shift mode is timed. The SRAMs are not on the chains and their BIST pins are tied off,
so the tables are tested through the SPI windows and the banks and the result
buffer only through the function.
