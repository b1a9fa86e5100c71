# $(call simulate,TOP,FILES,LOG,PLUSARGS): a four-state run of a netlist
# testbench with cell models and no timing. The command fails on an error or
# a failed assertion, and the caller decides what follows.
simulate = poppy sim --top $(1) -nospecify --threads 8 --seed 1 $(2) $(4) > $(3) 2>&1

# $(call simulate_threads,TOP,FILES,LOG,PLUSARGS,THREADS): the same run on at
# most THREADS threads, its build included
simulate_threads = poppy sim --top $(1) -nospecify --threads $(5) --build-threads $(5) --seed 1 $(2) $(4) > $(3) 2>&1
