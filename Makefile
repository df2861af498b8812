NETLIST ?= build/synth/abeokuta_bpm.v
SDC ?= constraints/func.sdc

include tools/synth.mk
include tools/layout.mk

.PHONY: floorplan place picture check-place cts route gds floorplan-check floorplan-check-bad

floorplan: $(FLOW_RESULTS)/2_floorplan.def

place: $(FLOW_RESULTS)/3_3_place_gp.def check-place

picture: runs/img/placed.png

check-place: $(FLOW_REPORTS)/3_3_place_gp_check.rpt $(FLOW_REPORTS)/3_3_place_gp_timing.rpt floorplan-check

cts: $(FLOW_RESULTS)/4_cts.def

route: $(FLOW_RESULTS)/5_route.def

gds: $(FLOW_RESULTS)/6_final.gds

# a small copy of the placement picture for the repository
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
