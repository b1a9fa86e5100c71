# top level's own checks: netlist simulations of both levels, cells, pins and
# scan chains

ifndef simulate_threads
include tools/backend.mk
endif

TOP_CHECKS := $(BUILD)/topchecks
TOP_CHECKS_BAD := $(TOP_CHECKS)/bad
TOP_BANKS := 8

# the layouts checked: the routed ones, made through their own targets, or a
# copy that top-checks-copy made, for a layout that is being rewritten
# (make check-pins TOP_CHECKED=build/topchecks/layout/himachal_fc
# BANK_CHECKED=build/topchecks/layout/hfc_bank)
TOP_CHECKED ?= $(TOP)
BANK_CHECKED ?= $(BANK)
TOP_CHECKED_FILES := $(addprefix $(TOP_CHECKED)/,final.v final.def scan_chains.tsv)
BANK_CHECKED_FILES := $(addprefix $(BANK_CHECKED)/,final.v final.def scan_chains.tsv final/hfc_bank.lef)
TOP_LAYOUT := $(if $(filter $(TOP),$(TOP_CHECKED)),$(TOP)/final.odb,$(TOP_CHECKED_FILES))
BANK_LAYOUT := $(if $(filter $(BANK),$(BANK_CHECKED)),$(BANK)/final.odb $(BANK)/final/hfc_bank.lef,$(BANK_CHECKED_FILES))

.PHONY: top-checks top-checks-fails top-checks-copy sim-top-scan sim-top-scan-fails \
  sim-top-reset sim-top-reset-fails check-top-cells check-top-cells-fails \
  check-pins check-pins-fails check-chains check-chains-fails

# $(call must_fail,COMMAND,LOG,WHAT,SIGNATURE): COMMAND, which writes LOG,
# must fail on the bad input WHAT, and for the reason that SIGNATURE shows;
# a run that stops short of its verdict fails the target
define must_fail
if $(1); then tail -5 $(2); echo "passed $(3), which it must fail"; exit 1; \
elif grep -q -E '$(4)' $(2); then grep -m 3 -E 'MISS|ERROR' $(2); echo "failed on $(3), as it must"; \
else tail -5 $(2); echo "did not reach a verdict on $(3)"; exit 1; fi
endef

top-checks: sim-top-scan sim-top-reset check-top-cells check-pins check-chains
top-checks-fails: sim-top-scan-fails sim-top-reset-fails check-top-cells-fails check-pins-fails check-chains-fails

top-checks-copy: $(TOP)/final.odb $(BANK)/final.odb $(BANK)/final/hfc_bank.lef
	mkdir -p $(TOP_CHECKS)/layout/himachal_fc $(TOP_CHECKS)/layout/hfc_bank/final
	cp -p $(addprefix $(TOP)/,final.v final.def scan_chains.tsv final.sig) $(TOP_CHECKS)/layout/himachal_fc/
	cp -p $(addprefix $(BANK)/,final.v final.def scan_chains.tsv final.sig) $(TOP_CHECKS)/layout/hfc_bank/
	cp -p $(BANK)/final/hfc_bank.lef $(TOP_CHECKS)/layout/hfc_bank/final/

# simulations of the routed top with the routed partition in every bank
TOP_SIM := $(TOP_CHECKS)/sim
TOP_SIM_THREADS := 4
TOP_RVT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
TOP_SIM_FILES = $(TOP_RVT_MODELS) $(TOP_SIM)/cell_models.v tb/models/fakeram_256x128.sv \
  $(BANK_CHECKED)/final.v
$(TOP_SIM)/cell_models.v: scripts/cell_models.py
	mkdir -p $(TOP_SIM)
	python3 scripts/cell_models.py --flavor L --flavor SL --out $@ $(TOP_RVT_MODELS)

# length and clock of every chain: chain c of bank b is top chain
# 12 * b + c, on clk, and the top's own chains are on the clock the stitch
# recorded
top_chain_args = { awk -F'\t' -v banks=$(TOP_BANKS) 'NR > 1 { length_of[$$1] = $$3; count++ } \
  END { for (bank = 0; bank < banks; bank++) for (chain = 0; chain < count; chain++) \
  printf "+length%d=%d +clock%d=clk ", count * bank + chain, length_of[chain], count * bank + chain }' \
  $(BANK_CHECKED)/scan_chains.tsv && awk -F'\t' 'NR > 1 { printf "+length%d=%d +clock%d=%s ", $$1, $$3, $$1, $$2 }' \
  $(TOP_CHECKED)/scan_chains.tsv; }

sim-top-scan: $(TOP_LAYOUT) $(BANK_LAYOUT) $(TOP_SIM)/cell_models.v
	chains=$$($(top_chain_args)) && \
	$(call simulate_threads,top_scan_tb,$(TOP_SIM_FILES) $(TOP_CHECKED)/final.v scripts/top_scan_tb.sv,$(TOP_SIM)/scan.log,$$chains,$(TOP_SIM_THREADS)) \
	  || { tail -20 $(TOP_SIM)/scan.log; exit 1; }
	@grep -E '^chain (0|95|96|126|127):|^scan shift' $(TOP_SIM)/scan.log
	@grep -q '^scan shift: all 128 chains pass' $(TOP_SIM)/scan.log

# a copy with one scan input of the top tied low, and the ring chain
# shifted by clk
sim-top-scan-fails: $(TOP_LAYOUT) $(BANK_LAYOUT) $(TOP_SIM)/cell_models.v
	mkdir -p $(TOP_CHECKS_BAD)
	sed "0,/\.SI(\([^)]*\))/s//.SI(1'b0)/" $(TOP_CHECKED)/final.v > $(TOP_CHECKS_BAD)/cut_chain.v
	@chains=$$($(top_chain_args)) && \
	$(call must_fail,$(call simulate_threads,top_scan_tb,$(TOP_SIM_FILES) $(TOP_CHECKS_BAD)/cut_chain.v scripts/top_scan_tb.sv,$(TOP_SIM)/scan_cut.log,$$chains,$(TOP_SIM_THREADS)),\
	  $(TOP_SIM)/scan_cut.log,the cut chain,scan shift: [0-9]+ chains fail)
	@chains=$$($(top_chain_args) | sed 's/=ring_clk/=clk/g') && \
	$(call must_fail,$(call simulate_threads,top_scan_tb,$(TOP_SIM_FILES) $(TOP_CHECKED)/final.v scripts/top_scan_tb.sv,$(TOP_SIM)/scan_clock.log,$$chains,$(TOP_SIM_THREADS)),\
	  $(TOP_SIM)/scan_clock.log,the ring chain on clk,scan shift: [0-9]+ chains fail)

# reset from unknown flops, every control output known
sim-top-reset: $(TOP_LAYOUT) $(BANK_LAYOUT) $(TOP_SIM)/cell_models.v
	$(call simulate_threads,top_reset_tb,$(TOP_SIM_FILES) $(TOP_CHECKED)/final.v scripts/top_reset_tb.sv,$(TOP_SIM)/reset.log,,$(TOP_SIM_THREADS)) \
	  || { tail -20 $(TOP_SIM)/reset.log; exit 1; }
	@grep -E '^reset' $(TOP_SIM)/reset.log
	@grep -q '^reset: every control output is known after reset' $(TOP_SIM)/reset.log

# copies whose core reset and whose ring reset are tied off, never asserted
sim-top-reset-fails: $(TOP_LAYOUT) $(BANK_LAYOUT) $(TOP_SIM)/cell_models.v
	mkdir -p $(TOP_CHECKS_BAD)
	@for reset in rst_n ring_rst_n; do \
	  sed "s/($$reset)/(1'b1)/" $(TOP_CHECKED)/final.v > $(TOP_CHECKS_BAD)/no_$$reset.v; \
	  $(call must_fail,$(call simulate_threads,top_reset_tb,$(TOP_SIM_FILES) $(TOP_CHECKS_BAD)/no_$$reset.v scripts/top_reset_tb.sv,$(TOP_SIM)/reset_no_$$reset.log,,$(TOP_SIM_THREADS)),\
	    $(TOP_SIM)/reset_no_$$reset.log,the netlist without $$reset,reset: [0-9]+ core and [0-9]+ ring samples); \
	done

# SLVT share of the top's own cells, and its utilization of its rows, which
# has no target
TOP_CELL_LEFS = $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS) \
  $(BANK_CHECKED)/final/hfc_bank.lef
TOP_CELL_CHECK = python3 scripts/check_cells.py $(foreach lef,$(TOP_CELL_LEFS),--lef $(lef)) --max-slvt 0.35 --area rows
check-top-cells: $(TOP_LAYOUT) $(BANK_LAYOUT)
	$(TOP_CELL_CHECK) --def $(TOP_CHECKED)/final.def

# a copy with every cell in SLVT, cut after its components
check-top-cells-fails: $(TOP_LAYOUT) $(BANK_LAYOUT)
	mkdir -p $(TOP_CHECKS_BAD)
	sed -E 's/_ASAP7_75t_[LR]( |$$)/_ASAP7_75t_SL\1/; /^END COMPONENTS/q' $(TOP_CHECKED)/final.def > $(TOP_CHECKS_BAD)/slvt.def
	@$(call must_fail,$(TOP_CELL_CHECK) --def $(TOP_CHECKS_BAD)/slvt.def > $(TOP_CHECKS_BAD)/slvt.log,\
	  $(TOP_CHECKS_BAD)/slvt.log,slvt.def,MISS SLVT share)

# pin edges of the top and of the partition
TOP_PIN_CHECK = python3 scripts/check_pins.py --side 'west=clk,rst_n,lookup_*' --side 'east=result_*' \
  --side 'north=ring_*,scan_*' --layer north=M7 --band west,east \
  --partition hfc_bank --partition-layers M3,M5 --partition-lef $(BANK_CHECKED)/final/hfc_bank.lef
check-pins: $(TOP_LAYOUT) $(BANK_LAYOUT)
	$(TOP_PIN_CHECK) --def $(TOP_CHECKED)/final.def --partition-def $(BANK_CHECKED)/final.def

# copies cut after their pins: a lookup pin moved to the east edge, bank 5
# placed unmirrored, and a partition pin moved to the partition's north edge
check-pins-fails: $(TOP_LAYOUT) $(BANK_LAYOUT)
	mkdir -p $(TOP_CHECKS_BAD)
	awk '/^DIEAREA/ { east = $$7 } /^    - lookup_key\[0\] / { moved = 1 } \
	  moved && /FIXED|PLACED/ { $$4 = east - $$4; moved = 0 } { print } /^END PINS/ { exit }' \
	  $(TOP_CHECKED)/final.def > $(TOP_CHECKS_BAD)/pin_east.def
	sed -E 's/^(    - u_bank5 hfc_bank \+ FIXED \( -?[0-9]+ -?[0-9]+ \)) FS ;/\1 N ;/; /^END PINS/q' \
	  $(TOP_CHECKED)/final.def > $(TOP_CHECKS_BAD)/bank_unmirrored.def
	awk '/^DIEAREA/ { north = $$8 } /^    - scan_in\[0\] / { moved = 1 } \
	  moved && /FIXED|PLACED/ { $$5 = north - $$5; moved = 0 } { print } /^END PINS/ { exit }' \
	  $(BANK_CHECKED)/final.def > $(TOP_CHECKS_BAD)/bank_pin_north.def
	@for bad in pin_east bank_unmirrored; do \
	  $(call must_fail,$(TOP_PIN_CHECK) --def $(TOP_CHECKS_BAD)/$$bad.def --partition-def $(BANK_CHECKED)/final.def > $(TOP_CHECKS_BAD)/$$bad.log,\
	    $(TOP_CHECKS_BAD)/$$bad.log,$$bad.def,check_pins: FAIL); \
	done
	@$(call must_fail,$(TOP_PIN_CHECK) --def $(TOP_CHECKED)/final.def --partition-def $(TOP_CHECKS_BAD)/bank_pin_north.def > $(TOP_CHECKS_BAD)/bank_pin_north.log,\
	  $(TOP_CHECKS_BAD)/bank_pin_north.log,bank_pin_north.def,check_pins: FAIL)

# scan chains of both levels, traced through the netlists
TOP_CHAIN_CHECK = python3 scripts/check_chains.py --bank-netlist $(BANK_CHECKED)/final.v \
  --bank-chains $(BANK_CHECKED)/scan_chains.tsv --top-chains $(TOP_CHECKED)/scan_chains.tsv \
  $(foreach lef,$(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS),--lef $(lef)) \
  --max-length 400 --first-stage first_stage
check-chains: $(TOP_LAYOUT) $(BANK_LAYOUT)
	mkdir -p $(TOP_CHECKS)
	$(TOP_CHAIN_CHECK) --top-netlist $(TOP_CHECKED)/final.v --report $(TOP_CHECKS)/chains.tsv

# copies of the top netlist that break one rule each: chain 97 fed from the
# end of chain 96 (over 400 flops), a clk flop clocked by ring_clk, and the
# ring chain's output taken from a synchronizer's first stage
check-chains-fails: $(TOP_LAYOUT) $(BANK_LAYOUT)
	mkdir -p $(TOP_CHECKS_BAD)
	end=$$(sed -n 's/^ *assign scan_out\[96\] = \(.*\);/\1/p' $(TOP_CHECKED)/final.v) && test -n "$$end" && \
	  sed "s/(scan_in\[97\])/($$end)/" $(TOP_CHECKED)/final.v > $(TOP_CHECKS_BAD)/long_chain.v
	awk '!done && /^ SDFH/ && !/ring_clk/ && sub(/\.CLK\(clknet_leaf_[^)]+\)/, ".CLK(ring_clk)") { done = 1 } { print }' \
	  $(TOP_CHECKED)/final.v > $(TOP_CHECKS_BAD)/two_clocks.v
	! cmp -s $(TOP_CHECKED)/final.v $(TOP_CHECKS_BAD)/two_clocks.v
	stage=$$(grep -A 3 'u_acknowledge_sync\.first_stage' $(TOP_CHECKED)/final.v | sed -n 's/.*\.QN(\([^)]*\)).*/\1/p' | head -1) && \
	  test -n "$$stage" && \
	  sed "s/^\( *assign scan_out\[127\] = \).*;/\1$$stage;/" $(TOP_CHECKED)/final.v > $(TOP_CHECKS_BAD)/first_stage_end.v
	@for bad in long_chain two_clocks first_stage_end; do \
	  $(call must_fail,$(TOP_CHAIN_CHECK) --top-netlist $(TOP_CHECKS_BAD)/$$bad.v > $(TOP_CHECKS_BAD)/$$bad.log,\
	    $(TOP_CHECKS_BAD)/$$bad.log,$$bad.v,check_chains: FAIL); \
	done
