# Slice layout settings

# Design
export DESIGN_NAME = rxbf
export DESIGN_NICKNAME = rxbf
export PLATFORM = asap7
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)
export FLOW_DIR := $(PROJECT_DIR)/flow

# Libraries: SS corner, three Vt, flops and clock buffers in LVT
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# DFFHQx4 has no scan twin. The platform sets this list after the design does, so it is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export SDC_FILE = $(FLOW_DIR)/layout.sdc

# Floorplan: the outline holds this standard-cell area, after scan, clock tree and repair, beside the
# macros at the utilization target
export CELL_AREA_UM2 = 7000
export CORE_UTILIZATION_TARGET = 0.46
export CORE_ASPECT = 4.5
export CORE_MARGIN_UM = 1.08
export UTILIZATION_TOLERANCE = 0.06
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Macros and pins
export BANK_CHANNEL_UM = 10
export TABLE_CHANNEL_UM = 12
export MACRO_HALO_UM = 1.0
export CHANNEL_DENSITY = 0.4
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export SCAN_CHAINS = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/channels_release.tcl
export PLACE_DENSITY = 0.35
export SLEW_MARGIN = 31
export SLVT_SHARE_MAX = 0.25
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# Clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
