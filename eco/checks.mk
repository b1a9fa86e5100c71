# own checks of engineering change 1 on the changed top

ECO1_CHECKS := $(ECO1)/checks
ECO1_BAD := $(ECO1_CHECKS)/bad
SCAN_RECORD := $(BUILD)/scan_record
TOP_OWN_CHAINS := 96-127

.PHONY: scan-record-eco1 check-scan-record check-scan-record-fails scan-table-eco1 scan-table-eco1-fails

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
	  before[$$1] != $$3 { printf "chain %s: %d flops, %s, in release 1.1; %d flops, %s, after the change\n", $$1, \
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

$(ECO1_SCAN_TABLE): $(ECO1)/scan_chains.tsv scripts/scan_table.py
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
