SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ*

# $(call synthesize,TOP,OUT_DIR,SDC,FILES,BLACKBOXES)
define synthesize
	mkdir -p $(2)
	rm -rf $(2)/stages
	SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_SDC_DIR='$(SIGNOFF_DIR)' \
	SYNTH_FILES='$(4)' SYNTH_BLACKBOX='$(5)' SYNTH_LIBS='$(LIB_FILES_SS)' \
	SYNTH_LEFS='$(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' \
	gatesyn tools/synth.tcl > $(2)/synth.log 2>&1 || { tail -20 $(2)/synth.log; exit 1; }
endef

# $(call layout,ENVIRONMENT,SCRIPT,LOG)
define layout
	$(1) laypnr -exit $(2) > $(3) 2>&1 || { tail -30 $(3); exit 1; }
endef

# $(call layout_status,ENVIRONMENT,SCRIPT,LOG): the same, with the script's
# status left to the caller
layout_status = $(1) laypnr -exit $(2) > $(3) 2>&1

# $(call equivalence,TOP,NETLIST,STAGES,OUT_DIR,RTL)
define equivalence
	tools/eqcheck/run.sh $(1) $(2) $(3) $(4) '$(LIB_FILES_SS)' '$(5)'
endef
