# Simulator command line of the gate-level checks (scan shift, four-state reset)

# $(call simulate_gates,FILE_LIST,TOP): a netlist in four states, with the cells' specify blocks off
simulate_gates = $(SIM) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS)
