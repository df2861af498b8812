# hand-off views of both revisions, written by laypnr from the routed
# database and read back by OpenROAD and KLayout
HANDOFF_DIR ?= build/handoff
HANDOFF_RESULTS_a ?= $(FLOW_RESULTS)
HANDOFF_RESULTS_b ?= $(REVB_RESULTS)
HANDOFF_JOBS ?= 3
READBACK_EXE := $(shell command -v openroad)

# revision B reads the functional constraints at its own period; revision A
# at the default of the SDC
HANDOFF_PERIOD_a :=
HANDOFF_PERIOD_b := 8.333
SDC_PERIOD := $(shell sed -n 's/^set core_period //p' constraints/func.sdc)
core_period = env -u CORE_PERIOD $(if $(HANDOFF_PERIOD_$(1)),CORE_PERIOD=$(HANDOFF_PERIOD_$(1)))

# corners as sign-off names them, each with the views of the standard
# cells, the pads and the SRAMs; the SRAMs' fast view is at -55 C
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_SRAMS := RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist \
  RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist
HANDOFF_LIBS_slow_1p08V_125C := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $(foreach m,$(HANDOFF_SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_slow_1p08V_125C.lib)
HANDOFF_LIBS_typ_1p20V_25C := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $(foreach m,$(HANDOFF_SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_typ_1p20V_25C.lib)
HANDOFF_LIBS_fast_1p32V_m40C := $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(KIT_LIBS)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $(foreach m,$(HANDOFF_SRAMS),$(KIT_LIBS)/sg13g2_sram/lib/$(m)_fast_1p32V_m55C.lib)

PLATFORM_SG13G2 := $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_LEFS := $(addprefix $(PLATFORM_SG13G2)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef) \
  $(foreach m,$(HANDOFF_SRAMS),$(KIT_LIBS)/sg13g2_sram/lef/$(m).lef)

H := $(HANDOFF_DIR)
HANDOFF_VIEWS = $(addprefix $(H)/$(1)/abeokuta_bpm,.gds .lef .v _lvs.v _func.sdc _shift.sdc \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).lib _$(c).spef))
HANDOFF_CHECKS = $(addprefix $(H)/$(1)/check/,read_views.rpt read_lvs.rpt read_gds.rpt \
  $(foreach c,$(HANDOFF_CORNERS),model_$(c).rpt))
HANDOFF_WORK = $(H)/$(1)/layout.txt $(addprefix $(H)/$(1)/check/,func_model.sdc func_ports.sdc instances.txt nominal.spef \
  $(foreach c,$(HANDOFF_CORNERS),ports_$(c)_0.txt ports_$(c)_1.txt))

# parasitics or netlist connections that a read-back can not place
audit_log = ! grep -E 'WARNING STA-(1648|1650|0201)' $(1)

.PHONY: handoff handoff-a handoff-b handoff-check-bad FORCE
.SECONDARY: $(foreach rev,a b,$(call HANDOFF_WORK,$(rev)))
FORCE:

handoff:
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-a handoff-b
	@for rev in a b; do echo "revision $$rev:"; tail -qn 1 $(call HANDOFF_CHECKS,$$rev); done

handoff-a: $(call HANDOFF_VIEWS,a) $(call HANDOFF_CHECKS,a)
handoff-b: $(call HANDOFF_VIEWS,b) $(call HANDOFF_CHECKS,b)

# The views follow the routed layout without depending on the flow's own
# targets, which would rebuild the layout: this list changes only when the
# final database or GDS does.
$(H)/%/layout.txt: FORCE
	mkdir -p $(dir $@)/check $(dir $@)/logs
	ls -l --time-style=full-iso $(addprefix $(HANDOFF_RESULTS_$*)/,6_final.odb 6_final.gds) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# gds with fill and seal ring, as the flow wrote it
$(H)/%/abeokuta_bpm.gds: $(H)/%/layout.txt
	cp $(HANDOFF_RESULTS_$*)/6_final.gds $@

# netlists, abstract and the functional constraints as sign-off reads them
$(H)/%/abeokuta_bpm.v $(H)/%/abeokuta_bpm_lvs.v $(H)/%/abeokuta_bpm.lef $(H)/%/abeokuta_bpm_func.sdc $(H)/%/check/instances.txt: \
    $(H)/%/layout.txt constraints/func.sdc flow/write_design_views.tcl
	VIEW_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" VIEW_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb \
	  VIEW_SDC=constraints/func.sdc VIEW_SDC_OUT=$(H)/$*/abeokuta_bpm_func.sdc VIEW_DIR=$(H)/$* \
	  VIEW_COUNTS=$(H)/$*/check/instances.txt \
	  $(call core_period,$*) $(LAYOUT_EXE) -no_init -threads 4 -exit flow/write_design_views.tcl \
	  > $(H)/$*/logs/func_views.log 2>&1 || { tail -20 $(H)/$*/logs/func_views.log; exit 1; }

$(H)/%/abeokuta_bpm_shift.sdc: $(H)/%/layout.txt constraints/shift.sdc flow/write_design_views.tcl
	VIEW_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" VIEW_ODB=$(HANDOFF_RESULTS_$*)/6_final.odb \
	  VIEW_SDC=constraints/shift.sdc VIEW_SDC_OUT=$@ \
	  $(LAYOUT_EXE) -no_init -threads 4 -exit flow/write_design_views.tcl \
	  > $(H)/$*/logs/shift_views.log 2>&1 || { tail -20 $(H)/$*/logs/shift_views.log; exit 1; }

# Timing models take the functional constraints without a driving cell on
# the clock ports, whose delay would otherwise stand in the models' clock
# paths. The comparison takes them without any driving cell.
$(H)/%/check/func_model.sdc: constraints/func.sdc $(H)/%/layout.txt
	sed 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@

$(H)/%/check/func_ports.sdc: constraints/func.sdc $(H)/%/layout.txt
	test $$(grep -c '^set_driving_cell' $<) -eq 1
	grep -v '^set_driving_cell' $< > $@

# Wires are extracted once at nominal, by OpenROAD from the routed DEF as
# sign-off extracts them (the place-and-route tool's own extraction gave each
# unrouted pad net 1.6 pF). The slow and fast corners take their capacitance
# 12% up and down, as the sign-off corners with maximum and minimum RC do,
# and every resistance as extracted.
HANDOFF_CAP_SCALE_slow_1p08V_125C := 1.12
HANDOFF_CAP_SCALE_typ_1p20V_25C := 1.0
HANDOFF_CAP_SCALE_fast_1p32V_m40C := 0.88

$(H)/%/check/nominal.spef: $(H)/%/layout.txt scripts/corner_parasitics.tcl
	mkdir -p $(H)/$*/check/parasitics
	TECH_LEF=$(word 1,$(HANDOFF_LEFS)) SC_LEF=$(word 2,$(HANDOFF_LEFS)) \
	  ADDITIONAL_LEFS="$(wordlist 3,$(words $(HANDOFF_LEFS)),$(HANDOFF_LEFS))" \
	  RCX_RULES=$(PLATFORM_SG13G2)/rcx_patterns.rules PARASITICS_DEF=$(HANDOFF_RESULTS_$*)/6_final.def \
	  PARASITICS_DIR=$(H)/$*/check/parasitics \
	  openroad -no_init -no_splash -threads 4 -exit scripts/corner_parasitics.tcl \
	  > $(H)/$*/logs/extract.log 2>&1 || { tail -20 $(H)/$*/logs/extract.log; exit 1; }
	cp $(H)/$*/check/parasitics/nominal.spef $@

# per corner, each in a run of its own: parasitics and timing model,
# two flat dumps at different port transitions, and their comparison
define handoff_corner
$(H)/%/abeokuta_bpm_$(1).spef: $(H)/%/check/nominal.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $$< $$@ --factor $(HANDOFF_CAP_SCALE_$(1))

$(H)/%/abeokuta_bpm_$(1).lib: $(H)/%/layout.txt $(H)/%/check/func_model.sdc $(H)/%/abeokuta_bpm_$(1).spef \
    flow/write_timing_views.tcl
	VIEW_LIBS="$(HANDOFF_LIBS_$(1))" VIEW_ODB=$$(HANDOFF_RESULTS_$$*)/6_final.odb \
	  VIEW_SDC=$(H)/$$*/check/func_model.sdc VIEW_CORNER=$(1) \
	  VIEW_SPEF=$(H)/$$*/abeokuta_bpm_$(1).spef VIEW_LIB=$(H)/$$*/abeokuta_bpm_$(1).lib \
	  $$(call core_period,$$*) $(LAYOUT_EXE) -no_init -threads 4 -exit flow/write_timing_views.tcl \
	  > $(H)/$$*/logs/timing_$(1).log 2>&1 || { tail -20 $(H)/$$*/logs/timing_$(1).log; exit 1; }

$(H)/%/check/ports_$(1)_0.txt $(H)/%/check/ports_$(1)_1.txt: $(H)/%/abeokuta_bpm_lvs.v $(H)/%/abeokuta_bpm_$(1).spef \
    $(H)/%/check/func_ports.sdc scripts/port_timing.tcl
	for pass in 0 1; do \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_NETLIST=$(H)/$$*/abeokuta_bpm_lvs.v \
	    HANDOFF_SPEF=$(H)/$$*/abeokuta_bpm_$(1).spef HANDOFF_SDC=$(H)/$$*/check/func_ports.sdc \
	    HANDOFF_SLEWS="$$$$(if [ $$$$pass = 0 ]; then echo 0.1 0.0; else echo 1.0 0.3; fi)" \
	    HANDOFF_REPORT=$(H)/$$*/check/ports_$(1)_$$$$pass.txt $$(call core_period,$$*) \
	    $(READBACK_EXE) -no_init -threads 4 -exit scripts/port_timing.tcl \
	    > $(H)/$$*/logs/ports_$(1)_$$$$pass.log 2>&1 || { tail -20 $(H)/$$*/logs/ports_$(1)_$$$$pass.log; exit 1; }; \
	  $$(call audit_log,$(H)/$$*/logs/ports_$(1)_$$$$pass.log) || exit 1; \
	done

$(H)/%/check/model_$(1).rpt: $(H)/%/abeokuta_bpm_$(1).lib $(H)/%/check/ports_$(1)_0.txt $(H)/%/check/ports_$(1)_1.txt \
    scripts/check_timing_model.py
	python3 scripts/check_timing_model.py --model $(H)/$$*/abeokuta_bpm_$(1).lib --sdc $(H)/$$*/check/func_ports.sdc \
	  --flat $(H)/$$*/check/ports_$(1)_0.txt $(H)/$$*/check/ports_$(1)_1.txt > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(c))))

# read-back: netlist, both constraints, abstract and models in OpenROAD,
# the netlist for LVS on its own against the LEF views alone, since the
# Liberty views of fill, diodes and pads have no supply pins, and the GDS in
# KLayout
$(H)/%/check/read_views.rpt: $(H)/%/abeokuta_bpm.v $(H)/%/abeokuta_bpm.lef $(H)/%/abeokuta_bpm_func.sdc \
    $(H)/%/abeokuta_bpm_shift.sdc $(foreach c,$(HANDOFF_CORNERS),$(H)/%/abeokuta_bpm_$(c).lib) scripts/read_views.tcl
	VIEWS_LEFS="$(HANDOFF_LEFS)" VIEWS_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" VIEWS_NETLIST=$(H)/$*/abeokuta_bpm.v \
	  VIEWS_COUNTS=$(H)/$*/check/instances.txt \
	  VIEWS_SDC=$(H)/$*/abeokuta_bpm_func.sdc VIEWS_SHIFT_SDC=$(H)/$*/abeokuta_bpm_shift.sdc \
	  VIEWS_PERIOD=$(or $(HANDOFF_PERIOD_$*),$(SDC_PERIOD)) VIEWS_ABSTRACT=$(H)/$*/abeokuta_bpm.lef VIEWS_DIE="$(DIE_SIZE)" \
	  VIEWS_MODELS="$(foreach c,$(HANDOFF_CORNERS),$(H)/$*/abeokuta_bpm_$(c).lib)" VIEWS_REPORT=$@.new \
	  $(READBACK_EXE) -no_init -threads 4 -exit scripts/read_views.tcl \
	  > $(H)/$*/logs/read_views.log 2>&1 || { tail -20 $(H)/$*/logs/read_views.log; exit 1; }
	$(call audit_log,$(H)/$*/logs/read_views.log)
	echo "views read back" >> $@.new
	mv $@.new $@

$(H)/%/check/read_lvs.rpt: $(H)/%/abeokuta_bpm_lvs.v scripts/read_views.tcl
	VIEWS_LEFS="$(HANDOFF_LEFS)" VIEWS_LIBS= VIEWS_NETLIST=$< VIEWS_REPORT=$@.new \
	  VIEWS_COUNTS=$(H)/$*/check/instances.txt \
	  $(READBACK_EXE) -no_init -threads 4 -exit scripts/read_views.tcl \
	  > $(H)/$*/logs/read_lvs.log 2>&1 || { tail -20 $(H)/$*/logs/read_lvs.log; exit 1; }
	$(call audit_log,$(H)/$*/logs/read_lvs.log)
	echo "netlist for LVS read back" >> $@.new
	mv $@.new $@

$(H)/%/check/read_gds.rpt: $(H)/%/abeokuta_bpm.gds scripts/check_gds.py
	python3 scripts/check_gds.py $< --top abeokuta_bpm --die $(DIE_SIZE) > $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The comparison must fail on a copy of revision A's slow model whose setup
# arc from adc_a[0], rising data, is scaled by 1.25.
HANDOFF_BAD := $(H)/bad/abeokuta_bpm_slow_1p08V_125C.lib
handoff-check-bad: $(H)/a/check/model_slow_1p08V_125C.rpt
	mkdir -p $(dir $(HANDOFF_BAD))
	awk -v scale=1.25 'index($$0, "pin(\"adc_a[0]\")") { pin = 1 } \
	  pin && /timing_type : setup_rising;/ { arc = 1 } \
	  arc && /rise_constraint/ { table = 1 } \
	  table && /"/ { n = split($$0, part, "\""); line = part[1]; \
	    for (i = 2; i <= n; i += 2) { m = split(part[i], value, ","); text = ""; \
	      for (j = 1; j <= m; j++) text = text (j > 1 ? "," : "") value[j] * scale; \
	      line = line "\"" text "\"" part[i + 1] } \
	    $$0 = line; if (/\);/) { pin = 0; arc = 0; table = 0 } } \
	  { print }' $(H)/a/abeokuta_bpm_slow_1p08V_125C.lib > $(HANDOFF_BAD)
	! cmp -s $(H)/a/abeokuta_bpm_slow_1p08V_125C.lib $(HANDOFF_BAD)
	python3 scripts/check_timing_model.py --model $(HANDOFF_BAD) --sdc $(H)/a/check/func_ports.sdc \
	  --flat $(H)/a/check/ports_slow_1p08V_125C_0.txt $(H)/a/check/ports_slow_1p08V_125C_1.txt \
	  > $(H)/bad/model.rpt; test $$? -eq 1
	grep '^error: adc_a\[0\] setup rise / adc_clk rise: model' $(H)/bad/model.rpt
	tail -n 1 $(H)/bad/model.rpt
