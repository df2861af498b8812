NETLIST ?= build/synth/abeokuta_bpm.v
SDC ?= constraints/func.sdc

include tools/synth.mk
include tools/layout.mk
include tools/handoff.mk

.PHONY: floorplan place picture check-place cts route gds floorplan-check floorplan-check-bad \
  routed-picture clock-report timing-report utilization utilization-a utilization-b utilization-bad

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/3_3_place_gp.def check-place

picture: runs/img/placed.png

check-place: $(FLOW_REPORTS)/3_3_place_gp_check.rpt $(FLOW_REPORTS)/3_3_place_gp_timing.rpt floorplan-check

cts: $(FLOW_RESULTS)/4_cts.def

route: $(FLOW_RESULTS)/5_route.def

gds: $(FLOW_RESULTS)/6_final.gds

routed-picture: runs/img/release_2_5_routed.png runs/img/release_2_5_clock_tree.png

# clock figures after the tree and on the routed layout
clock-report: $(FLOW_REPORTS)/4_cts_clock.rpt $(FLOW_REPORTS)/6_final_clock.rpt

# routed timing at both periods, for revision B's budget
timing-report: $(FLOW_REPORTS)/6_final_timing.rpt

# cells and macros over the core against the planned utilization, and the
# hold buffers' share of the cell area, for each revision
UTILIZATION = python3 scripts/utilization.py --config flow/config.mk \
  --lef '$$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef' \
  '$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef'

utilization: utilization-a utilization-b

utilization-a: $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/6_final.def
	$(UTILIZATION) --placed $^

utilization-b: $(FLOW_RESULTS)/3_3_place_gp.def $(REVB_RESULTS)/6_final.def
	$(UTILIZATION) --placed $^

# must fail twice: a placement that lost every fourth cell, and a routed
# layout in which every seventh cell is named as a hold buffer
utilization-bad: $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/6_final.def
	mkdir -p build/utilization_bad
	awk '/^    - / && $$3 !~ /^sg13g2_(fill|decap|antenna)/ && ++cells % 4 == 0 {skip = 1} \
	  !skip {print} /;$$/ {skip = 0}' $(FLOW_RESULTS)/3_3_place_gp.def > build/utilization_bad/placed.def
	awk '/^    - / && $$3 !~ /^sg13g2_(fill|decap|antenna)/ && ++cells % 7 == 0 {$$2 = "hold" 900000 + cells} \
	  {print}' $(FLOW_RESULTS)/6_final.def > build/utilization_bad/final.def
	$(UTILIZATION) --placed build/utilization_bad/placed.def build/utilization_bad/final.def \
	  > build/utilization_bad/report.txt; test $$? -eq 1
	cat build/utilization_bad/report.txt
	grep -q "^placed utilization" build/utilization_bad/report.txt
	grep -q "^hold buffers take" build/utilization_bad/report.txt

# share of the workload power in the clock trees and the registers' clock
# pins, from a sign-off run's typical-corner power analysis
SIGNOFF_OUT ?= build/signoff/rev_a
CLOCK_POWER_DIR ?= build/clock_power
CLOCK_POWER_LIBS = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(sort $(wildcard $(SIGNOFF_OUT)/power/macro*.lib))

.PHONY: clock-power clock-power-bad
clock-power:
	mkdir -p $(CLOCK_POWER_DIR)
	rm -f $(CLOCK_POWER_DIR)/clock_pins.txt
	python3 scripts/clock_power.py $(SIGNOFF_OUT) > /dev/null
	POWER_DIR=$(SIGNOFF_OUT)/power ODB_FILE=$(SIGNOFF_OUT)/layout/final.odb \
	  SPEF_FILE=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	  ACTIVITY_FILE=$(SIGNOFF_OUT)/activity/activity.tcl \
	  LIBERTY_FILES="$(CLOCK_POWER_LIBS)" RESULT_FILE=$(CLOCK_POWER_DIR)/clock_pins.txt \
	  openroad -no_init -no_splash -threads 4 -exit scripts/clock_pin_power.tcl \
	  > $(CLOCK_POWER_DIR)/clock_pins.log || { cat $(CLOCK_POWER_DIR)/clock_pins.log; false; }
	python3 scripts/clock_power.py $(SIGNOFF_OUT) --split $(CLOCK_POWER_DIR)/clock_pins.txt \
	  | tee $(CLOCK_POWER_DIR)/table.txt

# must fail: one logic cell cut from the power table
clock-power-bad:
	mkdir -p build/clock_power_bad/power build/clock_power_bad/activity
	awk -F '\t' '!cut && $$2 ~ /^sg13g2_a22oi/ {cut = 1; next} {print}' \
	  $(SIGNOFF_OUT)/power/instances.tsv > build/clock_power_bad/power/instances.tsv
	cp $(SIGNOFF_OUT)/power/clocks.log build/clock_power_bad/power/
	cp $(SIGNOFF_OUT)/activity/activity.tcl build/clock_power_bad/activity/
	python3 scripts/clock_power.py build/clock_power_bad 2> build/clock_power_bad/error.txt; test $$? -eq 1
	cat build/clock_power_bad/error.txt
	grep -q "annotated instances are not in instances.tsv" build/clock_power_bad/error.txt

# clk_core tree of revision A's routed layout: cells by level and role,
# latency by stage (report beside the flow's reports), clock wire by layer,
# and with a sign-off run's power table the tree's workload power by role
CLOCK_TREE_DIR ?= build/clock_tree

.PHONY: clock-tree clock-tree-power clock-targets clock-power-target clock-targets-bad
clock-tree: $(FLOW_REPORTS)/4_cts_clock_tree.rpt $(FLOW_REPORTS)/6_final_clock_tree.rpt $(FLOW_RESULTS)/6_final.def
	mkdir -p $(CLOCK_TREE_DIR)
	python3 scripts/clock_wires.py $(FLOW_RESULTS)/6_final.def $(FLOW_REPORTS)/6_final_clock_tree.nets \
	  | tee $(CLOCK_TREE_DIR)/wires.txt

clock-tree-power: $(FLOW_REPORTS)/6_final_clock_tree.rpt
	mkdir -p $(CLOCK_TREE_DIR)
	python3 scripts/clock_tree_power.py $(SIGNOFF_OUT)/power/instances.tsv \
	  $(FLOW_REPORTS)/6_final_clock_tree.cells | tee $(CLOCK_TREE_DIR)/power.txt

# the clock targets on revision A's routed and extracted layout:
# clk_core skew and mean latency, every sram's advance and the hold buffers;
# the clk_core network's workload power (15% below release 2.1's 7.679 mW)
# needs a sign-off run's power table
CLOCK_TARGETS := --skew-slow 0.20 --skew-fast 0.12 --latency 2.2 --advance 0.8 1.0
CLOCK_POWER_TARGET := 6.527

clock-targets: $(FLOW_REPORTS)/6_final_clock.rpt $(FLOW_RESULTS)/6_final.def
	python3 scripts/clock_targets.py $< $(CLOCK_TARGETS) --def $(FLOW_RESULTS)/6_final.def --hold-buffers 1819

clock-power-target: clock-tree-power $(FLOW_REPORTS)/6_final_clock.rpt
	python3 scripts/clock_targets.py $(FLOW_REPORTS)/6_final_clock.rpt $(CLOCK_TARGETS) \
	  --power $(CLOCK_TREE_DIR)/power.txt --clock-power $(CLOCK_POWER_TARGET)

# must fail: the slow corner's skew raised to 0.25 ns, and one hold buffer
# over the bar
clock-targets-bad: $(FLOW_REPORTS)/6_final_clock.rpt $(FLOW_RESULTS)/6_final.def
	mkdir -p build/clock_targets_bad
	sed 's/^\(clk_core  slow .*\) [0-9.]*$$/\1  0.250/' $< > build/clock_targets_bad/clock.rpt
	python3 scripts/clock_targets.py build/clock_targets_bad/clock.rpt $(CLOCK_TARGETS) \
	  --def $(FLOW_RESULTS)/6_final.def --hold-buffers 1819 > build/clock_targets_bad/skew.txt; test $$? -eq 1
	grep -q "^MISS clk_core skew, slow" build/clock_targets_bad/skew.txt
	hold=$$(grep -c '^ *- hold[0-9]* sg13g2_' $(FLOW_RESULTS)/6_final.def); \
	python3 scripts/clock_targets.py $< $(CLOCK_TARGETS) --def $(FLOW_RESULTS)/6_final.def \
	  --hold-buffers $$((hold - 1)) > build/clock_targets_bad/hold.txt; test $$? -eq 1
	grep -q "^MISS hold buffers" build/clock_targets_bad/hold.txt
	cat build/clock_targets_bad/skew.txt build/clock_targets_bad/hold.txt

# enable duty of every clock gate in each revision's workload on the RTL,
# with the flops behind each gate in the synthesized netlist
GATE_DUTY := build/gate_duty

.PHONY: gate-duty
gate-duty: $(SYNTH_NETLIST)
	tools/workload_vcd.sh $(GATE_DUTY)/a 8.695
	python3 scripts/gate_duty.py $(GATE_DUTY)/a/workload.vcd $(GATE_DUTY)/a/workload.log \
	  --netlist $(SYNTH_NETLIST) > $(GATE_DUTY)/a/duty.txt || { cat $(GATE_DUTY)/a/duty.txt; false; }
	tools/workload_vcd.sh $(GATE_DUTY)/b 8.333 +case=workload5
	python3 scripts/gate_duty.py $(GATE_DUTY)/b/workload.vcd $(GATE_DUTY)/b/workload.log \
	  --netlist $(SYNTH_NETLIST) > $(GATE_DUTY)/b/duty.txt || { cat $(GATE_DUTY)/b/duty.txt; false; }
	tail -n +3 $(GATE_DUTY)/a/duty.txt | awk '{n++; f += $$4; e += $$4 * $$3} \
	  END {printf "revision A: %d gates, %d flops, flop-weighted duty %.3f\n", n, f, e / f}'
	tail -n +3 $(GATE_DUTY)/b/duty.txt | awk '{n++; f += $$4; e += $$4 * $$3} \
	  END {printf "revision B: %d gates, %d flops, flop-weighted duty %.3f\n", n, f, e / f}'

# small copies of the pictures for the repository
runs/img/routed.png: $(FLOW_WORK)/routed.png
	mkdir -p $(dir $@)
	magick $< -colors 32 PNG8:$@

runs/img/release_2_5_routed.png: $(FLOW_WORK)/routed.png
	mkdir -p $(dir $@)
	magick $< -colors 32 PNG8:$@

# the clk_core tree of revision A: routed wires and cells by level
runs/img/release_2_5_clock_tree.png: $(FLOW_REPORTS)/6_final_clock_tree.rpt $(FLOW_RESULTS)/6_final.def scripts/clock_picture.py
	mkdir -p build/pictures
	python3 scripts/clock_picture.py $(FLOW_RESULTS)/6_final.def $(FLOW_REPORTS)/6_final_clock_tree.nets \
	  $(FLOW_REPORTS)/6_final_clock_tree.cells --out build/pictures/clock_tree.svg
	magick build/pictures/clock_tree.svg -trim -bordercolor white -border 10 -colors 64 PNG8:$@

# TopMetal1, TopMetal2 and TopVia2 at the west VSS pad's strap;
# runs/img/release_2_0_vss_strap.png is the same script with the same box on
# the GDS that 85e257b builds
STRAP_BOX := 270 540 400 650
runs/img/release_2_1_vss_strap.png: $(FLOW_RESULTS)/6_final.gds scripts/layer_window.py
	mkdir -p build/pictures
	$(or $(PYTHON_EXE),python3) scripts/layer_window.py $< --box $(STRAP_BOX) --out build/pictures/vss_strap.png
	magick build/pictures/vss_strap.png -colors 32 PNG8:$@

runs/img/placed.png: $(FLOW_WORK)/placed.png
	mkdir -p $(dir $@)
	magick $< -colors 32 PNG8:$@

# placed cells coloured by unit, drawn from the placed DEF
UNITS_DEF ?= $(FLOW_RESULTS)/3_3_place_gp.def
UNITS_IMAGE ?= $(FLOW_WORK)/units.png
UNITS_PYTHON ?= $(or $(PYTHON_EXE),python3)
UNITS_BAD := build/unit_picture_bad
UNIT_PICTURE = $(UNITS_PYTHON) scripts/unit_picture.py \
  --lef '$$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef' \
  '$$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_io.lef' \
  '$$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef' \
  '$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*.lef'

.PHONY: unit-picture unit-picture-bad

unit-picture: doc/img/units.png

$(UNITS_IMAGE): $(UNITS_DEF) scripts/unit_picture.py
	$(UNIT_PICTURE) --def $< --out $@

doc/img/units.png: $(UNITS_IMAGE)
	mkdir -p $(dir $@)
	magick $< -colors 32 PNG8:$@

# must fail: a unit prefix that matches no cell, and a DEF cut off after
# its components
unit-picture-bad: $(UNITS_DEF)
	mkdir -p $(UNITS_BAD)
	rm -f $(UNITS_BAD)/*.png
	$(UNIT_PICTURE) --def $< --out $(UNITS_BAD)/prefix.png \
	  --unit "phase tracker=u_core.u_phase_tracker." 2> $(UNITS_BAD)/prefix.log; test $$? -eq 1
	grep -q "no cell matches u_core.u_phase_tracker." $(UNITS_BAD)/prefix.log
	sed '/^END COMPONENTS/,$$d' $< > $(UNITS_BAD)/cut.def
	$(UNIT_PICTURE) --def $(UNITS_BAD)/cut.def --out $(UNITS_BAD)/cut.png 2> $(UNITS_BAD)/cut.log; test $$? -eq 1
	grep -q "no COMPONENTS section" $(UNITS_BAD)/cut.log
	test ! -f $(UNITS_BAD)/prefix.png -a ! -f $(UNITS_BAD)/cut.png

# floorplan and scan targets on the placed design
floorplan-check: $(FLOW_RESULTS)/3_3_place_gp.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk

# the same check must fail, with each expected finding, on a copy of the
# placed design that the test case breaks
floorplan-check-bad: $(FLOW_RESULTS)/3_3_place_gp.def
	python3 scripts/check_floorplan.py --def $< --config flow/config.mk \
	  --case tests/cases/floorplan_bad/case.json; test $$? -eq 1

# scan shift through every chain, on the placed netlist unless SCAN_NETLIST
# names another (the routed one, for example)
.PHONY: scan-shift scan-shift-bad four-state four-state-bad
SCAN_NETLIST ?= build/scan_shift/3_3_place_gp.v

build/scan_shift/%.v: $(FLOW_RESULTS)/%.odb
	mkdir -p $(dir $@) $(FLOW_LOGS)
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) \
	  $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=$*_netlist >/dev/null
	test -f $@

scan-shift: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $< --work build/scan_shift/good

# must fail: chain 3 with its scan input cut
scan-shift-bad: $(SCAN_NETLIST)
	python3 scripts/scan_shift.py $< --work build/scan_shift/bad --break 3; test $$? -eq 1

# scan capture of the clock gates' enables: each GATE pin stuck at 0 and at 1
# must be detected by a pattern or proven undetectable, on the release's
# routed netlist unless ENABLE_FAULTS_NETLIST names another
.PHONY: enable-faults enable-faults-bad
ENABLE_FAULTS_NETLIST ?= build/scan_shift/6_final.v
ENABLE_FAULTS := python3 scripts/enable_faults.py --gates 148 --patterns 64 --seed 7 --jobs 4

enable-faults: $(ENABLE_FAULTS_NETLIST)
	$(ENABLE_FAULTS) $< --work build/enable_faults/release

# must fail: a copy of the netlist with every gate's test input on test_mode,
# as in release 1.2, where every gate stays open in the capture cycle
enable-faults-bad: $(ENABLE_FAULTS_NETLIST)
	mkdir -p build/enable_faults/bad
	awk 'NR == FNR {if ($$0 ~ /sg13g2_IOPadIn u_pad_test_mode /) pad = 1; if (pad && match($$0, /\.p2c\([^)]*\)/)) \
	  {test_mode = substr($$0, RSTART + 5, RLENGTH - 6); pad = 0}; next} \
	  /^ *sg13g2_slgcp_/ {gate = 1} gate && /\.SCE\(/ {sub(/\.SCE\([^)]*\)/, ".SCE(" test_mode ")")} \
	  /;$$/ {gate = 0} {print}' $< $< > build/enable_faults/bad/test_mode.v
	test $$(grep -c "\.SCE(" build/enable_faults/bad/test_mode.v) -gt 0
	! cmp -s $< build/enable_faults/bad/test_mode.v
	$(ENABLE_FAULTS) build/enable_faults/bad/test_mode.v --work build/enable_faults/bad; test $$? -eq 1
	grep -q "^totals: [0-9]* faults: 0 detected" build/enable_faults/bad/enable_faults.rpt

# no unknown output after reset, in four states
four-state:
	tools/four_state.sh --outputs

# must fail: the falling half of the output DDR register without its reset
four-state-bad:
	mkdir -p build/four_state/bad
	sed "s/fall_half <= 1'b0;/fall_half <= fall_half;/" rtl/ddr_out.sv > build/four_state/bad/ddr_out.sv
	! cmp -s rtl/ddr_out.sv build/four_state/bad/ddr_out.sv
	tools/four_state.sh --outputs build/four_state/bad/ddr_out.sv; test $$? -eq 1
	grep -q "with an unknown output" build/four_state/outputs_replaced.log

# the fifo reset handshake on a bench of its own: random clock ratios, resets
# of either side, a clock stopped across a reset, words pushed and popped
.PHONY: fifo-reset fifo-reset-bad
FIFO_RESET := build/fifo_reset
FIFO_RESET_SEEDS := 1 2 3

fifo-reset:
	tools/fifo_reset.sh $(FIFO_RESET)/good rtl/fifo_reset.sv rtl/async_fifo.sv $(FIFO_RESET_SEEDS)

# must fail twice: a copy of fifo_reset.sv whose request falls as soon as its
# own reset ends, without the far side's acknowledgement, and a copy of
# async_fifo.sv whose read side keeps its pointer at a clear
fifo-reset-bad:
	mkdir -p $(FIFO_RESET)/bad
	sed "s/request ? (hold | ~far_acknowledge_synced)/request ? hold/" rtl/fifo_reset.sv \
	  > $(FIFO_RESET)/bad/fifo_reset.sv
	! cmp -s rtl/fifo_reset.sv $(FIFO_RESET)/bad/fifo_reset.sv
	tools/fifo_reset.sh $(FIFO_RESET)/bad/no_acknowledge $(FIFO_RESET)/bad/fifo_reset.sv rtl/async_fifo.sv \
	  $(FIFO_RESET_SEEDS); test $$? -eq 1
	grep -q "^fifo_reset: FAIL at " $(FIFO_RESET)/bad/no_acknowledge/seed_1.log
	sed "s/end else if (read_clear) begin/end else if (1'b0) begin/" rtl/async_fifo.sv > $(FIFO_RESET)/bad/async_fifo.sv
	! cmp -s rtl/async_fifo.sv $(FIFO_RESET)/bad/async_fifo.sv
	tools/fifo_reset.sh $(FIFO_RESET)/bad/no_clear rtl/fifo_reset.sv $(FIFO_RESET)/bad/async_fifo.sv \
	  $(FIFO_RESET_SEEDS); test $$? -eq 1
	grep -q "^fifo_reset: FAIL at " $(FIFO_RESET)/bad/no_clear/seed_1.log

# continuous integration: model, bench with coverage and mutants on the
# release's RTL, the fifo reset bench, the flow through global placement with
# its checks, the own TopMetal2 deck on its drawn case, equivalence of the
# placed netlist with the RTL, and the early sign-off of the placed layout
.PHONY: ci model-test
CI_OUT := build/ci
CI_CORES := 8

model-test:
	python3 model/test_model.py

ci: model-test
	signoff run signoff/release_2_5.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/function
	$(MAKE) fifo-reset fifo-reset-bad
	$(MAKE) place spare-check-placed
	$(MAKE) floorplan-check-bad spare-check-bad
	$(MAKE) eco-report-bad topmetal2-rule-case
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(SCAN_NETLIST)
	signoff run signoff/release_2_5.toml --early $(FLOW_RESULTS)/3_3_place_gp.def -j $(CI_CORES) --out $(CI_OUT)/early

# revision B from revision A's routed database
.PHONY: revision-b
revision-b: $(REVB_RESULTS)/6_final.gds

# revision B's ECO rounds on a copy of revision A's routed database, once at
# a period and clk_core hold uncertainty that the layout fails, so that the
# repair branch runs, and once at revision B's own period, where they must
# change nothing; neither result ships
ECO_EXERCISE := build/eco_exercise
ECO_EXERCISE_INPUT := $(ECO_EXERCISE)/results/ihp-sg13g2/abeokuta_bpm/base
ECO_EXERCISE_TRIAL := $(ECO_EXERCISE)/results/ihp-sg13g2/abeokuta_bpm/trial
ECO_EXERCISE_REVB := $(ECO_EXERCISE)/revb_check
ECO_EXERCISE_FAILING := ECO_PERIOD=7.5 ECO_HOLD_UNCERTAINTY=0.2

# the rounds into folder $(1), with the extra environment $(2), logged as $(3)
define eco_rounds
	rm -rf $(1)
	mkdir -p $(1)
	ECO_OUT=$(abspath $(1)) ECO_REPORT=$(abspath $(1))/eco.rpt ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_SDC=$(abspath constraints/func.sdc) $(2) \
	  $(ORFS) run WORK_HOME=$(abspath $(ECO_EXERCISE)) NUM_CORES=4 \
	  RUN_SCRIPT=$(CURDIR)/eco/timing_rounds.tcl RUN_LOG_NAME_STEM=$(3) >/dev/null
	cat $(1)/eco.rpt
endef

$(ECO_EXERCISE_INPUT)/6_final.odb: $(FLOW_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $(FLOW_RESULTS)/6_final.odb $(FLOW_RESULTS)/6_final.sdc $(dir $@)

.PHONY: eco-exercise
eco-exercise: $(ECO_EXERCISE_INPUT)/6_final.odb
	$(call eco_rounds,$(ECO_EXERCISE_TRIAL),$(ECO_EXERCISE_FAILING),eco_trial)
	grep -q "^round 1: added" $(ECO_EXERCISE_TRIAL)/eco.rpt
	$(call eco_rounds,$(ECO_EXERCISE_REVB),,eco_revb_check)
	grep -q "^all rounds: added 0, resized 0, moved 0, removed 0" $(ECO_EXERCISE_REVB)/eco.rpt

# the project's own checks on each revision's final layout and netlist: the
# planned utilization and the hold buffers' share, scan shift through every
# chain, known outputs after reset in four states, and the ECO round report
REVA_NETLIST := build/scan_shift/6_final.v
REVB_NETLIST := build/scan_shift/revb/6_final.v

build/scan_shift/revb/%.v: $(REVB_RESULTS)/%.odb
	mkdir -p $(dir $@) $(FLOW_LOGS)
	ODB_FILE=$(abspath $<) VERILOG_FILE=$(abspath $@) \
	  $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(FLOW_HOME)/scripts/write_verilog.tcl RUN_LOG_NAME_STEM=revb_$*_netlist >/dev/null
	test -f $@

.PHONY: own-checks-a own-checks-b scan-shift-a scan-shift-b four-state-a four-state-b \
  four-state-netlist-bad eco-report eco-report-bad
own-checks-a: floorplan-check utilization-a scan-shift-a four-state four-state-a spare-check-a capture-timing \
  enable-faults clock-targets
own-checks-b: utilization-b scan-shift-b four-state-b eco-report spare-check-b

scan-shift-a: $(REVA_NETLIST)
	python3 scripts/scan_shift.py $< --work build/scan_shift/final_a

scan-shift-b: $(REVB_NETLIST)
	python3 scripts/scan_shift.py $< --work build/scan_shift/final_b

four-state-a: $(REVA_NETLIST)
	tools/four_state.sh --netlist $<

four-state-b: $(REVB_NETLIST)
	tools/four_state.sh --netlist $<

# must fail: the falling half of one output DDR register without its reset,
# holding its own state, in a copy of the final netlist
four-state-netlist-bad: $(REVA_NETLIST)
	mkdir -p build/four_state/bad_netlist
	awk '/u_ddr\.fall_half\$$_DFF/ {cut = 1; match($$0, /\.Q\([^)]*\)/); q = substr($$0, RSTART + 3, RLENGTH - 4)} \
	  cut && /\.RESET_B\(/ {sub(/\.RESET_B\([^)]*\)/, ".RESET_B(1'"'"'b1)")} \
	  cut && /\.D\(/ {sub(/\.D\([^)]*\)/, ".D(" q ")")} \
	  cut && /;$$/ {cut = 0} {print}' $< > build/four_state/bad_netlist/6_final.v
	! cmp -s $< build/four_state/bad_netlist/6_final.v
	tools/four_state.sh --netlist build/four_state/bad_netlist/6_final.v; test $$? -eq 1

# the own deck for the kit's rule TM2.bR, which sign-off's drc check runs,
# on drawn TopMetal2 line pairs: it must mark each pair that breaks the rule
# and no other
.PHONY: topmetal2-rule-case
topmetal2-rule-case:
	$(or $(PYTHON_EXE),python3) scripts/topmetal2_rule_case.py --work build/topmetal2_rule_case

eco-report: $(REVB_RESULTS)/6_final.odb
	python3 scripts/eco_report.py $(REVB_RESULTS)/eco.rpt --period 8.333

# must fail: a report over the instance limit and short of setup after its last round
eco-report-bad:
	python3 scripts/eco_report.py tests/cases/eco_report_bad/eco.rpt --period 8.333; test $$? -eq 1

# spare cells of each revision against the plan
SPARE_CHECK = python3 scripts/spare_plan.py check --lef $(PLATFORM_SG13G2)/lef/sg13g2_stdcell.lef --distance 300 \
  --groups flow/spare_groups.tcl

.PHONY: spare-check-placed spare-check-a spare-check-b spare-check-bad
spare-check-placed: $(FLOW_RESULTS)/3_3_place_gp.def
	$(SPARE_CHECK) $<

spare-check-a: $(FLOW_RESULTS)/6_final.def
	$(SPARE_CHECK) $<

spare-check-b: $(REVB_RESULTS)/6_final.def
	$(SPARE_CHECK) $<

# distance of the NCO phase registers and the position unit to each macro's
# pins at placement, and the test_mode tree's repeaters and loads; a release
# built from another commit can be named for comparison
MACRO_DISTANCE_DEFS ?= "release 2.5=$(FLOW_RESULTS)/3_3_place_gp.def"
TREE_CELLS_NETLISTS ?= "release 2.5=$(REVA_NETLIST)"

.PHONY: macro-distance tree-cells
macro-distance: $(FLOW_RESULTS)/3_3_place_gp.def
	python3 scripts/macro_distance.py --def $(MACRO_DISTANCE_DEFS) \
	  --lef $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_*.lef \
	  --group 'NCO phase=^u_core\.u_tracker\.u_nco\.phase\[' --group 'position unit=^u_core\.u_position\.'

tree-cells: $(REVA_NETLIST)
	python3 scripts/tree_cells.py $(TREE_CELLS_NETLISTS) --pad u_pad_test_mode

# places of the spare groups for the integration notes
.PHONY: spare-table
spare-table: doc/spare_groups.rst

doc/spare_groups.rst doc/spare_instances.csv &: $(FLOW_RESULTS)/6_final.def flow/spare_groups.tcl scripts/spare_plan.py
	$(SPARE_CHECK) $< --table doc/spare_groups.rst --instances doc/spare_instances.csv \
	  --source "release 2.5's routed revision A"

# must fail twice: the placed layout without group g21, and with one input
# of a spare gate moved from its tie onto a logic net
spare-check-bad: $(FLOW_RESULTS)/3_3_place_gp.def
	mkdir -p build/spare_check_bad
	awk '/^    - spare_g21_/ {skip = 1} !skip {print} /;$$/ {skip = 0}' $< > build/spare_check_bad/no_group.def
	$(SPARE_CHECK) build/spare_check_bad/no_group.def > build/spare_check_bad/no_group.txt; test $$? -eq 1
	grep -q "^group g21: planned, not in the layout" build/spare_check_bad/no_group.txt
	awk '/^NETS /{nets = 1} nets && !done && /\( spare_g05_nand2_1_0 A \)/ {sub(/\( spare_g05_nand2_1_0 A \)/, ""); \
	  cut = 1} nets && cut && !done && /^    - / && !/spare_/ {sub(/^    - [^ ]+/, "& ( spare_g05_nand2_1_0 A )"); done = 1} \
	  {print}' $< > build/spare_check_bad/logic_input.def
	! cmp -s $< build/spare_check_bad/logic_input.def
	$(SPARE_CHECK) build/spare_check_bad/logic_input.def > build/spare_check_bad/logic_input.txt; test $$? -eq 1
	grep -q "spare spare_g05_nand2_1_0: input A on" build/spare_check_bad/logic_input.txt

# scan capture timing of a routed layout, setup at the slow and hold at the
# fast corner, each in a run of its own on OpenROAD's extraction
CAPTURE_DEF ?= $(FLOW_RESULTS)/6_final.def
CAPTURE_DIR ?= build/capture/release
CAPTURE_SDC ?= constraints/capture.sdc
CAPTURE_RUN = CAPTURE_LEFS="$(HANDOFF_LEFS)" CAPTURE_DEF=$(CAPTURE_DEF) CAPTURE_SDC="$(CAPTURE_SDC)" \
  openroad -no_init -no_splash -threads 4 -exit scripts/capture_timing.tcl

.PHONY: capture-timing capture-timing-bad
$(CAPTURE_DIR)/parasitics/nominal.spef: $(CAPTURE_DEF) scripts/corner_parasitics.tcl
	mkdir -p $(CAPTURE_DIR)/parasitics
	TECH_LEF=$(word 1,$(HANDOFF_LEFS)) SC_LEF=$(word 2,$(HANDOFF_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(HANDOFF_LEFS)),$(HANDOFF_LEFS))" \
	  RCX_RULES=$(PLATFORM_SG13G2)/rcx_patterns.rules PARASITICS_DEF=$(CAPTURE_DEF) \
	  PARASITICS_DIR=$(CAPTURE_DIR)/parasitics $(RC_OPENROAD) scripts/corner_parasitics.tcl \
	  > $(CAPTURE_DIR)/extract.log 2>&1 || { tail -20 $(CAPTURE_DIR)/extract.log; exit 1; }

capture-timing: $(CAPTURE_DIR)/parasitics/nominal.spef scripts/capture_timing.tcl constraints/capture.sdc
	status=0; \
	for corner in slow_1p08V_125C fast_1p32V_m40C; do \
	  case $$corner in slow*) libs="$(HANDOFF_LIBS_slow_1p08V_125C)"; spef=slow;; \
	    *) libs="$(HANDOFF_LIBS_fast_1p32V_m40C)"; spef=fast;; esac; \
	  CAPTURE_CORNER=$$corner CAPTURE_LIBS="$$libs" CAPTURE_SPEF=$(CAPTURE_DIR)/parasitics/$$spef.spef \
	    CAPTURE_REPORT=$(CAPTURE_DIR)/$$corner.rpt $(CAPTURE_RUN) > $(CAPTURE_DIR)/$$corner.log 2>&1 || status=1; \
	  test -s $(CAPTURE_DIR)/$$corner.rpt || { tail -20 $(CAPTURE_DIR)/$$corner.log; exit 2; }; \
	  echo "$$corner:"; cat $(CAPTURE_DIR)/$$corner.rpt; \
	done; exit $$status

# must fail: the layout with a transition limit of 0.2 ns, which its trees
# exceed
capture-timing-bad:
	mkdir -p build/capture
	$(MAKE) --no-print-directory capture-timing CAPTURE_DIR=build/capture/tight_slew \
	  CAPTURE_SDC="constraints/capture.sdc tests/cases/capture_bad/tight_slew.sdc" \
	  > build/capture/tight_slew.log 2>&1; test $$? -ne 0
	grep -q "^u_pad_scan_en tree: .*, [1-9][0-9]* nets over a slew" build/capture/tight_slew/slow_1p08V_125C.rpt

# setup slack of the 100 worst endpoints at the slow corner on sign-off's
# parasitics of a routed layout, against the same endpoints on the flow's
# global routes with the platform's layer values (before) and the project's
# own (after)
RC_DIR ?= build/rc
RC_FLOW_ODB ?= $(FLOW_RESULTS)/5_1_grt.odb
RC_SIGNOFF_DEF ?= $(FLOW_RESULTS)/6_final.def
RC_PERIOD ?= 8.695
RC_OPENROAD = openroad -no_init -no_splash -threads 4 -exit
RC_LIBS = $(PLATFORM_SG13G2)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(wordlist 2,$(words $(HANDOFF_LIBS_slow_1p08V_125C)),$(HANDOFF_LIBS_slow_1p08V_125C))
RC_ENV = RC_LEFS="$(HANDOFF_LEFS)" RC_LIBS="$(RC_LIBS)" RC_SDC=constraints/func.sdc CORE_PERIOD=$(RC_PERIOD)
RC_LAYERS = $(foreach name,MIN_ROUTING_LAYER MAX_ROUTING_LAYER,$(name)=$(shell sed -n 's/^export $(name) = //p' flow/config.mk))

# The flow's estimate comes from the layout tool on the flow's own database.
# RC_FLOW_OPEN=1 runs the open tool instead, which reads neither that
# database nor its global routes and so routes the placed DEF again; on run
# 012 its slacks were up to 1.15 ns from the layout tool's own estimate.
ifeq ($(RC_FLOW_OPEN),1)
RC_FLOW_REPORT = $(RC_DIR)/flow_open.txt
RC_FLOW_INPUT = $(RC_DIR)/flow.def
RC_FLOW_RUN = $(RC_LAYERS) RC_DEF=$(RC_DIR)/flow.def RC_FASTROUTE=flow/fastroute.tcl $(RC_OPENROAD)
else
RC_FLOW_REPORT = $(RC_DIR)/flow.txt
RC_FLOW_INPUT = $(RC_FLOW_ODB)
RC_FLOW_RUN = RC_ODB=$(RC_FLOW_ODB) $(LAYOUT_EXE) -no_init -threads 4 -exit
endif

.PHONY: rc-correlation rc-correlation-bad layer-rc

$(RC_DIR)/flow.def: $(RC_FLOW_ODB)
	mkdir -p $(RC_DIR)
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) \
	  $(LAYOUT_EXE) -no_init -threads 4 -exit $(FLOW_HOME)/scripts/write_def.tcl > $(RC_DIR)/flow_def.log 2>&1

$(RC_DIR)/parasitics/slow.spef $(RC_DIR)/parasitics/nominal.spef &: $(RC_SIGNOFF_DEF) scripts/corner_parasitics.tcl
	mkdir -p $(RC_DIR)/parasitics
	TECH_LEF=$(word 1,$(HANDOFF_LEFS)) SC_LEF=$(word 2,$(HANDOFF_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(HANDOFF_LEFS)),$(HANDOFF_LEFS))" \
	  RCX_RULES=$(PLATFORM_SG13G2)/rcx_patterns.rules PARASITICS_DEF=$(RC_SIGNOFF_DEF) \
	  PARASITICS_DIR=$(RC_DIR)/parasitics $(RC_OPENROAD) scripts/corner_parasitics.tcl \
	  > $(RC_DIR)/extract.log 2>&1 || { tail -20 $(RC_DIR)/extract.log; exit 1; }

$(RC_DIR)/signoff.txt: $(RC_DIR)/parasitics/slow.spef scripts/rc_correlation.tcl constraints/func.sdc
	$(RC_ENV) RC_DEF=$(RC_SIGNOFF_DEF) RC_SPEF_DIR=$(RC_DIR)/parasitics RC_COUNT=100 RC_REPORT=$@ \
	  $(RC_OPENROAD) scripts/rc_correlation.tcl > $(RC_DIR)/signoff.log 2>&1 || { tail -20 $(RC_DIR)/signoff.log; exit 1; }

$(RC_FLOW_REPORT): $(RC_FLOW_INPUT) $(RC_DIR)/signoff.txt flow/layer_rc.tcl flow/fastroute.tcl scripts/rc_correlation.tcl
	$(RC_ENV) RC_ENDPOINTS=$(RC_DIR)/signoff.txt \
	  RC_PARASITICS="before $(PLATFORM_SG13G2)/setRC.tcl after flow/layer_rc.tcl" RC_REPORT=$@ \
	  $(RC_FLOW_RUN) scripts/rc_correlation.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }

rc-correlation: $(RC_DIR)/signoff.txt $(RC_FLOW_REPORT)
	cat $^ > $(RC_DIR)/correlation.txt
	python3 scripts/rc_correlation.py $(RC_DIR)/correlation.txt > $(RC_DIR)/summary.txt || { cat $(RC_DIR)/summary.txt; exit 1; }
	cat $(RC_DIR)/summary.txt

# must fail: the report cut off inside the after section
rc-correlation-bad: $(RC_DIR)/signoff.txt $(RC_FLOW_REPORT)
	mkdir -p $(RC_DIR)/bad
	cat $^ | head -n 250 > $(RC_DIR)/bad/correlation.txt
	python3 scripts/rc_correlation.py $(RC_DIR)/bad/correlation.txt 2> $(RC_DIR)/bad/error.txt; test $$? -eq 1
	cat $(RC_DIR)/bad/error.txt
	grep -q "section after is cut off" $(RC_DIR)/bad/error.txt

# per-layer values of flow/layer_rc.tcl from a routed layout and its nominal
# extraction
RC_FIT_DEF ?= $(RC_SIGNOFF_DEF)
RC_FIT_SPEF ?= $(RC_DIR)/parasitics/nominal.spef
RC_FIT_SOURCE ?= run 012

layer-rc: $(RC_FIT_SPEF)
	mkdir -p $(RC_DIR)
	python3 scripts/fit_layer_rc.py --def $(RC_FIT_DEF) --spef $(RC_FIT_SPEF) \
	  --lef $(PLATFORM_SG13G2)/lef/sg13g2_tech.lef --rules $(PLATFORM_SG13G2)/rcx_patterns.rules \
	  --platform $(PLATFORM_SG13G2)/setRC.tcl --source "$(RC_FIT_SOURCE)" \
	  --out flow/layer_rc.tcl --report $(RC_DIR)/fit.txt

# whole sign-off of both revisions of the release after the own checks, and
# the clk_core network's power target on revision A's sign-off power;
# revision B runs even where revision A fails, and the target fails if
# anything failed (SIGNOFF_ARGS=--record or --release passes through). The
# own checks' make stands on a recipe line of its own, so that make -n
# prints the sign-off commands instead of running them.
.PHONY: signoff
SIGNOFF_ARGS ?=
SIGNOFF_CORES := 7
SIGNOFF_CONFIG := signoff/release_2_5.toml
SIGNOFF_INPUTS := gds revision-b $(REVA_NETLIST) $(REVB_NETLIST)
SIGNOFF_CHECKS := own-checks-a own-checks-b

signoff: $(SIGNOFF_INPUTS) $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/4_cts.def
	mkdir -p build/signoff
	-$(MAKE) -k $(SIGNOFF_CHECKS); echo $$? > build/signoff/own_checks.status
	status=$$(cat build/signoff/own_checks.status); \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out build/signoff/rev_a \
	  > build/signoff/rev_a.log 2>&1 & rev_a=$$!; \
	signoff run $(SIGNOFF_CONFIG) -D rev=b $(SIGNOFF_ARGS) -j $(SIGNOFF_CORES) --out build/signoff/rev_b \
	  > build/signoff/rev_b.log 2>&1 & rev_b=$$!; \
	wait $$rev_a || status=1; \
	wait $$rev_b || status=1; \
	cat build/signoff/rev_a.log build/signoff/rev_b.log; \
	echo $$status > build/signoff/signoff.status
	-$(MAKE) --no-print-directory clock-power-target SIGNOFF_OUT=build/signoff/rev_a; \
	  echo $$? > build/signoff/clock_power.status
	status=$$(cat build/signoff/signoff.status build/signoff/clock_power.status | sort -n | tail -1); \
	if [ $$status -ne 0 ]; then echo "signoff: not signed off, see above"; fi; \
	exit $$status

# the kit's whole DRC deck, extra rules on (signoff/full_deck.toml): sign-off's
# drc check alone on revision A, on revision B where its GDS differs from A's
# in any byte, one after the other, each with its own output folder, time and
# peak memory (build/signoff/full_deck_*.time)
.PHONY: full-deck
FULL_DECK_CORES ?= 8
FULL_DECK_REVS ?= a b

full-deck: gds revision-b $(SYNTH_NETLIST)
	mkdir -p build/signoff
	status=0; \
	for rev in $(FULL_DECK_REVS); do \
	  if [ $$rev = b ] && cmp -s $(FLOW_RESULTS)/6_final.gds $(REVB_RESULTS)/6_final.gds; then \
	    echo "full-deck: revision B's GDS equals revision A's byte for byte, so A's run stands for it"; \
	    continue; \
	  fi; \
	  /usr/bin/time -v -o build/signoff/full_deck_$$rev.time \
	    signoff run signoff/full_deck.toml -D rev=$$rev --only drc -j $(FULL_DECK_CORES) \
	    --out build/signoff/full_deck_$$rev > build/signoff/full_deck_$$rev.log 2>&1 || status=1; \
	  cat build/signoff/full_deck_$$rev.log; \
	  grep -E "Elapsed|Maximum resident" build/signoff/full_deck_$$rev.time; \
	done; \
	if [ $$status -ne 0 ]; then echo "full-deck: markers or a failed run, see above"; fi; \
	exit $$status

# the kit's DRC deck on the 64x64 coefficient table macro alone: the nwell
# table in deep mode with connectivity, as sign-off runs it on the chip, and
# the whole deck with the extra rules in flat mode
KIT_CELL_DRC := build/kit_cells
KIT_CELL := RM_IHPSG13_1P_64x64_c2_bm_bist
KIT_RUN_DRC = python3 $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py \
  --path=$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(KIT_CELL).gds --topcell=$(KIT_CELL) --no_density

.PHONY: kit-cell-drc
kit-cell-drc:
	rm -rf $(KIT_CELL_DRC)/wells $(KIT_CELL_DRC)/full
	mkdir -p $(KIT_CELL_DRC)
	$(KIT_RUN_DRC) --run_dir=$(abspath $(KIT_CELL_DRC))/wells --run_mode=deep --table=nwell \
	  > $(KIT_CELL_DRC)/wells.log 2>&1 || true
	$(KIT_RUN_DRC) --run_dir=$(abspath $(KIT_CELL_DRC))/full --run_mode=flat --mp=4 \
	  > $(KIT_CELL_DRC)/full.log 2>&1 || true
	for run in wells full; do \
	  ls $(KIT_CELL_DRC)/$$run/*.lyrdb > /dev/null || exit 2; \
	  echo "$(KIT_CELL) alone, $$run: $$(cat $(KIT_CELL_DRC)/$$run/*.lyrdb | grep -c '<item>') markers"; \
	  cat $(KIT_CELL_DRC)/$$run/*.lyrdb | grep -o '<category>[^<]*</category>' | sort | uniq -c; \
	done
