PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export FLOW_DIR := $(PROJECT_DIR)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_TP = RM_IHPSG13_2P_256x32_c2_bm_bist
CHANNEL_DIR = $(WORK_HOME)/results/ihp-sg13g2/dpdcap_channel/base
CHANNEL_STAT = $(WORK_HOME)/reports/ihp-sg13g2/dpdcap_channel/base/synth_stat.txt

export DESIGN_NAME = dpdcap_top
export DESIGN_NICKNAME = dpdcap_top
export PLATFORM = ihp-sg13g2
export WORK_HOME = $(PROJECT_DIR)/build/flow
export NUM_CORES = 4

# sources, with the channel taken from its own views
export SYNTH_HDL_FRONTEND = slang
# the functional ECO is synthesized from the copy of the RTL with the patches of eco/ applied
ifeq ($(FLOW_VARIANT),fix)
export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/build/eco/,$(filter-out rtl/channel_% rtl/dpdcap_channel.sv rtl/sram_sp_512x32.sv,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/dpdcap_top.json)))
endif
export VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/,$(filter-out rtl/channel_% rtl/dpdcap_channel.sv rtl/sram_sp_512x32.sv,$(shell $(PYTHON_EXE) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(PROJECT_DIR)/designs/dpdcap_top.json)))
export SDC_FILE ?= $(PROJECT_DIR)/constraints/dpdcap_top_flow.sdc
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM_TP).lef $(CHANNEL_DIR)/dpdcap_channel.lef
export ADDITIONAL_LIBS = $(SRAM_DIR)/lib/$(SRAM_TP)_slow_1p08V_125C.lib $(CHANNEL_DIR)/dpdcap_channel_slow.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM_TP).gds $(CHANNEL_DIR)/6_final.gds

# corners
# the typical corner is repaired too, since sign-off judges hold there as well
export CORNERS = slow typ fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_TP)_slow_1p08V_125C.lib \
                        $(CHANNEL_DIR)/dpdcap_channel_slow.lib
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(SRAM_DIR)/lib/$(SRAM_TP)_fast_1p32V_m55C.lib \
                        $(CHANNEL_DIR)/dpdcap_channel_fast.lib
export TYP_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                       $(SRAM_DIR)/lib/$(SRAM_TP)_typ_1p20V_25C.lib \
                       $(CHANNEL_DIR)/dpdcap_channel_typ.lib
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
export DIE_AREA = $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan/outline.py top die $(CHANNEL_STAT))
export CORE_AREA = $(shell $(PYTHON_EXE) $(FLOW_DIR)/floorplan/outline.py top core $(CHANNEL_STAT))
export MAKE_TRACKS = $(FLOW_DIR)/common/make_tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export FOOTPRINT_TCL = $(FLOW_DIR)/common/top_pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/top_scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/top_macros.tcl
export MACRO_PLACE_HALO = 5 5
export TAPCELL_TCL = $(FLOW_DIR)/common/cut_rows.tcl
export PDN_TCL = $(FLOW_DIR)/common/top_pdn.tcl

# placement
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/common/top_clock_mux.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/top_scan_stitch.tcl
export PLACE_DENSITY = 0.55
# timing-driven global placement stays off, as scan replacement on this kit requires
export GPL_TIMING_DRIVEN = 0
# spare cells for metal-only ECOs, about 1% of the placed cells, after the resizer
export POST_RESIZE_TCL = $(FLOW_DIR)/common/post_resize.tcl
export SPARE_GROUPS = 12

# clock tree
# the kit's fanout limit of 8 binds the tree, so leaves take clusters of 8 at most
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/common/top_cts_prepare.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/dpdcap_top_flow.sdc
export CHANNEL_LATENCY = $(CHANNEL_DIR)/clock_latency.txt
# Slow-corner arrival at the channels' smp_clk pins, by the flow's estimate at the placed top, that
# keeps the routed trunk inside the channel's converter basis. The estimate read 0.22 to 0.28 ns
# later than the routed trunk in run closure-3 (Timing constraints, Channel converter inputs).
export CHANNEL_PIN_BAND = 2.0 2.25
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export FRAME_PADDING = 1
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

# routing and finishing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/top_pre_grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/top_post_grt.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
export SKIP_REPORT_METRICS = 1
