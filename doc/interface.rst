====================================
Abeokuta-BPM interface specification
====================================

Abeokuta-BPM takes four button signals and an RF reference from two 14-bit
converters at 50 MSPS, bins every button sample by the phase of a numerically
controlled oscillator (NCO) locked to the reference, accumulates the bins over
N turns of h buckets, and sends one frame of positions per page of N turns on
an 8-bit double data rate link. It is programmed over SPI. This document gives
everything that is seen at the ports and registers. The units behind them are
described in the Abeokuta-BPM specification.

Notation. ``>>>`` is an arithmetic and ``>>`` a logical right shift.
``satN(v)`` clamps v to the N-bit signed range. ``trunc`` rounds toward zero.
Values are two's complement unless called unsigned. ``v[i:j]`` is a bit field.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 54

   * - port
     - dir
     - width
     - description
   * - clk_core
     - in
     - 1
     - core clock, 115 MHz (revision A) or 120 MHz (revision B); scan clock
       in shift mode
   * - rst_n
     - in
     - 1
     - chip reset, active low, asserted asynchronously, released through a
       synchronizer in each clock domain
   * - ramp_start
     - in
     - 1
     - asynchronous; a rising edge starts an acquisition; high and low for at
       least 3 core cycles each
   * - adc_clk
     - in
     - 1
     - converter clock, 50 MHz; scan clock in shift mode
   * - adc_a, adc_b, adc_c, adc_d
     - in
     - 7 each
     - button samples, DDR: bits [13:7] around a rising edge of adc_clk, bits
       [6:0] around the following falling edge
   * - adc_ref
     - in
     - 7
     - RF reference sample, same format
   * - out_clk
     - out
     - 1
     - adc_clk forwarded through one buffer
   * - out_data
     - out
     - 8
     - frame bytes, DDR; scan_out[7:0] in test_mode
   * - spi_sck
     - in
     - 1
     - SPI clock, 10 MHz at most, mode 0; scan clock in shift mode
   * - spi_cs_n
     - in
     - 1
     - SPI chip select, active low
   * - spi_mosi
     - in
     - 1
     - SPI data in
   * - spi_miso
     - out
     - 1
     - SPI data out, driven at all times (0 outside read data)
   * - test_mode
     - in
     - 1
     - 0 in func mode, 1 in shift mode
   * - scan_en
     - in
     - 1
     - 0 in func mode, 1 in shift mode

In shift mode (test_mode = 1, scan_en = 1) the scan chain inputs are
adc_a[6:0] (scan_in[6:0]) and adc_b[0] (scan_in[7]), and out_data[k] carries
scan_out[k]. Every other port keeps its function only in func mode.


Clocks
======

clk_core, adc_clk and spi_sck are asynchronous to each other. out_clk is
adc_clk passed through one buffer and runs in every mode and during every
reset.

The highest RF that is processed without loss is

    f_RF,max = (f_core - 2 f_adc) / 4

for the actual clock frequencies: 3.75 MHz at 115 MHz and 5 MHz at 120 MHz,
with f_adc = 50 MHz. Above it the input FIFOs fill and samples are dropped as
described under "Requests that meet on one address or resource". The RF must
not exceed f_core / 20 (5.75 MHz at 115 MHz, 6 MHz at 120 MHz), above which
frames are not valid. The lowest RF at which the bank sums are guaranteed not
to wrap at N = 65535 is 0.78125 MHz (f_adc / 64).


Converter inputs
================

Sample n of each channel is a 14-bit two's complement value. Its bits [13:7]
are captured at a rising edge of adc_clk and its bits [6:0] at the following
falling edge. Each half-word may change from 1.0 ns to 4.5 ns after the
adc_clk edge that precedes its capture edge, measured at the pins. The five
channels of one sample enter the chip together. Lane 0 processes buttons a and
b, lane 1 buttons c and d.


SPI port
========

The port is an SPI slave in mode 0 (CPOL 0, CPHA 0). MOSI is sampled on the
rising edge of spi_sck, MISO changes just after the rising edge that samples
the bit before it, and bits go MSB first. A frame is spi_cs_n low for exactly 56 rising edges of spi_sck.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - bits
     - field
     - content
   * - 55
     - write
     - 1 for a write, 0 for a read
   * - 54:40
     - address
     - 15-bit word address
   * - 39:32
     - turnaround
     - ignored on MOSI, MISO is 0
   * - 31:0
     - data
     - write data on MOSI (MISO is 0), or read data on MISO (MOSI ignored)

Rising edge k (1 to 56) samples bit 56 - k. A read request is issued after
bit 40 (edge 16) is sampled, and the core returns the word within the
8 turnaround clocks, so read bit 31 is on MISO from edge 24 and is sampled
by the master at edge 25. A write takes effect after edge 56 and is complete before the read
request of any later frame. A frame cut short (spi_cs_n high before edge 56)
writes nothing. Rising edges after the 56th, before spi_cs_n rises, are
ignored. spi_miso is not a tri-state output, so the port cannot share its MISO
line with another slave.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - timing at the pins
     - min
     - max
   * - spi_sck period
     - 100 ns
     -
   * - spi_cs_n low to first rising edge of spi_sck
     - 50 ns
     -
   * - spi_mosi and spi_cs_n valid after a rising edge of spi_sck, for the
       next rising edge (board budget)
     -
     - 40 ns
   * - spi_mosi and spi_cs_n held after a rising edge of spi_sck
     - 0 ns
     -
   * - spi_miso valid after the rising edge of spi_sck that launches it (chip),
       which leaves the board 40 ns before the next rising edge
     -
     - 60 ns
   * - spi_miso held after that rising edge
     - 0 ns
     -
   * - last rising edge of spi_sck to spi_cs_n high
     - 20 ns
     -
   * - spi_cs_n high between frames
     - 100 ns
     -
   * - rst_n release to first spi_cs_n low
     - 1 us
     -


Register map
============

Registers are 32 bits wide at 15-bit word addresses. Bits not listed read 0
and ignore writes. A read returns the stored field as written, and values out
of range are mapped to the nearest legal value where they are used.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 14 38

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4250_4D41
     - chip identity
   * - 0x0001
     - CTRL
     - RW
     - 0
     - [0] enable, [1] loop_enable, [2] soft_core_reset, [3] soft_adc_reset
   * - 0x0002
     - STATUS
     - RO, W1C on [7:4]
     - 0
     - [0] acq_running, [1] sweep_busy, [2] core_in_reset, [3] adc_in_reset,
       [4] acq_error, [5] table_write_refused, [6] window_refused,
       [7] fifo_drop_seen
   * - 0x0003
     - FREQ_WORD
     - RW
     - 0
     - [31:0] NCO step per converter sample
   * - 0x0004
     - HARMONIC
     - RW
     - 1
     - [3:0] h; 0 is used as 1, and values above 8 as 8
   * - 0x0005
     - TURNS
     - RW
     - 16
     - [15:0] N; values below 16 are used as 16
   * - 0x0006
     - WINDOW
     - RW
     - 0
     - [4:0] window start bin, [13:8] window length in bins (0 to 32)
   * - 0x0007
     - LOOP_GAIN
     - RW
     - 0
     - [15:0] KP, [31:16] KI, both unsigned
   * - 0x0008
     - LPF_SHIFT
     - RW
     - 4
     - [3:0] k; 0 is used as 1
   * - 0x0009
     - NCO_PHASE
     - RO
     - 0
     - [31:0] current NCO phase P
   * - 0x000A
     - FRAMES
     - RO
     - 0
     - [15:0] frames sent, [31:16] frames dropped, both since ramp_start and
       saturating
   * - 0x000B
     - DROPS
     - RO
     - 0
     - [15:0] samples dropped since ramp_start, saturating
   * - 0x0010 to 0x0013
     - BASELINE_A to BASELINE_D
     - RO
     - 0
     - baseline in use for buttons a to d, 16-bit signed, sign extended
   * - 0x1000 to 0x10FF
     - SINE
     - RW while CTRL.enable = 0
     - none
     - word k = {sin[15:0], cos[15:0]}
   * - 0x2000 to 0x207F
     - COEF0
     - RW while CTRL.enable = 0
     - none
     - lane 0 entry e (0 to 63): 0x2000 + 2e holds bits [31:0],
       0x2000 + 2e + 1 holds bits [63:32]
   * - 0x2100 to 0x217F
     - COEF1
     - RW while CTRL.enable = 0
     - none
     - lane 1, same layout
   * - other
     -
     - RO
     - 0
     - writes ignored

STATUS bits [3:0] show present state: acq_running is 1 from an accepted
ramp_start until the acquisition returns to IDLE or ERROR (its sweep,
WAIT_CARRY and RUN), sweep_busy while any bank is being cleared,
core_in_reset while the processing units are in reset, and adc_in_reset while
the adc side is in reset. Bits [7:4] are sticky, are set by the events below,
and are cleared by writing 1 to them.

.. list-table::
   :header-rows: 1
   :widths: 8 25 67

   * - bit
     - name
     - set by
   * - 4
     - acq_error
     - an acquisition ending in ERROR
   * - 5
     - table_write_refused
     - a table write or read refused because CTRL.enable = 1 or the
       processing units are in reset
   * - 6
     - window_refused
     - a ramp_start refused because the window length is 32 or more
   * - 7
     - fifo_drop_seen
     - a converter sample dropped at the input FIFOs

CTRL.soft_core_reset and CTRL.soft_adc_reset are levels. Each holds its domain
in reset until it is written 0. The soft adc reset reaches the adc side through
adc_clk, so with adc_clk stopped it takes effect, and STATUS.adc_in_reset rises,
only once adc_clk runs. FREQ_WORD, KP, KI, LPF_SHIFT and loop_enable take
effect at once. h, N and WINDOW are latched at an accepted ramp_start, and
writes during an acquisition take effect at the next one.

A coefficient entry is written when its upper half (odd address) is written.
A write to an even address only loads a holding register, and the next upper
half write stores {upper half, holding register} into the addressed entry.
Each lane's table has its own holding register, which rst_n and a soft core
reset clear to 0. A read of either half returns that half of the stored
entry. The tables are not reset and hold random data after power-up.


Acquisition control
===================

The acquisition has the states IDLE, SWEEP, WAIT_CARRY, RUN and ERROR.

After the processing reset is released the banks are swept (SWEEP), and the
state then becomes IDLE. A sweep clears all 512 words of the four banks in
512 core cycles, and STATUS.sweep_busy is 1 meanwhile.

ramp_start is synchronized into clk_core, and its rising edge is acted on
only while CTRL.enable = 1. If the window length is 32 or more, the edge is
refused: STATUS.window_refused is set and the state becomes IDLE (a sweep in
progress still completes). Otherwise h, N and WINDOW are latched, the block
counter, baselines, FRAMES and DROPS are cleared, a sweep starts, and the
state becomes WAIT_CARRY when the sweep ends. An accepted edge in WAIT_CARRY,
RUN or ERROR starts a new sweep in the same way. An accepted edge during a
sweep latches the settings and restarts the sweep from word 0, so the state
becomes WAIT_CARRY 512 core cycles after the last accepted edge. A refused
edge lets a sweep in progress run to its end.

In WAIT_CARRY the NCO runs, and the first sample whose step carries (see
"Phase tracker") starts bucket 0 of turn 0 of page 0, and the state becomes
RUN. In RUN every sample is binned. The state becomes ERROR, and
STATUS.acq_error is set, when no reference sample is popped for 16
consecutive core cycles or when a popped sample has a drop count of 7. In
ERROR nothing is binned and no page ends. Writing CTRL.enable = 0 returns
WAIT_CARRY, RUN and ERROR to IDLE; written during the sweep of an accepted
edge, it makes the state IDLE when the sweep ends.

Samples flow through the tracker and the lanes in every state, but only
samples of RUN are added to the banks and to the baseline residuals.


Arithmetic
==========

The following is bit exact for the reference model. Open-loop runs
(loop_enable = 0) are reproduced exactly. In closed loop the cycle in which a
correction reaches the NCO and the divider's update times depend on the
alignment of the two clocks, so closed-loop results agree with the model only
within the loop's tolerance.

Phase tracker
-------------

Each popped reference sample carries r (14-bit signed) and c (0 to 7), the
number of samples dropped immediately before it. integ is the PI integral
(42-bit signed) and P the NCO phase (32-bit unsigned)::

    step_eff = (FREQ_WORD + (integ >>> 12)) mod 2^32
    stepmul  = ((c + 1) * step_eff) mod 2^32

stepmul is formed when the sample is popped. In every core cycle::

    T = P + (pop ? stepmul : 0) + (corr_valid ? corr : 0)
    P <= T mod 2^32
    w = +1 if T >= 2^32, -1 if T < 0, else 0

pending is a 2-bit signed register. In a cycle without a pop,
``pending <= pending + w``. In a pop cycle::

    net = pending + w
    carry = (net >= 1)
    pending <= net - carry

Only a pop produces a carry, so a correction that crosses phase zero in
either direction moves the bucket boundary to the next sample instead of
adding or losing a bucket. The phase of the popped sample, phi, is P after the
update that includes its stepmul. From phi::

    {sin, cos} = SINE[phi[31:24]]             (Q1.15 each)
    I = r * cos,  Q = r * sin                 (30-bit signed)
    If <= If + ((I - If) >>> k)               (32-bit signed, k = LPF_SHIFT)
    Qf <= Qf + ((Q - Qf) >>> k)

A sequential divider runs continuously and keeps the amplitude reciprocal
from the latest If::

    A    = max(64, |If| >>> 14)
    Ramp = min(2^24 - 1, floor(2^30 / A))     (24-bit unsigned)

Per sample::

    err   = sat16(((sat16(Qf >>> 14)) * Ramp) >>> 16)
    integ <= sat42(integ + err * KI)
    prop  = err * KP                          (32-bit signed)
    corr  = clamp(prop >>> 8, -(2^24 - 1), 2^24 - 1)

corr_valid is 1 for one cycle per sample, 11 core cycles after the cycle in
which the sample is popped, so P includes its correction 12 cycles after the
pop (the limit is 16). Pops are at least two core cycles apart. With
loop_enable = 0, corr_valid is never 1 and integ is held at 0.

integ >>> 12 moves step_eff by up to 2^29 either way, 6.25 MHz at f_adc =
50 MHz. The integral thus carries the whole offset between the RF of
FREQ_WORD and any RF from 0.78125 MHz to f_core / 20, and the correction
carries only the phase error.

Bin, coefficient address and buckets
------------------------------------

A second sequential divider keeps::

    Rstep     = floor(2^40 / max(step_eff, 2^24))
    bin       = phi[31:27]
    coef_addr = min(63, (phi[26:0] * Rstep) >> 35)

coef_addr is 32 times the delay from the start of the sample's bin back to
the sample, in sample periods. It saturates at 63 below 0.78125 MHz. In open
loop Rstep is constant once the divider has settled, which takes less than
200 core cycles after a FREQ_WORD write.

A sample with carry = 1 is the first of a new bucket. In RUN, on such a
sample, bucket advances modulo h. When it wraps to 0 the turn count
increments, and when the turn count reaches N it returns to 0, the page
toggles and the finished page is handed to the position unit with its block
number. Blocks are numbered from 0 after each accepted ramp_start, modulo
2^16. A page is marked damaged when it holds a sample with c > 0 or the first
sample after a FIFO reset.

Lanes and banks
---------------

For sample n of button x (x is a or c in lane 0 or 1) and y (b or d), the
lane subtracts the button's baseline B::

    s(n) = sat15(x(n) - B)

and filters with the coefficient word C = COEF[coef_addr(n)] of its lane. With
W = floor(64 / TAPS), tap i uses ``c_i = C[W*i + W - 1 : W*i]`` as a signed
value with W - 2 fraction bits, and::

    y(n) = sat14((sum over i of c_i * s(n + o - i) + 2^(W-3)) >>> (W - 2))

with i = 0 to TAPS - 1 and o = 1 for TAPS = 3 and 4, o = 2 for TAPS = 5.
The chip is built with TAPS = 3, so W = 21, the coefficients are Q2.19
(19 fraction bits), bit 63 of the word is unused, and the taps weight s(n+1),
s(n) and s(n-1). The sample history runs on across buckets.

Each bank word is ``{hit, sum[30:0]}``. In RUN, y(n) of a button is added to
its bank at address ``{page, bucket[2:0], bin[4:0]}`` of sample n::

    bank[addr] <= {1, (sum + y) mod 2^31}

At every carry sample in RUN, once the first page has finished, each lane
reads and clears two words in each of its banks. At the j-th carry since the
page toggle (j = 0 at the toggle), slots m = 0 and 1 read word w = 2j + m of
the finished page and write 0 to it, while w < 32 h. A page is therefore read
out over the first 16 turns of the next page, which is why N is at least 16.

Baseline
--------

For every sample in RUN whose bin lies outside the window (bins start to
start + length - 1, modulo 32), each lane adds y to a 40-bit residual of each
of its buttons, and a count of such samples is kept. At a page toggle the
residuals and the count go to the position unit and are cleared. The position
unit forms::

    B_next = sat16(B_used + trunc(resid / count))    if count > 0
    B_next = B_used                                  if count = 0

where B_used is the baseline that was applied during that page. B_next is
applied from the next page toggle on, so a page's measurement is applied two
pages later. A page with count = 0 has the flag baseline_invalid. At an
accepted ramp_start every B is 0, and pages 0 and 1 have the flag
baseline_initial. BASELINE_A to BASELINE_D show B_used of the current page.

Positions
---------

For word w = 32 bucket + bin of a finished page, with a, b, c, d the four
banks' sums (31-bit signed) and hit the OR of their hit bits::

    S  = a + b + c + d                              (33-bit signed)
    nx = (a + d) - (b + c)
    ny = (a + b) - (c + d)
    q(n, S) = sign(n) * min(32767, floor(|n| * 2^15 / S))
    x = q(nx, S),  y = q(ny, S)     if hit = 1 and S > 0
    x = y = 0x8000                  otherwise
    sum = S >>> 1                                    (32-bit signed)

The result word is ``{x[15:0], y[15:0], sum[31:0]}``. 0x8000 never occurs as a
valid position, so it marks a bin that received no sample or has no positive
sum. When all 32 h words of a page are written, the page is offered to the
output link.

Test procedure for the model's cases
------------------------------------

The cases generated from the reference model (tests/cases) are played at the
pins so that sample 0 of a case is the first sample written into the input
FIFOs, whatever time the release of the adc side reset takes. This is the
primed start:

1. Run adc_clk with zero samples at the pins through rst_n low and its
   release, while FREQ_WORD is still 0. The NCO stays at phase 0, the lane
   history holds zeros, and the input FIFOs open.
2. Present sample 0 at the pins and stop adc_clk once it has been taken.
3. With CTRL.enable = 0, load the tables and the registers of the case, then
   write CTRL = 1 (loop open).
4. Raise ramp_start and wait for the sweep to end.
5. Restart adc_clk and present samples 1 onwards, then zeros until the
   expected frames have been received.

Sample k then has phase (k + 1) FREQ_WORD, bucket 0 opens at the first sample
whose step carries, and every frame equals the case's frame byte for byte.


Output frame
============

A frame carries one page. Its length is 256 h + 14 bytes.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - byte offset
     - content
   * - 0 to 3
     - sync 0x1A, 0xCF, 0xFC, 0x1D
   * - 4, 5
     - block[15:8], block[7:0]
   * - 6, 7
     - N[15:8], N[7:0] (the value in use, 16 to 65535)
   * - 8
     - h (the value in use, 1 to 8)
   * - 9
     - flags: [0] damaged, [1] baseline_initial, [2] baseline_invalid,
       [7:3] 0
   * - 10
     - frames dropped since ramp_start, min(255, FRAMES[31:16])
   * - 11
     - 0x00
   * - 12 + 8w to 19 + 8w
     - result word w = 32 bucket + bin, for bucket 0 to h - 1 and bin 0 to
       31: x[15:8], x[7:0], y[15:8], y[7:0], sum[31:24], sum[23:16],
       sum[15:8], sum[7:0]
   * - 12 + 256h, 13 + 256h
     - CRC[15:8], CRC[7:0]

The CRC is CRC-16/CCITT-FALSE (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over bytes 4 to 11 + 256 h, MSB first. Between
frames out_data is 0x00. A frame is counted in FRAMES[15:0] when its last
word (the CRC) enters the output FIFO, about 9 adc_clk cycles before its last
byte leaves the pins. A frame frozen by a stopped adc_clk before then is not
yet counted, and a frame still going out at an accepted ramp_start counts for
the new acquisition.

Byte 2k of the stream is launched at a rising edge of adc_clk and byte 2k + 1
at the following falling edge, so every frame starts on a rising edge. The
board captures each byte at the next edge of out_clk. At the pins every byte is
valid at least 4.5 ns before the out_clk edge that captures it and does not
change before the out_clk edge that launched it.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - reset
     - while asserted
     - at and after release
   * - rst_n low
     - Every register returns to its reset value. out_data is 0x00 and a
       frame in flight is abandoned. spi_miso is 0, and no SPI frame is
       accepted: a write does nothing and a read returns 0. out_clk runs on.
     - A sweep runs (512 core cycles), then IDLE. No SPI frame may start
       within 1 us. Tables keep their contents.
   * - CTRL.soft_core_reset = 1
     - The tracker, queue, lanes, accumulators, position unit and output
       link's core side are held in reset and STATUS.core_in_reset is 1.
       The frame in flight is abandoned and out_data is 0x00 within 4 adc_clk
       cycles of rising edge 56 of the CTRL write. The input FIFOs are held
       in reset on both sides, so no sample enters, none counts as a drop,
       and STATUS.fifo_drop_seen is not set. Registers remain readable and
       writable. Table writes are refused and table reads return 0, both setting
       STATUS.table_write_refused. NCO_PHASE, FRAMES, DROPS and BASELINE_A
       to BASELINE_D read 0.
     - A sweep runs, then IDLE. The input FIFOs reopen empty. The
       acquisition needs a new ramp_start.
   * - CTRL.soft_adc_reset = 1
     - The converter capture, input FIFO write sides, output FIFO read side
       and DDR output are held in reset and STATUS.adc_in_reset is 1.
       out_data is 0x00 within 4 adc_clk cycles of rising edge 56 of the CTRL
       write, and a frame in flight is abandoned. The input FIFOs are closed
       on both sides, so no sample reaches the core. An
       acquisition in RUN therefore goes to ERROR after 16 core cycles and
       sets STATUS.acq_error. A page that is ready meanwhile is dropped and
       counted. Every register and table access over SPI works as usual.
     - The FIFOs reopen when the reset has completed on both sides. The
       first sample after it marks its page damaged. The NCO resumes from
       its phase. An acquisition in ERROR needs a new ramp_start.
   * - spi_cs_n high
     - The SPI bit counter and shift register are held in reset. A frame cut
       short writes nothing. A read cut short after bit 40 still reads the
       word in the core, with no effect beyond STATUS.table_write_refused
       for a refused table read.
     - The next frame starts from bit 55 and is not affected by an earlier
       cut-short frame.

A soft reset bit is written like any other CTRL bit. Writing CTRL with both
soft reset bits at 1 resets both domains, each as above. A frame abandoned by
a reset is seen by the board as a short frame with a bad CRC.


Requests that meet on one address or resource
=============================================

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - bank read and write on one address
     - A read of an address whose sum is still in the read-add-write pipeline,
       including a write to the same address in the same cycle, takes the
       youngest in-flight sum (bypass). Every sample is added exactly once.
   * - read-and-clear against accumulation
     - They never meet on one address, because service reads the finished
       page and accumulation uses the other page. Service uses the same
       pipeline and bypass, so it sees every add to the finished page.
   * - sweep against accumulation and service
     - The sweep owns port B of every bank. No add or service of the ended
       acquisition reaches a bank after the ramp_start edge, and every word
       is 0 when the sweep ends.
   * - table write or read while CTRL.enable = 1
     - Refused. A write changes nothing, a read returns 0, and both set
       STATUS.table_write_refused. The same holds while the processing units
       are in reset.
   * - SPI access during a reset
     - See "Resets". During rst_n no frame is accepted (a write does nothing,
       a read returns 0). During a soft core reset the registers work and the
       tables refuse access. During a soft adc reset everything works.
   * - SPI write and a register update by the core
     - A write of 1 to a STATUS bit in the cycle that the core sets it leaves
       the bit set. Other registers written over SPI are not written by the
       core.
   * - page toggle against the output link
     - A page that is ready while the link is still sending the previous frame
       is dropped and counted in FRAMES[31:16] and in byte 10 of the next sent
       frame. Its words are overwritten two pages later. The same holds while
       the output FIFO is closed by a reset of its adc side.
   * - page toggle against the position unit
     - Never meet: a page is read out within 16 turns and the next toggle is
       N >= 16 turns later.
   * - result buffer port: position unit and output link
     - The position unit goes first, and a link read waits. The link always
       gets more than its 12.5 M words/s.
   * - ramp_start during a sweep
     - An accepted edge latches the new settings and restarts the sweep from
       word 0, and the acquisition begins in WAIT_CARRY 512 core cycles after
       the last accepted edge. A refused edge lets the sweep run to its end.
   * - ramp_start during an acquisition (WAIT_CARRY, RUN, ERROR)
     - The running acquisition ends at once, its unfinished page is never
       sent, and a new sweep and acquisition begin with the new settings. A
       frame already going out is sent to its end.
   * - a page finished just before the acquisition ends
     - A page is sent whole, with the block, h and N of its own acquisition,
       when the event that ends the acquisition (the ramp_start edge, rising
       edge 56 of the CTRL write, or the last sample written before ERROR)
       comes 300 ns or more after the sample whose carry ends its readout is
       written. With an event less than 300 ns after that sample, the page is
       either sent whole or not at all. A reset of the processing units
       discards it. The bound holds at every RF below f_RF,max. At f_RF,max,
       where the input FIFOs can fill, it is 450 ns.
   * - input FIFO full
     - The sample is dropped in all three FIFOs (all five channels). The next
       written sample carries the drop count (saturating at 7), the NCO
       advances by count + 1 steps for it, its page is marked damaged,
       STATUS.fifo_drop_seen is set and DROPS counts each dropped sample. A
       count of 7 in RUN ends the acquisition in ERROR.
   * - window of 32 bins at ramp_start
     - Refused: STATUS.window_refused is set and the state becomes IDLE.
   * - window that leaves no outside sample in a page
     - The baseline is kept unchanged and the page's frame has the flag
       baseline_invalid.
   * - writes to h, N or WINDOW during an acquisition
     - Stored at once, used from the next accepted ramp_start.
