[files]
synth = "build/synth/abeokuta_bpm.v"
def = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.def"
gds = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan capture: the shift mode with scan_en timed as a tester input
[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# workload power at least 2% below release 2.1's 60.25 mW
[[goal]]
figure = "power_mw"
max = 59.05

# the clk_core tree's mean arrival at the slow corner; its skew, the sram
# advance, the hold buffers and the tree's own power are checked by make
# clock-targets and clock-power-target
[[goal]]
figure = "clock_arrival_clk_core_func_slow_1p08V_125C_ns"
max = 2.2

# power from the workload's steady part, where every clock runs at its
# signed-off period, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
