POPPY := $(shell command -v poppy)

# GATE-LEVEL SIMULATION
# The netlist runs in the simulator's Verilator mode with zero delay. Its SAIF writer skips
# names that begin with an underscore unless told to keep them, and most nets of the netlist
# are named that way.
FIGURE_SIM_COMPILE = $(POPPY) verilate --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  --x-initial unique --x-assign unique --trace-saif --trace-underscore \
  --top-module crepe_ilf_tb -j $(FIGURE_THREADS) --output-split 20000 --output-split-cfuncs 2000 \
  --Mdir $(FIGURE_SIM_DIR) -o bench

# Unknown start values are drawn at random, with a fixed seed.
FIGURE_SIM_ARGS = +verilator+rand+reset+2 +verilator+seed+1

# STAMPED SETTINGS
POPPY_VERSION := $(if $(POPPY),$(shell $(POPPY) --version))
FIGURE_SIM_SETTINGS = $(FIGURE_SIM_COMPILE) $(POPPY_VERSION)
