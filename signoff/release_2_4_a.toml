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

# workload power below release 2.1's 60.25 mW; release 2.2's goal of 2%
# below it (59.05 mW) is not met by the repaired layout
[[goal]]
figure = "power_mw"
max = 60.25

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

# release 2.3's finished database, the start of the DDR output reset's ECO
# and of the closing rounds
[frozen]
start = "$flow/results/ihp-sg13g2/abeokuta_bpm/base/6_base.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = [
  # DDR output reset synchronizer, new sinks of adc_clk
  "u_core.u_ddr_reset.stage$_DFF_PP0_",
  "u_core.u_ddr_reset.released$_DFF_PP0_",
  # buffers of the old DDR clear nets, left without loads
  "load_slew10962", "load_slew8826", "load_slew8868", "load_slew8891",
  "rebuffer8146", "rebuffer8147",
  # clock gate delays of the closing rounds
  "clock_gate_delay14721", "clock_gate_delay14722", "clock_gate_delay14723", "clock_gate_delay14724",
  "clock_gate_delay14725", "clock_gate_delay14726", "clock_gate_delay14727", "clock_gate_delay14728",
  # the clock gates behind those delays
  "u_core.u_acc_b.u_gate_sweep.u_cell",
  "u_core.u_acc_d.u_gate_sweep.u_cell",
  "u_core.u_link.u_gate_frame.u_cell",
  "u_core.u_position.pages[1].u_gate_info.u_cell",
  "u_core.u_position.u_gate_frame.u_cell",
  "u_core.u_position.u_requests.entries[0].u_gate_slot.u_cell",
  "u_core.u_position.u_requests.entries[2].u_gate_slot.u_cell",
  "u_core.u_position.u_requests.entries[3].u_gate_slot.u_cell",
]
reason = "the ECO adds the two flops of the DDR output reset synchronizer and removes six buffers that drove only the DDR registers' old clear; the closing rounds put a buf_1 in front of the clock pin of each clock gate whose registers arrive before every ungated clk_core register, which changes that gate's clock driver"
