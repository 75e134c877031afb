GATESYN := $(shell command -v gatesyn)
LAYPNR := $(shell command -v laypnr)

# SYNTHESIS
SYNTHESIZE = DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) THREADS=$(THREADS) LANES=$(LANES) \
  SYNTH_LIBS="$(SLOW_LIBS)" SYNTH_LEFS="$(KIT_LEFS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/func.sdc SCAN_ENABLE_FREE=1 \
  $(if $(SYNTH_KEEP_UNITS),SYNTH_KEEP_UNITS="$(SYNTH_KEEP_UNITS)") \
  $(if $(SYNTH_GATE_MIN_BITS),SYNTH_GATE_MIN_BITS=$(SYNTH_GATE_MIN_BITS)) \
  $(GATESYN) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# LAYOUT
# The kit's flow runs on the router's own binary. Its platform file sets DONT_USE_CELLS
# itself, so the project's list goes on the command line.
# The router's own timer, placement and clock tree settings stand in three hooks: the timer's is
# read in place of the platform's wire values at every stage and by the project's timing scripts,
# the placement's once after the floorplan, and the clock tree's before the tree is built.
FLOW_OPTIONS = -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
  WORK_HOME=$(BUILD) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
  SYNTH_NETLIST_FILES=$(SYNTH_NETLIST) DONT_USE_CELLS="$(FLOW_DONT_USE)" \
  LAYER_PARASITICS_FILE=tools/timer.tcl PLACEMENT_SETTINGS=tools/placement.tcl \
  CLOCK_TREE_SETTINGS=tools/clock_tree.tcl CTS_LEAF_SLEW=$(CTS_LEAF_SLEW)
FLOW = $(MAKE) --no-print-directory $(FLOW_OPTIONS)
FLOW_SCRIPT = $(FLOW) run RUN_SCRIPT=

# SPARE MAPPING
# The new logic of a change of function, on the kinds of the spare cells alone (RVT)
ECO_MAP = ECO_LIBS="$(filter-out %SEQ_RVT_SS_nldm_220123.lib,$(filter %RVT_SS_nldm_211120.lib.gz %RVT_SS_nldm_220122.lib.gz,$(SLOW_LIBS)))" \
  ECO_CELLS="$(SPARE_LOGIC)" ECO_CONE=$(METAL_EDITS)/cone.v ECO_MAPPED=$(METAL_EDITS)/mapped.v.part \
  $(GATESYN) tools/eco_map.tcl

# EQUIVALENCE
EQUIVALENCE = THREADS=$(THREADS) LANES=$(LANES) tools/equivalence.sh

# STAMPED SETTINGS
# The stages' input stamps count the command lines and the tools' versions, so that an
# upgrade reruns the stages that the tool runs.
GATESYN_VERSION := $(if $(GATESYN),$(shell $(GATESYN) --version))
LAYPNR_VERSION := $(if $(LAYPNR),$(shell $(LAYPNR) -version))
SYNTH_SETTINGS = $(SYNTHESIZE) $(GATESYN_VERSION)
FLOW_SETTINGS = $(FLOW_OPTIONS) $(LAYPNR_VERSION)
