[files]
synth = "build/synth/abeokuta_bpm.v"
def = "$flow/results/ihp-sg13g2/abeokuta_bpm/revb/6_final.def"
gds = "$flow/results/ihp-sg13g2/abeokuta_bpm/revb/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "8.333" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan capture: the shift mode with scan_en timed as a tester input
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# revision A's routed layout is the start of every ECO round
[frozen]
start = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "logic"]

# revision B: 120 MHz, the 5 MHz workload, and at most 1,500 instances changed
[[goal]]
figure = "period_ns"
max = 8.333

[[goal]]
figure = "bench_rf_khz"
min = 5000

[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 1500

# workload power at least 2% below release 2.1's 61.42 mW
[[goal]]
figure = "power_mw"
max = 60.19

[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
max = 2.2

# power from the workload's steady part, where every clock runs at its
# signed-off period, after the tables are loaded
[power]
workload = "test=workload,case=workload5"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
