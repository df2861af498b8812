[files]
synth = "build/gate_test/synth/abeokuta_bpm.v"
def = "$flow/results/ihp-sg13g2/abeokuta_bpm/gate_test/6_final.def"
gds = "$flow/results/ihp-sg13g2/abeokuta_bpm/gate_test/6_final.gds"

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

# release 1.2's routed revision A: only metal and via layers may change
[frozen]
start = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "the clock gates' test input moves from test_mode to scan_en by rewiring on the masks of release 1.2"

# a metal-only change adds, resizes, moves and removes nothing
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 0

# workload power within 1% of release 1.2's 60.31 mW
[[goal]]
figure = "power_mw"
min = 59.71
max = 60.91

# power from the workload's steady part, where every clock runs at its
# signed-off period, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
