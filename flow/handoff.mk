# hand-off of both levels: views, constraints, the partition's pin order and
# port budgets, and the flat timing of each bank

HANDOFF := $(BUILD)/handoff
HANDOFF_BANK := $(HANDOFF)/hfc_bank
HANDOFF_TOP := $(HANDOFF)/himachal_fc
HANDOFF_BAD := $(BUILD)/handoff-bad
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

.PHONY: handoff handoff-fails views-top

# $(call handoff_check,FILES): every file there and not empty
handoff_check = @for file in $(1); do test -s $$file || { echo "handoff: $$file is missing or empty"; exit 1; }; done

# $(call handoff_copy,SOURCE)
define handoff_copy
	@mkdir -p $(@D)
	cp $(1) $@
	$(call handoff_check,$@)
endef

# $(call handoff_compare,COMMITTED,REBUILT)
handoff_compare = diff -u $(1) $(2)

# top views, one session a corner, each with the routed partition's view of
# that corner
TOP_ROUTED_VIEWS := $(TOP_FINAL)/himachal_fc.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/himachal_fc_$(corner).lib)
TOP_VIEW_ENV = $(LAYOUT_ENV) DESIGN_NAME=himachal_fc RESULTS_DIR=$(TOP) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef'
$(TOP)/views.sig: $(TOP)/final.odb $(BANK_VIEWS) $(TOP_FLAT)/himachal_fc.spef FORCE
	$(call stamp,$< $(BANK_VIEWS) $(TOP_FLAT)/himachal_fc.spef flow/common/views.tcl constraints/himachal_fc_func.sdc $(FLOW_TOOLS))
$(TOP_FINAL)/himachal_fc.lef: $(TOP)/views.sig
	mkdir -p $(TOP_FINAL)
	$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call layout,$(TOP_VIEW_ENV) CORNER=$(corner) LIB_FILES='$(LIB_FILES_$(corner)) $(BANK_ROUTED)/hfc_bank_$(corner).lib' \
	  OPEN_SPEF=$(TOP_FLAT)/himachal_fc.spef,\
	  flow/common/views.tcl,$(TOP_FINAL)/views_$(corner).log);)
	$(call handoff_check,$(TOP_ROUTED_VIEWS) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/himachal_fc_$(corner).spef))
$(filter %.lib,$(TOP_ROUTED_VIEWS)) $(foreach corner,$(HANDOFF_CORNERS),$(TOP_FINAL)/himachal_fc_$(corner).spef): \
  $(TOP_FINAL)/himachal_fc.lef ;
views-top: $(TOP_ROUTED_VIEWS)

# the partition's views write its parasitics too
$(foreach corner,$(HANDOFF_CORNERS),$(BANK_FINAL)/hfc_bank_$(corner).spef): $(BANK_FINAL)/hfc_bank.lef ;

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

# copies
$(HANDOFF_BANK)/hfc_bank.v: $(BANK)/final.odb
	$(call handoff_copy,$(BANK)/final.v)
$(HANDOFF_TOP)/himachal_fc.v: $(TOP)/final.odb
	$(call handoff_copy,$(TOP)/final.v)
$(HANDOFF_BANK)/%: $(BANK_FINAL)/%
	$(call handoff_copy,$<)
$(HANDOFF_TOP)/%: $(TOP_FINAL)/%
	$(call handoff_copy,$<)
$(HANDOFF_BANK)/%.sdc: constraints/%.sdc
	$(call handoff_copy,$<)
$(HANDOFF_TOP)/%.sdc: constraints/%.sdc
	$(call handoff_copy,$<)

# the flat run is redone on every hand-off, so that its table belongs to the
# layouts handed off
$(HANDOFF_TOP)/himachal_fc_bank_slack.rst: flat-timing
	$(call handoff_copy,runs/himachal_fc_bank_slack.rst)
$(HANDOFF_TOP)/flat/%.tsv: flat-timing
	$(call handoff_copy,$(TOP_FLAT)/$*.tsv)

HANDOFF_FILES := \
  $(addprefix $(HANDOFF_BANK)/,hfc_bank.v hfc_bank.gds hfc_bank.lef \
    $(foreach corner,$(HANDOFF_CORNERS),hfc_bank_$(corner).lib hfc_bank_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),hfc_bank_$(mode).sdc)) \
  $(HANDOFF_PIN_ORDER) $(HANDOFF_BUDGETS) \
  $(addprefix $(HANDOFF_TOP)/,himachal_fc.v himachal_fc.gds himachal_fc.lef \
    $(foreach corner,$(HANDOFF_CORNERS),himachal_fc_$(corner).lib himachal_fc_$(corner).spef) \
    $(foreach mode,$(HANDOFF_MODES),himachal_fc_$(mode).sdc) \
    himachal_fc_bank_slack.rst $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,flat/$(mode)_$(corner).tsv)))

# $(call check_boundary,FUNC_SDC,SHIFT_SDC): the top's SDCs carry every
# constraint that the integration notes list beside the views
check_boundary = python3 scripts/check_boundary.py --doc doc/integration.rst \
  --table 'Boundary constraints beside the views' --sdc func=$(1) --sdc shift=$(2)

# the rebuilt pin order and budgets must equal the committed ones
handoff: $(HANDOFF_FILES)
	@for name in pin_order port_budgets; do \
	  $(call handoff_compare,handoff/hfc_bank_$$name.tsv,$(HANDOFF_BANK)/hfc_bank_$$name.tsv) \
	  || { echo "handoff: the rebuilt hfc_bank_$$name.tsv differs from handoff/hfc_bank_$$name.tsv"; exit 1; }; \
	done
	$(call check_boundary,$(HANDOFF_TOP)/himachal_fc_func.sdc,$(HANDOFF_TOP)/himachal_fc_shift.sdc)
	python3 scripts/handoff_manifest.py $(HANDOFF) --out $(HANDOFF)/MANIFEST

# the same compare against copies with one row changed, a pin moved by 1 nm
# and an input budget 10 ps longer, which it must fail, and the boundary
# check on a copy of the func SDC without the false path to scan_out
BOUNDARY_DROPPED := set_false_path -to [get_ports {scan_out[*]}]
handoff-fails: $(HANDOFF_PIN_ORDER) $(HANDOFF_BUDGETS) $(HANDOFF_TOP)/himachal_fc_func.sdc $(HANDOFF_TOP)/himachal_fc_shift.sdc
	mkdir -p $(HANDOFF_BAD)
	awk 'BEGIN { FS = OFS = "\t" } !/^#/ && ++row == 3 { $$6 = sprintf("%.3f", $$6 + 0.001) } { print }' \
	  handoff/hfc_bank_pin_order.tsv > $(HANDOFF_BAD)/hfc_bank_pin_order.tsv
	awk 'BEGIN { FS = OFS = "\t" } !/^#/ && $$4 == "timed" && !changed { $$7 += 10; changed = 1 } { print }' \
	  handoff/hfc_bank_port_budgets.tsv > $(HANDOFF_BAD)/hfc_bank_port_budgets.tsv
	@for name in pin_order port_budgets; do \
	  $(call handoff_compare,$(HANDOFF_BAD)/hfc_bank_$$name.tsv,$(HANDOFF_BANK)/hfc_bank_$$name.tsv) \
	    > $(HANDOFF_BAD)/$$name.diff; status=$$?; \
	  changed=$$(grep -c '^[-+][^-+]' $(HANDOFF_BAD)/$$name.diff); \
	  if [ $$status -eq 0 ]; then echo "the compare passed a changed hfc_bank_$$name.tsv"; exit 1; \
	  elif [ $$status -eq 1 ] && [ "$$changed" -eq 2 ]; then \
	    grep '^[-+][^-+]' $(HANDOFF_BAD)/$$name.diff; \
	    echo "the compare failed on the changed hfc_bank_$$name.tsv, as it must"; \
	  else cat $(HANDOFF_BAD)/$$name.diff; echo "the compare reached no verdict on hfc_bank_$$name.tsv"; exit 1; fi; \
	done
	grep -v -x -F '$(BOUNDARY_DROPPED)' $(HANDOFF_TOP)/himachal_fc_func.sdc > $(HANDOFF_BAD)/himachal_fc_func.sdc
	@test $$(($$(wc -l < $(HANDOFF_TOP)/himachal_fc_func.sdc) - $$(wc -l < $(HANDOFF_BAD)/himachal_fc_func.sdc))) -eq 1 \
	  || { echo "the copy of the func SDC does not lack exactly one line"; exit 1; }
	@if $(call check_boundary,$(HANDOFF_BAD)/himachal_fc_func.sdc,$(HANDOFF_TOP)/himachal_fc_shift.sdc) \
	  2> $(HANDOFF_BAD)/boundary.log; then \
	  echo "the boundary check passed an SDC without the false path to scan_out"; exit 1; \
	elif grep -q -F 'lacks "$(BOUNDARY_DROPPED)"' $(HANDOFF_BAD)/boundary.log; then \
	  cat $(HANDOFF_BAD)/boundary.log; echo "the boundary check failed on the SDC without the false path to scan_out, as it must"; \
	else cat $(HANDOFF_BAD)/boundary.log; echo "the boundary check failed for another cause"; exit 1; fi

# port slack of the top's delivered views against flat timing of both levels,
# on the hand-off's netlists, parasitics and constraints. The netlist context
# goes first, since it finds the reference register that the Liberty context
# counts the budgets from.
VIEW_CONTEXT := $(BUILD)/view_context
VIEW_CONTEXT_CORNERS := SS TT FF
VIEW_CONTEXT_THREADS ?= 4
VIEW_CONTEXT_RUNS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(VIEW_CONTEXT_CORNERS),$(mode)_$(corner)))

.PHONY: view-context view-context-fails

# $(call view_env,CONTEXT,MODE,CORNER,REPORT)
view_env = $(LAYOUT_ENV) CONTEXT=$(1) MODE=$(2) CORNER=$(3) THREADS=$(VIEW_CONTEXT_THREADS) \
  SDC=$(HANDOFF_TOP)/himachal_fc_$(2).sdc TOP_NETLIST=$(HANDOFF_TOP)/himachal_fc.v \
  REPORT=$(4) REFERENCE=$(4:.tsv=.ref)
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))
VIEW_SDCS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOP)/himachal_fc_$(mode).sdc)

$(VIEW_CONTEXT)/flat_%.tsv: scripts/view_context.tcl $(HANDOFF_TOP)/himachal_fc.v $(HANDOFF_BANK)/hfc_bank.v $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CONTEXT_CORNERS),$(HANDOFF_TOP)/himachal_fc_$(corner).spef $(HANDOFF_BANK)/hfc_bank_$(corner).spef)
	@mkdir -p $(@D)
	$(call layout,$(call view_env,flat,$(call view_mode,$*),$(call view_corner,$*),$@) \
	  LIB_FILES='$(LIB_FILES_$(call view_corner,$*))' BANK_NETLIST=$(HANDOFF_BANK)/hfc_bank.v \
	  TOP_SPEF=$(HANDOFF_TOP)/himachal_fc_$(call view_corner,$*).spef BANK_SPEF=$(HANDOFF_BANK)/hfc_bank_$(call view_corner,$*).spef,\
	  scripts/view_context.tcl,$(@:.tsv=.log))

$(VIEW_CONTEXT)/netlist_%.tsv: scripts/view_context.tcl $(HANDOFF_TOP)/himachal_fc.v $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CONTEXT_CORNERS),$(HANDOFF_TOP)/himachal_fc_$(corner).spef $(HANDOFF_BANK)/hfc_bank_$(corner).lib)
	@mkdir -p $(@D)
	$(call layout,$(call view_env,netlist,$(call view_mode,$*),$(call view_corner,$*),$@) \
	  LIB_FILES='$(LIB_FILES_$(call view_corner,$*)) $(HANDOFF_BANK)/hfc_bank_$(call view_corner,$*).lib' \
	  TOP_SPEF=$(HANDOFF_TOP)/himachal_fc_$(call view_corner,$*).spef,\
	  scripts/view_context.tcl,$(@:.tsv=.log))

# the chip-level wrapper, whose ports are the Liberty cell's and the LEF's
$(VIEW_CONTEXT)/chip_%.v: $(HANDOFF_TOP)/himachal_fc_%.lib $(HANDOFF_TOP)/himachal_fc.lef scripts/view_wrapper.py
	@mkdir -p $(@D)
	python3 scripts/view_wrapper.py --lib $< --lef $(HANDOFF_TOP)/himachal_fc.lef --cell himachal_fc \
	  --module himachal_fc_chip --instance u_fc --out $@

# $(call liberty_context,MODE,CORNER,LIBERTY,REPORT), with the wrapper
# beside the report
liberty_context = $(call layout,$(call view_env,liberty,$(1),$(2),$(4)) LIB_FILES='$(LIB_FILES_$(2)) $(3)' \
  WRAPPER=$(dir $(4))chip_$(2).v REFERENCE_IN=$(VIEW_CONTEXT)/netlist_$(1)_$(2).ref,scripts/view_context.tcl,$(4:.tsv=.log))

$(VIEW_CONTEXT)/liberty_%.tsv: scripts/view_context.tcl $(VIEW_CONTEXT)/netlist_%.tsv $(VIEW_SDCS) \
  $(foreach corner,$(VIEW_CONTEXT_CORNERS),$(VIEW_CONTEXT)/chip_$(corner).v $(HANDOFF_TOP)/himachal_fc_$(corner).lib)
	$(call liberty_context,$(call view_mode,$*),$(call view_corner,$*),$(HANDOFF_TOP)/himachal_fc_$(call view_corner,$*).lib,$@)

# The top's Liberty is written in func mode, where the scan inputs are false
# paths from the port, and the writer keeps no arc on them. Shift mode cannot
# time them through it.
VIEW_CONTEXT_ABSENT := liberty:scan_inputs:shift liberty:ring_scan_input:shift

$(VIEW_CONTEXT)/view_context.tsv: scripts/view_context_table.py \
  $(foreach context,flat netlist liberty,$(foreach run,$(VIEW_CONTEXT_RUNS),$(VIEW_CONTEXT)/$(context)_$(run).tsv))
	python3 scripts/view_context_table.py $(filter %.tsv,$^) $(addprefix --absent ,$(VIEW_CONTEXT_ABSENT)) --out $@

view-context: $(VIEW_CONTEXT)/view_context.tsv

# the Liberty context on a copy of the slow view with the arcs of
# lookup_valid taken out, which it must fail on that port
VIEW_CONTEXT_BAD := $(BUILD)/view_context-bad
view-context-fails: $(VIEW_CONTEXT)/netlist_func_SS.tsv $(HANDOFF_TOP)/himachal_fc_SS.lib $(HANDOFF_TOP)/himachal_fc.lef
	mkdir -p $(VIEW_CONTEXT_BAD)
	awk '/^ *pin\("lookup_valid"\)/ { port = 1 } \
	  port && /timing\(\)/ { arc = 1 } \
	  arc { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) arc = 0; next } \
	  port { level += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!level) port = 0 } \
	  { print }' $(HANDOFF_TOP)/himachal_fc_SS.lib > $(VIEW_CONTEXT_BAD)/himachal_fc_SS.lib
	@arcs=$$(awk '/^ *pin\("lookup_valid"\)/,/^    }/' $(HANDOFF_TOP)/himachal_fc_SS.lib | grep -c 'timing()'); \
	  left=$$(awk '/^ *pin\("lookup_valid"\)/,/^    }/' $(VIEW_CONTEXT_BAD)/himachal_fc_SS.lib | grep -c 'timing()'); \
	  echo "lookup_valid: $$arcs arcs in the view, $$left in the copy"; \
	  test $$arcs -gt 0 -a $$left -eq 0
	python3 scripts/view_wrapper.py --lib $(VIEW_CONTEXT_BAD)/himachal_fc_SS.lib --lef $(HANDOFF_TOP)/himachal_fc.lef \
	  --cell himachal_fc --module himachal_fc_chip --instance u_fc --out $(VIEW_CONTEXT_BAD)/chip_SS.v
	@if ( $(call liberty_context,func,SS,$(VIEW_CONTEXT_BAD)/himachal_fc_SS.lib,$(VIEW_CONTEXT_BAD)/liberty_func_SS.tsv) ) \
	  > /dev/null 2>&1; then \
	  echo "the Liberty context passed a view without the arcs of lookup_valid"; exit 1; \
	elif grep -q 'lookup_valid has no setup path' $(VIEW_CONTEXT_BAD)/liberty_func_SS.log; then \
	  grep 'lookup_valid has no' $(VIEW_CONTEXT_BAD)/liberty_func_SS.log; \
	  echo "the Liberty context failed on lookup_valid, as it must"; \
	else tail -5 $(VIEW_CONTEXT_BAD)/liberty_func_SS.log; echo "the Liberty context failed for another cause"; exit 1; fi
