# engineering change 1, the lookup bypass, on the routed top of release 1.1:
# the patched copy of the RTL and testbench, its synthesis for equivalence,
# and the edit of the routed database

ECO1 := $(BUILD)/himachal_fc_eco1
ECO1_SRC := $(ECO1)/src
ECO1_PATCHES := eco/bypass_rtl.patch $(wildcard eco/bypass_tb.patch)
ECO1_RTL = $(addprefix $(ECO1_SRC)/,$(TOP_RTL))

.PHONY: eco1-sources synth-eco1

# patched copy of the frozen RTL, testbench and cases
$(ECO1_SRC)/sources.sig: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv tests/cases/*.svh)) $(ECO1_PATCHES))
$(ECO1_SRC)/patched: $(ECO1_SRC)/sources.sig
	rm -rf $(ECO1_SRC)/rtl $(ECO1_SRC)/tb $(ECO1_SRC)/tests
	mkdir -p $(ECO1_SRC)
	cp -r rtl tb tests $(ECO1_SRC)/
	$(foreach patch,$(ECO1_PATCHES),patch -p1 --no-backup-if-mismatch -d $(ECO1_SRC) < $(patch) > $(ECO1_SRC)/$(notdir $(patch)).log \
	  || { cat $(ECO1_SRC)/$(notdir $(patch)).log; exit 1; };)
	touch $@
eco1-sources: $(ECO1_SRC)/patched

# the patched RTL, synthesized as the top was, for the equivalence check
$(ECO1)/synth.sig: $(ECO1_SRC)/patched FORCE
	$(call stamp,$(ECO1_RTL) constraints/himachal_fc_func.sdc tools/synth.tcl tools/tools.mk)
$(ECO1)/synth.v: $(ECO1)/synth.sig
	$(call synthesize,himachal_fc,$(ECO1),constraints/himachal_fc_func.sdc,$(ECO1_RTL),hfc_bank)
synth-eco1: $(ECO1)/synth.v

# the edit on the routed, filled database of release 1.1, both timing
# corners loaded as in the top's ECO
ECO1_FINAL := $(ECO1)/final
ECO1_ENV = $(LAYOUT_ENV) DESIGN_NAME=himachal_fc MAX_ROUTING_LAYER=M7 RESULTS_DIR=$(ECO1) \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' \
  LIB_FILES_SLOW='$(LIB_FILES_SS) $(BANK_ROUTED)/hfc_bank_SS.lib' \
  LIB_FILES_FAST='$(LIB_FILES_FF) $(BANK_ROUTED)/hfc_bank_FF.lib'
ECO1_TOOLS := $(FLOW_TOOLS) flow/common/corners.tcl flow/common/parasitics.tcl constraints/himachal_fc_func.sdc

.PHONY: eco1 final-eco1 gds-eco1 views-eco1

$(ECO1)/eco.sig: $(TOP)/final.odb FORCE
	$(call stamp,$< eco/bypass.tcl $(ECO1_TOOLS))
$(ECO1)/eco.odb: $(ECO1)/eco.sig
	$(call layout,$(ECO1_ENV) START_DB=$(TOP)/final.odb,eco/bypass.tcl,$(ECO1)/eco.log)
eco1: $(ECO1)/eco.odb

# fill, final database, DEF, netlist and parasitics, as the top's final stage
$(ECO1)/final.sig: $(ECO1)/eco.odb FORCE
	$(call stamp,$< flow/common/final.tcl $(ECO1_TOOLS))
$(ECO1)/final.odb: $(ECO1)/final.sig
	$(call layout,$(ECO1_ENV) FINAL_SOURCE=eco,flow/common/final.tcl,$(ECO1)/final.log)
final-eco1: $(ECO1)/final.odb

# GDS of the changed top, merged as the top's
$(ECO1_FINAL)/himachal_fc.gds: $(ECO1)/final.odb $(BANK_ROUTED)/hfc_bank.gds scripts/def_to_gds.py
	mkdir -p $(ECO1_FINAL)
	python3 scripts/def_to_gds.py --def $(ECO1)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(abspath $(BANK_ROUTED)/hfc_bank.lef),--lef $(lef)) \
	  $(foreach gds,$(abspath $(TOP_CELL_GDS)),--gds $(gds)) \
	  --allow-empty 'fakeram_.*' --top himachal_fc --out $@ > $(ECO1_FINAL)/gds.log 2>&1 \
	  || { cat $(ECO1_FINAL)/gds.log; exit 1; }
gds-eco1: $(ECO1_FINAL)/himachal_fc.gds

# the open extractor's parasitics of the changed top, which its views and
# flat timing take
$(ECO1)/flat/himachal_fc.spef: $(ECO1)/final.odb scripts/extract_layout.tcl
	mkdir -p $(ECO1)/flat
	$(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' DEF=$(ECO1)/final.def SPEF=$@ \
	  openroad -exit -no_init scripts/extract_layout.tcl > $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }

# views of the changed top, one session a corner, with the release 1.1
# partition's view of that corner
ECO1_VIEWS := $(ECO1_FINAL)/himachal_fc.lef $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_FINAL)/himachal_fc_$(corner).lib)
$(ECO1)/views.sig: $(ECO1)/final.odb $(ECO1)/flat/himachal_fc.spef FORCE
	$(call stamp,$< $(BANK_VIEWS) $(ECO1)/flat/himachal_fc.spef flow/common/views.tcl constraints/himachal_fc_func.sdc $(FLOW_TOOLS))
$(ECO1_FINAL)/himachal_fc.lef: $(ECO1)/views.sig
	mkdir -p $(ECO1_FINAL)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call layout,$(LAYOUT_ENV) DESIGN_NAME=himachal_fc RESULTS_DIR=$(ECO1) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' \
	  CORNER=$(corner) LIB_FILES='$(LIB_FILES_$(corner)) $(BANK_ROUTED)/hfc_bank_$(corner).lib' \
	  OPEN_SPEF=$(ECO1)/flat/himachal_fc.spef,\
	  flow/common/views.tcl,$(ECO1_FINAL)/views_$(corner).log);)
	$(call handoff_check,$(ECO1_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_FINAL)/himachal_fc_$(corner).spef))
$(filter %.lib,$(ECO1_VIEWS)) $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_FINAL)/himachal_fc_$(corner).spef): \
  $(ECO1_FINAL)/himachal_fc.lef ;
views-eco1: $(ECO1_VIEWS)

-include eco/checks.mk
