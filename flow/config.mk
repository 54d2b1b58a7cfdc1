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

# Slow and fast corners for every stage after synthesis. The SRAM views are typical only, so both corners
# read the same ones.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# DFFHQx4 has no scan twin. The platform sets this list after the design does, so it is an override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# Synthesis
export SDC_FILE = $(FLOW_DIR)/layout.sdc

# Floorplan: the outline holds this standard-cell area, after scan, clock tree and repair, beside the
# macros at the utilization target. The area is the routed one measured at RTL freeze (runs/route_02.rst,
# 10,872 um2); the plan's first estimate was 7,000 um2. The die is sized at the specification's 4.5:1 and must
# stay within 1% of it and inside the locked area band.
export CELL_AREA_UM2 = 10870
export CORE_UTILIZATION_TARGET = 0.46
export DIE_ASPECT = 4.5
export DIE_ASPECT_TOLERANCE = 0.01
export DIE_AREA_MIN_UM2 = 67780
export DIE_AREA_MAX_UM2 = 68463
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
export TABLE_MOUTH_DEPTH_UM = 10
export TABLE_MOUTH_MARGIN_UM = 3
export TABLE_MOUTH_DENSITY = 0.3
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl

# Taps and power grid
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export SCAN_CHAINS = 16
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place_post.tcl
export PLACE_DENSITY = 0.35
export SLEW_MARGIN = 31
export SLVT_SHARE_MAX = 0.25
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_checks.tcl

# Clock tree: LVT buffers, and the SRAM clock pins on branches of their own that lead the registers. The
# tree builder's own options, such as a bound on its skew, come from the tool layer in tools/.
export PRE_CTS_TCL = $(FLOW_DIR)/macro_clock_detach.tcl
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -root_buf BUFx24_ASAP7_75t_L \
                  $(CTS_TOOL_OPTIONS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# The SRAM branches must lead the registers by 30 to 40 ps at the slow corner. They are tuned on placement
# estimates below that window, because they gained 5 to 13 ps on the registers once routed and extracted
# (route_04: aimed at 30, routed 34.8 to 43.0; route_05: aimed at 26, routed 31.0 to 40.2).
export MACRO_CLOCK_LEAD_PS = 26
export MACRO_CLOCK_TRIAL_SLEW_PS = 45

# On the routed layout the branch's buffers are set to the threshold voltage that brings each SRAM clock pin
# nearest the middle of the window, with the extracted wires (sram_lead_trim.tcl)
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/sram_lead_trim.tcl
export MACRO_CLOCK_TRIM_AIM_PS = 35
export MACRO_CLOCK_TRIM_SLEW_PS = 55

# Repair margins. Routing took about 10 ps of setup slack from the global route estimate, and the hold
# margin keeps 5 ps in hand at sign-off for the ECO's higher hold uncertainty.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 10

# Routing on M2 to M7 over the M1 pins. Detailed routing starts only from a global route without overflow
# and with setup slack of at least this much.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_layers.tcl
export GLOBAL_ROUTE_SETUP_FLOOR_PS = -30
