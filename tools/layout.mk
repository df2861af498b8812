# layout through OpenROAD-flow-scripts, with laypnr standing in for openroad
LAYOUT_EXE := $(shell command -v laypnr)
IMAGE_EXE := $(shell command -v openroad)
NUM_CORES := 8

# the tree builder's own options (flow/clock_root.tcl): skew bound, slew aim
# at the register pins, buffers only, and no tree made to wait for another
export CLOCK_TREE_ARGS = -max_skew 0.15 -max_slew 0.18 -no_inverters
export SRAM_TREE_ARGS = -max_skew 0.05 -no_inverters
export MAIN_TREE_ARGS = -no_tree_balance

FLOW_WORK ?= build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/abeokuta_bpm/base
FLOW_LOGS := $(FLOW_WORK)/logs/ihp-sg13g2/abeokuta_bpm/base
FLOW_REPORTS := $(FLOW_WORK)/reports/ihp-sg13g2/abeokuta_bpm/base

# The flow would run its own synthesis whenever it sees no yosys outputs, so
# the netlist and constraints are copied in under those names and marked old.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(abspath $(FLOW_WORK)) \
  OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(NUM_CORES) \
  NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC)) \
  -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

define write_def
	ODB_FILE=$(abspath $<) DEF_FILE=$(abspath $@) \
	  $(LAYOUT_EXE) -no_init -threads $(NUM_CORES) -exit $(FLOW_HOME)/scripts/write_def.tcl \
	  > $(FLOW_LOGS)/$(basename $(notdir $@))_def.log 2>&1
endef

$(FLOW_RESULTS)/1_synth.odb: $(NETLIST) $(SDC) flow/config.mk
	test -n "$(FLOW_HOME)" -a -n "$(LAYOUT_EXE)"
	mkdir -p $(FLOW_RESULTS) $(FLOW_LOGS)
	cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cp $(SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

$(FLOW_RESULTS)/2_floorplan.odb: $(FLOW_RESULTS)/1_synth.odb flow/pad_ring.tcl flow/macro_place.tcl \
    flow/scan_replace.tcl flow/pdn.tcl flow/pad_straps.tcl flow/post_pdn.tcl flow/spare_cells.tcl \
    flow/spare_groups.tcl flow/tapcell.tcl flow/make_tracks.tcl flow/fastroute.tcl \
    flow/layer_rc.tcl
	$(ORFS) do-floorplan

$(FLOW_RESULTS)/3_3_place_gp.odb: $(FLOW_RESULTS)/2_floorplan.odb flow/scan_stitch.tcl
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(FLOW_RESULTS)/3_place.odb: $(FLOW_RESULTS)/3_3_place_gp.odb
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb flow/clock_root.tcl flow/post_cts.tcl flow/shift_mode.tcl constraints/shift.sdc
	$(ORFS) do-cts

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/4_cts.odb flow/fastroute.tcl flow/pre_global_route.tcl
	$(ORFS) do-route

# seal ring over the whole die, from the kit's own generator, whose width
# runs along y: it is given the die's height as width and its width as height
DIE_SIZE = $(shell sed -n 's/^export DIE_AREA = 0 0 //p' flow/config.mk)
$(FLOW_WORK)/sealring.gds: flow/config.mk
	mkdir -p $(dir $@)
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout \
	  klayout -n sg13g2 -zz -r $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts/sealring.py \
	  -rd width=$(word 2,$(DIE_SIZE)) -rd height=$(word 1,$(DIE_SIZE)) -rd output=$(abspath $@)

# Activ, GatPoly and Metal1 to Metal4 fill in the streamed top cell, which the
# platform's metal fill leaves out or leaves short
#
# Before the GDS, revision A's own timing rounds at 8.695 ns close what the
# flow's parasitics did not show: they time the finished layout on
# OpenROAD's extraction at both corners, as sign-off does, repair it on the
# routed database and leave the closed layout in place of the finished one.
CLOSURE_RESULTS := $(FLOW_RESULTS)/closure

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_WORK)/sealring.gds flow/gds_fill.py \
    eco/timing_rounds.tcl scripts/corner_parasitics.tcl constraints/func.sdc
	$(ORFS) do-finish
	rm -rf $(CLOSURE_RESULTS)
	mkdir -p $(CLOSURE_RESULTS)
	ECO_OUT=$(abspath $(CLOSURE_RESULTS)) ECO_REPORT=$(abspath $(CLOSURE_RESULTS))/eco.rpt ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_SDC=$(abspath constraints/func.sdc) ECO_PERIOD=8.695 ECO_LIMIT=none ECO_GATE_DELAYS=1 \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_rounds.tcl RUN_LOG_NAME_STEM=6_closure
	cat $(CLOSURE_RESULTS)/eco.rpt
	cp $(addprefix $(CLOSURE_RESULTS)/,6_final.odb 6_final.def 6_final.v) $(FLOW_RESULTS)/
	cp $(CLOSURE_RESULTS)/parasitics/nominal.spef $(FLOW_RESULTS)/6_final.spef
	$(ORFS) do-gds SEAL_GDS=$(abspath $(FLOW_WORK))/sealring.gds
	klayout -b -r flow/gds_fill.py -rd gds=$(abspath $@) -rd top=abeokuta_bpm

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	$(write_def)

# timing at global placement, at the revision A and B periods
$(FLOW_REPORTS)/3_3_place_gp_timing.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb flow/report_timing.tcl
	mkdir -p $(FLOW_REPORTS)
	rm -f $@
	ODB_FILE=$(abspath $<) REPORT_FILE=$(abspath $@) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_3_place_gp_timing >/dev/null
	cat $@

# checks after global placement: constraints, macros and supplies; the
# report is written only when every check passes
$(FLOW_REPORTS)/3_3_place_gp_check.rpt: $(FLOW_RESULTS)/3_3_place_gp.odb flow/check_place.tcl
	mkdir -p $(FLOW_REPORTS)
	rm -f $@ $@.failed
	ODB_FILE=$(abspath $<) REPORT_FILE=$(abspath $@) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_3_place_gp_check >/dev/null
	test -f $@ || { cat $@.failed; exit 1; }
	cat $@

# picture: the open tool draws from the DEF
$(FLOW_WORK)/placed.png: $(FLOW_RESULTS)/3_3_place_gp.def flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $@) \
	  $(ORFS) run OPENROAD_EXE=$(IMAGE_EXE) RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl \
	  RUN_LOG_NAME_STEM=3_3_place_gp_image >/dev/null
	test -f $@

# clock tree figures: latency and skew per clock, sram clock advance, port
# registers around their mean
$(FLOW_REPORTS)/%_clock.rpt: $(FLOW_RESULTS)/%.odb scripts/clock_report.tcl
	mkdir -p $(FLOW_REPORTS)
	ODB_FILE=$(abspath $<) SDC_NAME=$*.sdc SPEF_FILE=$(abspath $(FLOW_RESULTS))/$*.spef REPORT_FILE=$(abspath $@) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=$*_clock >/dev/null
	cat $@

# clock tree structure: cells by level, kind and role, latency split by
# stage, and the clock nets for the wire count by layer
$(FLOW_REPORTS)/%_clock_tree.rpt: $(FLOW_RESULTS)/%.odb scripts/clock_tree.tcl
	mkdir -p $(FLOW_REPORTS)
	ODB_FILE=$(abspath $<) SDC_NAME=$*.sdc SPEF_FILE=$(abspath $(FLOW_RESULTS))/$*.spef REPORT_FILE=$(abspath $@) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/clock_tree.tcl RUN_LOG_NAME_STEM=$*_clock_tree >/dev/null
	cat $@

# setup at the slow and hold at the fast corner, at the revision A and B
# periods, with the final report's extracted parasitics where they exist
$(FLOW_REPORTS)/%_timing.rpt: $(FLOW_RESULTS)/%.odb scripts/timing_report.tcl
	mkdir -p $(FLOW_REPORTS)
	ODB_FILE=$(abspath $<) SDC_NAME=$*.sdc SPEF_FILE=$(abspath $(FLOW_RESULTS))/$*.spef REPORT_FILE=$(abspath $@) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/timing_report.tcl RUN_LOG_NAME_STEM=$*_timing >/dev/null
	cat $@

$(FLOW_WORK)/routed.png: $(FLOW_RESULTS)/6_final.gds flow/save_image.tcl
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(abspath $(FLOW_RESULTS))/6_final.def IMAGE_FILE=$(abspath $@) \
	  $(ORFS) run OPENROAD_EXE=$(IMAGE_EXE) RUN_SCRIPT=$(CURDIR)/flow/save_image.tcl \
	  RUN_LOG_NAME_STEM=6_final_image >/dev/null
	test -f $@

.PHONY: clean-floorplan clean-place
clean-floorplan:
	rm -f $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_LOGS)/2_* $(FLOW_LOGS)/3_*
clean-place:
	rm -f $(FLOW_RESULTS)/3_* $(FLOW_LOGS)/3_*

# revision B: timing ECO rounds on revision A's routed database, in a flow
# variant of its own, then the same GDS steps as revision A
REVB_RESULTS := $(FLOW_WORK)/results/ihp-sg13g2/abeokuta_bpm/revb
ECO_ROUNDS ?= 3

$(REVB_RESULTS)/6_final.odb: $(FLOW_RESULTS)/6_final.gds eco/timing_rounds.tcl scripts/corner_parasitics.tcl constraints/func.sdc
	rm -rf $(REVB_RESULTS)
	mkdir -p $(REVB_RESULTS)
	cp $(FLOW_RESULTS)/6_final.sdc $(REVB_RESULTS)/
	ECO_OUT=$(abspath $(REVB_RESULTS)) ECO_REPORT=$(abspath $(REVB_RESULTS))/eco.rpt ECO_ROUNDS=$(ECO_ROUNDS) \
	  ECO_SDC=$(abspath constraints/func.sdc) \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/timing_rounds.tcl RUN_LOG_NAME_STEM=eco_revision_b
	cat $(REVB_RESULTS)/eco.rpt

# a round that changed no instance leaves revision A's layout, and its GDS
$(REVB_RESULTS)/6_final.gds: $(REVB_RESULTS)/6_final.odb $(FLOW_WORK)/sealring.gds flow/gds_fill.py
	if grep -q "^all rounds: added 0, resized 0, moved 0, removed 0" $(REVB_RESULTS)/eco.rpt; then \
	  cp $(FLOW_RESULTS)/6_final.gds $@; \
	else \
	  mkdir -p $(subst /base,/revb,$(FLOW_LOGS)) && \
	  $(ORFS) FLOW_VARIANT=revb do-gds SEAL_GDS=$(abspath $(FLOW_WORK))/sealring.gds && \
	  klayout -b -r flow/gds_fill.py -rd gds=$(abspath $@) -rd top=abeokuta_bpm; \
	fi
