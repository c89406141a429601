FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
export TMPDIR = /tmp

BUILD := build/flow
STAMPS := $(BUILD)/stamps
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile

channel_CONFIG := $(CURDIR)/flow/dpdcap_channel/config.mk
top_CONFIG := $(CURDIR)/flow/dpdcap_top/config.mk
channel_RESULTS := $(BUILD)/results/ihp-sg13g2/dpdcap_channel/base
top_RESULTS := $(BUILD)/results/ihp-sg13g2/dpdcap_top/base
# the released top with the functional ECO, which every view and check after the flow reads
top_FINAL := $(BUILD)/results/ihp-sg13g2/dpdcap_top/fix

sources = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json)
channel_SOURCES := $(call sources,dpdcap_channel)
top_SOURCES := $(filter-out rtl/channel_% rtl/dpdcap_channel.sv rtl/sram_sp_512x32.sv,$(call sources,dpdcap_top))
channel_SDC := $(wildcard constraints/dpdcap_channel_flow.sdc constraints/dpdcap_channel_ports.tcl constraints/dpdcap_channel_converter.tcl \
  constraints/dpdcap_slew.tcl)
top_SDC := $(wildcard constraints/dpdcap_top_flow.sdc constraints/dpdcap_top_ports.tcl constraints/dpdcap_slew.tcl)
channel_HOOKS := $(addprefix flow/common/,make_tracks.tcl fastroute.tcl pins.tcl channel_pins.tcl \
  scan_replace.tcl scan_stitch.tcl channel_post_place.tcl input_buffers.tcl channel_macros.tcl cut_rows.tcl channel_pdn.tcl repair_wires.tcl corner_rc.tcl post_resize.tcl spare_cells.tcl block_diodes.tcl) flow/floorplan/outline.py
top_HOOKS := $(addprefix flow/common/,make_tracks.tcl fastroute.tcl pins.tcl top_pins.tcl top_column.tcl top_scan_replace.tcl top_scan_stitch.tcl top_clock_mux.tcl \
  scan_replace.tcl scan_stitch.tcl top_macros.tcl cut_rows.tcl top_pdn.tcl repair_wires.tcl corner_rc.tcl post_resize.tcl spare_cells.tcl block_diodes.tcl) flow/floorplan/outline.py

channel_CTS_HOOKS := $(addprefix flow/common/,post_cts.tcl clock_wires.tcl clock_repeaters.tcl corner_rc.tcl converter_padding.tcl)
top_CTS_HOOKS := $(addprefix flow/common/,post_cts.tcl clock_wires.tcl clock_repeaters.tcl corner_rc.tcl top_cts_prepare.tcl clock_procs.tcl top_scan_root.tcl top_channel_clock.tcl \
  top_clock_balance.tcl top_frame_padding.tcl frame_hold.tcl)
GRT_HOOKS := $(addprefix flow/common/,post_grt.tcl repair_wires.tcl corner_rc.tcl block_diodes.tcl)
ROUTE_STEPS := do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
# detailed routing runs at a fixed eight threads, the rest of the flow at the configuration's four
ROUTE_CORES := 8

# A stage reruns only when the hash of its inputs, earlier stamps included, differs from its stamp.
# The hash covers the names of the source files, so a change to the file lists counts too. Names are
# taken relative to the checkout, so that a checkout at another path finds the same stamps.
# $(1) level, $(2) stage, $(3) command, $(4) input files
define run_stage
	@mkdir -p $(STAMPS)
	@hash=$$(sha256sum $(patsubst $(CURDIR)/%,%,$(4)) | sha256sum | cut -c1-16); \
	if [ "$$hash" = "$$(cat $(STAMPS)/$(1).$(2) 2>/dev/null)" ]; then \
	  echo "$(1) $(2): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1).$(2) && \
	  $(3) && \
	  echo $$hash > $(STAMPS)/$(1).$(2); \
	fi
endef

.PHONY: all signoff own-checks abstract-check flat-timing channel-clock-slew check-tm2 antenna-gds check-utilization scan-flush reset-xcheck switchover bench-correlators synth floorplan place abstract check-floorplan check-floorplan-fault reports images ci-place clean FORCE
.PHONY: synth-channel floorplan-channel place-channel cts-channel grt-channel route-channel eco-channel finish-channel abstract-channel
.PHONY: synth-top floorplan-top place-top cts-top grt-top route-top eco-top finish-top fix-top eco-source abstract-top views views-check

all: finish-channel fix-top

synth: synth-channel synth-top
floorplan: floorplan-channel floorplan-top
place: place-channel place-top
abstract: abstract-channel

# channel partition
synth-channel: $(STAMPS)/channel.synth
floorplan-channel: $(STAMPS)/channel.floorplan
place-channel: $(STAMPS)/channel.place
cts-channel: $(STAMPS)/channel.cts
grt-channel: $(STAMPS)/channel.grt
route-channel: $(STAMPS)/channel.route
eco-channel: $(STAMPS)/channel.eco
finish-channel: $(STAMPS)/channel.finish
abstract-channel: $(STAMPS)/channel.abstract

channel_ORFS = $(ORFS) DESIGN_CONFIG=$(channel_CONFIG)
top_ORFS = $(ORFS) DESIGN_CONFIG=$(top_CONFIG)

$(STAMPS)/channel.synth: FORCE
	$(call run_stage,channel,synth,$(channel_ORFS) clean_synth synth,$(channel_CONFIG) $(channel_SOURCES) $(channel_SDC))

$(STAMPS)/channel.floorplan: $(STAMPS)/channel.synth FORCE
	$(call run_stage,channel,floorplan,$(channel_ORFS) do-floorplan,$< $(channel_CONFIG) $(channel_SDC) $(channel_HOOKS))

$(STAMPS)/channel.place: $(STAMPS)/channel.floorplan FORCE
	$(call run_stage,channel,place,$(channel_ORFS) do-place,$< $(channel_CONFIG) $(channel_HOOKS))

$(STAMPS)/channel.cts: $(STAMPS)/channel.place FORCE
	$(call run_stage,channel,cts,$(channel_ORFS) do-cts,$< $(channel_CONFIG) $(channel_SDC) $(channel_CTS_HOOKS))

$(STAMPS)/channel.grt: $(STAMPS)/channel.cts FORCE
	$(call run_stage,channel,grt,$(channel_ORFS) do-grt,$< $(channel_CONFIG) flow/common/channel_pre_grt.tcl $(GRT_HOOKS))

$(STAMPS)/channel.route: $(STAMPS)/channel.grt FORCE
	$(call run_stage,channel,route,$(channel_ORFS) NUM_CORES=$(ROUTE_CORES) $(ROUTE_STEPS),$< $(channel_CONFIG))

# The ECO stage works on the routed database and writes 5_route.odb again, so it reruns with the route.
ECO_FILES := $(addprefix flow/common/,eco.py eco_remove.tcl eco.tcl eco_fill.tcl eco_timing.tcl eco_extract.tcl)
channel_MODE_SDC := $(wildcard constraints/dpdcap_channel_*.sdc constraints/dpdcap_channel_*.tcl)
top_MODE_SDC := $(wildcard constraints/dpdcap_top_*.sdc constraints/dpdcap_top_*.tcl)

$(STAMPS)/channel.eco: $(STAMPS)/channel.route FORCE
	$(call run_stage,channel,eco,$(PYTHON) flow/common/eco.py --level channel --orfs "$(channel_ORFS)",$< $(channel_CONFIG) $(ECO_FILES) $(channel_MODE_SDC))

$(STAMPS)/channel.finish: $(STAMPS)/channel.eco FORCE
	$(call run_stage,channel,finish,$(channel_ORFS) do-finish && $(channel_ORFS) do-gds,$< $(channel_CONFIG))

ABSTRACT = RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl run
ABSTRACT_FAST = $(channel_ORFS) CORNERS=fast RUN_LOG_NAME_STEM=generate_abstract_fast $(ABSTRACT)
ABSTRACT_TYP = $(channel_ORFS) CORNERS=typ RUN_LOG_NAME_STEM=generate_abstract_typ $(ABSTRACT)
ABSTRACT_SLOW = $(channel_ORFS) CORNERS=slow RUN_LOG_NAME_STEM=generate_abstract_slow $(ABSTRACT)

# Each corner's timing view is written in a session of its own, because with several corners
# loaded every view gets the slow corner's clock-to-output.
CHANNEL_LATENCY = $(channel_ORFS) RUN_SCRIPT=$(CURDIR)/flow/common/clock_latency.tcl RUN_LOG_NAME_STEM=clock_latency run

VIEW_WRITERS := flow/common/abstract.tcl flow/common/corner_spef.tcl flow/common/view_tables.tcl flow/common/views_liberty.py
# antenna areas from the finished netlist, and for the top the keep-out and strap ends opened
ABSTRACT_LEF = openroad -python -exit -no_splash scripts/abstract_lef.py

$(STAMPS)/channel.abstract: $(STAMPS)/channel.finish FORCE
	$(call run_stage,channel,abstract,$(ABSTRACT_FAST) && $(ABSTRACT_TYP) && $(ABSTRACT_SLOW) && $(CHANNEL_LATENCY) && \
	  $(ABSTRACT_LEF) channel $(channel_RESULTS)/6_final.odb $(channel_RESULTS)/dpdcap_channel.lef,$< $(VIEW_WRITERS) \
	  flow/common/clock_latency.tcl scripts/abstract_lef.py)

# top
synth-top: $(STAMPS)/top.synth
floorplan-top: $(STAMPS)/top.floorplan
place-top: $(STAMPS)/top.place
cts-top: $(STAMPS)/top.cts
grt-top: $(STAMPS)/top.grt
route-top: $(STAMPS)/top.route
eco-top: $(STAMPS)/top.eco
finish-top: $(STAMPS)/top.finish
fix-top: $(STAMPS)/top.fix

$(STAMPS)/top.synth: $(STAMPS)/channel.abstract FORCE
	$(call run_stage,top,synth,$(top_ORFS) clean_synth synth,$< $(top_CONFIG) $(top_SOURCES) $(top_SDC))

$(STAMPS)/top.floorplan: $(STAMPS)/top.synth FORCE
	$(call run_stage,top,floorplan,$(top_ORFS) do-floorplan,$< $(top_CONFIG) $(top_SDC) $(top_HOOKS))

$(STAMPS)/top.place: $(STAMPS)/top.floorplan FORCE
	$(call run_stage,top,place,$(top_ORFS) do-place,$< $(top_CONFIG) $(top_HOOKS))

$(STAMPS)/top.cts: $(STAMPS)/top.place FORCE
	$(call run_stage,top,cts,$(top_ORFS) do-cts,$< $(top_CONFIG) $(top_SDC) $(top_CTS_HOOKS))

$(STAMPS)/top.grt: $(STAMPS)/top.cts FORCE
	$(call run_stage,top,grt,$(top_ORFS) do-grt,$< $(top_CONFIG) flow/common/top_pre_grt.tcl \
	  flow/common/top_post_grt.tcl flow/common/frame_hold.tcl $(GRT_HOOKS))

$(STAMPS)/top.route: $(STAMPS)/top.grt FORCE
	$(call run_stage,top,route,$(top_ORFS) NUM_CORES=$(ROUTE_CORES) $(ROUTE_STEPS),$< $(top_CONFIG))

$(STAMPS)/top.eco: $(STAMPS)/top.route FORCE
	$(call run_stage,top,eco,$(PYTHON) flow/common/eco.py --level top --orfs "$(top_ORFS)",$< $(top_CONFIG) $(ECO_FILES) $(top_MODE_SDC))

$(STAMPS)/top.finish: $(STAMPS)/top.eco FORCE
	$(call run_stage,top,finish,$(top_ORFS) do-finish && $(top_ORFS) do-gds,$< $(top_CONFIG))

# functional ECO in metal only: rtl/ and tb/ stay as released, and the patches of eco/ are applied to a
# copy of them in build/eco. The patched RTL is synthesized beside the released top, and the registers
# whose cones changed get them rebuilt from spare gates on the routed database.
ECO_COPY := build/eco
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
eco-source: $(STAMPS)/eco.source
$(STAMPS)/eco.source: FORCE
	$(call run_stage,eco,source,rm -rf $(ECO_COPY) && mkdir -p $(ECO_COPY) && cp -r rtl tb $(ECO_COPY)/ && \
	  for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY) < $$patch || exit 1; done,\
	  $(sort $(wildcard rtl/* tb/*)) $(ECO_PATCHES))

top_FIX = $(top_ORFS) FLOW_VARIANT=fix
FIX_LIBRARIES = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib \
  $(channel_RESULTS)/dpdcap_channel_slow.lib
FIX_FILES := $(addprefix flow/common/,eco_fix.py eco_fix.tcl eco.py eco_timing.tcl eco_extract.tcl)

# the patched RTL's content, read once the copy is made, so that a change to the testbench alone
# leaves the synthesis and the ECO as they are
$(STAMPS)/top.fixsynth: $(STAMPS)/channel.abstract $(STAMPS)/eco.source FORCE
	$(call run_stage,top,fixsynth,$(top_FIX) clean_synth synth,$< $(sort $(wildcard $(ECO_COPY)/rtl/*)) $(top_CONFIG) $(top_SDC))

$(STAMPS)/top.fix: $(STAMPS)/top.finish $(STAMPS)/top.fixsynth FORCE
	$(call run_stage,top,fix,$(PYTHON) flow/common/eco_fix.py --orfs "$(top_FIX)" --libraries $(FIX_LIBRARIES) && \
	  $(top_FIX) do-6_final.sdc do-6_report && $(top_FIX) do-gds,$(filter-out FORCE,$^) $(top_CONFIG) $(FIX_FILES) $(top_MODE_SDC))

# checks
check-floorplan: place-channel place-top
	openroad -python -exit scripts/check_floorplan.py channel $(channel_CONFIG) $(channel_RESULTS)
	openroad -python -exit scripts/check_floorplan.py top $(top_CONFIG) $(top_RESULTS)

# worst paths and a global route of each placed level, in the level's logs folder as 3_report_placed.log
reports: place-channel place-top
	REPORT_CONGESTION=1 $(channel_ORFS) RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed run
	REPORT_CONGESTION=1 $(top_ORFS) RUN_SCRIPT=$(CURDIR)/flow/common/report_placed.tcl RUN_LOG_NAME_STEM=3_report_placed run

# placed slack of every mode at both corners, one session each, in the level's logs folder
MODES := wide narrow shift
mode-reports: place-channel place-top
	for level in channel top; do for mode in $(MODES); do for corner in slow fast; do \
	  $(ORFS) DESIGN_CONFIG=$(CURDIR)/flow/dpdcap_$$level/config.mk CORNERS=$$corner SIGNOFF_ROLE=$$corner SIGNOFF_MODE=$$mode \
	    MODE_SDC=$(CURDIR)/constraints/dpdcap_$${level}_$$mode.sdc RUN_SCRIPT=$(CURDIR)/flow/common/report_modes.tcl \
	    RUN_LOG_NAME_STEM=3_mode_$${mode}_$$corner run > /dev/null || exit 1; \
	done; done; done

# the checker must reject a channel configuration that routes up to TopMetal1, and a placement that
# lost a spare cell and the dont_touch of another
check-floorplan-fault: place-channel
	! openroad -python -exit scripts/check_floorplan.py channel tests/cases/floorplan_wrong_layer.mk $(channel_RESULTS)
	openroad -python -exit tests/cases/phys_spare_bad.py $(channel_RESULTS) $(TESTS_OUT)/spare_bad
	! openroad -python -exit scripts/check_floorplan.py channel $(channel_CONFIG) $(TESTS_OUT)/spare_bad \
	  > $(TESTS_OUT)/spare_bad/check.log
	grep -q "FAIL spare cells" $(TESTS_OUT)/spare_bad/check.log
	grep -q "FAIL spare ties" $(TESTS_OUT)/spare_bad/check.log

# placement pictures for the run records
KIT_LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef
SRAM_LEFS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef
channel_LEFS = $(KIT_LEFS) $(SRAM_LEFS)/RM_IHPSG13_1P_512x32_c2_bm_bist.lef
top_LEFS = $(KIT_LEFS) $(SRAM_LEFS)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(CURDIR)/$(channel_RESULTS)/dpdcap_channel.lef

# the top's ECO: spare groups 2, 4, 5 and 9 and the framer and link output logic that they serve, in um
ECO_WINDOW := 2580 380 3320 1560
images: finish-channel fix-top
	klayout -zz -r flow/floorplan/layout_image.py -rd def=$(channel_RESULTS)/6_final.def -rd lefs="$(channel_LEFS)" \
	  -rd png=runs/dpdcap_channel.png -rd width=1600
	klayout -zz -r flow/floorplan/layout_image.py -rd def=$(top_FINAL)/6_final.def -rd lefs="$(top_LEFS)" \
	  -rd channel_def=$(channel_RESULTS)/6_final.def -rd channel_lefs="$(channel_LEFS)" \
	  -rd png=runs/dpdcap_top.png -rd width=1500 -rd small_png=runs/dpdcap_top_small.png -rd small_width=600
	klayout -zz -r flow/floorplan/eco_image.py -rd def=$(top_FINAL)/6_final.def -rd lefs="$(top_LEFS)" \
	  -rd report=$(BUILD)/eco/top_fix/eco_fix_report.txt -rd window="$(ECO_WINDOW)" -rd png=runs/eco_fix_3.png -rd width=1100

# the top's own abstract, for the hand-off views
# Each corner's clock-to-output tables get their clock slew axis in a second session, which reads what
# the abstract session wrote. The channel's views keep tables over the load alone, and the writers that
# the channel's abstract stage hashes stay as they are, because the top's synthesis follows that stamp.
CLOCK_SLEWS = RUN_SCRIPT=$(CURDIR)/flow/common/clock_slew_tables.tcl run
CLOCK_SLEW_WRITERS := flow/common/clock_slew_tables.tcl flow/common/views_clock_slews.py
abstract-top: $(STAMPS)/top.abstract
$(STAMPS)/top.abstract: $(STAMPS)/top.fix FORCE
	$(call run_stage,top,abstract,$(top_FIX) CORNERS=fast RUN_LOG_NAME_STEM=generate_abstract_fast $(ABSTRACT) && \
	  $(top_FIX) CORNERS=fast RUN_LOG_NAME_STEM=clock_slew_tables_fast $(CLOCK_SLEWS) && \
	  $(top_FIX) CORNERS=typ RUN_LOG_NAME_STEM=generate_abstract_typ $(ABSTRACT) && \
	  $(top_FIX) CORNERS=typ RUN_LOG_NAME_STEM=clock_slew_tables_typ $(CLOCK_SLEWS) && \
	  $(top_FIX) CORNERS=slow RUN_LOG_NAME_STEM=generate_abstract_slow $(ABSTRACT) && \
	  $(top_FIX) CORNERS=slow RUN_LOG_NAME_STEM=clock_slew_tables_slow $(CLOCK_SLEWS) && \
	  $(ABSTRACT_LEF) top $(top_FINAL)/6_final.odb $(top_FINAL)/dpdcap_top.lef,$< $(VIEW_WRITERS) \
	  $(CLOCK_SLEW_WRITERS) scripts/abstract_lef.py)

# hand-off views of both levels: GDS, LEF, Liberty per corner, netlist, SPEF and the SDC of each mode
VIEWS := build/views
views: $(STAMPS)/channel.abstract $(STAMPS)/top.abstract
	for level in channel top; do \
	  variant=base; if [ $$level = top ]; then variant=fix; fi; \
	  results=$(BUILD)/results/ihp-sg13g2/dpdcap_$$level/$$variant; out=$(VIEWS)/dpdcap_$$level; \
	  rm -rf $$out && mkdir -p $$out && \
	  cp $$results/6_final.gds $$out/dpdcap_$$level.gds && \
	  VIEWS_DB=$$results/6_final.odb VIEWS_NETLIST=$$out/dpdcap_$$level.v openroad -no_init -exit flow/common/views_netlist.tcl && \
	  for corner in slow typ fast; do cp $$results/6_final_$$corner.spef $$out/dpdcap_$${level}_$$corner.spef || exit 1; done && \
	  cp $$results/dpdcap_$$level.lef $$out/ && \
	  for corner in slow typ fast; do cp $$results/dpdcap_$${level}_$$corner.lib $$out/ || exit 1; done && \
	  cp constraints/dpdcap_$${level}_wide.sdc constraints/dpdcap_$${level}_narrow.sdc \
	    constraints/dpdcap_$${level}_shift.sdc constraints/dpdcap_$${level}_ports.tcl constraints/dpdcap_slew.tcl $$out/ || exit 1; \
	done
	cp constraints/dpdcap_channel_converter.tcl $(VIEWS)/dpdcap_channel/
	ls -l $(VIEWS)/*

# hand-off views loaded as an integrator loads them, the channel's clock-to-output against its own timing,
# the channel pins in the top against flat timing, and the top's own Liberty against flat timing
# a fast Liberty carrying the slow clock-to-output must fail where the same ports of the real one pass, a
# slow Liberty whose converter pins ask 30 ps less setup and hold must fail against flat timing, and so
# must a slow top Liberty with 50 ps less setup at one input and 50 ps less clock to output at one output,
# and one whose clock-to-output tables hold the sharpest clock edge's delays at every clock slew.
# The bad inputs reuse the flat timing of the top's table points from the full run, whose verdict is
# read last so that they run also when it fails.
VIEWS_FLAT_ARCS := build/views_check/top_flat
views-check: views flat-timing
	mkdir -p $(TESTS_OUT)
	rm -f build/views_check/summary.txt
	-$(PYTHON) scripts/views_check.py $(VIEWS) --out build/views_check
	$(PYTHON) tests/cases/views_bad_liberty.py $(VIEWS) $(TESTS_OUT)/views_bad
	$(PYTHON) scripts/views_check.py $(VIEWS) --arcs-only --corners fast --pins 'rd_*' --out $(TESTS_OUT)/views_good_check
	! $(PYTHON) scripts/views_check.py $(TESTS_OUT)/views_bad --arcs-only --corners fast --pins 'rd_*' \
	  --out $(TESTS_OUT)/views_bad_check
	$(PYTHON) tests/cases/views_optimistic_checks.py $(VIEWS) $(TESTS_OUT)/views_optimistic
	! $(PYTHON) scripts/views_check.py $(TESTS_OUT)/views_optimistic --levels top --corners slow --modes wide \
	  --flat-arcs $(VIEWS_FLAT_ARCS) --out $(TESTS_OUT)/views_optimistic_check
	grep -q "channel pins in the top, slow wide setup: the model differs from flat timing" \
	  $(TESTS_OUT)/views_optimistic_check/summary.txt
	$(PYTHON) tests/cases/views_top_shifted.py $(VIEWS) $(TESTS_OUT)/views_top_shifted
	! $(PYTHON) scripts/views_check.py $(TESTS_OUT)/views_top_shifted --levels top --top-model-only --corners slow \
	  --modes wide --flat-arcs $(VIEWS_FLAT_ARCS) --out $(TESTS_OUT)/views_top_shifted_check
	grep -q -F "cnv_tx_1[20] setup rise from smp_w, slow wide" $(TESTS_OUT)/views_top_shifted_check/summary.txt
	grep -q -F "m_axis_tdata[0] clock to output, late rise from lnk_clk, slow wide" \
	  $(TESTS_OUT)/views_top_shifted_check/summary.txt
	$(PYTHON) tests/cases/views_top_sharp_clock.py $(VIEWS) $(TESTS_OUT)/views_top_sharp_clock
	! $(PYTHON) scripts/views_check.py $(TESTS_OUT)/views_top_sharp_clock --levels top --top-model-only --corners slow \
	  --modes wide --flat-arcs $(VIEWS_FLAT_ARCS) --out $(TESTS_OUT)/views_top_sharp_clock_check
	grep -q "top Liberty, slow wide clock slew, late: the model differs" $(TESTS_OUT)/views_top_sharp_clock_check/summary.txt
	! grep -q "top Liberty, slow wide clock to output, late: the model differs" \
	  $(TESTS_OUT)/views_top_sharp_clock_check/summary.txt
	grep -q "^views check: PASS" build/views_check/summary.txt

# each abstract loaded by its parent: the top's in a chip floorplan with a PLL-sized cell in the keep-out,
# the channel's under the top's routed DEF for the antenna check; abstracts in the style of
# write_abstract_lef alone must fail
ABSTRACT_CHECK = openroad -python -exit -no_splash -threads 4 scripts/abstract_check.py
TOP_LEF_CHECK = --design $(top_FINAL)/6_final.odb --libraries $(KIT_LEFS)
CHANNEL_LEF_CHECK = --design $(top_FINAL)/6_final.def --libraries $(KIT_LEFS) $(SRAM_LEFS)/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

abstract-check: views
	mkdir -p $(TESTS_OUT)
	$(PYTHON) tests/cases/abstract_present_style.py $(VIEWS)/dpdcap_top/dpdcap_top.lef $(TESTS_OUT)/abstract_present_top.lef
	! $(ABSTRACT_CHECK) top $(TESTS_OUT)/abstract_present_top.lef $(TOP_LEF_CHECK) --out $(TESTS_OUT)/abstract_present_top
	grep -q "reach into the keep-out" $(TESTS_OUT)/abstract_present_top/summary.txt
	grep -q "rejects the PLL-sized cell" $(TESTS_OUT)/abstract_present_top/summary.txt
	$(PYTHON) tests/cases/abstract_present_style.py $(VIEWS)/dpdcap_channel/dpdcap_channel.lef \
	  $(TESTS_OUT)/abstract_present_channel.lef
	! $(ABSTRACT_CHECK) channel $(TESTS_OUT)/abstract_present_channel.lef $(CHANNEL_LEF_CHECK) \
	  --out $(TESTS_OUT)/abstract_present_channel
	grep -q "can judge 0 of" $(TESTS_OUT)/abstract_present_channel/summary.txt
	$(ABSTRACT_CHECK) top $(VIEWS)/dpdcap_top/dpdcap_top.lef $(TOP_LEF_CHECK) --out build/abstract_check/top
	$(ABSTRACT_CHECK) channel $(VIEWS)/dpdcap_channel/dpdcap_channel.lef $(CHANNEL_LEF_CHECK) --out build/abstract_check/channel

# sign-off of both levels and the project's own checks, from a clean checkout
# The channel's sign-off runs beside the top's flow, and the own checks beside the top's sign-off. The
# top's sign-off waits for the channel's, whose report it reads: the level check, the channel's power,
# and DRC and LVS of the channel's GDS, which it then takes as checked. The top is signed off in the
# ECO's configuration: release 1.2's layout with the functional ECO, held to it by [frozen].
SIGNOFF_OUT := build/signoff
TESTS_OUT := build/tests
SIGNOFF_FLAGS ?=
signoff: finish-channel
	@mkdir -p $(SIGNOFF_OUT)
	status=0; \
	signoff run signoff/dpdcap_channel.toml -j 6 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpdcap_channel \
	  > $(SIGNOFF_OUT)/dpdcap_channel.log 2>&1 & channel=$$!; \
	if $(MAKE) --no-print-directory fix-top; then top=1; else top=0; status=1; fi; \
	wait $$channel || status=1; \
	cat $(SIGNOFF_OUT)/dpdcap_channel.log; \
	if [ $$top = 1 ]; then \
	  $(MAKE) --no-print-directory -k own-checks > $(SIGNOFF_OUT)/own_checks.log 2>&1 & own=$$!; \
	  signoff run signoff/dpdcap_top_eco.toml -j 8 $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/dpdcap_top_eco || status=1; \
	  wait $$own || status=1; \
	  cat $(SIGNOFF_OUT)/own_checks.log; \
	fi; \
	exit $$status

# own checks, each with the bad input that it must reject
# The top's abstract writes the corner SPEF that switchover reads, so it is listed ahead of it.
own-checks: flat-timing channel-clock-slew check-tm2 antenna-gds check-utilization scan-flush reset-xcheck abstract-top switchover views-check abstract-check

flat-timing:
	mkdir -p $(TESTS_OUT)
	$(PYTHON) tests/cases/flat_spef_faults.py make $(channel_RESULTS)/6_final.spef $(TESTS_OUT)/flat_spef_faults.spef
	! $(PYTHON) scripts/flat_timing.py --channel-spef $(TESTS_OUT)/flat_spef_faults.spef --modes wide --corners slow \
	  --out $(TESTS_OUT)/flat_timing_spef
	$(PYTHON) tests/cases/flat_spef_faults.py check $(TESTS_OUT)/flat_spef_faults.json $(TESTS_OUT)/flat_timing_spef
	! $(PYTHON) scripts/flat_timing.py --sdc tests/cases/phys_clock_slew.sdc --modes wide --corners slow \
	  --out $(TESTS_OUT)/flat_timing_slew
	grep -q "clock slew over the limit" $(TESTS_OUT)/flat_timing_slew/summary.txt
	$(PYTHON) scripts/flat_timing.py --out build/flat_timing

# the channel's clock networks on their own, with smp_clk driven as the channel's constraints state, against
# the SDC's clock-path limit in every mode and corner; a copy of the wide SDC with a limit of 0.05 ns must fail
CLOCK_SLEW = FLOW_HOME=$(FLOW_HOME) CLOCK_SLEW_RESULTS=$(channel_RESULTS) openroad -no_init -no_splash -exit \
  scripts/channel_clock_slew.tcl
CLOCK_SLEW_OUT := build/channel_clock_slew
# it reads the corner SPEFs that the abstract stage writes
channel-clock-slew: abstract-channel
	rm -rf $(CLOCK_SLEW_OUT) $(TESTS_OUT)/channel_clock_slew
	mkdir -p $(CLOCK_SLEW_OUT) $(TESTS_OUT)/channel_clock_slew
	CLOCK_SLEW_MODE=wide CLOCK_SLEW_CORNER=slow CLOCK_SLEW_SDC=tests/cases/phys_channel_clock_slew.sdc \
	  CLOCK_SLEW_OUT=$(TESTS_OUT)/channel_clock_slew $(CLOCK_SLEW) > $(TESTS_OUT)/channel_clock_slew/wide_slow.log 2>&1
	grep -q "^clock slew FAIL wide slow" $(TESTS_OUT)/channel_clock_slew/wide_slow.txt
	status=0; \
	for mode in $(MODES); do for corner in slow typ fast; do \
	  CLOCK_SLEW_MODE=$$mode CLOCK_SLEW_CORNER=$$corner CLOCK_SLEW_SDC=constraints/dpdcap_channel_$$mode.sdc \
	    CLOCK_SLEW_OUT=$(CLOCK_SLEW_OUT) $(CLOCK_SLEW) > $(CLOCK_SLEW_OUT)/$${mode}_$$corner.log 2>&1 || status=1; \
	  cat $(CLOCK_SLEW_OUT)/$${mode}_$$corner.txt || status=1; \
	  grep -q "^clock slew PASS" $(CLOCK_SLEW_OUT)/$${mode}_$$corner.txt || status=1; \
	done; done; \
	exit $$status

check-tm2:
	mkdir -p $(TESTS_OUT)
	$(PYTHON_EXE) scripts/check_tm2.py $(top_FINAL)/6_final.gds --cell dpdcap_top
	$(PYTHON_EXE) tests/cases/phys_tm2_bad.py $(TESTS_OUT)/phys_tm2_bad.gds
	! $(PYTHON_EXE) scripts/check_tm2.py $(TESTS_OUT)/phys_tm2_bad.gds

# the kit's antenna deck made strict, on each level's GDS with the metal and gates inside its blocks
# A driver or diode protects a net only from the metal that joins it, and a diode does not raise the limit
# from Ant.b's to Ant.e's. A GDS with one gate under a Metal2 plate and no diffusion must fail.
KIT_DECKS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
ANTENNA_OUT := $(CURDIR)/build/antenna_gds
ANTENNA_DECK := $(ANTENNA_OUT)/strict.drc
ANTENNA_RUN = klayout -b -r $(ANTENNA_DECK) -rd threads=4
antenna-gds:
	mkdir -p $(ANTENNA_OUT) $(TESTS_OUT)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DECKS)'|" $(KIT_DECKS)/antenna.drc > $(ANTENNA_DECK)
	$(PYTHON) scripts/antenna_gds.py --deck $(ANTENNA_DECK)
	$(PYTHON_EXE) tests/cases/antenna_bad_gds.py $(TESTS_OUT)/antenna_bad.gds
	$(ANTENNA_RUN) -rd input=$(TESTS_OUT)/antenna_bad.gds -rd topcell=antenna_bad -rd report=$(CURDIR)/$(TESTS_OUT)/antenna_bad.lyrdb \
	  > $(TESTS_OUT)/antenna_bad.log 2>&1
	! $(PYTHON) scripts/antenna_gds.py $(TESTS_OUT)/antenna_bad.lyrdb > $(TESTS_OUT)/antenna_bad.txt
	grep -q "Ant.b_Metal2 in antenna_bad, ratio 4000.4" $(TESTS_OUT)/antenna_bad.txt
	rm -f $(ANTENNA_OUT)/*.lyrdb
	status=0; \
	$(ANTENNA_RUN) -rd input=$(CURDIR)/$(channel_RESULTS)/6_final.gds -rd topcell=dpdcap_channel \
	  -rd report=$(ANTENNA_OUT)/dpdcap_channel.lyrdb > $(ANTENNA_OUT)/dpdcap_channel.log 2>&1 & channel=$$!; \
	$(ANTENNA_RUN) -rd input=$(CURDIR)/$(top_FINAL)/6_final.gds -rd topcell=dpdcap_top \
	  -rd report=$(ANTENNA_OUT)/dpdcap_top.lyrdb > $(ANTENNA_OUT)/dpdcap_top.log 2>&1 || status=1; \
	wait $$channel || status=1; \
	$(PYTHON) scripts/antenna_gds.py $(ANTENNA_OUT)/dpdcap_channel.lyrdb $(ANTENNA_OUT)/dpdcap_top.lyrdb \
	  > $(ANTENNA_OUT)/summary.txt || status=1; \
	cat $(ANTENNA_OUT)/summary.txt; \
	exit $$status

check-utilization:
	mkdir -p $(TESTS_OUT)
	openroad -python -exit scripts/check_utilization.py channel=$(channel_RESULTS)/2_floorplan.odb top=$(top_RESULTS)/2_floorplan.odb
	openroad -python -exit tests/cases/phys_utilization_bad.py $(channel_RESULTS)/2_floorplan.odb $(TESTS_OUT)/phys_utilization_bad.odb
	! openroad -python -exit scripts/check_utilization.py channel=$(TESTS_OUT)/phys_utilization_bad.odb

scan-flush:
	$(PYTHON) scripts/scan_flush.py --work build/scan_flush/channel $(channel_RESULTS)/6_final.v
	$(PYTHON) scripts/scan_flush.py --work build/scan_flush/top $(top_FINAL)/6_final.v $(channel_RESULTS)/6_final.v
	$(PYTHON) tests/cases/sim_scan_break.py --kind sce $(channel_RESULTS)/6_final.v $(TESTS_OUT)/scan_broken.v
	! $(PYTHON) scripts/scan_flush.py --work $(TESTS_OUT)/scan_broken $(TESTS_OUT)/scan_broken.v
	$(PYTHON) tests/cases/sim_scan_break.py --kind load $(channel_RESULTS)/6_final.v $(TESTS_OUT)/scan_load.v
	! $(PYTHON) scripts/scan_flush.py --work $(TESTS_OUT)/scan_load $(TESTS_OUT)/scan_load.v
	$(PYTHON) tests/cases/sim_scan_break.py --kind spare $(channel_RESULTS)/6_final.v $(TESTS_OUT)/scan_spare.v
	! $(PYTHON) scripts/scan_flush.py --work $(TESTS_OUT)/scan_spare $(TESTS_OUT)/scan_spare.v > $(TESTS_OUT)/scan_spare.log
	grep -q "scan flops are on no chain, for example spare_" $(TESTS_OUT)/scan_spare.log

# live rate switches on the routed top and on a copy whose mux enables skip their synchronizers
# The mutant runs at each corner beside the good netlist's run, with the same seed and number of switches,
# and every one of them must fail on a short phase at the mux output.
SWITCHOVER_SEED ?= 1
SWITCHOVER_UNSYNC = $(PYTHON) scripts/switchover.py --seed $(SWITCHOVER_SEED) --netlist $(TESTS_OUT)/switchover_unsync.v
# it reads the top's corner SPEFs, which the top's abstract stage writes
switchover: abstract-top
	mkdir -p $(TESTS_OUT)
	$(PYTHON) tests/cases/switchover_unsync.py $(top_FINAL)/6_final.v $(TESTS_OUT)/switchover_unsync.v
	status=0; \
	$(SWITCHOVER_UNSYNC) --corner slow --out $(TESTS_OUT)/switchover_unsync_slow \
	  > $(TESTS_OUT)/switchover_unsync_slow.log 2>&1 & slow=$$!; \
	$(SWITCHOVER_UNSYNC) --corner fast --out $(TESTS_OUT)/switchover_unsync_fast \
	  > $(TESTS_OUT)/switchover_unsync_fast.log 2>&1 & fast=$$!; \
	$(PYTHON) scripts/switchover.py --seed $(SWITCHOVER_SEED) --out build/switchover || status=1; \
	wait $$slow && status=1; \
	wait $$fast && status=1; \
	for corner in slow fast; do \
	  cat $(TESTS_OUT)/switchover_unsync_$$corner.log; \
	  grep -q "mux_output: .* shorter than smp_w's own" $(TESTS_OUT)/switchover_unsync_$$corner/switchover.txt || status=1; \
	done; \
	exit $$status

reset-xcheck:
	$(PYTHON) scripts/reset_xcheck.py --work build/reset_xcheck/channel $(channel_RESULTS)/6_final.v
	$(PYTHON) scripts/reset_xcheck.py --work build/reset_xcheck/top $(top_FINAL)/6_final.v $(channel_RESULTS)/6_final.v
	! $(PYTHON) scripts/reset_xcheck.py --work $(TESTS_OUT)/reset_skip --seeds 1 --skip-reset rst_lnk_n \
	  $(top_FINAL)/6_final.v $(channel_RESULTS)/6_final.v

# the ECO's top with eight correlators against the lag mapping, in a testbench of its own because the
# sign-off bench overrides no parameter
CORRELATORS_OUT := build/correlators
STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CORRELATORS_MODELS := $(STDCELL_MODELS)/sg13g2_udp.v $(STDCELL_MODELS)/sg13g2_stdcell.v \
  $(addprefix $(SRAM_MODELS)/,RM_IHPSG13_1P_512x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v)

bench-correlators: eco-source
	rm -rf $(CORRELATORS_OUT) && mkdir -p $(CORRELATORS_OUT)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -DFUNCTIONAL --Mdir $(CORRELATORS_OUT)/obj \
	  --top-module correlators_tb -o correlators_tb $(CORRELATORS_MODELS) $(call sources,dpdcap_top_eco) \
	  $(ECO_COPY)/tb/correlators_tb.sv > $(CORRELATORS_OUT)/build.log 2>&1 || { tail -20 $(CORRELATORS_OUT)/build.log; exit 1; }
	$(CORRELATORS_OUT)/obj/correlators_tb > $(CORRELATORS_OUT)/run.log 2>&1; status=$$?; cat $(CORRELATORS_OUT)/run.log; \
	  [ $$status = 0 ] && grep -q "^BENCH PASS" $(CORRELATORS_OUT)/run.log

# CI: the channel through global placement and the resizer, which adds the spare cells, in a folder of its own
CI_WORK := $(CURDIR)/$(BUILD)/ci
CI_CORES ?= 8
CI_RESULTS := $(CI_WORK)/results/ihp-sg13g2/dpdcap_channel/base

ci-place:
	rm -rf $(CI_WORK)
	$(ORFS) DESIGN_CONFIG=$(channel_CONFIG) WORK_HOME=$(CI_WORK) NUM_CORES=$(CI_CORES) synth
	$(ORFS) DESIGN_CONFIG=$(channel_CONFIG) WORK_HOME=$(CI_WORK) NUM_CORES=$(CI_CORES) do-floorplan
	$(ORFS) DESIGN_CONFIG=$(channel_CONFIG) WORK_HOME=$(CI_WORK) NUM_CORES=$(CI_CORES) \
	  do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp do-3_4_place_resized
	$(ORFS) DESIGN_CONFIG=$(channel_CONFIG) WORK_HOME=$(CI_WORK) NUM_CORES=$(CI_CORES) \
	  RUN_SCRIPT=$(CURDIR)/flow/common/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks run
	openroad -python -exit scripts/check_floorplan.py channel $(channel_CONFIG) $(CI_RESULTS)

# CI: the test command of the README
CI_JOBS ?= 8
CI_OUT := build/ci

ci: ci-function ci-early-top ci-place ci-early-channel ci-floorplan-fault bench-correlators

ci-function: eco-source
	signoff run signoff/dpdcap_top_eco.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out $(CI_OUT)/function_top
	signoff run signoff/dpdcap_channel.toml --only lock,design,bench -j $(CI_JOBS) --out $(CI_OUT)/function_channel

# the top's constraints against its own synthesis, with the channel as a black box
ci-early-top:
	mkdir -p $(CI_OUT)
	yosys -q -l $(CI_OUT)/synth_top_early.log -c scripts/synth_top_early.tcl
	$(PYTHON) scripts/strip_block_params.py $(CI_OUT)/dpdcap_top_early.v
	signoff run signoff/dpdcap_top.toml --early $(CI_OUT)/dpdcap_top_early.v --out $(CI_OUT)/early_top

ci-early-channel: ci-place
	signoff run signoff/dpdcap_channel.toml --early $(CI_RESULTS)/3_4_place_resized.odb --out $(CI_OUT)/early_channel

ci-floorplan-fault: ci-place
	! openroad -python -exit scripts/check_floorplan.py channel tests/cases/floorplan_wrong_layer.mk $(CI_RESULTS)

clean:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects $(STAMPS) $(CI_WORK)

FORCE:
