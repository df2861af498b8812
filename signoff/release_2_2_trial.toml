# the spare cell trial on release 2.2's revision A: its files, modes, own
# bench, frozen base and goals
[files]
synth = "build/spare_trial/synth/abeokuta_bpm.v"
def = "$flow/results/ihp-sg13g2/abeokuta_bpm/spare_trial/6_final.def"
gds = "$flow/results/ihp-sg13g2/abeokuta_bpm/spare_trial/6_final.gds"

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

# the new STATUS bit, which the locked bench does not read
[[extra_bench]]
top = "spare_trial_tb"
files = ["tests/cases/spare_trial/spare_trial_tb.sv"]

# release 2.2's routed revision A: only metal and via layers may change
[frozen]
start = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
except = ["spare_*_sdfrbpq_1_*"]
reason = "STATUS bit 8 is made from spare cells on the masks of release 2.2; the spare flop that holds it takes its clock from a clk_core leaf net, which adds that one sink to the tree"

# a metal-only change adds, resizes, moves and removes nothing
[[goal]]
figure = "eco_instances"
value = "cells_added + cells_resized + cells_moved + cells_removed"
max = 0

# workload power as revision A's bar: at least 2% below release 2.1's 60.25 mW
[[goal]]
figure = "power_mw"
max = 59.05

# power from the workload's steady part, where every clock runs at its
# signed-off period, after the tables are loaded
[power]
workload = "test=workload"
from_ns = "steady_start_ns"
to_ns = "steady_end_ns"
