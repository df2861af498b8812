# the part of the release configuration that its revisions share

# release 1.2's die and pad ring, kept so that package and board stay
[[goal]]
figure = "die_area_um2"
max = 5353250

# the flow's views: the kit's cells with its pads and bond pads
[platform]
lef = ["$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef",
       "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"]

# scan capture, on the shift mode's 25 MHz scan clock and uncertainty
[[timing.clock]]
name = "*"
modes = ["capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# the tester changes scan_en 5 ns after a falling scan clock edge, once
# before and once after the capture edge
[[timing.port]]
name = "scan_en"
modes = ["capture"]
input_ns = [5.0, 5.0]
driver = "sg13g2_buf_8"

# tester ports in capture, as in shift
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_8"
load_ff = 5000

# pad views
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# output pads drive the 5 pF board load, beyond their Liberty capacitance
# limit of 2.1 pF but inside their delay tables
[[timing.macro_pin]]
name = ["u_pad_out_data_*/pad", "u_pad_out_clk/pad", "u_pad_spi_miso/pad"]
reason = "the board's 5 pF lies beyond the output pad's Liberty capacitance limit (2.1 pF) and inside the delay tables of sg13g2_IOPadOut16mA (to 15 pF)"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "chip reset, asserted asynchronously and released through a two-flop reset synchronizer in clk_core and in adc_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*_reset.request", "u_core.*_reset.acknowledge", "u_core.u_adc_side_reset.released"]
reason = "a soft reset reaches the far side of each FIFO as the request and acknowledgement levels of its reset handshake, taken by a two-flop synchronizer and acted on at an edge of the far clock, and the adc side's reset state reaches STATUS the same way; only each domain's own chip reset clears a FIFO side asynchronously"

[[crossing]]
scheme = "reset"
from = ["u_core.u_proc_reset.released"]
reason = "the processing reset clears the DDR output asynchronously, through a two-flop reset synchronizer in adc_clk that releases it on an adc_clk edge"

[[crossing]]
scheme = "other"
from = ["u_core.u_core_reset.released"]
reason = "the SPI front end's request, held word and read return are cleared by the core reset, which is released while spi_sck is idle: no frame may start within 1 us of reset release (interface specification)"

# synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["ramp_start"]
reason = "asynchronous start input from the machine timing system"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.*_fifo.read_gray", "u_core.*_fifo.write_gray"]
reason = "Gray-coded FIFO pointers, one bit changes per step"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi.control[3]", "u_core.u_spi.u_request.source_toggle", "u_core.u_spi.u_return.source_toggle"]
reason = "soft converter-side reset level and the SPI request and return toggles"

# held data
[[crossing]]
scheme = "qualified"
from = ["u_core.*_fifo.memory"]
reason = "FIFO words are read only after the synchronized write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.u_frontend.held_addr", "u_core.u_spi.u_frontend.held_data", "u_core.u_spi.u_frontend.held_write"]
reason = "held SPI request, taken by clk_core one synchronized toggle after it was loaded"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi.return_data"]
reason = "read return word, captured into spi_sck after the synchronized return toggle"

# scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock domain or clock edge"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = []
stage = "layout"
reason = "scan flops and chains are added after synthesis"

# the kit's TopMetal2 rule TM2.bR as an own deck: the kit's deck runs that
# rule but reports no pair, not even two 10 um lines 2 um apart over 100 um,
# since its separation check from the layer to the layer's own wide part is
# shielded by each line's own copy in that wide part
[decks]
own = ["rules/topmetal2_wide_space.drc"]
