# top back end: clock trunk and trees, routing, fill, GDS and own checks

TOP_FINAL := $(TOP)/final
BANK_ROUTED := $(BANK)/final
TOP_BACK_TOOLS := $(FLOW_TOOLS) flow/common/corners.tcl flow/common/post_cts.tcl \
  flow/himachal_fc/scan_enable.tcl flow/himachal_fc/balance.tcl scripts/clock_paths.tcl flow/common/parasitics.tcl \
  constraints/himachal_fc_func.sdc $(TOP)/backend.settings

# both timing corners in one session, each with the routed partition's view
TOP_BACK_ENV = $(LAYOUT_ENV) DESIGN_NAME=himachal_fc MAX_ROUTING_LAYER=M7 RESULTS_DIR=$(TOP) \
  ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK_ROUTED)/hfc_bank.lef' \
  LIB_FILES_SLOW='$(LIB_FILES_SS) $(BANK_ROUTED)/hfc_bank_SS.lib' \
  LIB_FILES_FAST='$(LIB_FILES_FF) $(BANK_ROUTED)/hfc_bank_FF.lib' \
  HOLD_MARGIN=$(TOP_HOLD_MARGIN) DELAY_BUFFER=$(TOP_DELAY_BUFFER) TRIM_BUFFER=$(TOP_TRIM_BUFFER) \
  BANK_INSERTION_SLOW=$(TOP_BANK_INSERTION_SS) BANK_INSERTION_FAST=$(TOP_BANK_INSERTION_FF) \
  TRIM_WINDOW=$(TOP_TRIM_WINDOW)

# stage settings
TOP_HOLD_MARGIN ?= 10
TOP_MAX_SKEW ?= 20
TOP_TRUNK_BUFFER ?= BUFx12f_ASAP7_75t_R
TOP_TRUNK_SPACING ?= 90
TOP_DELAY_BUFFER ?= BUFx4_ASAP7_75t_R
TOP_TRIM_BUFFER ?= BUFx5_ASAP7_75t_R
TOP_BRANCH_MIN_REGISTERS ?= 100
TOP_BRANCH_MAX_REGISTERS ?= 3000
TOP_TRIM_WINDOW ?= 5
TOP_GRT_ADJUSTMENT ?= 0.25
TOP_GRT_REPAIR ?= 0
TOP_ECO ?= 1
TOP_ECO_SETUP_MARGIN ?= 10
TOP_ECO_HOLD_MARGIN ?= 10
TOP_ECO_TRIM_HOLD_FLOOR ?= 7
# the lookup inputs' hold buffers are set between these setup (SS) and hold
# (FF) slacks on the ECO's parasitics, which read 3 to 4 ps above sign-off
TOP_ECO_INPUT_SETUP ?= 12
TOP_ECO_INPUT_HOLD ?= 14

# the partition's register insertion delay in place, from its clock pin, as
# flat timing of both levels reads it (plan, Clock tree)
TOP_BANK_INSERTION_SS ?= 221.8
TOP_BANK_INSERTION_FF ?= 122.7

TOP_SETTINGS = $(TOP_HOLD_MARGIN) $(TOP_MAX_SKEW) $(TOP_TRUNK_BUFFER) $(TOP_TRUNK_SPACING) \
  $(TOP_DELAY_BUFFER) $(TOP_TRIM_BUFFER) $(TOP_BRANCH_MIN_REGISTERS) $(TOP_BRANCH_MAX_REGISTERS) $(TOP_TRIM_WINDOW) $(TOP_GRT_ADJUSTMENT) $(TOP_GRT_REPAIR) $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN) $(TOP_ECO_TRIM_HOLD_FLOOR) \
  $(TOP_BANK_INSERTION_SS) $(TOP_BANK_INSERTION_FF)
$(TOP)/backend.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: cts-top grt-top route-top eco-top final-top gds-top picture-top \
  check-top-clock check-top-clock-fails flat-timing flat-clock flat-clock-fails signoff-top-timing signoff-top

# trunk, register trees, balance, timing repair at both corners
$(TOP)/cts.sig: $(TOP)/place.odb $(BANK_ROUTED)/hfc_bank.lef $(TOP)/backend.settings FORCE
	$(call stamp,$< flow/himachal_fc/cts.tcl flow/common/cts_repair.tcl $(BANK_ROUTED)/hfc_bank_SS.lib $(BANK_ROUTED)/hfc_bank_FF.lib $(TOP_BACK_TOOLS))
$(TOP)/cts.odb: $(TOP)/cts.sig
	$(call layout,$(TOP_BACK_ENV) CTS_MAX_SKEW=$(TOP_MAX_SKEW) TRUNK_BUFFER=$(TOP_TRUNK_BUFFER) \
	  TRUNK_SPACING=$(TOP_TRUNK_SPACING) BRANCH_MIN_REGISTERS=$(TOP_BRANCH_MIN_REGISTERS) \
	  BRANCH_MAX_REGISTERS=$(TOP_BRANCH_MAX_REGISTERS),\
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

# the ECO's own settings, apart, so that they rerun the ECO alone
TOP_ECO_SETTINGS = $(TOP_ECO_INPUT_SETUP) $(TOP_ECO_INPUT_HOLD)
$(TOP)/eco.settings: FORCE
	@mkdir -p $(@D)
	@echo '$(TOP_ECO_SETTINGS)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# timing repair on the extracted routed layout
$(TOP)/eco.sig: $(TOP)/route.odb $(TOP)/backend.settings $(TOP)/eco.settings FORCE
	$(call stamp,$< $(TOP)/eco.settings flow/himachal_fc/eco.tcl flow/common/eco.tcl flow/himachal_fc/port_registers.tcl tools/eco_sizing.tcl \
	  scripts/extract_layout.tcl $(TOP_BACK_TOOLS))
$(TOP)/eco.odb: $(TOP)/eco.sig
	$(call layout,$(TOP_BACK_ENV) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_TRIM_HOLD_FLOOR=$(TOP_ECO_TRIM_HOLD_FLOOR) ECO_INPUT_SETUP=$(TOP_ECO_INPUT_SETUP) \
	  ECO_INPUT_HOLD=$(TOP_ECO_INPUT_HOLD) ECO_SIZING=tools/eco_sizing.tcl,flow/himachal_fc/eco.tcl,$(TOP)/eco.log)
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

# clock balance of both levels in flat timing at SS and FF: the top's
# registers within 10 ps of the partitions' registers, and the port
# registers within 30 ps of their mean. Two registers are traced, one on
# each level.
FLAT_CLOCK_TRACE = u_bank5/hit_q$$_DFF_P_/CLK u_lookup_port.port_learn$$_DFF_P_/CLK
flat_clock_env = $(call flat_env,func,$(1)) REPORT=$(2) BALANCE_WINDOW=10 PORT_WINDOW=30 \
  TRACE='$(FLAT_CLOCK_TRACE)'
flat-clock: $(TOP_FLAT)/hfc_bank.spef $(TOP_FLAT)/himachal_fc.spef
	$(foreach corner,SS FF,$(call layout,$(call flat_clock_env,$(corner),$(TOP_FLAT)/clock_$(corner).tsv),\
	  scripts/flat_clock.tcl,$(TOP_FLAT)/clock_$(corner).log);)
	@cat $(foreach corner,SS FF,$(TOP_FLAT)/clock_$(corner).tsv)

# the same report with the partitions' clock taken a buffer later must fail
flat-clock-fails: $(TOP_FLAT)/hfc_bank.spef $(TOP_FLAT)/himachal_fc.spef
	mkdir -p $(TOP)/bad
	@if $(call layout_status,$(call flat_clock_env,SS,$(TOP)/bad/clock_SS.tsv) PARTITION_OFFSET=40,\
	  scripts/flat_clock.tcl,$(TOP)/bad/clock_SS.log); then echo "the balance passed with the partitions 40 ps late"; exit 1; \
	else grep MISS $(TOP)/bad/clock_SS.log; echo "the balance failed with the partitions 40 ps late, as it must"; fi

# copies of the reports that must fail the table: one bank's figures left
# out, one bank path below zero, the whole design's hold below zero. The
# figure is set to -0.01 ps, the least the report can hold below zero.
FLAT_REPORTS := func_SS func_FF shift_SS shift_FF
plant_slack = awk -v where=$(1) -v figure=$(2) 'BEGIN { FS = OFS = "\t" } \
  $$3 == where && $$4 == figure { $$5 = "-0.01"; planted++ } { print } END { exit planted != 1 }'
flat_table_fails = $(call must_fail,python3 scripts/bank_slack_table.py $(1) \
  $(foreach report,$(filter-out $(basename $(notdir $(1))),$(FLAT_REPORTS)),$(TOP_FLAT)/$(report).tsv) \
  --out $(dir $(1))bank_slack.rst > $(dir $(1))bank_slack.log,$(dir $(1))bank_slack.log,$(2),$(3))

flat-timing-fails: $(foreach report,$(FLAT_REPORTS),$(TOP_FLAT)/$(report).tsv)
	mkdir -p $(TOP)/bad/no_bank5 $(TOP)/bad/bank2_return $(TOP)/bad/design_hold
	grep -v u_bank5 $(TOP_FLAT)/func_SS.tsv > $(TOP)/bad/no_bank5/func_SS.tsv
	@$(call flat_table_fails,$(TOP)/bad/no_bank5/func_SS.tsv,the report without bank 5,FAIL. [0-9]+ figures missing)
	$(call plant_slack,u_bank2,return_hold) $(TOP_FLAT)/func_SS.tsv > $(TOP)/bad/bank2_return/func_SS.tsv
	@$(call flat_table_fails,$(TOP)/bad/bank2_return/func_SS.tsv,bank 2's return hold at -0.01 ps,func SS u_bank2 return_hold is -0.01 ps. below zero)
	$(call plant_slack,all,hold) $(TOP_FLAT)/shift_FF.tsv > $(TOP)/bad/design_hold/shift_FF.tsv
	@$(call flat_table_fails,$(TOP)/bad/design_hold/shift_FF.tsv,the whole design's hold at -0.01 ps,shift FF whole design hold is -0.01 ps. below zero)
	@grep -h 'below zero' $(TOP)/bad/bank2_return/bank_slack.log $(TOP)/bad/design_hold/bank_slack.log

# sign-off: timing alone while working, and the whole run; the partition
# goes first, since the top reads its views and GDS
signoff-top-timing: $(TOP_FINAL)/himachal_fc.gds
	signoff run -j 8 signoff/himachal_fc.toml --only slack,electrical,clocks --out $(BUILD)/signoff-top-timing

signoff-top: signoff-bank $(TOP_FINAL)/himachal_fc.gds
	signoff run -j 8 signoff/himachal_fc.toml --out $(BUILD)/signoff-top
