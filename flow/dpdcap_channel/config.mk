PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_SP = RM_IHPSG13_1P_512x32_c2_bm_bist

export DESIGN_NAME = dpdcap_channel
export DESIGN_NICKNAME = dpdcap_channel
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES = 4

# sources
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/dpdcap_channel.json))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dpdcap_channel_flow.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_SP).lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_SP)_slow_1p08V_125C.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_SP).gds

# corners
# the typical corner is repaired too, since sign-off judges hold there as well
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SP)_slow_1p08V_125C.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_SP)_fast_1p32V_m55C.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_SP)_typ_1p20V_25C.lib
export LIB_FILES = $(SLOW_LIB_FILES)

# synthesis
export SYNTH_HIERARCHICAL = 1
# the generic abc pass inside yosys's synth ran for over 17 minutes on the filter multipliers without
# finishing, so it is skipped and the mapping pass alone optimizes
export SYNTH_ARGS = -noabc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8680

# floorplan
# Pins are placed by FOOTPRINT_TCL, which makes the flow skip its own pin placer. The platform then
# also loads its pad views unless LOAD_ADDITIONAL_FILES is 0.
export LOAD_ADDITIONAL_FILES = 0
export REMOVE_ABC_BUFFERS = 1
export DIE_AREA = $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan/outline.py channel die $(REPORTS_DIR)/synth_stat.txt)
export CORE_AREA = $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan/outline.py channel core $(REPORTS_DIR)/synth_stat.txt)
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export FOOTPRINT_TCL = $(FLOW_DIR)/common/channel_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/channel_macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/common/cut_rows.tcl
export PDN_TCL = $(FLOW_DIR)/common/channel_pdn.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/channel_post_place.tcl
export PLACE_DENSITY = 0.62
# timing-driven global placement stays off, as scan replacement on this kit requires
export GPL_TIMING_DRIVEN = 0
# spare cells for metal-only ECOs, about 1% of the placed cells, after the resizer
export POST_RESIZE_TCL = $(FLOW_DIR)/common/post_resize.tcl
export SPARE_GROUPS = 40

# clock tree
# the kit's fanout limit of 8 binds the tree, so leaves take clusters of 8 at most
export CTS_CLUSTER_SIZE = 8
# Repeaters every 500 um took 0.4 ns out of the tree but left the roots of twelve gated branches
# driving 16 to 32 buffers, over the kit's fanout limit of 8 (run closure-1). Every 150 um keeps every
# root within it (run channel-cts-probe-3).
export CTS_BUF_DISTANCE = 150
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/clock_wires.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/dpdcap_channel_flow.sdc
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export CONVERTER_PADDING = 1
# 0.05 ns left -0.021 ns at the channel's SRAM address and -0.005 ns at the top's FIFO input after routing
export HOLD_SLACK_MARGIN = 0.1
# The first routed channel read up to 1.1 ns worse than its global route, with weak drivers on long
# nets, and sign-off's slow corner adds 12% to the extracted capacitance. Repair therefore keeps
# 0.5 ns of setup in hand and a fifth of the slew and capacitance limits.
export SETUP_SLACK_MARGIN = 0.5
export SLEW_MARGIN = 20
export CAP_MARGIN = 20
export MAX_WIRE_LENGTH = 500
export PRE_RESIZE_TCL = $(FLOW_DIR)/common/repair_wires.tcl

# Metal5 runs between the straps over the SRAMs, where the routed wire of run channel-route-3 carried
# 0.188 fF/um nominal against the platform's 0.086, so the estimates take the routed figure
export WIRE_CAPACITANCE = Metal5 1.88E-04

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/channel_pre_grt.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_grt.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
