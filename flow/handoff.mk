# hand-off of both levels: views, constraints, the partition's pin order and
# port budgets, and the flat timing of each bank

HANDOFF := $(BUILD)/handoff
HANDOFF_BANK := $(HANDOFF)/hfc_bank
HANDOFF_TOP := $(HANDOFF)/himachal_fc
HANDOFF_BAD := $(BUILD)/handoff-bad
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

.PHONY: views-top

# $(call handoff_check,FILES): every file there and not empty
handoff_check = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# top views, one session a corner, each with the routed partition's view of
# that corner
TOP_ROUTED_VIEWS := $(TOP_FINAL)/himachal_fc.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/himachal_fc_$(corner).lib)
TOP_VIEW_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(TOP) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef'
$(TOP)/views.sig: $(TOP)/final.odb $(BANK_VIEWS) FORCE
	$(call stamp,$< $(BANK_VIEWS) flow/himachal_fc/views.tcl constraints/himachal_fc_func.sdc $(FLOW_TOOLS))
$(TOP_FINAL)/himachal_fc.lef: $(TOP)/views.sig
	mkdir -p $(TOP_FINAL)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call layout,$(TOP_VIEW_ENV) CORNER=$(corner) LIB_FILES='$(LIB_FILES_$(corner)) $(BANK_ROUTED)/hfc_bank_$(corner).lib',\
	  flow/himachal_fc/views.tcl,$(TOP_FINAL)/views_$(corner).log);)
	$(call handoff_check,$(TOP_ROUTED_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/himachal_fc_$(corner).spef))
$(filter %.lib,$(TOP_ROUTED_VIEWS)) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/himachal_fc_$(corner).spef): \
  $(TOP_FINAL)/himachal_fc.lef ;
views-top: $(TOP_ROUTED_VIEWS)

# pin order, from the routed partition and its eight placements
HANDOFF_PIN_ORDER := $(HANDOFF_BANK)/hfc_bank_pin_order.tsv
$(HANDOFF_PIN_ORDER): $(BANK)/final.odb $(TOP)/final.odb scripts/pin_order.py
	@mkdir -p $(@D)
	python3 scripts/pin_order.py --def $(BANK)/final.def --top-def $(TOP)/final.def --block hfc_bank --out $@
	$(call handoff_check,$@)

# port budgets: ports, directions and clocks of the routed partition in each
# mode, budgets from the sign-off configuration
$(BANK)/ports_%.tsv: $(BANK)/final.odb scripts/port_clocks.tcl constraints/hfc_bank_%.sdc
	$(call layout,$(BANK_VIEW_ENV) LIB_FILES='$(LIB_FILES_SS)' MODE=$* SDC=constraints/hfc_bank_$*.sdc REPORT=$@,\
	  scripts/port_clocks.tcl,$(@:.tsv=.log))
	$(call handoff_check,$@)

HANDOFF_BUDGETS := $(HANDOFF_BANK)/hfc_bank_port_budgets.tsv
$(HANDOFF_BUDGETS): $(foreach mode,$(HANDOFF_MODES),$(BANK)/ports_$(mode).tsv) scripts/port_budgets.py \
  signoff/hfc_bank.toml signoff/hfc_bank.limits.toml
	@mkdir -p $(@D)
	python3 scripts/port_budgets.py --config signoff/hfc_bank.toml --ports $(filter %.tsv,$^) --out $@
	$(call handoff_check,$@)
