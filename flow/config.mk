export DESIGN_NAME = crepe_ilf
export DESIGN_NICKNAME = crepe_ilf
export PLATFORM = asap7

# NETLIST AND CONSTRAINTS
# The netlist comes from the synthesis step of the project's Makefile, which also passes its
# path in SYNTH_NETLIST_FILES.
export SDC_FILE = constraints/func.sdc
export SCAN_ENABLE_FREE = 1

# LIBRARIES
# RVT first, so flops and clock buffers are RVT unless repair chooses otherwise.
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# floorplan.tcl replaces this first outline with the planned one, sized from the cell area.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 1
export CORE_MARGIN = 1.62
export CORE_CELL_UTILIZATION = 53
export CELL_GROWTH_PERCENT = 10
export CHANNEL_WIDTH = 14
# Core of the RTL freeze: 250.776 x 250.830 um, a die of 254.016 x 254.070 um with the margin.
export FROZEN_CORE = 250.776 250.830
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/post_floorplan.tcl
export REMOVE_ABC_BUFFERS = 1

# MACROS AND TAPS
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2

# POWER GRID
# The M7 reservation follows the grid: pdngen takes its blockages for gaps in the grid and
# stops, and the grid's own M7 already keeps clear of the reserved tracks.
export PDN_TCL = flow/pdn.tcl
export POST_PDN_TCL = flow/m7_reservation.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = flow/post_detail_place.tcl

# SPARE CELLS
# Kinds, counts and grid of the spare clusters stand in a file of their own, which the ECO
# stage reads too.
include flow/spares.mk

# ROUTING LAYERS
# M8 and M9 carry power only. One in three M7 tracks is left to the decoder's buses.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export SKIP_REPORT_METRICS = 1

# LATER STAGES
# Settings from the clock tree on stand in a file of their own, so that a change to them
# leaves synthesis and placement as they are.
include flow/route.mk
