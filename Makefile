BUILD := build
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
SIGNOFF_DIR ?= /opt/signoff
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

BANK := $(BUILD)/hfc_bank
TOP := $(BUILD)/himachal_fc

# cell libraries: LVT and RVT, the SRAM last
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
VTS := LVT RVT
lib_files = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(LIB_DIR)/fakeram_256x128.lib
LIB_FILES_SS := $(call lib_files,SS)
LIB_FILES_TT := $(call lib_files,TT)
LIB_FILES_FF := $(call lib_files,FF)

# sources, as the design files list them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1) 2>/dev/null)
BANK_RTL ?= $(or $(call design_files,designs/hfc_bank.json),\
  rtl/hfc_pkg.sv $(wildcard rtl/hfc_bank*.sv) rtl/hfc_sram_256x128.sv rtl/hfc_clock_gate.sv)
TOP_RTL ?= $(or $(call design_files,designs/himachal_fc.json),rtl/hfc_pkg.sv $(filter-out rtl/hfc_pkg.sv,$(wildcard rtl/*.sv)))

# scripts that every layout stage reads; set ahead of the includes, whose
# stamp lists take it at once
FLOW_TOOLS := tools/tools.mk flow/common/libraries.tcl

include tools/tools.mk
-include model/model.mk
-include tb/tb.mk
-include flow/hfc_bank/backend.mk
-include flow/himachal_fc/backend.mk
-include flow/himachal_fc/checks.mk
-include flow/handoff.mk
-include eco/eco.mk

# environment of the layout scripts
LAYOUT_ENV = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' SC_LEF='$(SC_LEF)'
BANK_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(BANK) ADDITIONAL_LEFS='$(MACRO_LEFS)' \
  LIB_FILES='$(LIB_FILES_SS)' ADDITIONAL_LIBS=

# content stamps
# $(call stamp,FILES) writes the checksums of FILES to the target, and
# leaves it untouched when they are the same as before
define stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth-bank floorplan-bank pdn-bank gpl-bank place-bank abstract-bank \
  synth-top floorplan-top pdn-top place-top ci-flow equivalence-bank early \
  check-floorplan check-placement-top check-floorplan-fails pictures model clean-flow FORCE

all: place-bank place-top

# partition: synthesis
$(BANK)/synth.sig: FORCE
	$(call stamp,$(BANK_RTL) constraints/hfc_bank_func.sdc tools/synth.tcl tools/tools.mk)
$(BANK)/synth.v: $(BANK)/synth.sig
	$(call synthesize,hfc_bank,$(BANK),constraints/hfc_bank_func.sdc,$(BANK_RTL),)
synth-bank: $(BANK)/synth.v

# partition: floorplan, scan swap, macros, taps and pins
$(BANK)/floorplan.sig: $(BANK)/synth.v FORCE
	$(call stamp,$< flow/hfc_bank/floorplan.tcl scripts/scan_swap.tcl constraints/hfc_bank_func.sdc $(FLOW_TOOLS))
$(BANK)/floorplan.odb: $(BANK)/floorplan.sig
	$(call layout,$(BANK_ENV),flow/hfc_bank/floorplan.tcl,$(BANK)/floorplan.log)
floorplan-bank: $(BANK)/floorplan.odb

# partition: power grid
$(BANK)/pdn.sig: $(BANK)/floorplan.odb FORCE
	$(call stamp,$< flow/hfc_bank/pdn.tcl flow/common/supply_pins.tcl $(FLOW_TOOLS))
$(BANK)/pdn.odb: $(BANK)/pdn.sig
	$(call layout,$(BANK_ENV),flow/hfc_bank/pdn.tcl,$(BANK)/pdn.log)
pdn-bank: $(BANK)/pdn.odb

# partition: global placement and scan chains
$(BANK)/gpl.sig: $(BANK)/pdn.odb FORCE
	$(call stamp,$< flow/hfc_bank/gpl.tcl flow/common/parasitics.tcl scripts/scan_stitch.tcl constraints/hfc_bank_func.sdc $(FLOW_TOOLS))
$(BANK)/gpl.odb: $(BANK)/gpl.sig
	$(call layout,$(BANK_ENV),flow/hfc_bank/gpl.tcl,$(BANK)/gpl.log)
gpl-bank: $(BANK)/gpl.odb

# partition: repair and detailed placement
$(BANK)/place.sig: $(BANK)/gpl.odb FORCE
	$(call stamp,$< flow/hfc_bank/place.tcl flow/common/place_results.tcl flow/common/parasitics.tcl constraints/hfc_bank_func.sdc $(FLOW_TOOLS))
$(BANK)/place.odb: $(BANK)/place.sig
	$(call layout,$(BANK_ENV),flow/hfc_bank/place.tcl,$(BANK)/place.log)
place-bank: $(BANK)/place.odb $(BANK)/hfc_bank.lef

# partition: abstract view, LEF and one Liberty for each corner
$(BANK)/abstract.sig: $(BANK)/place.odb FORCE
	$(call stamp,$< flow/hfc_bank/abstract.tcl flow/common/parasitics.tcl constraints/hfc_bank_func.sdc $(FLOW_TOOLS))
$(BANK)/hfc_bank.lef: $(BANK)/abstract.sig
	$(call layout,$(BANK_ENV) CORNER=SS,flow/hfc_bank/abstract.tcl,$(BANK)/abstract_SS.log)
	$(call layout,$(BANK_ENV) CORNER=TT LIB_FILES='$(LIB_FILES_TT)',flow/hfc_bank/abstract.tcl,$(BANK)/abstract_TT.log)
	$(call layout,$(BANK_ENV) CORNER=FF LIB_FILES='$(LIB_FILES_FF)',flow/hfc_bank/abstract.tcl,$(BANK)/abstract_FF.log)
abstract-bank: $(BANK)/hfc_bank.lef

# partition: equivalence of the scan-stitched netlist with the RTL
equivalence-bank: $(BANK)/gpl.odb
	$(call equivalence,hfc_bank,$(BANK)/gpl.v,$(BANK)/stages,$(BANK)/equivalence,$(BANK_RTL))

ci-flow: $(BANK)/gpl.odb

# top: synthesis with the partition as a black box
$(TOP)/synth.sig: FORCE
	$(call stamp,$(TOP_RTL) constraints/himachal_fc_func.sdc tools/synth.tcl tools/tools.mk)
$(TOP)/synth.v: $(TOP)/synth.sig
	$(call synthesize,himachal_fc,$(TOP),constraints/himachal_fc_func.sdc,$(TOP_RTL),hfc_bank)
synth-top: $(TOP)/synth.v

# top: the placed partition's view at the slow corner
TOP_ENV = $(LAYOUT_ENV) RESULTS_DIR=$(TOP) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK)/hfc_bank.lef' \
  LIB_FILES='$(LIB_FILES_SS)' ADDITIONAL_LIBS=$(BANK)/hfc_bank_SS.lib
TOP_VIEWS := $(BANK)/hfc_bank.lef $(BANK)/hfc_bank_SS.lib

# top: floorplan, scan swap, partitions, taps and pins
$(TOP)/floorplan.sig: $(TOP)/synth.v $(BANK)/hfc_bank.lef FORCE
	$(call stamp,$< $(TOP_VIEWS) flow/himachal_fc/floorplan.tcl scripts/scan_swap.tcl constraints/himachal_fc_func.sdc $(FLOW_TOOLS))
$(TOP)/floorplan.odb: $(TOP)/floorplan.sig
	$(call layout,$(TOP_ENV),flow/himachal_fc/floorplan.tcl,$(TOP)/floorplan.log)
floorplan-top: $(TOP)/floorplan.odb

# top: power mesh
$(TOP)/pdn.sig: $(TOP)/floorplan.odb FORCE
	$(call stamp,$< flow/himachal_fc/pdn.tcl flow/himachal_fc/pdn_grid.tcl flow/common/supply_pins.tcl $(FLOW_TOOLS))
$(TOP)/pdn.odb: $(TOP)/pdn.sig
	$(call layout,$(TOP_ENV),flow/himachal_fc/pdn.tcl,$(TOP)/pdn.log)
pdn-top: $(TOP)/pdn.odb

# top: global placement, scan chains, repair and detailed placement
$(TOP)/place.sig: $(TOP)/pdn.odb FORCE
	$(call stamp,$< $(TOP_VIEWS) flow/himachal_fc/place.tcl flow/common/place_results.tcl flow/himachal_fc/fences.tcl flow/common/parasitics.tcl scripts/scan_stitch.tcl constraints/himachal_fc_func.sdc $(FLOW_TOOLS))
$(TOP)/place.odb: $(TOP)/place.sig
	$(call layout,$(TOP_ENV),flow/himachal_fc/place.tcl,$(TOP)/place.log)
place-top: $(TOP)/place.odb

# own checks of floorplan, pins, macros, chains and layers
CELL_LEFS := $(SC_LEF) $(MACRO_LEFS)
check_floorplan = python3 scripts/check_floorplan.py --level $(1) --def $(2) --flow flow/$(1) \
  $(foreach lef,$(CELL_LEFS) $(3),--lef $(lef))

# CI places the partition but takes the top only to its power grid, so the
# top's chains and unit places are checked by check-placement-top
check-floorplan: $(BANK)/place.odb $(TOP)/pdn.odb
	$(call check_floorplan,hfc_bank,$(BANK)/place.def)
	$(call check_floorplan,himachal_fc,$(TOP)/pdn.def,$(BANK)/hfc_bank.lef) --stage grid

check-placement-top: $(TOP)/place.odb
	$(call check_floorplan,himachal_fc,$(TOP)/place.def,$(BANK)/hfc_bank.lef)

# the same check on a copy of the partition with its clock pin moved to the
# north edge, which it must fail
check-floorplan-fails: $(BANK)/place.odb
	python3 scripts/move_pin.py $(BANK)/place.def clk north $(BANK)/moved_pin.def
	@if $(call check_floorplan,hfc_bank,$(BANK)/moved_pin.def); then \
	  echo "the check passed a pin on the wrong edge"; exit 1; \
	else echo "the check failed on the moved pin, as it must"; fi

# constraints of both levels before routing, with the taps of the placed
# partition and of the top's power grid, which CI builds without placing the
# top. The top reads the placed partition's views, as CI routes no partition.
early: $(BANK)/place.odb $(BANK)/hfc_bank.lef $(TOP)/pdn.odb
	signoff run -j 8 signoff/hfc_bank.toml --early $(BANK)/place.def --out $(BUILD)/signoff/hfc_bank.early
	signoff run -j 8 signoff/himachal_fc.toml --early $(TOP)/pdn.def -D bank_views=$(BANK) \
	  --out $(BUILD)/signoff/himachal_fc.early

# every level from a clean checkout to GDS, with its whole sign-off run and
# the own checks: the partition first, since the top reads its views, then
# the top, then engineering change 1 on that top's database. The
# own checks run whatever the sign-off's verdicts, and the target fails if
# any sign-off or own check fails.
.PHONY: signoff
signoff:
	$(MAKE) signoff-top; top=$$?; \
	$(MAKE) -k flat-timing flat-clock top-checks check-top-clock; own=$$?; \
	$(MAKE) signoff-eco1; eco=$$?; \
	$(MAKE) -k check-eco1-exceptions equivalence-eco1 check-scan-record scan-record-eco1 eco1-checks flat-timing-eco1 flat-clock-eco1; eco_own=$$?; \
	echo "signoff: top $$top, its own checks $$own, change 1 $$eco, its own checks $$eco_own"; \
	test $$top -eq 0 -a $$own -eq 0 -a $$eco -eq 0 -a $$eco_own -eq 0

# pictures of the placed levels, drawn by the open tools
pictures: $(BANK)/place.odb $(TOP)/place.odb
	mkdir -p $(BUILD)/pictures
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS)' DEF=$(BANK)/place.def \
	  PICTURE=runs/hfc_bank_placed.png RESOLUTION=0.25 openroad -exit flow/common/picture.tcl > $(BUILD)/pictures/hfc_bank.log 2>&1
	QT_QPA_PLATFORM=offscreen $(LAYOUT_ENV) ADDITIONAL_LEFS='$(MACRO_LEFS) $(BANK)/hfc_bank.lef' DEF=$(TOP)/place.def \
	  PICTURE=runs/himachal_fc_placed.png RESOLUTION=0.27 openroad -exit flow/common/picture.tcl > $(BUILD)/pictures/himachal_fc.log 2>&1
	# the small copy that the README shows
	convert runs/himachal_fc_placed.png -resize 640x runs/himachal_fc_placed_small.png

clean-flow:
	rm -rf $(BANK) $(TOP)

FORCE:
