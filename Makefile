DESIGN = crepe_ilf

# A pipe fails when any command in it fails, so that a report through tee can't hide a crash.
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
LANES ?= 2
THREADS ?= 8

# BUILDS
# ECO=1 selects the build of the ECO, which starts from a copy of the routed database in
# BASE_BUILD. Every target after the GDS then reads the ECO's build.
# BLOCK=1 selects the builds of the released block, the patched copy of the RTL (make patched)
# laid out by the same flow and ECO stage as the base.
ECO ?=
BLOCK ?=
ifeq ($(BLOCK),1)
BASE_BUILD ?= build/block_flow
ECO_BUILD ?= build/block
endif
BASE_BUILD ?= build/flow
ECO_BUILD ?= build/eco
ifeq ($(ECO),1)
BUILD ?= $(ECO_BUILD)
endif
# ECO=metal selects the build of release 1.4's change of function as a metal-only ECO on the
# routed base that ECO=1 gives. It is no longer part of make signoff or CI.
METAL_BUILD ?= build/metal
PATCHED = build/patched
DESIGN_FILE = design.json
BENCH_DIR = tb
ifeq ($(ECO),metal)
BUILD ?= $(METAL_BUILD)
DESIGN_FILE = $(PATCHED)/design.json
BENCH_DIR = $(PATCHED)/tb
endif
ifeq ($(BLOCK),1)
DESIGN_FILE = $(PATCHED)/design.json
BENCH_DIR = $(PATCHED)/tb
endif
BUILD ?= $(BASE_BUILD)

# CLOCK TREE
# The leaves' slew aim at the registers, in ps. On the released block's placement the base's 45 ps
# left the slowest trees below the gates 11 ps faster than on the base, and the tree builder spent
# the time on 36 more buffers behind the root gate; 50 ps gives 243 (run record of the mends of
# release 1.4).
ifeq ($(BLOCK),1)
CTS_LEAF_SLEW ?= 50
endif
CTS_LEAF_SLEW ?= 45

# SCAN CHAIN ENDS
# Sign-off counts each chain's head and tail as port registers. In the released block's tree the
# stitcher's ends fell up to 53 ps after the mean clock arrival, over the 47 ps that sign-off
# allows, so once the tree stands each core chain of the block takes as its ends the flops
# nearest them whose clock arrives within 15 ps of the mean at the tree stage (run record of the
# mends of release 1.4). The base keeps the stitcher's order, and its build is unchanged.
ifeq ($(BLOCK),1)
SCAN_END_SKEW ?= 15
endif
ifneq ($(SCAN_END_SKEW),)
export SCAN_END_SKEW
endif

# CLOCK WIRE SPACING
# The released block's tree drew 0.13 mW more than the base's with fewer buffers, because its
# wires carry more charge. Every net of its core clock takes the trunk's double spacing, which cut
# the clock network from 6.454 to 6.400 mW and the standard cells from 17.264 to 17.149 mW, within
# the bound of release 1.4 (run record of the mends of release 1.4). The base keeps the rule on
# its trunk alone, and its build is unchanged.
ifeq ($(BLOCK),1)
CLOCK_RULE_ALL ?= 1
endif
ifneq ($(CLOCK_RULE_ALL),)
export CLOCK_RULE_ALL
endif
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_FILE)'))['files']))" 2>/dev/null)

# KIT
KIT = $(FLOW_HOME)/platforms/asap7
KIT_LIB = $(KIT)/lib/NLDM
SLOW_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
  $(KIT_LIB)/fakeram7_256x256.lib
KIT_LEFS = $(KIT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(KIT)/lef/fakeram7_256x256.lef

# CELLS KEPT OUT
# DFFHQx4 has no scan twin and DFFASRHQN no reset that scan can keep. Synthesis also leaves
# out the scan flops, which scan insertion places, and latches other than the clock gate.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFASRHQN*
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFASRHQN* SDF* DHL* DLL*

# STAGES
SYNTH_DIR = $(BUILD)/synth
SYNTH_NETLIST = $(SYNTH_DIR)/$(DESIGN).v
RESULTS = $(BUILD)/results/asap7/$(DESIGN)/base
REPORTS = $(BUILD)/reports/asap7/$(DESIGN)/base
FLOORPLAN_SCRIPTS = flow/config.mk flow/floorplan.tcl flow/pins.tcl flow/m7_reservation.tcl \
  flow/post_floorplan.tcl flow/scan.tcl flow/pdn.tcl tools/placement.tcl
PLACE_SCRIPTS = flow/spares.mk flow/spares.tcl flow/post_global_place.tcl flow/post_detail_place.tcl flow/density.tcl
CTS_SCRIPTS = flow/spares.tcl flow/scan.tcl flow/route.mk flow/pre_cts.tcl flow/post_cts.tcl flow/clock_report.tcl constraints/func.sdc \
  tools/clock_tree.tcl

include tools/tools.mk
include tools/figures.mk
include tools/sim.mk

.PHONY: synth unit-cells floorplan place cts global-route route gds final-timing checks timing equivalence \
  early floorplan-check picture routed-picture clock-picture spare-picture density-map clean
.DELETE_ON_ERROR:

synth: $(SYNTH_NETLIST)
floorplan: $(RESULTS)/2_floorplan.odb
place: $(BUILD)/$(DESIGN)_placed.def
cts: $(RESULTS)/4_cts.odb
global-route: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_route.odb
gds: $(BUILD)/$(DESIGN).gds $(BUILD)/$(DESIGN)_final.def

# INPUT STAMPS
# A stage depends on a stamp that holds a hash of its input files and settings, so it reruns
# when their content changes and not when a new checkout gives them new dates. The hash is
# compared while the Makefile is read and the stamp rewritten only when it differs, so make -q
# still tells whether a build is current.
STAMPS = $(BUILD)/stamps

# $(call stamp,STAMP,FILES,SETTINGS)
define stamp
$(1): $(if $(filter $(firstword $(shell scripts/stamp.sh '$(3)' $(2))),$(firstword $(file <$(1)))),,FORCE)
	@mkdir -p $$(@D)
	@echo "Recording the inputs of $(notdir $(1))"
	@scripts/stamp.sh '$(3)' $(2) > $$@.new || { rm -f $$@.new; exit 1; }
	@mv $$@.new $$@
endef

FORCE:

# THREADS counts among the settings, because the router's result depends on its thread count.
$(eval $(call stamp,$(STAMPS)/$(notdir $(SYNTH_DIR)),$(RTL_FILES) constraints/func.sdc tools/synth.tcl,$(SYNTH_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/1_synth,flow/config.mk constraints/func.sdc tools/timer.tcl,$(FLOW_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/floorplan,$(FLOORPLAN_SCRIPTS),$(FLOW_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/place,$(PLACE_SCRIPTS),$(FLOW_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/placed_def,flow/export.tcl,$(FLOW_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/cts,$(CTS_SCRIPTS),$(FLOW_SETTINGS) $(if $(SCAN_END_SKEW),SCAN_END_SKEW=$(SCAN_END_SKEW)) $(if $(CLOCK_RULE_ALL),CLOCK_RULE_ALL=$(CLOCK_RULE_ALL))))
$(eval $(call stamp,$(STAMPS)/grt,flow/post_global_route.tcl,$(FLOW_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/route,,$(FLOW_SETTINGS)))
$(eval $(call stamp,$(STAMPS)/finish,flow/pre_final_report.tcl,$(FLOW_SETTINGS)))

# SYNTHESIS AND PLACEMENT
$(SYNTH_NETLIST): $(STAMPS)/$(notdir $(SYNTH_DIR))
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -30 $(SYNTH_DIR)/synth.log; exit 1)
	python3 scripts/cell_report.py $(SYNTH_NETLIST) $(SLOW_LIBS) | tee $(SYNTH_DIR)/cells.txt

# Cells by unit, from a second synthesis that keeps the units' borders.
UNITS = ilf_unpack ilf_param ilf_dbk ilf_sao ilf_alf ilf_lbc ilf_pack ilf_ring
unit-cells:
	mkdir -p $(BUILD)/units
	$(MAKE) --no-print-directory SYNTH_DIR=$(BUILD)/units SYNTH_KEEP_UNITS="$(UNITS)" $(BUILD)/units/$(DESIGN).v
	awk '/^=== /{unit=$$2} /cells$$/ && unit {printf "%-18s %8d cells %10.1f um2\n", unit, $$1, $$2; unit=""}' \
	  $(BUILD)/units/cell_usage.txt | tee $(BUILD)/units/cells_by_unit.txt

ifeq ($(ECO),)
$(RESULTS)/1_synth.odb: $(SYNTH_NETLIST) $(STAMPS)/1_synth
	mkdir -p $(RESULTS)
	cp $(SYNTH_NETLIST) $(RESULTS)/1_2_yosys.v
	cp constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(STAMPS)/floorplan
	$(FLOW) do-floorplan

$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(STAMPS)/place
	$(FLOW) do-place

$(BUILD)/$(DESIGN)_placed.def: $(RESULTS)/3_place.odb $(STAMPS)/placed_def
	$(FLOW_SCRIPT)flow/export.tcl EXPORT_STAGE=3_place EXPORT_DEF=$@ EXPORT_NETLIST=$(BUILD)/$(DESIGN)_placed.v

# CLOCK TREE, ROUTING AND GDS
# Each stage saves its database, so a change reruns the flow from the stage that it touches.
# Global routing stops on overflow. Its report (clock_global_route.txt) is judged before the
# detailed route is started.
$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(STAMPS)/cts
	$(FLOW) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt
	$(FLOW) do-grt

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(RESULTS)/6_final.def: $(RESULTS)/5_route.odb $(STAMPS)/finish
	$(FLOW) do-finish

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

else ifeq ($(ECO),1)
# ECO STAGE
# The ECO reads a copy of the routed database, edits it, routes the nets that it touched and
# saves the result as the fill stage of its own build. The flow's report and GDS steps then
# write the final database, the SPEF and the GDS. Its stamp takes in the stamps of the flow's stages,
# so that any change to them reruns the ECO.
BASE_RESULTS = $(BASE_BUILD)/results/asap7/$(DESIGN)/base
ECO_START = $(BUILD)/start
# The ECO's views must time every input undriven with 5 ps of hold to spare.
PORT_VIEW_ARGS = --least-hold-room 5
ECO_SETTINGS = ECO_HOLD_ROOM=10 ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_CELLS_MAX=3 ECO_SETUP_BELOW=60 \
  ECO_HOLD_FLOOR=10
# The released block's ECO stage also gives each path from a register the hold room that the
# inputs get (flow/eco.tcl). The base's stage leaves them, and its build is unchanged.
ifeq ($(BLOCK),1)
ECO_SETTINGS += ECO_REGISTER_HOLD=1
endif
$(eval $(call stamp,$(STAMPS)/eco,flow/eco.tcl constraints/func.sdc flow/pre_final_report.tcl \
  $(sort $(wildcard $(BASE_BUILD)/stamps/*)),$(FLOW_SETTINGS) $(ECO_SETTINGS)))

$(RESULTS)/6_1_fill.odb: $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.spef $(STAMPS)/eco
	mkdir -p $(ECO_START) $(RESULTS) $(REPORTS) $(BUILD)/logs/asap7/$(DESIGN)/base
	cp $(BASE_RESULTS)/6_final.odb $(BASE_RESULTS)/6_final.spef $(BASE_RESULTS)/6_final.sdc \
	  $(BASE_RESULTS)/6_final.def $(ECO_START)
	cp $(BASE_RESULTS)/scan_chains.txt $(RESULTS)
	$(FLOW_SCRIPT)flow/eco.tcl ECO_START=$(abspath $(ECO_START)) $(ECO_SETTINGS) RUN_LOG_NAME_STEM=eco

$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb
	$(FLOW) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

else ifeq ($(ECO),metal)
# METAL-ONLY ECO
# The patched RTL is synthesized, the logic that it adds to the routed base is found by proof
# against the base's nets and mapped onto the kinds of the spare cells, and the stage puts the
# mapped cells on spares near the logic they join and routes the nets that it touched. No cell is
# added, removed, moved or resized, so the stage writes no fill. The report and GDS steps then
# write the final database.
METAL_BASE = $(ECO_BUILD)/results/asap7/$(DESIGN)/base
METAL_EDITS = $(BUILD)/edits
METAL_START = $(BUILD)/start
METAL_SETTINGS = ECO_HOLD_FLOOR=10 ECO_TOP_LAYER=M6 ECO_BUFFER_REACH=40 ECO_STAGE_DELAY=60 ECO_WIRE_DELAY=0.8 ECO_SLEW_TARGET=220
PORT_VIEW_ARGS = --least-hold-room 5
include flow/spares.mk
SPARE_LOGIC = $(filter-out TIEHI% TIELO% HB%,$(filter %_ASAP7_75t_R,$(SPARE_CELLS)))
$(eval $(call stamp,$(STAMPS)/metal,flow/metal_eco.tcl flow/route_held.tcl flow/metal_db.tcl \
  scripts/eco/hold_wires.py constraints/func.sdc flow/spares.mk \
  $(sort $(wildcard $(ECO_BUILD)/stamps/*)),$(FLOW_SETTINGS) $(METAL_SETTINGS)))

$(METAL_EDITS)/cone.v: $(SYNTH_NETLIST) $(METAL_BASE)/6_final.v $(METAL_BASE)/6_final.def eco/registers.txt \
  scripts/eco/cone.py
	mkdir -p $(METAL_EDITS)
	python3 scripts/eco/cone.py --base $(METAL_BASE)/6_final.v --base-def $(METAL_BASE)/6_final.def \
	  --patched $(SYNTH_NETLIST) --liberty $(SLOW_LIBS) --registers eco/registers.txt --hold scan_en=0 \
	  --module $@.part --plan $(METAL_EDITS)/plan.json | tee $(METAL_EDITS)/cone.txt
	mv $@.part $@

$(METAL_EDITS)/mapped.v: $(METAL_EDITS)/cone.v tools/eco_map.tcl
	$(ECO_MAP) > $(METAL_EDITS)/map.log 2>&1 || (tail -20 $(METAL_EDITS)/map.log; exit 1)
	mv $@.part $@

$(METAL_EDITS)/edits.txt: $(METAL_EDITS)/mapped.v scripts/eco/spare_plan.py
	python3 scripts/eco/spare_plan.py --mapped $< --plan $(METAL_EDITS)/plan.json --liberty $(SLOW_LIBS) -o $@.part
	mv $@.part $@

$(RESULTS)/6_1_fill.odb: $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.spef $(METAL_EDITS)/edits.txt $(STAMPS)/metal
	mkdir -p $(METAL_START) $(RESULTS) $(REPORTS) $(BUILD)/logs/asap7/$(DESIGN)/base
	cp $(METAL_BASE)/6_final.odb $(METAL_BASE)/6_final.spef $(METAL_BASE)/6_final.sdc $(METAL_BASE)/6_final.def \
	  $(METAL_START)
	cp $(METAL_BASE)/scan_chains.txt $(RESULTS)
	$(FLOW_SCRIPT)flow/metal_eco.tcl ECO_START=$(abspath $(METAL_START)) ECO_EDITS=$(abspath $(METAL_EDITS))/edits.txt \
	  ECO_EDITED=$(abspath $(METAL_EDITS))/edited.def ECO_TOUCHED=$(abspath $(METAL_EDITS))/touched.txt \
	  $(METAL_SETTINGS) RUN_LOG_NAME_STEM=metal_eco
	python3 scripts/eco/hold_wires.py special $(METAL_EDITS)/edited.def --touched $(METAL_EDITS)/touched.txt \
	  --tech-lef $(TECH_LEF) -o $(METAL_EDITS)/held.def
	$(FLOW_SCRIPT)flow/route_held.tcl HELD_DEF=$(abspath $(METAL_EDITS))/held.def $(METAL_SETTINGS) \
	  HELD_ROUTED_DEF=$(abspath $(METAL_EDITS))/held_routed.def RUN_LOG_NAME_STEM=route_held
	python3 scripts/eco/hold_wires.py splice $(METAL_EDITS)/edited.def --routed $(METAL_EDITS)/held_routed.def \
	  --touched $(METAL_EDITS)/touched.txt -o $(METAL_EDITS)/metal.def
	$(FLOW_SCRIPT)flow/metal_db.tcl METAL_DEF=$(abspath $(METAL_EDITS))/metal.def RUN_LOG_NAME_STEM=metal_db
	cp $(METAL_BASE)/6_final.sdc $(RESULTS)/6_1_fill.sdc

$(RESULTS)/6_final.def: $(RESULTS)/6_1_fill.odb
	$(FLOW) do-6_report
	cp $(RESULTS)/6_1_fill.sdc $(RESULTS)/6_final.sdc

$(RESULTS)/6_final.gds: $(RESULTS)/6_final.def
	$(FLOW) do-gds

endif

$(BUILD)/$(DESIGN).gds: $(RESULTS)/6_final.gds
	cp $< $@

$(BUILD)/$(DESIGN)_final.def: $(RESULTS)/6_final.def
	cp $< $@

final-timing: $(RESULTS)/6_final.def flow/final_timing.tcl flow/clock_report.tcl
	$(FLOW_SCRIPT)flow/final_timing.tcl | tee $(REPORTS)/timing_final.txt

# CLOCK TREE AND WORST PATHS OF THE ROUTED BLOCK
# Each timing session loads one corner, because port delays count from the mean clock arrival of
# every corner loaded. SIGNOFF_PARASITICS may name a sign-off run's parasitics folder, whose
# SS.spef and FF.spef then stand in for the flow's own extraction.
SIGNOFF_PARASITICS ?=
PATH_TIMING = SIGNOFF_PARASITICS=$(SIGNOFF_PARASITICS) $(FLOW_SCRIPT)

.PHONY: clock-breakdown worst-paths

clock-breakdown: THREADS = 4
clock-breakdown: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/clock_breakdown.tcl constraints/func.sdc
	$(PATH_TIMING)flow/clock_breakdown.tcl CORNERS=slow SCAN_ENABLE_FREE=0 RUN_LOG_NAME_STEM=clock_breakdown

worst-paths: THREADS = 4
worst-paths: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/worst_paths.tcl constraints/func.sdc \
  constraints/shift.sdc
	$(PATH_TIMING)flow/worst_paths.tcl CORNERS=slow TIMING_MODE=func SCAN_ENABLE_FREE=0 \
	  RUN_LOG_NAME_STEM=worst_paths_func_slow
	$(PATH_TIMING)flow/worst_paths.tcl CORNERS=fast TIMING_MODE=func SCAN_ENABLE_FREE=0 \
	  RUN_LOG_NAME_STEM=worst_paths_func_fast
	$(PATH_TIMING)flow/worst_paths.tcl CORNERS=fast TIMING_MODE=shift SCAN_ENABLE_FREE=0 \
	  RUN_LOG_NAME_STEM=worst_paths_shift_fast

# CHECKS ON THE PLACED DESIGN
checks: $(BUILD)/$(DESIGN)_placed.def
	$(FLOW_SCRIPT)flow/checks.tcl CHECK_STAGE=3_place CHECK_SDC=constraints/func.sdc SCAN_ENABLE_FREE=0
	$(FLOW_SCRIPT)flow/checks.tcl CHECK_STAGE=3_place CHECK_SDC=constraints/shift.sdc SCAN_ENABLE_FREE=0

timing: $(BUILD)/$(DESIGN)_placed.def
	$(FLOW_SCRIPT)flow/timing.tcl TIMING_STAGE=3_place SCAN_ENABLE_FREE=0 | tee $(REPORTS)/timing_3_place.txt
	python3 scripts/cell_report.py $(BUILD)/$(DESIGN)_placed.v $(SLOW_LIBS) | tee $(REPORTS)/cells_3_place.txt

equivalence: $(BUILD)/$(DESIGN)_placed.def
	$(EQUIVALENCE) $(BUILD)/$(DESIGN)_placed.v $(SYNTH_DIR)/hints $(BUILD)/equivalence $(SLOW_LIBS) -- $(RTL_FILES)

early: $(BUILD)/$(DESIGN)_placed.def
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/$(DESIGN)_placed.def

floorplan-check: $(BUILD)/$(DESIGN)_placed.def
	python3 scripts/check_floorplan.py $(BUILD)/$(DESIGN)_placed.def

# Pictures need the viewer's drawing, so openroad runs with -gui on an offscreen display.
picture: $(BUILD)/$(DESIGN)_placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(BUILD)/$(DESIGN)_placed.def PICTURE_PNG=$(BUILD)/$(DESIGN)_placed.png \
	  openroad -no_splash -gui -exit flow/picture.tcl

routed-picture: $(BUILD)/$(DESIGN)_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/$(DESIGN)_final.png \
	  openroad -no_splash -gui -exit flow/picture.tcl

clock-picture: $(BUILD)/$(DESIGN)_final.def
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/$(DESIGN)_clock.png \
	  openroad -no_splash -gui -exit flow/clock_picture.tcl

spare-picture: $(BUILD)/$(DESIGN)_final.def flow/spare_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(BUILD)/$(DESIGN)_spares.png \
	  openroad -no_splash -gui -exit flow/spare_picture.tcl

density-map: $(BUILD)/$(DESIGN)_final.def
	QT_QPA_PLATFORM=offscreen DENSITY_DEF=$< DENSITY_PNG=$(BUILD)/$(DESIGN)_density.png \
	  openroad -no_splash -gui -exit flow/density_map.tcl

clean:
	rm -rf $(BUILD)

# SCAN AND RESET SIMULATION
# Both run on the routed netlist from X. SIM_WORK takes the testbench, the copy of the netlist
# and the traces, so that a layout build can be checked without writing into it.
SIM_WORK ?= $(BUILD)/gatesim
# The clock tree puts ICGx5 in place of the ICGx1 of synthesis, and its model stands beside the
# testbench's own.
GATE_MODELS = tb/ICGx1_ASAP7_75t_R.sv scripts/models/ICGx5_ASAP7_75t_R.sv tb/fakeram7_256x256_model.sv

.PHONY: scan-shift reset-unknown

scan-shift:
	python3 scripts/scan_shift.py --netlist $(RESULTS)/6_final.v --chains $(RESULTS)/scan_chains.txt \
	  --models $(GATE_MODELS) --work $(SIM_WORK)/scan_shift --simulator "$(call gate_sim,scan_shift_tb)" \
	  $(SCAN_SHIFT_ARGS)

reset-unknown:
	python3 scripts/reset_unknown.py --netlist $(RESULTS)/6_final.v --testbench $(BENCH_DIR)/reset_unknown_tb.sv \
	  --models $(GATE_MODELS) --work $(SIM_WORK)/reset_unknown --simulator "$(call gate_sim,reset_unknown_tb)" \
	  $(RESET_UNKNOWN_ARGS)

# PROJECT FIGURES
# Figures of a routed build that sign-off does not measure. The build that BUILD names is only
# read, and all that is made from it goes under build/figures.
FIGURES = build/figures/$(notdir $(BUILD))
FIGURE_THREADS = 4
FIGURE_LOGS = LOG_DIR=$(FIGURES)/logs REPORTS_DIR=$(FIGURES)/reports OBJECTS_DIR=$(FIGURES)/objects
FIGURE_SIM_DIR = $(FIGURES)/sim
FIGURE_RUNS = workload idle pace
TREE_FIGURES = $(FIGURES)/tree
TYPICAL_LIBS = $(foreach vt,RVT LVT SLVT,\
  $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib.gz \
  $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib \
  $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib.gz) \
  $(KIT_LIB)/fakeram7_256x256.lib

# Power at TT of the clock tree stage, from the data pins' activity of a workload run. It judged
# the tree structures of release 1.2 before routing. CLOCK_ACTIVITY names the activity file that
# sign-off's power check writes (activity/activity.tcl in its folder).
# Without it, the estimate reads the net activity of the tree stage's own netlist
# (TREE_FIGURES below).
CLOCK_ACTIVITY ?=
CLOCK_NET_ACTIVITY = $(if $(CLOCK_ACTIVITY),,$(TREE_FIGURES)/workload.nets)
# Depth of the tree at the clock tree stage, behind the root gate and from the clk port
.PHONY: clock-depth
clock-depth: THREADS = $(FIGURE_THREADS)
clock-depth: $(RESULTS)/4_cts.odb flow/clock_depth.tcl
	$(FLOW_SCRIPT)flow/clock_depth.tcl $(FIGURE_LOGS) RUN_LOG_NAME_STEM=clock_depth | grep '^FIGURE'

# Arrival at each gate on the core clock and the time of the tree below it, at the clock tree stage
.PHONY: clock-branches
clock-branches: THREADS = $(FIGURE_THREADS)
clock-branches: $(RESULTS)/4_cts.odb flow/clock_branches.tcl
	$(FLOW_SCRIPT)flow/clock_branches.tcl $(FIGURE_LOGS) RUN_LOG_NAME_STEM=clock_branches | grep '^FIGURE'

.PHONY: clock-estimate
clock-estimate: THREADS = $(FIGURE_THREADS)
clock-estimate: $(RESULTS)/4_cts.odb flow/clock_estimate.tcl $(CLOCK_NET_ACTIVITY)
	$(FLOW_SCRIPT)flow/clock_estimate.tcl $(FIGURE_LOGS) RUN_LOG_NAME_STEM=clock_estimate \
	  POWER_LIBS="$(TYPICAL_LIBS)" CLOCK_ACTIVITY=$(CLOCK_ACTIVITY) \
	  CLOCK_NET_ACTIVITY=$(abspath $(CLOCK_NET_ACTIVITY)) CLOCK_INSTANCES=$(abspath $(FIGURES))/clock_instances.txt

# Trial of release 1.2 (clock tree record, Goals that stay open): the standard-cell power that
# the data path would give back if the cells with setup slack to spare were made smaller or
# slower, on the routed database without a new route. SIGNOFF_PARASITICS names a sign-off run's
# parasitics folder; the workload run's activity comes from make power-figures. Nothing is saved.
RECOVERY_PERCENT ?= 100
RECOVERY_SETUP_MARGIN ?= 45
.PHONY: power-recovery
power-recovery: THREADS = $(FIGURE_THREADS)
power-recovery: $(RESULTS)/6_final.odb flow/power_recovery.tcl constraints/func.sdc
	$(FLOW_SCRIPT)flow/power_recovery.tcl $(FIGURE_LOGS) RUN_LOG_NAME_STEM=power_recovery \
	  CORNERS="slow fast typical" TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" \
	  POWER_ACTIVITY=$(abspath $(FIGURES)/workload.saif) RECOVERY_SPEF_DIR=$(SIGNOFF_PARASITICS) \
	  RECOVERY_PERCENT=$(RECOVERY_PERCENT) RECOVERY_SETUP_MARGIN=$(RECOVERY_SETUP_MARGIN) SCAN_ENABLE_FREE=0

.PHONY: cell-figures power-figures

cell-figures: THREADS = $(FIGURE_THREADS)
cell-figures: $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/figures.tcl flow/clock_report.tcl
	$(FLOW_SCRIPT)flow/figures.tcl $(FIGURE_LOGS) RUN_LOG_NAME_STEM=cell_figures

# Activity of the three power runs on the routed netlist. Each run takes half an hour or more
# on one thread, so power-figures is best made with -j 3.
.PRECIOUS: $(FIGURES)/%.saif $(FIGURES)/power_%.json

# Stamps of the figures stay beside them, out of the build that is read. The power runs count
# the flow's settings without its thread count, because they run on one thread.
FIGURE_STAMPS = $(FIGURES)/stamps
$(eval $(call stamp,$(FIGURE_STAMPS)/bench,scripts/figures/cell_models.py scripts/figures/activity.sv \
  $(BENCH_DIR)/crepe_ilf_tb.sv $(GATE_MODELS),$(FIGURE_SIM_SETTINGS) $(KIT)))
$(eval $(call stamp,$(FIGURE_STAMPS)/activity,,$(FIGURE_SIM_ARGS)))
$(eval $(call stamp,$(FIGURE_STAMPS)/power,flow/figures_power.tcl,\
  $(TYPICAL_LIBS) $(filter-out NUM_CORES=%,$(FLOW_SETTINGS))))

$(FIGURE_SIM_DIR)/bench: $(RESULTS)/6_final.v $(FIGURE_STAMPS)/bench
	mkdir -p $(FIGURE_SIM_DIR)
	python3 scripts/figures/cell_models.py $(KIT)/verilog/stdcell/asap7sc7p5t_*.v \
	  --skip ICGx1_ASAP7_75t_R --skip ICGx5_ASAP7_75t_R -o $(FIGURES)/cells.v
	$(FIGURE_SIM_COMPILE) $(FIGURES)/cells.v $(GATE_MODELS) $< \
	  scripts/figures/activity.sv $(BENCH_DIR)/crepe_ilf_tb.sv > $(FIGURES)/sim_build.log 2>&1 \
	  || (tail -20 $(FIGURES)/sim_build.log; exit 1)

$(FIGURES)/%.saif: $(FIGURE_SIM_DIR)/bench $(FIGURE_STAMPS)/activity
	$(FIGURE_SIM_DIR)/bench $(FIGURE_SIM_ARGS) +test=$* +period_ns=0.943 +activity=$@ \
	  > $(FIGURES)/$*.log 2>&1 || (tail -5 $(FIGURES)/$*.log; rm -f $@; exit 1)
	grep -q "^BENCH PASS" $(FIGURES)/$*.log || (tail -5 $(FIGURES)/$*.log; rm -f $@; exit 1)

# Power at the typical corner, one run at a time
$(FIGURES)/power_%.json: THREADS = 1
$(FIGURES)/power_%.json: $(FIGURES)/%.saif $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(FIGURE_STAMPS)/power
	$(FLOW_SCRIPT)flow/figures_power.tcl $(FIGURE_LOGS) RUN_LOG_NAME_STEM=power_$* SCAN_ENABLE_FREE=0 \
	  POWER_LIBS="$(TYPICAL_LIBS)" POWER_ACTIVITY=$< POWER_REPORT=$@.part
	mv $@.part $@

power-figures: THREADS = $(FIGURE_THREADS)
power-figures: $(foreach run,$(FIGURE_RUNS),$(FIGURES)/power_$(run).json) scripts/figures/power_ratios.py
	python3 scripts/figures/power_ratios.py --full $(FIGURES)/power_workload.json \
	  --idle $(FIGURES)/power_idle.json --stream $(FIGURES)/power_pace.json

# Activity of the tree stage's own netlist in a workload run. The clock estimate reads it where no
# sign-off run has seen the netlist, as for a changed RTL (clock gating record of release 1.3).
$(TREE_FIGURES)/4_cts.v: $(RESULTS)/4_cts.odb flow/tree_netlist.tcl
	mkdir -p $(TREE_FIGURES)
	$(FLOW_SCRIPT)flow/tree_netlist.tcl $(FIGURE_LOGS) RUN_LOG_NAME_STEM=tree_netlist TREE_NETLIST=$(abspath $@).part
	mv $@.part $@

$(TREE_FIGURES)/sim/bench: FIGURE_SIM_DIR = $(TREE_FIGURES)/sim
$(TREE_FIGURES)/sim/bench: $(TREE_FIGURES)/4_cts.v $(FIGURE_STAMPS)/bench
	mkdir -p $(TREE_FIGURES)/sim
	python3 scripts/figures/cell_models.py $(KIT)/verilog/stdcell/asap7sc7p5t_*.v \
	  --skip ICGx1_ASAP7_75t_R --skip ICGx5_ASAP7_75t_R -o $(TREE_FIGURES)/cells.v
	$(FIGURE_SIM_COMPILE) $(TREE_FIGURES)/cells.v $(GATE_MODELS) $< \
	  scripts/figures/activity.sv $(BENCH_DIR)/crepe_ilf_tb.sv > $(TREE_FIGURES)/sim_build.log 2>&1 \
	  || (tail -20 $(TREE_FIGURES)/sim_build.log; exit 1)

.PRECIOUS: $(TREE_FIGURES)/workload.saif
$(TREE_FIGURES)/workload.saif: $(TREE_FIGURES)/sim/bench $(FIGURE_STAMPS)/activity
	$(TREE_FIGURES)/sim/bench $(FIGURE_SIM_ARGS) +test=workload +period_ns=0.943 \
	  +activity=$@.part > $(TREE_FIGURES)/workload.log 2>&1 || (tail -5 $(TREE_FIGURES)/workload.log; exit 1)
	grep -q "^BENCH PASS" $(TREE_FIGURES)/workload.log || (tail -5 $(TREE_FIGURES)/workload.log; exit 1)
	mv $@.part $@

$(TREE_FIGURES)/workload.nets: $(TREE_FIGURES)/workload.saif scripts/figures/net_activity.py
	python3 scripts/figures/net_activity.py $< --scope crepe_ilf_tb/dut -o $@.part
	mv $@.part $@

# ENABLES OF THE CLOCK GATES
# Each gate's enable at every falling edge of clk in the workload, idle and pace runs of the
# synthesized netlist, and the parents that candidate groupings of the gates on the core clock
# would need (clock gating record of release 1.3). clock-model prices the candidates on the built
# tree with the instance report that clock-estimate leaves.
GATING = $(FIGURES)/gating
GATING_RUNS = workload idle pace
.PHONY: gate-shares clock-model
.PRECIOUS: $(GATING)/enables_%.txt

$(GATING)/gates.json: $(SYNTH_NETLIST) scripts/clock_gating/enable_monitor.py
	mkdir -p $(GATING)
	python3 scripts/clock_gating/enable_monitor.py $< --gates $@.part --monitor $(GATING)/enable_monitor.sv
	mv $@.part $@

$(GATING)/sim/bench: FIGURE_SIM_DIR = $(GATING)/sim
$(GATING)/sim/bench: $(GATING)/gates.json $(FIGURE_STAMPS)/bench
	mkdir -p $(GATING)/sim
	python3 scripts/figures/cell_models.py $(KIT)/verilog/stdcell/asap7sc7p5t_*.v \
	  --skip ICGx1_ASAP7_75t_R --skip ICGx5_ASAP7_75t_R -o $(GATING)/cells.v
	$(FIGURE_SIM_COMPILE) $(GATING)/cells.v $(GATE_MODELS) $(SYNTH_NETLIST) $(GATING)/enable_monitor.sv \
	  $(BENCH_DIR)/crepe_ilf_tb.sv > $(GATING)/sim_build.log 2>&1 || (tail -20 $(GATING)/sim_build.log; exit 1)

$(GATING)/enables_%.txt: $(GATING)/sim/bench $(FIGURE_STAMPS)/activity
	$(GATING)/sim/bench $(FIGURE_SIM_ARGS) +test=$* +period_ns=0.943 +enables=$@.part > $(GATING)/$*.log 2>&1 \
	  || (tail -5 $(GATING)/$*.log; exit 1)
	grep -q "^BENCH PASS" $(GATING)/$*.log || (tail -5 $(GATING)/$*.log; exit 1)
	mv $@.part $@

gate-shares: $(foreach run,$(GATING_RUNS),$(GATING)/enables_$(run).txt) scripts/clock_gating/enable_shares.py \
  scripts/clock_gating/candidates.txt
	OMP_NUM_THREADS=$(FIGURE_THREADS) python3 scripts/clock_gating/enable_shares.py --gates $(GATING)/gates.json \
	  $(foreach run,$(GATING_RUNS),--run $(run)=$(GATING)/enables_$(run).txt) \
	  --candidates scripts/clock_gating/candidates.txt --report $(GATING)/shares.txt \
	  --table $(GATING)/shares.csv --parents $(GATING)/parents.json

clock-model: scripts/clock_gating/clock_model.py
	python3 scripts/clock_gating/clock_model.py --netlist $(TREE_FIGURES)/4_cts.v \
	  --power $(FIGURES)/clock_instances.txt --parents $(GATING)/parents.json | tee $(GATING)/model.txt

# HAND-OFF VIEWS
# GDS, LEF, Liberty at the slow and fast corner, netlist, SPEF, SDC and the scan chain order of
# the routed block. Each Liberty view is written in a session that loads only its own corner.
# The views' SDC leaves out the driving cells, which the timing model would otherwise count into
# every arc of the ports.
# The LEF covers M1 to M6 whole, and M7 only where the block has metal, so every reserved M7
# track stays open over the block. The LEF and both Liberty views are committed under views/,
# and a rebuild from the same database must give the same bytes. Their first line, which takes
# the place of the writer's stamp, says where they come from.
VIEWS = $(BUILD)/views
VIEW_NOTE = Generated by make views from the routed block. Do not edit.
TECH_LEF = $(KIT)/lef/asap7_tech_1x_201209.lef

.PHONY: views lef-tracks
views: $(RESULTS)/6_final.def $(RESULTS)/6_final.spef flow/views.tcl scripts/merge_m7_obstructions.py
	mkdir -p $(VIEWS)
	grep -v '^set_driving_cell' $(RESULTS)/6_final.sdc > $(RESULTS)/6_views.sdc
	$(FLOW_SCRIPT)flow/views.tcl CORNERS=slow VIEW_DIR=$(abspath $(VIEWS)) RUN_LOG_NAME_STEM=views_slow
	$(FLOW_SCRIPT)flow/views.tcl CORNERS=fast VIEW_DIR=$(abspath $(VIEWS)) RUN_LOG_NAME_STEM=views_fast
	python3 scripts/merge_m7_obstructions.py $(RESULTS)/6_views_bloated.lef $(RESULTS)/6_views_detail.lef \
	  -o $(VIEWS)/$(DESIGN).lef
	rm $(RESULTS)/6_views_detail.lef
	sed -i -e '1i # $(VIEW_NOTE)' -e '1{/^#/d}' $(VIEWS)/$(DESIGN).lef
	sed -i -e '1i /* $(VIEW_NOTE) */' -e '1{/^\/\*.*\*\/$$/d}' $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib
	cp $(RESULTS)/6_final.gds $(VIEWS)/$(DESIGN).gds
	cp $(RESULTS)/6_final.v $(VIEWS)/$(DESIGN).v
	cp $(RESULTS)/6_final.spef $(VIEWS)/$(DESIGN).spef
	cp $(RESULTS)/6_views.sdc $(VIEWS)/$(DESIGN).sdc
	cp $(RESULTS)/scan_chains.txt $(VIEWS)/$(DESIGN)_scan_chains.txt
	ls -l $(VIEWS)

lef-tracks:
	python3 scripts/check_lef_tracks.py $(VIEWS)/$(DESIGN).lef --tech $(TECH_LEF) --def $(RESULTS)/6_final.def

# PORT TIMING OF THE VIEWS
# The Liberty views' port arcs against the routed block's own timing, one corner a session, with
# the limits that the port budgets leave the block. Run after make views, which writes the views.
PORTS = $(BUILD)/ports

.PHONY: port-views
port-views: THREADS = 4
port-views: $(VIEWS)/$(DESIGN)_slow.lib $(VIEWS)/$(DESIGN)_fast.lib $(VIEWS)/$(DESIGN).sdc \
  flow/port_timing.tcl scripts/port_views.py
	mkdir -p $(PORTS)
	$(FLOW_SCRIPT)flow/port_timing.tcl CORNERS=slow VIEW_DIR=$(abspath $(VIEWS)) \
	  PORT_TIMING=$(abspath $(PORTS))/port_timing_slow.txt RUN_LOG_NAME_STEM=port_timing_slow
	$(FLOW_SCRIPT)flow/port_timing.tcl CORNERS=fast VIEW_DIR=$(abspath $(VIEWS)) \
	  PORT_TIMING=$(abspath $(PORTS))/port_timing_fast.txt RUN_LOG_NAME_STEM=port_timing_fast
	python3 scripts/port_views.py --signoff signoff/$(DESIGN).toml --sdc $(VIEWS)/$(DESIGN).sdc \
	  --corner slow $(VIEWS)/$(DESIGN)_slow.lib $(PORTS)/port_timing_slow.txt \
	  --corner fast $(VIEWS)/$(DESIGN)_fast.lib $(PORTS)/port_timing_fast.txt $(PORT_VIEW_ARGS) \
	  > $(PORTS)/port_views.txt || (cat $(PORTS)/port_views.txt; exit 1)
	cat $(PORTS)/port_views.txt

# LAST STAGE
# make eco routes the block with the flow and then runs the ECO stage on a copy of the routed
# database.
.PHONY: eco
eco:
	$(MAKE) --no-print-directory ECO= BUILD=$(BASE_BUILD) THREADS=$(THREADS) gds
	$(MAKE) --no-print-directory ECO=1 BUILD=$(ECO_BUILD) THREADS=$(THREADS) gds

# make metal-eco builds the base as make eco does, then the change of function on it.
.PHONY: metal-eco
metal-eco: eco patched
	$(MAKE) --no-print-directory ECO=metal BUILD=$(METAL_BUILD) THREADS=$(THREADS) gds

# make block lays out the released block: the flow on the patched copy, then the ECO stage.
.PHONY: block
block: patched
	$(MAKE) --no-print-directory BLOCK=1 ECO= BUILD=build/block_flow THREADS=$(THREADS) gds
	$(MAKE) --no-print-directory BLOCK=1 ECO=1 BUILD=build/block THREADS=$(THREADS) gds

# FOOTPRINT
# The LEF of the block keeps the outline and the pins of release 1.1, whose SIZE and PIN
# sections stand in views/footprint_1_1.lef.
.PHONY: footprint
footprint:
	python3 scripts/check_footprint.py $(VIEWS)/$(DESIGN).lef views/footprint_1_1.lef

# PATCHED COPY
# The change of function of release 1.4 stands in eco/ as patches. They are applied to a copy of
# the RTL, the testbenches and the model, so that rtl/ and tb/ keep building the base layout. The
# copy's design description names the patched files and the project's own test cases.
PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: patched
patched: $(PATCHED)/design.json
$(PATCHED)/design.json: $(PATCHES) $(RTL_FILES) $(wildcard tb/*.sv model/*.py) design.json scripts/patched_design.py
	rm -rf $(PATCHED)
	mkdir -p $(PATCHED)
	cp -r rtl tb model $(PATCHED)/
	for patch in $(PATCHES); do patch -s -p1 -d $(PATCHED) --no-backup-if-mismatch < $$patch || exit 1; done
	python3 scripts/patched_design.py design.json $(PATCHED) > $@.part
	mv $@.part $@

# SIGN-OFF
# make signoff rebuilds the block from the RTL to the GDS, runs the ECO stage and signs off its
# build. It runs the project's own checks and the sign-off command, then times the worst paths and
# the clock tree with the sign-off run's parasitics. The three power runs go beside the sign-off
# run, and each step runs even after an earlier one failed. The failures are listed at the end,
# and the target fails if any step did.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
SIGNOFF_STEPS = gds final-timing routed-picture clock-picture spare-picture density-map views lef-tracks footprint port-views \
  scan-shift reset-unknown cell-figures
SIGNOFF_AFTER = worst-paths clock-breakdown

# $(call run_signoff,FIRST_STEPS,MAKE_VARIABLES,CONFIGURATION,BUILD)
define run_signoff
	@failed=""; \
	for step in $(1) $(SIGNOFF_STEPS); do \
	  echo "== make $$step"; \
	  $(MAKE) --no-print-directory $(2) THREADS=$(THREADS) $$step || failed="$$failed $$step"; \
	done; \
	echo "== make power-figures, beside the sign-off run"; \
	$(MAKE) --no-print-directory -j 3 $(2) power-figures > $(4)/power_figures.log 2>&1 & \
	power=$$!; \
	echo "== signoff run $(3)"; \
	signoff run $(3) -D build=$(4) -j $(SIGNOFF_JOBS) --out $(4)/signoff $(SIGNOFF_FLAGS) \
	  || failed="$$failed sign-off"; \
	for step in $(SIGNOFF_AFTER); do \
	  echo "== make $$step, with the sign-off run's parasitics"; \
	  $(MAKE) --no-print-directory $(2) SIGNOFF_PARASITICS=$(abspath $(4))/signoff/parasitics $$step \
	    || failed="$$failed $$step"; \
	done; \
	wait $$power || failed="$$failed power-figures"; \
	tail -8 $(4)/power_figures.log; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"
endef

# The base is signed off first, then the released block. Two whole sign-off runs do not fit in
# memory side by side.
.PHONY: signoff signoff-base signoff-eco
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory signoff-base || failed="$$failed base"; \
	$(MAKE) --no-print-directory signoff-eco || failed="$$failed eco"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

signoff-base:
	$(call run_signoff,eco,ECO=1 BUILD=$(ECO_BUILD),signoff/$(DESIGN).toml,$(ECO_BUILD))

signoff-eco:
	$(call run_signoff,block,BLOCK=1 ECO=1 BUILD=build/block,signoff/$(DESIGN)_eco.toml,build/block)
