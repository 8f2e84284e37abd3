# Simulator command line of the gate-level checks (scan shift, four-state reset)

# $(call simulate_gates,FILE_LIST,TOP): a netlist in four states, with the cells' specify blocks off
simulate_gates = $(SIM) sim -nospecify -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS)

# $(call build_bench_model,DIR,HARNESS): the testbench and what DIR/files.f lists as one two-state
# model in DIR/model, with its activity traced as SAIF and the harness as its main
build_bench_model = $(SIM) verilate --cc --exe $(2) --build -j $(SIM_THREADS) --timing --trace-saif \
	--trace-underscore -Wno-fatal -Wno-lint -Wno-style --top-module rob_tb --Mdir $(1)/model -o rob_tb -f $(1)/files.f

# $(call simulate_rtl_reset,FILE_LIST,TOP): the RTL in four states, without its assertions, which
# fail on the unknown state that the registers hold before the resets reach them
simulate_rtl_reset = $(SIM) sim --no-assert -f $(1) --top $(2) --seed 1 --threads $(SIM_THREADS)
