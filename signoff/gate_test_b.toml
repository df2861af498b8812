[files]
synth = "build/gate_test/synth/abeokuta_bpm.v"
def = "$flow/results/ihp-sg13g2/abeokuta_bpm/gate_test_b/6_final.def"
gds = "$flow/results/ihp-sg13g2/abeokuta_bpm/gate_test_b/6_final.gds"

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

# revision B comes from revision A of this release by timing ECO rounds, and
# shares release 1.2's base layers
[frozen]
start = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "revision B keeps the base masks of release 1.2, which revision A of this release shares"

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

# workload power within 1% of release 1.2's 61.50 mW
[[goal]]
figure = "power_mw"
min = 60.88
max = 62.12

# power from the workload's steady part, where every clock runs at its
# signed-off period, after the tables are loaded
[power]
workload = "test=workload,case=workload5"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
