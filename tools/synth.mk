TOP := abeokuta_bpm
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

KIT_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SYNTH_LIBS := \
  $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib

# synthesis aims at the revision B clock on both revisions
SYNTH_DIR := build/synth
SYNTH_PERIOD ?= 8.333
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_SDC := $(SYNTH_DIR)/$(TOP).sdc
SYNTH_INPUTS := constraints/func.sdc tools/synth.tcl tools/synth.mk

# synthesis of the rtl files $(2) into folder $(1)
define synthesize
	rm -rf $(1)
	mkdir -p $(1)
	CORE_PERIOD=$(SYNTH_PERIOD) gatesyn tools/synth.tcl $(1) constraints/func.sdc $(2) \
	  > $(1)/synth.log 2>&1 || { tail -20 $(1)/synth.log; exit 1; }
	cp constraints/func.sdc $(1)/$(TOP).sdc
endef

$(SYNTH_NETLIST): $(RTL_FILES) $(SYNTH_INPUTS)
	$(call synthesize,$(SYNTH_DIR),$(RTL_FILES))

.PHONY: synth equivalence
synth: $(SYNTH_NETLIST)

# equivalence of the last netlist with the rtl
# The checker refuses paths through links and inputs in its working folder,
# so it runs in the resolved build folder with its inputs in in/.
EQUIVALENCE_NETLIST ?= $(SYNTH_NETLIST)
EQCHECK_DIR := build/eqcheck

# the rtl files $(2) against netlist $(3) in folder $(1), with the stages of
# the synthesis in folder $(4) as hints
define equivalence_check
	rm -rf $(1)
	mkdir -p $(1)/in/lib
	cp $(SYNTH_LIBS) $(1)/in/lib/
	gatesyn ref --top $(TOP) --all-boxes $(addprefix --lib ,$(SYNTH_LIBS)) -o $(1)/rtl_ref.v $(2) \
	  > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
	cp $(1)/rtl_ref.v.boxes $(1)/in/ref.v.boxes
	python3 scripts/equivalence_netlist.py $(1)/rtl_ref.v $(1)/in/ref.v
	python3 scripts/equivalence_netlist.py $(3) $(1)/in/netlist.v
	cp -r $(4)/stages $(1)/in/stages
	for stage in $(1)/in/stages/*.v; do \
	  python3 scripts/equivalence_netlist.py $(4)/stages/$$(basename $$stage) $$stage || exit 1; \
	done
	cp tools/eqcheck.yaml $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef

equivalence: $(EQUIVALENCE_NETLIST) $(SYNTH_NETLIST)
	$(call equivalence_check,$(EQCHECK_DIR),$(RTL_FILES),$(EQUIVALENCE_NETLIST),$(SYNTH_DIR))

# release 1.0's RTL against this netlist, with each clock gate taken as the
# enable of its flops, so that no gate changes when or what a register loads.
# The reference takes the names that gating gave some registers from a table,
# so the checker pairs them. The stage netlists start from the new RTL, so
# they guide nothing here and the job has no hints.
# The gates are open in reset, so a gated register would load at an edge that
# also ends its clear. Every clear is released by its synchronizer just after
# an edge, with removal timed at sign-off, so the job takes the clear to win
# at that edge (race: hold).
GATING_GOLDEN ?= 694b42d
GATING_NETLIST ?= $(SYNTH_NETLIST)
GATING_NAMES := tests/gating/release_1_0.registers
GATING_DIR ?= build/gating_equivalence

.PHONY: gating-equivalence
gating-equivalence: $(GATING_NETLIST) $(GATING_NAMES)
	rm -rf $(GATING_DIR)
	mkdir -p $(GATING_DIR)/golden $(GATING_DIR)/in/lib
	git archive $(GATING_GOLDEN) rtl | tar -x -C $(GATING_DIR)/golden
	cp $(SYNTH_LIBS) $(GATING_DIR)/in/lib/
	gatesyn ref --top $(TOP) --all-boxes $(addprefix --lib ,$(SYNTH_LIBS)) -o $(GATING_DIR)/rtl_ref.v \
	  $(GATING_DIR)/golden/rtl/*.sv > $(GATING_DIR)/ref.log 2>&1 \
	  || { tail -20 $(GATING_DIR)/ref.log; exit 1; }
	cp $(GATING_DIR)/rtl_ref.v.boxes $(GATING_DIR)/in/ref.v.boxes
	python3 scripts/rename_registers.py $(GATING_NAMES) $(GATING_DIR)/rtl_ref.v $(GATING_DIR)/rtl_renamed.v
	python3 scripts/equivalence_netlist.py $(GATING_DIR)/rtl_renamed.v $(GATING_DIR)/in/ref.v
	python3 scripts/equivalence_netlist.py $(GATING_NETLIST) $(GATING_DIR)/in/netlist.v
	sed -e 's/^clock: .*/&\nclock_gates: as_enables\nrace: hold/' -e '/^hints:/d' tools/eqcheck.yaml > $(GATING_DIR)/job.yaml
	cd $$(realpath $(GATING_DIR)) && eqcheck --config job.yaml
