# engineering change 1, the lookup bypass, on the routed top:
# the patched copy of the RTL and testbench, its synthesis for equivalence,
# and the edit of the routed database

include tools/eco.mk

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

# the edit on the top's routed, filled database, both timing
# corners loaded as in the top's ECO
ECO1_FINAL := $(ECO1)/final
ECO1_ENV = $(LAYOUT_ENV) DESIGN_NAME=himachal_fc MAX_ROUTING_LAYER=M7 RESULTS_DIR=$(ECO1) \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' \
  LIB_FILES_SLOW='$(LIB_FILES_SS) $(BANK_ROUTED)/hfc_bank_SS.lib' \
  LIB_FILES_FAST='$(LIB_FILES_FF) $(BANK_ROUTED)/hfc_bank_FF.lib'
ECO1_TOOLS := $(FLOW_TOOLS) flow/common/corners.tcl flow/common/parasitics.tcl constraints/himachal_fc_func.sdc

.PHONY: eco1 final-eco1 gds-eco1 views-eco1

$(ECO1)/eco.sig: $(TOP)/final.odb FORCE
	$(call stamp,$< eco/bypass.tcl flow/common/eco.tcl $(ECO1_TOOLS))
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

# views of the changed top, one session a corner, with the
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

# nets whose routing differs from the top's, and the frozen check's
# exceptions made from them and the change record
$(ECO1)/changed_nets.tsv: $(ECO1)/final.odb scripts/changed_nets.py
	python3 scripts/changed_nets.py $(TOP)/final.def $(ECO1)/final.def --out $@

.PHONY: check-eco1-exceptions check-eco1-exceptions-fails write-eco1-exceptions
ECO1_EXCEPTIONS = python3 scripts/frozen_exceptions.py --changes $(ECO1)/eco_changes.tsv --nets $(ECO1)/changed_nets.tsv
check-eco1-exceptions: $(ECO1)/changed_nets.tsv scripts/frozen_exceptions.py
	$(ECO1_EXCEPTIONS) --config signoff/himachal_fc_eco1.toml
write-eco1-exceptions: $(ECO1)/changed_nets.tsv scripts/frozen_exceptions.py
	$(ECO1_EXCEPTIONS) --config signoff/himachal_fc_eco1.toml --write

# a copy of the configuration with one rerouted net left out must fail
check-eco1-exceptions-fails: $(ECO1)/changed_nets.tsv scripts/frozen_exceptions.py
	mkdir -p $(ECO1)/bad
	awk '/nets that the router rerouted/ { skip = 1; print; next } skip == 1 { skip = 2; next } { print }' \
	  signoff/himachal_fc_eco1.toml > $(ECO1)/bad/exceptions.toml
	@if $(ECO1_EXCEPTIONS) --config $(ECO1)/bad/exceptions.toml > $(ECO1)/bad/exceptions.log 2>&1; then \
	  echo "the exceptions check passed a list without one rerouted net"; exit 1; \
	elif grep -q 'frozen_exceptions: FAIL' $(ECO1)/bad/exceptions.log; then \
	  grep differs $(ECO1)/bad/exceptions.log; echo "the exceptions check failed on a list without one rerouted net, as it must"; \
	else cat $(ECO1)/bad/exceptions.log; echo "the exceptions check reached no verdict"; exit 1; fi

# sign-off of the change, after the top's own whole run
.PHONY: signoff-eco1 signoff-eco1-timing
ECO1_SIGNOFF_INPUTS := $(ECO1_FINAL)/himachal_fc.gds $(ECO1)/synth.v $(ECO1_SRC)/patched
signoff-eco1-timing: $(ECO1_SIGNOFF_INPUTS)
	signoff run -j 8 signoff/himachal_fc_eco1.toml --only slack,electrical,clocks --out $(BUILD)/signoff-eco1-timing
signoff-eco1: $(ECO1_SIGNOFF_INPUTS) check-eco1-exceptions
	signoff run -j 8 signoff/himachal_fc_eco1.toml --out $(BUILD)/signoff-eco1

# hand-off of the changed top beside the top's: netlist, GDS, LEF,
# Liberty and SPEF at each corner, both modes' SDCs, the scan table and the
# flat timing of both levels with the changed top
HANDOFF_ECO1 := $(HANDOFF)/himachal_fc_eco1
.PHONY: handoff-eco1
$(HANDOFF_ECO1)/himachal_fc.v: $(ECO1)/final.odb
	$(call handoff_copy,$(ECO1)/final.v)
$(HANDOFF_ECO1)/%: $(ECO1_FINAL)/%
	$(call handoff_copy,$<)
$(HANDOFF_ECO1)/%.sdc: constraints/%.sdc
	$(call handoff_copy,$<)
$(HANDOFF_ECO1)/himachal_fc_bank_slack.rst: flat-timing-eco1
	$(call handoff_copy,runs/himachal_fc_eco1_bank_slack.rst)
$(HANDOFF_ECO1)/flat/%.tsv: flat-timing-eco1
	$(call handoff_copy,$(ECO1)/flat/$*.tsv)

ECO1_HANDOFF_FILES := $(addprefix $(HANDOFF_ECO1)/,himachal_fc.v himachal_fc.gds himachal_fc.lef \
  $(foreach corner,$(HANDOFF_CORNERS),himachal_fc_$(corner).lib himachal_fc_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),himachal_fc_$(mode).sdc) \
  himachal_fc_bank_slack.rst $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,flat/$(mode)_$(corner).tsv)) \
  himachal_fc_scan_chains.tsv)
handoff-eco1: $(ECO1_HANDOFF_FILES) scan-table-eco1
	$(call check_boundary,$(HANDOFF_ECO1)/himachal_fc_func.sdc,$(HANDOFF_ECO1)/himachal_fc_shift.sdc)
handoff: handoff-eco1

# the changed netlist against the resynthesized patched RTL, register by
# register, the partitions taken as their slow view; it stands in
# for sign-off's equiv on the registers that sign-off leaves undecided
.PHONY: equivalence-eco1 equivalence-eco1-fails
ECO1_EQUIVALENCE_LIBS = $(LIB_FILES_SS) $(abspath $(BANK_ROUTED)/hfc_bank_SS.lib)
equivalence-eco1: $(ECO1)/final.odb $(ECO1)/synth.v
	$(call equivalence_netlists,himachal_fc,$(ECO1)/synth.v,$(ECO1)/final.v,$(ECO1)/equivalence,$(ECO1_EQUIVALENCE_LIBS))

# a copy of the changed netlist whose learn gate no longer takes the bit
equivalence-eco1-fails: $(ECO1)/final.odb $(ECO1)/synth.v
	mkdir -p $(ECO1)/bad
	awk '/ bypass_learn_gate / { gate = 1 } gate && sub(/\.B\(bypass\)/, ".B(1\x27b0)") { gate = 0 } { print }' \
	  $(ECO1)/final.v > $(ECO1)/bad/ungated_learn.v
	@if cmp -s $(ECO1)/final.v $(ECO1)/bad/ungated_learn.v; then echo "the bad copy equals the netlist"; exit 1; fi
	@if $(call equivalence_netlists,himachal_fc,$(ECO1)/synth.v,$(ECO1)/bad/ungated_learn.v,$(ECO1)/bad/equivalence,$(ECO1_EQUIVALENCE_LIBS)) \
	  > $(ECO1)/bad/equivalence.log 2>&1; then \
	  echo "the equivalence passed a netlist whose learn gate ignores the bit"; exit 1; \
	elif grep -q 'NOT EQUIVALENT\|exit 1)' $(ECO1)/bad/equivalence.log; then \
	  grep -m 2 'Verdict\|FAIL' $(ECO1)/bad/equivalence.log; echo "the equivalence failed on the ungated learn request, as it must"; \
	else tail -5 $(ECO1)/bad/equivalence.log; echo "the equivalence reached no verdict on the bad copy"; exit 1; fi

# after make handoff: the changed top's port groups timed flat, on its
# netlist and through its Liberty view, as view-context does for the top
.PHONY: view-context-eco1
view-context-eco1: handoff-eco1
	$(MAKE) view-context HANDOFF_TOP=$(HANDOFF_ECO1) VIEW_CONTEXT=$(BUILD)/view_context_eco1
