# top back end: clock trunk and trees, routing, fill, GDS and own checks

TOP_FINAL := $(TOP)/final
BANK_ROUTED := $(BANK)/final
TOP_BACK_TOOLS := $(FLOW_TOOLS) flow/common/corners.tcl flow/common/post_cts.tcl \
  flow/himachal_fc/scan_enable.tcl flow/himachal_fc/balance.tcl flow/common/parasitics.tcl \
  constraints/himachal_fc_func.sdc $(TOP)/backend.settings

# both timing corners in one session, each with the routed partition's view
TOP_BACK_ENV = $(LAYOUT_ENV) DESIGN_NAME=himachal_fc MAX_ROUTING_LAYER=M7 RESULTS_DIR=$(TOP) \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' \
  LIB_FILES_SLOW='$(LIB_FILES_SS) $(BANK_ROUTED)/hfc_bank_SS.lib' \
  LIB_FILES_FAST='$(LIB_FILES_FF) $(BANK_ROUTED)/hfc_bank_FF.lib' \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) BANK_INSERTION=$(bank_insertion) DELAY_BUFFER=$(TOP_DELAY_BUFFER) DELAY_STEP=$(TOP_DELAY_STEP)

# stage settings
TOP_HOLD_MARGIN ?= 10
TOP_MAX_SKEW ?= 20
TOP_TRUNK_BUFFER ?= BUFx12f_ASAP7_75t_R
TOP_TRUNK_SPACING ?= 90
TOP_DELAY_BUFFER ?= BUFx4_ASAP7_75t_R
TOP_DELAY_STEP ?= 20
TOP_GRT_ADJUSTMENT ?= 0.25
TOP_GRT_REPAIR ?= 0
TOP_ECO ?= 1
TOP_ECO_SETUP_MARGIN ?= 5
TOP_ECO_HOLD_MARGIN ?= 10

# the partition's register insertion delay at the slow corner, which the
# top's registers are balanced to
bank_insertion = $(shell awk -F'\t' '$$2 == "insertion_mean_ps" { print $$3 }' $(BANK_ROUTED)/clock_SS.tsv 2>/dev/null)

TOP_SETTINGS = $(TOP_HOLD_MARGIN) $(TOP_MAX_SKEW) $(TOP_TRUNK_BUFFER) $(TOP_TRUNK_SPACING) \
  $(TOP_DELAY_BUFFER) $(TOP_DELAY_STEP) $(TOP_GRT_ADJUSTMENT) $(TOP_GRT_REPAIR) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(bank_insertion)
# written after the partition's clock reports, whose insertion delay it
# holds: a parallel build otherwise reached the tree with none
$(TOP)/backend.settings: $(BANK_ROUTED)/clock_SS.tsv FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: cts-top grt-top route-top eco-top final-top gds-top picture-top \
  check-top-clock check-top-clock-fails flat-timing signoff-top-timing signoff-top

# trunk, register trees, balance, timing repair at both corners
$(TOP)/cts.sig: $(TOP)/place.odb $(BANK_ROUTED)/hfc_bank.lef $(TOP)/backend.settings FORCE
	$(call stamp,$< flow/himachal_fc/cts.tcl flow/common/cts_repair.tcl $(BANK_ROUTED)/hfc_bank_SS.lib $(BANK_ROUTED)/hfc_bank_FF.lib $(TOP_BACK_TOOLS))
$(TOP)/cts.odb: $(TOP)/cts.sig
	@test -n "$(bank_insertion)" || { echo "no insertion delay in $(BANK_ROUTED)/clock_SS.tsv"; exit 1; }
	$(call layout,$(TOP_BACK_ENV) CTS_MAX_SKEW=$(TOP_MAX_SKEW) TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) \
	  TRUNK_SPACING=$(TOP_TRUNK_SPACING),\
	  flow/himachal_fc/cts.tcl,$(TOP)/cts.log)
cts-top: $(TOP)/cts.odb

# global route and repair on its estimates
$(TOP)/grt.sig: $(TOP)/cts.odb $(TOP)/backend.settings FORCE
	$(call stamp,$< flow/himachal_fc/grt.tcl $(TOP_BACK_TOOLS))
$(TOP)/grt.odb: $(TOP)/grt.sig
	$(call layout,$(TOP_BACK_ENV) GRT_ADJUSTMENT=$(TOP_GRT_ADJUSTMENT) GRT_REPAIR=$(TOP_GRT_REPAIR),flow/himachal_fc/grt.tcl,$(TOP)/grt.log)
grt-top: $(TOP)/grt.odb

# detailed route
$(TOP)/route.sig: $(TOP)/grt.odb $(TOP)/backend.settings FORCE
	$(call stamp,$< flow/himachal_fc/drt.tcl $(TOP_BACK_TOOLS))
$(TOP)/route.odb: $(TOP)/route.sig
	$(call layout,$(TOP_BACK_ENV),flow/himachal_fc/drt.tcl,$(TOP)/drt.log)
route-top: $(TOP)/route.odb

# timing repair on the extracted routed layout
$(TOP)/eco.sig: $(TOP)/route.odb $(TOP)/backend.settings FORCE
	$(call stamp,$< flow/himachal_fc/eco.tcl flow/common/eco.tcl flow/himachal_fc/port_registers.tcl tools/eco_sizing.tcl $(TOP_BACK_TOOLS))
$(TOP)/eco.odb: $(TOP)/eco.sig
	$(call layout,$(TOP_BACK_ENV) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SIZING=tools/eco_sizing.tcl,flow/himachal_fc/eco.tcl,$(TOP)/eco.log)
eco-top: $(TOP)/eco.odb

# fill, final database, DEF, netlist and parasitics, from the repaired
# layout or, with TOP_ECO=0, straight from detailed routing
TOP_FINAL_SOURCE := $(if $(filter 1,$(TOP_ECO)),eco,route)
$(TOP)/final.sig: $(TOP)/$(TOP_FINAL_SOURCE).odb $(TOP)/backend.settings FORCE
	$(call stamp,$< flow/common/final.tcl $(TOP_BACK_TOOLS))
$(TOP)/final.odb: $(TOP)/final.sig
	$(call layout,$(TOP_BACK_ENV) FINAL_SOURCE=$(TOP_FINAL_SOURCE),flow/common/final.tcl,$(TOP)/final.log)
final-top: $(TOP)/final.odb

# GDS: the routed DEF with the kit's cell layouts and the routed partition's
# GDS; the SRAM ships no layout and stays an empty cell
TOP_CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
  $(BANK_ROUTED)/hfc_bank.gds
$(TOP_FINAL)/himachal_fc.gds: $(TOP)/final.odb $(BANK_ROUTED)/hfc_bank.gds scripts/def_to_gds.py
	mkdir -p $(TOP_FINAL)
	python3 scripts/def_to_gds.py --def $(TOP)/final.def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS) $(abspath $(BANK_ROUTED)/hfc_bank.lef),--lef $(lef)) \
	  $(foreach gds,$(abspath $(TOP_CELL_GDS)),--gds $(gds)) \
	  --allow-empty 'fakeram_.*' --top himachal_fc --out $@ > $(TOP_FINAL)/gds.log 2>&1 \
	  || { cat $(TOP_FINAL)/gds.log; exit 1; }
gds-top: $(TOP_FINAL)/himachal_fc.gds

# picture of the routed top, drawn by the open tools
picture-top: $(TOP)/final.odb
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' DEF=$(TOP)/final.def \
	  PICTURE=runs/himachal_fc_routed.png RESOLUTION=0.27 openroad -exit flow/common/picture.tcl \
	  > $(BUILD)/pictures/himachal_fc_routed.log 2>&1
	# the small copy that the README shows
	convert runs/himachal_fc_routed.png -resize 640x runs/himachal_fc_routed_small.png

# own checks
# insertion delay, skew and balance of the top's clocks at each corner, with
# every port register within 30 ps of their mean
TOP_CLOCK_LIBS = $(LIB_FILES_$(1)) $(BANK_ROUTED)/hfc_bank_$(1).lib
top_clock_run = $(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' \
  LIB_FILES='$(call TOP_CLOCK_LIBS,$(1))' DEF=$(2) SPEF=$(3) SDC=constraints/himachal_fc_func.sdc \
  CORNER=$(1) REPORT=$(4) BANK_CLOCK=$(5) PORT_WINDOW=30 \
  openroad -exit -no_init scripts/top_clock_report.tcl > $(4:.tsv=.log) 2>&1
top_clock_report = $(call top_clock_run,$(1),$(2),$(3),$(4),$(5)) || { tail -5 $(4:.tsv=.log); exit 1; }
check-top-clock: $(TOP)/final.odb
	mkdir -p $(TOP_FINAL)
	$(foreach corner,SS TT FF,$(call top_clock_report,$(corner),$(TOP)/final.def,$(TOP)/final.spef,$(TOP_FINAL)/clock_$(corner).tsv,$(BANK_ROUTED)/clock_$(corner).tsv);)
	@cat $(foreach corner,SS TT FF,$(TOP_FINAL)/clock_$(corner).tsv)

# the same report with a partition figure that cannot be read must fail
check-top-clock-fails: $(TOP)/final.odb
	mkdir -p $(TOP)/bad
	grep -v insertion_mean_ps $(BANK_ROUTED)/clock_SS.tsv > $(TOP)/bad/bank_clock_SS.tsv
	@if $(call top_clock_run,SS,$(TOP)/final.def,$(TOP)/final.spef,$(TOP)/bad/clock_SS.tsv,$(TOP)/bad/bank_clock_SS.tsv); then \
	  echo "the report passed without the partition's insertion delay"; exit 1; \
	else echo "the report failed without the partition's insertion delay, as it must"; fi

# flat timing of both levels with extracted parasitics, both modes at the
# slow and the fast corner, and the table of each bank's paths
TOP_FLAT := $(TOP)/flat
flat_env = $(LAYOUT_ENV) LIB_FILES='$(LIB_FILES_$(2))' MODE=$(1) CORNER=$(2) THREADS=8 \
  BANK_NETLIST=$(BANK)/final.v TOP_NETLIST=$(TOP)/final.v \
  BANK_SPEF=$(TOP_FLAT)/hfc_bank.spef TOP_SPEF=$(TOP_FLAT)/himachal_fc.spef REPORT=$(TOP_FLAT)/$(1)_$(2).tsv

# both levels extracted from their DEF by the open extractor, as sign-off
# extracts them
$(TOP_FLAT)/hfc_bank.spef: $(BANK)/final.odb scripts/extract_layout.tcl
	mkdir -p $(TOP_FLAT)
	$(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS)' DEF=$(BANK)/final.def SPEF=$@ \
	  openroad -exit -no_init scripts/extract_layout.tcl > $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }
$(TOP_FLAT)/himachal_fc.spef: $(TOP)/final.odb scripts/extract_layout.tcl
	mkdir -p $(TOP_FLAT)
	$(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' DEF=$(TOP)/final.def SPEF=$@ \
	  openroad -exit -no_init scripts/extract_layout.tcl > $(@:.spef=.log) 2>&1 || { tail -5 $(@:.spef=.log); exit 1; }

flat-timing: $(TOP_FLAT)/hfc_bank.spef $(TOP_FLAT)/himachal_fc.spef
	mkdir -p $(TOP_FLAT)
	$(foreach mode,func shift,$(foreach corner,SS FF,\
	  $(call layout,$(call flat_env,$(mode),$(corner)),scripts/flat_timing.tcl,$(TOP_FLAT)/$(mode)_$(corner).log);))
	python3 scripts/bank_slack_table.py $(foreach mode,func shift,$(foreach corner,SS FF,$(TOP_FLAT)/$(mode)_$(corner).tsv)) \
	  --out runs/himachal_fc_bank_slack.rst

# a report with one bank's figures left out must fail the table
flat-timing-fails: $(TOP_FLAT)/func_SS.tsv
	mkdir -p $(TOP)/bad
	grep -v u_bank5 $(TOP_FLAT)/func_SS.tsv > $(TOP)/bad/func_SS.tsv
	@if python3 scripts/bank_slack_table.py $(TOP)/bad/func_SS.tsv $(foreach report,func_FF shift_SS shift_FF,$(TOP_FLAT)/$(report).tsv) \
	  --out $(TOP)/bad/bank_slack.rst; then \
	  echo "the table passed without bank 5"; exit 1; \
	else echo "the table failed without bank 5, as it must"; fi

# sign-off: timing alone while working, and the whole run; the partition
# goes first, since the top reads its views and GDS
signoff-top-timing: $(TOP_FINAL)/himachal_fc.gds
	signoff run -j 8 signoff/himachal_fc.toml --only slack,electrical,clocks --out $(BUILD)/signoff-top-timing

signoff-top: signoff-bank $(TOP_FINAL)/himachal_fc.gds
	signoff run -j 8 signoff/himachal_fc.toml --out $(BUILD)/signoff-top
