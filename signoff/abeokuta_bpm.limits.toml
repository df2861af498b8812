# Abeokuta-BPM chip, revision A: limits from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 64000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[timing]
max_delay_ns = 8.0

# core clock, 115 MHz; setup uncertainty 3% of the period
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.261]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# forwarded ADC clock at the output port
[[timing.clock]]
name = "out_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# scan shift, 25 MHz on every clock pad
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# converter inputs, double data rate against the converter's clock
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [1.0, 4.5]
both_edges = true
against = "pin"
driver = "sg13g2_buf_8"

# board FPGA link, double data rate against the forwarded clock
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 4.5]
both_edges = true
against = "pin"
load_ff = 5000

[[timing.port]]
name = "spi_*"
modes = ["func"]
input_ns = [0.0, 40.0]
output_ns = [0.0, 40.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"
driver = "sg13g2_buf_8"
load_ff = 5000

# sustained throughput: samples binned per microsecond over the four buttons
[[goal]]
figure = "bench_throughput_msps"
min = 200.0

# the workload runs at the highest RF of the revision
[[goal]]
figure = "bench_rf_khz"
min = 3750

# outline at RTL freeze: die 2900 x 2284 um, core for 56% utilization
[[goal]]
figure = "die_area_um2"
max = 6623600
