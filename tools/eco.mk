# $(call equivalence_top,TOP,NETLIST,STAGES,OUT_DIR,RTL,BLACKBOXES): the
# equivalence of a level with both clocks and hardened partitions, which are
# compared at their pins
define equivalence_top
	tools/eqcheck/run.sh $(1) $(2) $(3) $(4) '$(LIB_FILES_SS)' '$(5)' tools/eqcheck/job_top.yaml '$(6)'
endef
