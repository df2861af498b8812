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
HANDOFF_MODELS = $(foreach c,$(HANDOFF_CORNERS),$(H)/$(1)/abeokuta_bpm_$(c).lib $(H)/$(1)/abeokuta_bpm_shift_$(c).lib)
HANDOFF_VIEWS = $(addprefix $(H)/$(1)/abeokuta_bpm,.gds .lef .v _lvs.v _func.sdc _shift.sdc \
  $(foreach c,$(HANDOFF_CORNERS),_$(c).spef)) $(call HANDOFF_MODELS,$(1))
HANDOFF_CHECKS = $(addprefix $(H)/$(1)/check/,read_views.rpt read_lvs.rpt read_gds.rpt \
  $(foreach c,$(HANDOFF_CORNERS),model_$(c).rpt model_shift_$(c).rpt))
HANDOFF_WORK = $(H)/$(1)/layout.txt $(addprefix $(H)/$(1)/check/,func_model.sdc func_ports.sdc shift_model.sdc \
  shift_ports.sdc instances.txt nominal.spef \
  $(foreach c,$(HANDOFF_CORNERS),$(foreach p,0 1,ports_$(c)_$(p).txt ports_shift_$(c)_$(p).txt)))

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

# Timing models take the constraints of their mode without a driving cell
# on the clock ports, whose delay would otherwise stand in the models' clock
# paths. The comparison takes the same constraints without any driving cell.
#
# In the functional models rst_n and ramp_start are timed as inputs of the
# clocks whose synchronizers and clears they reach (rst_n clk_core and
# adc_clk, ramp_start clk_core), in place of sign-off's 8.0 ns bound and hold
# false path, so that the models carry the setup and hold (recovery and
# removal) that the top must meet. The false paths keep each input delay of
# rst_n to its own clock, since the crossing bounds would take its paths to
# the other clock. The model writer leaves them out (LPN-0006) with no change
# to any arc, because it times each port from an arrival of its own.
$(H)/%/check/func_model.sdc: constraints/func.sdc $(H)/%/layout.txt
	test $$(grep -cE '^set_(max_delay|false_path -hold) .*-from \$$async_inputs$$' $<) -eq 2
	awk '/^set_max_delay .*-from \$$async_inputs$$/ { \
	    print "set_input_delay 0.0 -clock adc_clk -add_delay [get_ports rst_n]"; \
	    print "set_false_path -from [get_clocks clk_core] -through [get_ports rst_n] -to [get_clocks adc_clk]"; \
	    print "set_false_path -from [get_clocks adc_clk] -through [get_ports rst_n] -to [get_clocks clk_core]"; \
	    next } \
	  /^set_false_path -hold -from \$$async_inputs$$/ { next } \
	  /^set_driving_cell .*\[all_inputs\]$$/ { sub(/\[all_inputs\]$$/, "[all_inputs -no_clocks]") } \
	  { print }' $< > $@
	! grep -E '^set_(max_delay|false_path) .*\$$async_inputs$$' $@
	grep -q '^set_input_delay 0.0 -clock clk_core \$$async_inputs$$' $@
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@

# The shift models take scan_clk as one clock on each clock port, each with
# its period and uncertainty. The model writer relates every arc of a clock
# on several ports to the first port and leaves the slew at the others out of
# its tables, which put the arcs of the chain inputs into the adc_clk tree
# 0.12 ns off at a clock slew of 0.3 ns. The comparison keeps the one scan
# clock of the mode.
$(H)/%/check/shift_model.sdc: constraints/shift.sdc $(H)/%/layout.txt
	test $$(grep -c '^create_clock -name scan_clk .*\[get_ports {clk_core adc_clk spi_sck}\]$$' $<) -eq 1
	sed -e 's/^create_clock -name scan_clk \(.*\) \[get_ports {clk_core adc_clk spi_sck}\]$$/create_clock -name scan_clk \1 [get_ports clk_core]\ncreate_clock -name scan_clk_adc \1 [get_ports adc_clk]\ncreate_clock -name scan_clk_spi \1 [get_ports spi_sck]/' \
	  -e 's/\[get_clocks scan_clk\]/[get_clocks scan_clk*]/' \
	  -e 's/^\(set_driving_cell .*\)\[all_inputs\]$$/\1[all_inputs -no_clocks]/' $< > $@
	test $$(grep -c '^create_clock ' $@) -eq 3
	test $$(grep -c '\[get_clocks scan_clk\*\]' $@) -eq $$(grep -c '\[get_clocks scan_clk\]' $<)
	grep -q '^set_driving_cell .*\[all_inputs -no_clocks\]$$' $@

$(H)/%/check/func_ports.sdc: $(H)/%/check/func_model.sdc
	test $$(grep -c '^set_driving_cell' $<) -eq 1
	grep -v '^set_driving_cell' $< > $@

$(H)/%/check/shift_ports.sdc: constraints/shift.sdc $(H)/%/layout.txt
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

# parasitics per corner
define handoff_corner
$(H)/%/abeokuta_bpm_$(1).spef: $(H)/%/check/nominal.spef scripts/scale_spef.py
	python3 scripts/scale_spef.py $$< $$@ --factor $(HANDOFF_CAP_SCALE_$(1))
endef

# ports whose arcs the comparison must find in every pass: the asynchronous
# inputs in func, the chain inputs and outputs in shift
HANDOFF_REQUIRE_func := rst_n ramp_start
HANDOFF_REQUIRE_shift := $(foreach bit,0 1 2 3 4 5 6,adc_a[$(bit)]) adc_b[0] $(foreach bit,0 1 2 3 4 5 6 7,out_data[$(bit)])

# model, constraints of the comparison, dumps without the pass, mode
check_model = python3 scripts/check_timing_model.py --model $(1) --sdc $(2) --flat $(3)_0.txt $(3)_1.txt \
  --require $(foreach port,$(HANDOFF_REQUIRE_$(4)),'$(port)')

# per corner and mode, each in a run of its own: timing model, two flat
# dumps at different port transitions, and their comparison; the arguments
# are the corner, the mode and the mode's part of the file names, which the
# functional views leave out
define handoff_model
$(H)/%/abeokuta_bpm_$(3)$(1).lib: $(H)/%/layout.txt $(H)/%/check/$(2)_model.sdc $(H)/%/abeokuta_bpm_$(1).spef \
    flow/write_timing_views.tcl
	VIEW_LIBS="$(HANDOFF_LIBS_$(1))" VIEW_ODB=$$(HANDOFF_RESULTS_$$*)/6_final.odb \
	  VIEW_SDC=$(H)/$$*/check/$(2)_model.sdc VIEW_SPEF=$(H)/$$*/abeokuta_bpm_$(1).spef VIEW_LIB=$$@ \
	  $$(call core_period,$$*) $(LAYOUT_EXE) -no_init -threads 4 -exit flow/write_timing_views.tcl \
	  > $(H)/$$*/logs/timing_$(3)$(1).log 2>&1 || { tail -20 $(H)/$$*/logs/timing_$(3)$(1).log; exit 1; }

$(H)/%/check/ports_$(3)$(1)_0.txt $(H)/%/check/ports_$(3)$(1)_1.txt: $(H)/%/abeokuta_bpm_lvs.v \
    $(H)/%/abeokuta_bpm_$(1).spef $(H)/%/check/$(2)_ports.sdc scripts/port_timing.tcl
	for pass in 0 1; do \
	  HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_LIBS="$(HANDOFF_LIBS_$(1))" HANDOFF_NETLIST=$(H)/$$*/abeokuta_bpm_lvs.v \
	    HANDOFF_SPEF=$(H)/$$*/abeokuta_bpm_$(1).spef HANDOFF_SDC=$(H)/$$*/check/$(2)_ports.sdc \
	    HANDOFF_SLEWS="$$$$(if [ $$$$pass = 0 ]; then echo 0.1 0.0; else echo 1.0 0.3; fi)" \
	    HANDOFF_REPORT=$(H)/$$*/check/ports_$(3)$(1)_$$$$pass.txt $$(call core_period,$$*) \
	    $(READBACK_EXE) -no_init -threads 4 -exit scripts/port_timing.tcl \
	    > $(H)/$$*/logs/ports_$(3)$(1)_$$$$pass.log 2>&1 || { tail -20 $(H)/$$*/logs/ports_$(3)$(1)_$$$$pass.log; exit 1; }; \
	  $$(call audit_log,$(H)/$$*/logs/ports_$(3)$(1)_$$$$pass.log) || exit 1; \
	done

$(H)/%/check/model_$(3)$(1).rpt: $(H)/%/abeokuta_bpm_$(3)$(1).lib $(H)/%/check/ports_$(3)$(1)_0.txt \
    $(H)/%/check/ports_$(3)$(1)_1.txt scripts/check_timing_model.py
	$$(call check_model,$(H)/$$*/abeokuta_bpm_$(3)$(1).lib,$(H)/$$*/check/$(2)_ports.sdc,$(H)/$$*/check/ports_$(3)$(1),$(2)) \
	  > $$@.new || { cat $$@.new; exit 1; }
	mv $$@.new $$@
endef

$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_corner,$(c))))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(c),func,)))
$(foreach c,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(c),shift,shift_)))

# read-back: netlist, both constraints, abstract and models in OpenROAD,
# the netlist for LVS on its own against the LEF views alone, since the
# Liberty views of fill, diodes and pads have no supply pins, and the GDS in
# KLayout
$(H)/%/check/read_views.rpt: $(H)/%/abeokuta_bpm.v $(H)/%/abeokuta_bpm.lef $(H)/%/abeokuta_bpm_func.sdc \
    $(H)/%/abeokuta_bpm_shift.sdc $(call HANDOFF_MODELS,%) scripts/read_views.tcl
	VIEWS_LEFS="$(HANDOFF_LEFS)" VIEWS_LIBS="$(HANDOFF_LIBS_slow_1p08V_125C)" VIEWS_NETLIST=$(H)/$*/abeokuta_bpm.v \
	  VIEWS_COUNTS=$(H)/$*/check/instances.txt \
	  VIEWS_SDC=$(H)/$*/abeokuta_bpm_func.sdc VIEWS_SHIFT_SDC=$(H)/$*/abeokuta_bpm_shift.sdc \
	  VIEWS_PERIOD=$(or $(HANDOFF_PERIOD_$*),$(SDC_PERIOD)) VIEWS_ABSTRACT=$(H)/$*/abeokuta_bpm.lef VIEWS_DIE="$(DIE_SIZE)" \
	  VIEWS_MODELS="$(call HANDOFF_MODELS,$*)" VIEWS_REPORT=$@.new \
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

# The comparison must fail on copies of revision A's slow models: the
# functional model with the setup arc from adc_a[0], rising data, scaled by
# 1.25 and, apart, with the setup arc of rst_n against clk_core removed, and
# the shift model with the early clock-to-output of out_data[0], rising,
# scaled by 1.25.
scale_arc = awk -v pin='$(1)' -v type='$(2)' -v table='$(3)' -v scale=1.25 \
  'index($$0, "pin(\"" pin "\")") { inpin = 1 } \
  inpin && index($$0, "timing_type : " type ";") { arc = 1 } \
  arc && index($$0, table "(") { inside = 1 } \
  inside && /"/ { n = split($$0, part, "\""); line = part[1]; \
    for (i = 2; i <= n; i += 2) { m = split(part[i], value, ","); text = ""; \
      for (j = 1; j <= m; j++) text = text (j > 1 ? "," : "") value[j] * scale; \
      line = line "\"" text "\"" part[i + 1] } \
    $$0 = line; if (/\);/) { inpin = 0; arc = 0; inside = 0 } } \
  { print }' $(4) > $(5)
remove_arc = awk -v pin='$(1)' -v related='$(2)' -v type='$(3)' \
  '/^ *pin\(/ { inpin = index($$0, "pin(\"" pin "\")") > 0 } \
  inpin && !done && /^ *timing\(\) \{$$/ { group = $$0 "\n"; depth = 1; next } \
  group != "" { group = group $$0 "\n"; depth += gsub(/\{/, "{") - gsub(/\}/, "}"); \
    if (depth == 0) { \
      if (index(group, "related_pin : \"" related "\";") && index(group, "timing_type : " type ";")) done = 1; \
      else printf "%s", group; \
      group = "" } \
    next } \
  { print }' $(4) > $(5)

HANDOFF_BAD := $(H)/bad
handoff-check-bad: $(H)/a/check/model_slow_1p08V_125C.rpt $(H)/a/check/model_shift_slow_1p08V_125C.rpt
	mkdir -p $(HANDOFF_BAD)
	$(call scale_arc,adc_a[0],setup_rising,rise_constraint,$(H)/a/abeokuta_bpm_slow_1p08V_125C.lib,$(HANDOFF_BAD)/setup_scaled.lib)
	! cmp -s $(H)/a/abeokuta_bpm_slow_1p08V_125C.lib $(HANDOFF_BAD)/setup_scaled.lib
	$(call check_model,$(HANDOFF_BAD)/setup_scaled.lib,$(H)/a/check/func_ports.sdc,$(H)/a/check/ports_slow_1p08V_125C,func) \
	  > $(HANDOFF_BAD)/setup_scaled.rpt; test $$? -eq 1
	grep '^error: adc_a\[0\] setup rise / adc_clk rise: model' $(HANDOFF_BAD)/setup_scaled.rpt
	tail -n 1 $(HANDOFF_BAD)/setup_scaled.rpt
	$(call remove_arc,rst_n,clk_core,setup_rising,$(H)/a/abeokuta_bpm_slow_1p08V_125C.lib,$(HANDOFF_BAD)/reset_removed.lib)
	test $$(grep -c 'timing()' $(HANDOFF_BAD)/reset_removed.lib) -eq \
	  $$(( $$(grep -c 'timing()' $(H)/a/abeokuta_bpm_slow_1p08V_125C.lib) - 1 ))
	$(call check_model,$(HANDOFF_BAD)/reset_removed.lib,$(H)/a/check/func_ports.sdc,$(H)/a/check/ports_slow_1p08V_125C,func) \
	  > $(HANDOFF_BAD)/reset_removed.rpt; test $$? -eq 1
	grep '^error: missing arc in the model: rst_n setup rise / clk_core rise$$' $(HANDOFF_BAD)/reset_removed.rpt
	tail -n 1 $(HANDOFF_BAD)/reset_removed.rpt
	$(call scale_arc,out_data[0],rising_edge,cell_rise,$(H)/a/abeokuta_bpm_shift_slow_1p08V_125C.lib,$(HANDOFF_BAD)/shift_scaled.lib)
	! cmp -s $(H)/a/abeokuta_bpm_shift_slow_1p08V_125C.lib $(HANDOFF_BAD)/shift_scaled.lib
	$(call check_model,$(HANDOFF_BAD)/shift_scaled.lib,$(H)/a/check/shift_ports.sdc,$(H)/a/check/ports_shift_slow_1p08V_125C,shift) \
	  > $(HANDOFF_BAD)/shift_scaled.rpt; test $$? -eq 1
	grep '^error: out_data\[0\] min rise / [a-z_]* rise: model' $(HANDOFF_BAD)/shift_scaled.rpt
	tail -n 1 $(HANDOFF_BAD)/shift_scaled.rpt
