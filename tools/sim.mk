# GATE-LEVEL SIMULATION
# $(call gate_sim,TOP) compiles and runs the files that follow it, with TOP as the testbench.
# The kit's cell models are read as libraries, so that the project's own models of the clock
# gate and the SRAM stand over the kit's cells of the same name. Timing is off, and the netlist
# starts from X.
GATE_SIM_THREADS ?= 4
GATE_SIM_SEED ?= 1
GATE_SIM_CELLS = $(foreach model,$(sort $(wildcard $(KIT)/verilog/stdcell/asap7sc7p5t_*.v)),-v $(model))
gate_sim = poppy sim --top $(1) -nospecify --seed $(GATE_SIM_SEED) --threads $(GATE_SIM_THREADS) \
  --build-threads $(GATE_SIM_THREADS) $(GATE_SIM_CELLS)
