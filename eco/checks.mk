# own checks of engineering change 1 on the changed top

ECO1_CHECKS := $(ECO1)/checks
ECO1_BAD := $(ECO1_CHECKS)/bad
ECO1_FLAT := $(ECO1)/flat
SCAN_RECORD := $(BUILD)/scan_record
TOP_OWN_CHAINS := 96-127

.PHONY: scan-record-eco1 check-scan-record check-scan-record-fails scan-table-eco1 scan-table-eco1-fails \
  eco1-checks eco1-checks-fails check-top-clock-eco1 check-top-clock-eco1-fails flat-timing-eco1 \
  flat-timing-eco1-fails flat-clock-eco1

# stitch record of the top's own chains, traced through a routed netlist
SCAN_RECORD_LEFS = $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS) \
  $(BANK_ROUTED)/hfc_bank.lef
scan_record = python3 scripts/scan_chains.py --netlist $(1) $(foreach lef,$(SCAN_RECORD_LEFS),--lef $(lef)) \
  --chains $(TOP_OWN_CHAINS) --out $(2) > $(3)

$(ECO1)/scan_chains.tsv: $(ECO1)/final.odb scripts/scan_chains.py scripts/check_chains.py
	$(call scan_record,$(ECO1)/final.v,$@,$(ECO1)/scan_chains.log) || { tail -3 $(ECO1)/scan_chains.log; exit 1; }

# chains whose length or inversion the change moved
scan-record-eco1: $(ECO1)/scan_chains.tsv
	@awk -F'\t' 'FNR == 1 { next } NR == FNR { before[$$1] = $$3; next } \
	  !($$1 in before) { print "chain " $$1 ": not in the release record"; status = 1; next } \
	  before[$$1] != $$3 { printf "chain %s: %d flops, %s, in the top; %d flops, %s, after the change\n", $$1, \
	    before[$$1], before[$$1] % 2 ? "inverting" : "not inverting", $$3, $$3 % 2 ? "inverting" : "not inverting"; changed++ } \
	  END { print "changed chains: " changed + 0; exit status }' $(TOP)/scan_chains.tsv $<

# the record traced through the release netlist must equal the stitch's own
check-scan-record: $(TOP)/final.odb scripts/scan_chains.py
	mkdir -p $(SCAN_RECORD)
	$(call scan_record,$(TOP)/final.v,$(SCAN_RECORD)/himachal_fc.tsv,$(SCAN_RECORD)/himachal_fc.log) \
	  || { tail -3 $(SCAN_RECORD)/himachal_fc.log; exit 1; }
	cmp $(TOP)/scan_chains.tsv $(SCAN_RECORD)/himachal_fc.tsv
	@echo "the traced record equals $(TOP)/scan_chains.tsv"

# a copy of the release netlist with one scan input tied low
check-scan-record-fails: $(TOP)/final.odb scripts/scan_chains.py
	mkdir -p $(SCAN_RECORD)/bad
	sed "0,/\.SI(\([^)]*\))/s//.SI(1'b0)/" $(TOP)/final.v > $(SCAN_RECORD)/bad/cut_chain.v
	@$(call must_fail,{ $(call scan_record,$(SCAN_RECORD)/bad/cut_chain.v,$(SCAN_RECORD)/bad/cut_chain.tsv,$(SCAN_RECORD)/bad/cut_chain.log) \
	  && cmp $(TOP)/scan_chains.tsv $(SCAN_RECORD)/bad/cut_chain.tsv; },$(SCAN_RECORD)/bad/cut_chain.log,the cut chain,cannot trace)
	@grep -h 'cannot trace' $(SCAN_RECORD)/bad/cut_chain.log

# hand-off scan table of the whole changed top
ECO1_SCAN_TABLE := $(HANDOFF)/himachal_fc_eco1/himachal_fc_scan_chains.tsv
scan_table = python3 scripts/scan_table.py --bank-chains $(BANK)/scan_chains.tsv --banks $(TOP_BANKS) --top-chains $(1)

$(ECO1_SCAN_TABLE): $(ECO1)/scan_chains.tsv $(BANK)/scan_chains.tsv scripts/scan_table.py
	@mkdir -p $(@D)
	$(call scan_table,$<) --out $@

scan-table-eco1: $(ECO1_SCAN_TABLE)
	$(call scan_table,$(ECO1)/scan_chains.tsv) --check $<

# a copy with the third chain one flop longer
scan-table-eco1-fails: $(ECO1_SCAN_TABLE)
	mkdir -p $(ECO1_BAD)
	awk 'BEGIN { FS = OFS = "\t" } NR == 4 { $$3 += 1 } { print }' $< > $(ECO1_BAD)/scan_table.tsv
	@$(call must_fail,$(call scan_table,$(ECO1)/scan_chains.tsv) --check $(ECO1_BAD)/scan_table.tsv > $(ECO1_BAD)/scan_table.log,\
	  $(ECO1_BAD)/scan_table.log,the table with one length changed,scan_table: FAIL)

# the top's own checks on the changed layout. The layouts are brought up to
# date here, and -o keeps the sub-make from walking the release's stages
# again; their stamps would rewrite files in the release build.
ECO1_CHECK_FLAGS = --no-print-directory -o $(ECO1)/scan_chains.tsv -o $(BANK)/final.odb \
  -o $(BANK_ROUTED)/hfc_bank.lef TOP_CHECKED=$(ECO1) TOP_CHECKS=$(ECO1_CHECKS)

eco1-checks: $(ECO1)/scan_chains.tsv $(BANK)/final.odb check-top-clock-eco1
	$(MAKE) $(ECO1_CHECK_FLAGS) sim-top-scan sim-top-reset check-top-cells check-pins check-chains

eco1-checks-fails: $(ECO1)/scan_chains.tsv $(BANK)/final.odb check-top-clock-eco1-fails
	$(MAKE) $(ECO1_CHECK_FLAGS) sim-top-scan-fails sim-top-reset-fails check-top-cells-fails check-pins-fails check-chains-fails

# clock report of the changed top, on its DEF and the router's parasitics
check-top-clock-eco1: $(ECO1)/final.odb
	mkdir -p $(ECO1_FINAL)
	$(foreach corner,SS TT FF,$(call top_clock_report,$(corner),$(ECO1)/final.def,$(ECO1)/final.spef,$(ECO1_FINAL)/clock_$(corner).tsv,$(BANK_ROUTED)/clock_$(corner).tsv);)
	@cat $(foreach corner,SS TT FF,$(ECO1_FINAL)/clock_$(corner).tsv)

check-top-clock-eco1-fails: $(ECO1)/final.odb
	mkdir -p $(ECO1_BAD)
	grep -v insertion_mean_ps $(BANK_ROUTED)/clock_SS.tsv > $(ECO1_BAD)/bank_clock_SS.tsv
	@if $(call top_clock_run,SS,$(ECO1)/final.def,$(ECO1)/final.spef,$(ECO1_BAD)/clock_SS.tsv,$(ECO1_BAD)/bank_clock_SS.tsv); then \
	  echo "the report passed without the partition's insertion delay"; exit 1; \
	elif grep -q 'no insertion delay' $(ECO1_BAD)/clock_SS.log; then \
	  echo "the report failed without the partition's insertion delay, as it must"; \
	else tail -5 $(ECO1_BAD)/clock_SS.log; echo "the report stopped for another cause"; exit 1; fi

# flat timing of both levels with the changed top, the partition taken as
# the release's flat run takes it; in func mode the new cells' worst paths
# are added, the cells named by the change record
eco1_flat_env = $(call flat_env,$(1),$(2)) TOP_NETLIST=$(ECO1)/final.v TOP_SPEF=$(ECO1_FLAT)/himachal_fc.spef \
  REPORT=$(ECO1_FLAT)/$(1)_$(2).tsv
ECO1_CELLS = CELLS="$$(awk -F'\t' '$$1 == "cell_added" { print $$2 }' $(ECO1)/eco_changes.tsv)"

flat-timing-eco1: $(TOP_FLAT)/hfc_bank.spef $(ECO1_FLAT)/himachal_fc.spef
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call layout,$(call eco1_flat_env,$(mode),$(corner)) $(if $(filter func,$(mode)),$(ECO1_CELLS)),\
	  scripts/flat_timing.tcl,$(ECO1_FLAT)/$(mode)_$(corner).log);))
	# both tables are written and shown before either verdict stops the target
	python3 scripts/bank_slack_table.py $(foreach mode,func shift,$(foreach corner,SS FF,$(ECO1_FLAT)/$(mode)_$(corner).tsv)) \
	  --out runs/himachal_fc_eco1_bank_slack.rst; banks=$$?; \
	python3 scripts/cell_slack_table.py $(ECO1_FLAT)/func_SS.tsv $(ECO1_FLAT)/func_FF.tsv --changes $(ECO1)/eco_changes.tsv \
	  --out runs/himachal_fc_eco1_cell_slack.rst; cells=$$?; \
	test $$banks -eq 0 -a $$cells -eq 0

# a cell name that matches nothing must stop the run, and a report without
# one cell's rows or with one cell's hold below zero must fail the table
flat-timing-eco1-fails: $(TOP_FLAT)/hfc_bank.spef $(ECO1_FLAT)/himachal_fc.spef $(ECO1_FLAT)/func_SS.tsv $(ECO1_FLAT)/func_FF.tsv
	mkdir -p $(ECO1_BAD)
	@if $(call layout_status,$(call eco1_flat_env,func,SS) REPORT=$(ECO1_BAD)/func_SS.tsv CELLS=bypass_missing_gate,\
	  scripts/flat_timing.tcl,$(ECO1_BAD)/func_SS.log); then echo "flat timing passed a cell that does not exist"; exit 1; \
	elif grep -q 'no cell bypass_missing_gate' $(ECO1_BAD)/func_SS.log; then \
	  echo "flat timing stopped on a cell that does not exist, as it must"; \
	else tail -5 $(ECO1_BAD)/func_SS.log; echo "flat timing stopped for another cause"; exit 1; fi
	grep -v bypass_read_gate $(ECO1_FLAT)/func_SS.tsv > $(ECO1_BAD)/func_SS_cut.tsv
	@$(call must_fail,python3 scripts/cell_slack_table.py $(ECO1_BAD)/func_SS_cut.tsv $(ECO1_FLAT)/func_FF.tsv \
	  --changes $(ECO1)/eco_changes.tsv --out $(ECO1_BAD)/cell_slack.rst > $(ECO1_BAD)/cell_slack.log,\
	  $(ECO1_BAD)/cell_slack.log,the report without bypass_read_gate,FAIL. [0-9]+ figures missing)
	$(call plant_slack,bypass_read_gate,through_hold) $(ECO1_FLAT)/func_FF.tsv > $(ECO1_BAD)/func_FF_low.tsv
	@$(call must_fail,python3 scripts/cell_slack_table.py $(ECO1_FLAT)/func_SS.tsv $(ECO1_BAD)/func_FF_low.tsv \
	  --changes $(ECO1)/eco_changes.tsv --out $(ECO1_BAD)/cell_slack_low.rst > $(ECO1_BAD)/cell_slack_low.log,\
	  $(ECO1_BAD)/cell_slack_low.log,bypass_read_gate's hold at -0.01 ps,func FF bypass_read_gate through_hold is -0.01 ps. below zero)
	@grep -h 'below zero' $(ECO1_BAD)/cell_slack_low.log

# clock balance of both levels in flat timing, the new register traced too
ECO1_CLOCK_TRACE = $(FLAT_CLOCK_TRACE) u_config.bypass$$_SDFFE_PP0P_/CLK
flat-clock-eco1: $(TOP_FLAT)/hfc_bank.spef $(ECO1_FLAT)/himachal_fc.spef
	$(foreach corner,SS FF,$(call layout,$(call flat_clock_env,$(corner),$(ECO1_FLAT)/clock_$(corner).tsv) \
	  TOP_NETLIST=$(ECO1)/final.v TOP_SPEF=$(ECO1_FLAT)/himachal_fc.spef TRACE='$(ECO1_CLOCK_TRACE)',\
	  scripts/flat_clock.tcl,$(ECO1_FLAT)/clock_$(corner).log);)
	@cat $(foreach corner,SS FF,$(ECO1_FLAT)/clock_$(corner).tsv)
