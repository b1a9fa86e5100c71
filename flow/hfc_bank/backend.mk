# partition back end: clock tree, routing, fill, GDS, views and own checks

BANK_FINAL := $(BANK)/final
BANK_BACK_TOOLS := $(FLOW_TOOLS) flow/common/corners.tcl flow/common/post_cts.tcl flow/hfc_bank/scan_enable.tcl \
  flow/common/parasitics.tcl constraints/hfc_bank_func.sdc $(BANK)/backend.settings

# both timing corners in one session, setup at SS and hold at FF
BANK_BACK_ENV = $(LAYOUT_ENV) DESIGN_NAME=hfc_bank MAX_ROUTING_LAYER=M6 RESULTS_DIR=$(BANK) ADDITIONAL_LEFS='$(MACRO_LEFS)' \
  LIB_FILES_SLOW='$(LIB_FILES_SS)' LIB_FILES_FAST='$(LIB_FILES_FF)' \
  HOLD_MARGIN=$(BANK_HOLD_MARGIN)

# stage settings
BANK_HOLD_MARGIN ?= 10
BANK_MAX_SKEW ?= 20
BANK_SRAM_CLOCK_GATE ?= ICGx5_ASAP7_75t_R
BANK_GRT_ADJUSTMENT ?= 0.25

include tools/backend.mk

# the settings count like a script: a change redoes the stages after placement
BANK_SETTINGS = $(BANK_HOLD_MARGIN) $(BANK_MAX_SKEW) $(BANK_SRAM_CLOCK_GATE) $(BANK_GRT_ADJUSTMENT)
$(BANK)/backend.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(BANK_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: cts-bank grt-bank route-bank eco-bank final-bank gds-bank views-bank \
  picture-bank signoff-bank signoff-bank-timing

# clock tree, timing repair at both corners
$(BANK)/cts.sig: $(BANK)/place.odb $(BANK)/backend.settings FORCE
	$(call stamp,$< flow/hfc_bank/cts.tcl flow/common/cts_repair.tcl $(BANK_BACK_TOOLS))
$(BANK)/cts.odb: $(BANK)/cts.sig
	$(call layout,$(BANK_BACK_ENV) CTS_MAX_SKEW=$(BANK_MAX_SKEW) SRAM_CLOCK_GATE=$(BANK_SRAM_CLOCK_GATE),flow/hfc_bank/cts.tcl,$(BANK)/cts.log)
cts-bank: $(BANK)/cts.odb

# global route and repair on its estimates
$(BANK)/grt.sig: $(BANK)/cts.odb $(BANK)/backend.settings FORCE
	$(call stamp,$< flow/hfc_bank/grt.tcl $(BANK_BACK_TOOLS))
$(BANK)/grt.odb: $(BANK)/grt.sig
	$(call layout,$(BANK_BACK_ENV) GRT_ADJUSTMENT=$(BANK_GRT_ADJUSTMENT),flow/hfc_bank/grt.tcl,$(BANK)/grt.log)
grt-bank: $(BANK)/grt.odb

# detailed route
$(BANK)/route.sig: $(BANK)/grt.odb $(BANK)/backend.settings FORCE
	$(call stamp,$< flow/hfc_bank/drt.tcl $(BANK_BACK_TOOLS))
$(BANK)/route.odb: $(BANK)/route.sig
	$(call layout,$(BANK_BACK_ENV),flow/hfc_bank/drt.tcl,$(BANK)/drt.log)
route-bank: $(BANK)/route.odb

# timing repair on the extracted routed layout
$(BANK)/eco.sig: $(BANK)/route.odb $(BANK)/backend.settings FORCE
	$(call stamp,$< flow/hfc_bank/eco.tcl flow/common/eco.tcl $(BANK_BACK_TOOLS))
$(BANK)/eco.odb: $(BANK)/eco.sig
	$(call layout,$(BANK_BACK_ENV),flow/hfc_bank/eco.tcl,$(BANK)/eco.log)
eco-bank: $(BANK)/eco.odb

# fill, final database, DEF, netlist and parasitics
$(BANK)/final.sig: $(BANK)/eco.odb $(BANK)/backend.settings FORCE
	$(call stamp,$< flow/common/final.tcl $(BANK_BACK_TOOLS))
$(BANK)/final.odb: $(BANK)/final.sig
	$(call layout,$(BANK_BACK_ENV) FINAL_SOURCE=eco,flow/common/final.tcl,$(BANK)/final.log)
final-bank: $(BANK)/final.odb

# abstract views of the routed partition, one session a corner
BANK_VIEWS := $(BANK_FINAL)/hfc_bank.lef $(BANK_FINAL)/hfc_bank_SS.lib \
  $(BANK_FINAL)/hfc_bank_TT.lib $(BANK_FINAL)/hfc_bank_FF.lib
BANK_VIEW_ENV = $(LAYOUT_ENV) DESIGN_NAME=hfc_bank RESULTS_DIR=$(BANK) ADDITIONAL_LEFS='$(MACRO_LEFS)'
$(BANK)/views.sig: $(BANK)/final.odb FORCE
	$(call stamp,$< flow/common/views.tcl $(BANK_BACK_TOOLS))
$(BANK_FINAL)/hfc_bank.lef: $(BANK)/views.sig
	mkdir -p $(BANK_FINAL)
	$(call layout,$(BANK_VIEW_ENV) CORNER=SS LIB_FILES='$(LIB_FILES_SS)',flow/common/views.tcl,$(BANK_FINAL)/views_SS.log)
	$(call layout,$(BANK_VIEW_ENV) CORNER=TT LIB_FILES='$(LIB_FILES_TT)',flow/common/views.tcl,$(BANK_FINAL)/views_TT.log)
	$(call layout,$(BANK_VIEW_ENV) CORNER=FF LIB_FILES='$(LIB_FILES_FF)',flow/common/views.tcl,$(BANK_FINAL)/views_FF.log)
$(filter %.lib,$(BANK_VIEWS)): $(BANK_FINAL)/hfc_bank.lef ;
views-bank: $(BANK_VIEWS)

# GDS: the routed DEF with the kit's cell layouts; the SRAM ships no layout
# and stays an empty cell
BANK_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds
$(BANK_FINAL)/hfc_bank.gds: $(BANK)/final.odb scripts/def_to_gds.py
	mkdir -p $(BANK_FINAL)
	python3 scripts/def_to_gds.py --def $(BANK)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS),--lef $(lef)) \
	  $(foreach gds,$(BANK_CELL_GDS),--gds $(gds)) \
	  --allow-empty 'fakeram_.*' --top hfc_bank --out $@ > $(BANK_FINAL)/gds.log 2>&1 \
	  || { cat $(BANK_FINAL)/gds.log; exit 1; }
gds-bank: $(BANK_FINAL)/hfc_bank.gds

# picture of the routed partition, drawn by the open tools
picture-bank: $(BANK)/final.odb
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS)' DEF=$(BANK)/final.def \
	  PICTURE=runs/hfc_bank_routed.png RESOLUTION=0.25 openroad -exit flow/common/picture.tcl \
	  > $(BUILD)/pictures/hfc_bank_routed.log 2>&1

# sign-off: timing alone while working, and the whole run
signoff-bank-timing: $(BANK_VIEWS) $(BANK_FINAL)/hfc_bank.gds
	signoff run -j 8 signoff/hfc_bank.toml --only slack,electrical,clocks --out $(BUILD)/signoff-bank-timing

signoff-bank: $(BANK_VIEWS) $(BANK_FINAL)/hfc_bank.gds check-bank-cells check-bank-clock sim-bank-scan sim-bank-reset
	signoff run -j 8 signoff/hfc_bank.toml --out $(BUILD)/signoff-bank

# own checks
# utilization and SLVT share of the routed cells
BANK_CELL_CHECK = python3 scripts/check_cells.py $(foreach lef,$(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS),--lef $(lef)) \
  --utilization 0.54 --tolerance 0.03 --max-slvt 0.35
.PHONY: check-bank-cells check-bank-cells-fails check-bank-clock check-bank-clock-fails \
  sim-bank-scan sim-bank-scan-fails sim-bank-reset sim-bank-reset-fails
check-bank-cells: $(BANK)/final.odb
	$(BANK_CELL_CHECK) --def $(BANK)/final.def

# the same check on two copies that it must fail: every cell in SLVT, and
# every row cut to half its length
check-bank-cells-fails: $(BANK)/final.odb
	mkdir -p $(BANK)/bad
	sed -E 's/_ASAP7_75t_[LR]( |$$)/_ASAP7_75t_SL\1/' $(BANK)/final.def > $(BANK)/bad/slvt.def
	awk '/^ROW / { $$8 = int($$8 / 2) } { print }' $(BANK)/final.def > $(BANK)/bad/short_rows.def
	@for def in slvt short_rows; do \
	  if $(BANK_CELL_CHECK) --def $(BANK)/bad/$$def.def; then \
	    echo "the check passed $$def.def"; exit 1; \
	  else echo "the check failed on $$def.def, as it must"; fi; \
	done

# insertion delay and skew of the register tree at each corner
BANK_CLOCK_LIMITS = --min-insertion 50 --max-insertion 300 --max-skew 30
bank_clock_report = $(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS)' LIB_FILES='$(LIB_FILES_$(1))' \
  DEF=$(2) SDC=constraints/hfc_bank_func.sdc SPEF=$(3) CORNER=$(1) REPORT=$(4) \
  openroad -exit -no_init scripts/clock_report.tcl > $(4:.tsv=.log) 2>&1 || { tail -5 $(4:.tsv=.log); exit 1; }
# the top's clock tree stage reads the insertion delay from these reports
BANK_CLOCK_REPORTS := $(foreach corner,SS TT FF,$(BANK_FINAL)/clock_$(corner).tsv)
$(BANK_FINAL)/clock_SS.tsv: $(BANK_VIEWS) scripts/clock_report.tcl scripts/clock_session.tcl
	$(foreach corner,SS TT FF,$(call bank_clock_report,$(corner),$(BANK)/final.def,$(BANK_FINAL)/hfc_bank_$(corner).spef,$(BANK_FINAL)/clock_$(corner).tsv);)
$(filter-out %_SS.tsv,$(BANK_CLOCK_REPORTS)): $(BANK_FINAL)/clock_SS.tsv ;
check-bank-clock: $(BANK_CLOCK_REPORTS)
	python3 scripts/check_clock.py $(BANK_CLOCK_LIMITS) $(BANK_CLOCK_REPORTS)

# the placed partition has no tree yet, so the check must fail on it
check-bank-clock-fails: $(BANK)/place.odb
	mkdir -p $(BANK)/bad
	$(foreach corner,SS TT FF,$(call bank_clock_report,$(corner),$(BANK)/place.def,,$(BANK)/bad/clock_$(corner).tsv);)
	@if python3 scripts/check_clock.py $(BANK_CLOCK_LIMITS) $(foreach corner,SS TT FF,$(BANK)/bad/clock_$(corner).tsv); then \
	  echo "the check passed a layout without a clock tree"; exit 1; \
	else echo "the check failed on the placed layout, as it must"; fi

# simulations of the routed netlist with the kit's cell models
BANK_SIM := $(BANK)/sim
BANK_RVT_MODELS = $(sort $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v))
BANK_SIM_FILES = $(BANK_RVT_MODELS) $(BANK_SIM)/cell_models.v tb/models/fakeram_256x128.sv
$(BANK_SIM)/cell_models.v: scripts/cell_models.py
	mkdir -p $(BANK_SIM)
	python3 scripts/cell_models.py --flavor L --flavor SL --out $@ $(BANK_RVT_MODELS)

# every chain shifted through, with the lengths that the stitch recorded
bank_chain_lengths = $(shell awk -F'\t' 'NR > 1 { printf "+length%d=%d ", $$1, $$3 }' $(BANK)/scan_chains.tsv)
sim-bank-scan: $(BANK)/final.odb $(BANK_SIM)/cell_models.v
	$(call simulate,bank_scan_tb,$(BANK_SIM_FILES) $(BANK)/final.v scripts/bank_scan_tb.sv,$(BANK_SIM)/scan.log,$(bank_chain_lengths)) \
	  || { tail -20 $(BANK_SIM)/scan.log; exit 1; }
	@grep -E '^chain|^scan shift' $(BANK_SIM)/scan.log

# a copy with one scan input tied low, which breaks its chain
sim-bank-scan-fails: $(BANK)/final.odb $(BANK_SIM)/cell_models.v
	sed "0,/\.SI(\([^)]*\))/s//.SI(1'b0)/" $(BANK)/final.v > $(BANK_SIM)/cut_chain.v
	@if $(call simulate,bank_scan_tb,$(BANK_SIM_FILES) $(BANK_SIM)/cut_chain.v scripts/bank_scan_tb.sv,$(BANK_SIM)/scan_cut.log,$(bank_chain_lengths)); then \
	  echo "the shift passed a cut chain"; exit 1; \
	else echo "the shift failed on the cut chain, as it must"; fi

# reset from unknown flops, every control output known
sim-bank-reset: $(BANK)/final.odb $(BANK_SIM)/cell_models.v
	$(call simulate,bank_reset_tb,$(BANK_SIM_FILES) $(BANK)/final.v scripts/bank_reset_tb.sv,$(BANK_SIM)/reset.log,) \
	  || { tail -20 $(BANK_SIM)/reset.log; exit 1; }
	@grep -E '^reset' $(BANK_SIM)/reset.log

# a copy whose reset input reaches nothing
sim-bank-reset-fails: $(BANK)/final.odb $(BANK_SIM)/cell_models.v
	sed "s/(rst_n)/(1'bz)/" $(BANK)/final.v > $(BANK_SIM)/no_reset.v
	@if $(call simulate,bank_reset_tb,$(BANK_SIM_FILES) $(BANK_SIM)/no_reset.v scripts/bank_reset_tb.sv,$(BANK_SIM)/reset_none.log,); then \
	  echo "the reset run passed without a reset"; exit 1; \
	else echo "the reset run failed without a reset, as it must"; fi
