# $(call equivalence_netlists,TOP,GOLDEN,CANDIDATE,OUT_DIR,LIBS): two
# netlists of one level, register by register
define equivalence_netlists
	tools/eqcheck/netlists.sh $(1) $(2) $(3) $(4) '$(5)'
endef
