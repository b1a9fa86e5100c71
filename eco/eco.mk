# engineering change 1, the lookup bypass, on the routed top of release 1.1:
# the patched copy of the RTL and testbench, its synthesis for equivalence,
# and the edit of the routed database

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
