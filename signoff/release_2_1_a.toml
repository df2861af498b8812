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

# workload power at most 1% above release 1.3's 60.31 mW
[[goal]]
figure = "power_mw"
max = 60.91

# power from the workload's steady part, where every clock runs at its
# signed-off period, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
