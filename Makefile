NETLIST ?= build/synth/abeokuta_bpm.v
SDC ?= constraints/func.sdc

include tools/synth.mk
include tools/layout.mk

.PHONY: floorplan place picture check-place cts route gds floorplan-check floorplan-check-bad \
  routed-picture clock-report timing-report utilization

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/3_3_place_gp.def check-place

picture: runs/img/placed.png

check-place: $(FLOW_REPORTS)/3_3_place_gp_check.rpt $(FLOW_REPORTS)/3_3_place_gp_timing.rpt floorplan-check

cts: $(FLOW_RESULTS)/4_cts.def

route: $(FLOW_RESULTS)/5_route.def

gds: $(FLOW_RESULTS)/6_final.gds

routed-picture: runs/img/routed.png

# clock figures after the tree and on the routed layout
clock-report: $(FLOW_REPORTS)/4_cts_clock.rpt $(FLOW_REPORTS)/6_final_clock.rpt

# routed timing at both periods, for revision B's budget
timing-report: $(FLOW_REPORTS)/6_final_timing.rpt

# cells and macros over the core, and the hold buffers' share of the cell area
utilization: $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/6_final.gds
	python3 scripts/utilization.py --config flow/config.mk \
	  --lef '$$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef' \
	  '$$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/*.lef' -- \
	  $(FLOW_RESULTS)/3_3_place_gp.def $(FLOW_RESULTS)/4_cts.def $(FLOW_RESULTS)/6_final.def

# small copies of the pictures for the repository
runs/img/routed.png: $(FLOW_WORK)/routed.png
	mkdir -p $(dir $@)
	magick $< -colors 32 PNG8:$@

runs/img/placed.png: $(FLOW_WORK)/placed.png
	mkdir -p $(dir $@)
	magick $< -colors 32 PNG8:$@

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

# continuous integration: model, bench with coverage and mutants, the flow
# through global placement with its checks, equivalence of the placed
# netlist, and the early sign-off of the placed layout
.PHONY: ci model-test
CI_OUT := build/ci
CI_CORES := 8

model-test:
	python3 model/test_model.py

ci: model-test
	signoff run signoff/abeokuta_bpm.toml --only lock,design,bench,coverage,mutants -j $(CI_CORES) --out $(CI_OUT)/function
	$(MAKE) place
	$(MAKE) floorplan-check-bad
	$(MAKE) equivalence EQUIVALENCE_NETLIST=$(SCAN_NETLIST)
	signoff run signoff/abeokuta_bpm.toml --early $(FLOW_RESULTS)/3_3_place_gp.def -j $(CI_CORES) --out $(CI_OUT)/early

# revision B from revision A's routed database
.PHONY: revision-b
revision-b: $(REVB_RESULTS)/6_final.gds

# whole sign-off of both revisions from a clean checkout, with the project's
# own checks on the final layout
.PHONY: signoff
signoff: gds revision-b floorplan-check four-state
	$(MAKE) scan-shift SCAN_NETLIST=build/scan_shift/6_final.v
	signoff run signoff/abeokuta_bpm.toml -j $(CI_CORES) --out build/signoff/rev_a
	signoff run signoff/abeokuta_bpm.toml -D rev=b -j $(CI_CORES) --out build/signoff/rev_b
