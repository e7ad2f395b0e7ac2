# Physical flow of the way partition and the top, one script and database per stage

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD := build/flow
FLOW_PYTHON := python3
FLOW_STAMP := $(FLOW_PYTHON) flow/stamp.py
FLOW_LEVELS := ste_way ste

# Every run uses the same thread count, so that placement repeats exactly
THREADS := 8

# Kit
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
# LVT first: it gives the flops, ties and clock buffers
export VT_TAGS := L R SL
KIT_SETTINGS := PLATFORM_DIR=$(PLATFORM_DIR) 'VT_TAGS=$(VT_TAGS)' THREADS=$(THREADS)

# Synthesis
export SYNTH_PERIOD_PS := 889
export SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DH* DL*
SYNTH_SETTINGS := SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS) 'SYNTH_DONT_USE=$(SYNTH_DONT_USE)'
FLOW_RTL := rtl/ste_pkg.sv $(filter-out rtl/ste_pkg.sv,$(sort $(wildcard rtl/*.sv)))
# The way reads only its own sources, so that top-level edits leave its stages alone
RTL_ste_way := rtl/ste_pkg.sv rtl/ste_way.sv rtl/ste_way_bank.sv rtl/ste_sram_256x128.sv \
  rtl/ste_sram_256x64.sv rtl/ste_mbist.sv rtl/ste_clock_gate.sv
RTL_ste := $(FLOW_RTL)

# Floorplan of the way
export WAY_UTILIZATION := 0.53
export WAY_CELL_GROWTH := 1.32
export WAY_CONTROL_STRIP := 22
export WAY_MACRO_HALO := 2
export UTILIZATION_TOLERANCE := 0.03
# Floorplan of the top
# Spine width: 40 um was planned; at 40 the global route stayed one or two
# vertical tracks over capacity across the middle of the spine, where hazard,
# issue and collect meet the ways' pins (runs/top_route_congestion.rst)
export TOP_SPINE_WIDTH := 48
export TOP_IO_STRIP := 12
export TOP_MARGIN := 2
export TOP_UTILIZATION := 0.55
export TOP_CELL_GROWTH := 1.5
# Gap between the north and south ways; with a way it makes five M6 band pitches
export WAY_CHANNEL := 5.76
# Chip bus bands on M6, counted from each way's south edge
export M6_BAND_PITCH := 28.8
export M6_BAND_HEIGHT := 9.6
export M6_BAND_OFFSET := 4.8
export TAP_DISTANCE := 25
FLOORPLAN_SETTINGS := WAY_UTILIZATION=$(WAY_UTILIZATION) WAY_CELL_GROWTH=$(WAY_CELL_GROWTH) \
  WAY_CONTROL_STRIP=$(WAY_CONTROL_STRIP) WAY_MACRO_HALO=$(WAY_MACRO_HALO) UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) \
  TOP_SPINE_WIDTH=$(TOP_SPINE_WIDTH) TOP_IO_STRIP=$(TOP_IO_STRIP) TOP_MARGIN=$(TOP_MARGIN) TOP_UTILIZATION=$(TOP_UTILIZATION) TOP_CELL_GROWTH=$(TOP_CELL_GROWTH) WAY_CHANNEL=$(WAY_CHANNEL) \
  M6_BAND_PITCH=$(M6_BAND_PITCH) M6_BAND_HEIGHT=$(M6_BAND_HEIGHT) M6_BAND_OFFSET=$(M6_BAND_OFFSET) \
  TAP_DISTANCE=$(TAP_DISTANCE)

# Scan
export SCAN_CHAINS := 8
export SCAN_MAX_LENGTH := 800
export SCAN_LANE := 8
SCAN_SETTINGS := SCAN_CHAINS=$(SCAN_CHAINS) SCAN_MAX_LENGTH=$(SCAN_MAX_LENGTH) SCAN_LANE=$(SCAN_LANE)

# Placement
export PLACE_DENSITY_ste_way := 0.62
export PLACE_DENSITY_ste := 0.62
PLACE_SETTINGS = PLACE_DENSITY=$(PLACE_DENSITY_$(1))
# Words whose registers stay within PLACE_GROUP_REACH um of their median after
# global placement (flow/place_groups.tcl): the ingress head, which loads on
# the late head advance, lost two registers to the hash network in run
# top_r15 (runs/top_r15.rst)
PLACE_GROUPS_ste_way :=
PLACE_GROUPS_ste := u_ingress.head_entry u_ingress.skid_entry
PLACE_GROUP_REACH_ste := 50
GROUP_SETTINGS = $(if $(PLACE_GROUPS_$(1)),'PLACE_GROUPS=$(PLACE_GROUPS_$(1))' PLACE_GROUP_REACH=$(PLACE_GROUP_REACH_$(1)) flow/place_groups.tcl)

# Levels: the top reads the way's views
BLOCKS_ste_way :=
BLOCKS_ste := ste_way
BLACKBOXES_ste_way :=
BLACKBOXES_ste := ste_way
VIEWS_ste_way := $(addprefix $(FLOW_BUILD)/ste_way/views/ste_way,.lef _slow.lib _fast.lib _typical.lib)
VIEW_INPUTS_ste_way :=
VIEW_INPUTS_ste := $(VIEWS_ste_way)
# The way's models at the 50 ps clock edge (flow/views.tcl), which the top's
# ECO and final stages read, as sign-off and the hand-off do; the stages up
# to routing read the models at an ideal edge above
MODELS_ste_way := $(addprefix $(FLOW_BUILD)/ste_way/views/ste_way,_slow_clk50.lib _fast_clk50.lib _typical_clk50.lib)
CLOSE_INPUTS_ste_way :=
CLOSE_INPUTS_ste := $(FLOW_BUILD)/ste_way/views/ste_way.lef $(MODELS_ste_way)
CLOSE_MODEL_ste_way :=
CLOSE_MODEL_ste := _clk50
BLOCK_GDS_ste_way :=
BLOCK_GDS_ste := $(FLOW_BUILD)/ste_way/6_final.gds

define run_tool
	@mkdir -p $(FLOW_BUILD)/$(1)/logs $(FLOW_BUILD)/$(1)/reports
	@echo "flow: $(1) $(2)"
	@LEVEL=$(1) STAGE_DIR=$(FLOW_BUILD)/$(1) BLOCKS="$(BLOCKS_$(1))" \
	  PLACE_DENSITY=$(PLACE_DENSITY_$(1)) $(4) \
	  $(3) > $(FLOW_BUILD)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -40 $(FLOW_BUILD)/$(1)/logs/$(2).log; echo "flow: $(1) $(2) failed, log in $(FLOW_BUILD)/$(1)/logs/$(2).log"; exit 1; }
endef

IMAGE_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef

OPENROAD_RUN := openroad -no_init -no_splash -exit -threads $(THREADS)

# Each stage keys on the content of its inputs and its settings, not on dates.
# A top's stages from global placement on also key on the blocks' views,
# whose timing they read: a block's new timing leaves the floorplan alone.
define level_rules
$(FLOW_BUILD)/$(1)/keys/synth.key: flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(SYNTH_SETTINGS) 'BLACKBOXES=$(BLACKBOXES_$(1))' \
	  flow/synth.tcl flow/kit.tcl flow/abc.script $(RTL_$(1))

$(FLOW_BUILD)/$(1)/1_synth.v: $(FLOW_BUILD)/$(1)/keys/synth.key
	$(call run_tool,$(1),1_synth,yosys -c flow/synth.tcl,RTL_FILES="$(RTL_$(1))" SYNTH_BLACKBOXES="$(BLACKBOXES_$(1))")

$(FLOW_BUILD)/$(1)/keys/floorplan.key: $(FLOW_BUILD)/$(1)/1_synth.v $(VIEW_INPUTS_$(1)) flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(FLOORPLAN_SETTINGS) \
	  flow/floorplan_$(1).tcl flow/scan_swap.tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc \
	  $(FLOW_BUILD)/$(1)/1_synth.v $(VIEW_INPUTS_$(1))

$(FLOW_BUILD)/$(1)/2_1_floorplan.odb: $(FLOW_BUILD)/$(1)/keys/floorplan.key
	$(call run_tool,$(1),2_1_floorplan,$(OPENROAD_RUN) flow/floorplan_$(1).tcl)

$(FLOW_BUILD)/$(1)/keys/pdn.key: $(FLOW_BUILD)/$(1)/2_1_floorplan.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(FLOORPLAN_SETTINGS) \
	  flow/pdn_$(1).tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc $(FLOW_BUILD)/$(1)/2_1_floorplan.odb

$(FLOW_BUILD)/$(1)/2_2_pdn.odb: $(FLOW_BUILD)/$(1)/keys/pdn.key
	$(call run_tool,$(1),2_2_pdn,$(OPENROAD_RUN) flow/pdn_$(1).tcl)

$(FLOW_BUILD)/$(1)/keys/global_place.key: $(FLOW_BUILD)/$(1)/2_2_pdn.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(SCAN_SETTINGS) $(call PLACE_SETTINGS,$(1)) $(call GROUP_SETTINGS,$(1)) \
	  flow/global_place.tcl flow/scan_stitch.tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc \
	  $(FLOW_BUILD)/$(1)/2_2_pdn.odb $(VIEW_INPUTS_$(1))

$(FLOW_BUILD)/$(1)/3_1_global_place.odb: $(FLOW_BUILD)/$(1)/keys/global_place.key
	$(call run_tool,$(1),3_1_global_place,$(OPENROAD_RUN) flow/global_place.tcl,PLACE_GROUPS="$(PLACE_GROUPS_$(1))" PLACE_GROUP_REACH=$(PLACE_GROUP_REACH_$(1)))

$(FLOW_BUILD)/$(1)/keys/place.key: $(FLOW_BUILD)/$(1)/3_1_global_place.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(call PLACE_SETTINGS,$(1)) \
	  flow/place.tcl flow/place_finish.tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc $(FLOW_BUILD)/$(1)/3_1_global_place.odb \
	  $(VIEW_INPUTS_$(1))

$(FLOW_BUILD)/$(1)/3_place.odb: $(FLOW_BUILD)/$(1)/keys/place.key
	$(call run_tool,$(1),3_place,$(OPENROAD_RUN) flow/place.tcl)
	$(call run_tool,$(1),3_place_finish,$(OPENROAD_RUN) flow/place_finish.tcl)

synth-$(1): $(FLOW_BUILD)/$(1)/1_synth.v
floorplan-$(1): $(FLOW_BUILD)/$(1)/2_1_floorplan.odb
pdn-$(1): $(FLOW_BUILD)/$(1)/2_2_pdn.odb
global-place-$(1): $(FLOW_BUILD)/$(1)/3_1_global_place.odb
place-$(1): $(FLOW_BUILD)/$(1)/3_place.odb

check-floorplan-$(1): $(FLOW_BUILD)/$(1)/3_place.odb
	$(call run_tool,$(1),check_floorplan,$(OPENROAD_RUN) flow/check_floorplan.tcl,CHECK_DB=$(FLOW_BUILD)/$(1)/3_place.odb)
	@tail -n 1 $(FLOW_BUILD)/$(1)/logs/check_floorplan.log

image-$(1): $(FLOW_BUILD)/$(1)/3_place.odb
	@mkdir -p doc/images
	$(call run_tool,$(1),write_def,$(OPENROAD_RUN) flow/write_def.tcl,DEF_DB=$(FLOW_BUILD)/$(1)/3_place.odb)
	klayout -zz -r flow/image.py -rd layout=$(FLOW_BUILD)/$(1)/3_place.def \
	  -rd lefs="$(IMAGE_LEFS) $(addsuffix .lef,$(foreach block,$(BLOCKS_$(1)),$(CURDIR)/$(FLOW_BUILD)/$(block)/views/$(block)))" \
	  -rd png=doc/images/$(1)_placed.png

.PHONY: synth-$(1) floorplan-$(1) pdn-$(1) global-place-$(1) place-$(1) check-floorplan-$(1) image-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# Views of the routed way for the top: abstract LEF and one timing model per
# corner on its extracted parasitics
$(FLOW_BUILD)/ste_way/keys/views.key: $(FLOW_BUILD)/ste_way/6_final.odb flow-force
	@$(FLOW_STAMP) $@ $(KIT_SETTINGS) flow/views.tcl flow/model_limits.tcl flow/load.tcl flow/kit.tcl \
	  constraints/ste_way.sdc constraints/ste_way_flow.sdc $(FLOW_BUILD)/ste_way/6_final.odb \
	  $(FLOW_BUILD)/ste_way/6_final.spef

$(VIEWS_ste_way) $(MODELS_ste_way) &: $(FLOW_BUILD)/ste_way/keys/views.key
	$(call run_tool,ste_way,views_lef,$(OPENROAD_RUN) flow/views.tcl,VIEW=lef)
	$(call run_tool,ste_way,views_slow,$(OPENROAD_RUN) flow/views.tcl,VIEW=slow)
	$(call run_tool,ste_way,views_fast,$(OPENROAD_RUN) flow/views.tcl,VIEW=fast)
	$(call run_tool,ste_way,views_typical,$(OPENROAD_RUN) flow/views.tcl,VIEW=typical)

views-ste_way: $(VIEWS_ste_way) $(MODELS_ste_way)

# Each sign-off mode on a level's final database, as the flow reads it. It
# reads the database as it stands and builds nothing.
mode-timing-%:
	@test -f $(FLOW_BUILD)/$*/6_final.odb || { echo "mode-timing-$*: no $(FLOW_BUILD)/$*/6_final.odb"; exit 1; }
	@for mode in func shift mbist; do \
	  LEVEL=$* STAGE_DIR=$(FLOW_BUILD)/$* BLOCKS="$(BLOCKS_$*)" BLOCK_MODEL=$(CLOSE_MODEL_$*) MODE=$$mode \
	    $(OPENROAD_RUN) flow/mode_timing.tcl > $(FLOW_BUILD)/$*/logs/mode_timing_$$mode.log 2>&1 \
	    || { tail $(FLOW_BUILD)/$*/logs/mode_timing_$$mode.log; echo "mode-timing-$*: $$mode failed"; exit 1; }; \
	done

# CI: the way through global placement, held to its constraints, macros and supplies
ci-flow: $(FLOW_BUILD)/ste_way/3_1_global_place.odb
	$(call run_tool,ste_way,ci_checks,$(OPENROAD_RUN) flow/ci_checks.tcl,CHECK_DB=$(FLOW_BUILD)/ste_way/3_1_global_place.odb)
	@tail -n 1 $(FLOW_BUILD)/ste_way/logs/ci_checks.log

check-floorplan: check-floorplan-ste_way

flow-force:

.PHONY: views-ste_way ci-flow check-floorplan flow-force

# Clock tree, routing and streaming, after placement
# Global-route capacity kept back on M2 to M5 for pin access, the platform's
# own figure. Over the SRAM columns M6 is the only horizontal layer left and
# reaches no pins, so all of its tracks are offered.
export ROUTE_ADJUSTMENT := 0.25
export ROUTE_ADJUSTMENT_M6 := 0.0
ROUTE_SETTINGS := ROUTE_ADJUSTMENT=$(ROUTE_ADJUSTMENT) ROUTE_ADJUSTMENT_M6=$(ROUTE_ADJUSTMENT_M6)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
STREAM_GDS := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

# Clock gates at the top drive whole FIFO words across the spine, and are split
# into copies of at most this many registers before the tree is built. The way
# keeps its gates whole but for the gaps below; splitting them to 24 there was
# tried in run way_r5, which did not finish (runs/way_r5.rst).
CTS_GATE_FANOUT_ste_way := 0
CTS_GATE_FANOUT_ste := 24
# A gate is split where its registers leave a gap wider than this (um). In
# the way the gap between two bank strips is an SRAM column of 20.7 um.
CTS_GATE_GAP_ste_way := 8
CTS_GATE_GAP_ste := 0
# Share of the failing endpoints that setup repair works on after placement.
# The top ran at 5% while its clock-gate enables missed by far more than
# repair can recover; with those enables moved off the late issue decision
# it repairs every endpoint again.
REPAIR_TNS_ste_way := 100
REPAIR_TNS_ste := 100
# Highest signal layer: the ways stop at M6, the top may use M7
ROUTE_TOP_LAYER_ste_way := M6
ROUTE_TOP_LAYER_ste := M7
# The ECO stage routes changed nets again (1), or changes only what needs no
# wire (0: Vt swaps in place). Each detailed route of the whole top takes about
# an hour, and the top's ECO with new wires has not yet come through clean
# (runs/top_eco.rst), so the top keeps its routed wires for now, with the
# route stage's two faults.
ECO_REROUTE_ste_way := 1
ECO_REROUTE_ste := 0
# Fault rounds after a level's detailed route route again the nets of each
# fault that the route leaves, with every other wire held and those within
# 10 um of the chosen nets' pins seen as fixed shapes, and check each round in
# a process of its own (flow/route_faults_rounds.tcl). The first round takes
# only the faults' nets, and each later one also the nets of cells and wires
# within 1 um more of a fault. They are off: the router does not keep the
# corner-spacing and end-of-line rules against held shapes, and one round on
# the 143 faults of run top_r17's routed top left 418 (runs/route_faults.rst).
# The way's ECO stage routes again around its faults in its own rounds.
ROUTE_FAULT_ROUNDS_ste_way := 0
ROUTE_FAULT_ROUNDS_ste := 0
# The top's M6 guides inside the chip bus bands give way to guides that let
# the detailed route change layers outside them (flow/band_guides.tcl)
BAND_GUIDES_ste_way := 0
BAND_GUIDES_ste := 1
FAULT_ENV = FAULT_ROUNDS=$(ROUTE_FAULT_ROUNDS_$(1)) FAULT_CELL_REACH=1 FAULT_NET_REACH=1 FAULT_WINDOW=10 $(ROUTE_SETTINGS)
# Settings that only the top's stages read. After the tree's setup repair,
# registers under SKEW_BELOW_PS of setup slack whose launches keep
# SKEW_LAUNCH_PS and whose D pins keep SKEW_HOLD_PS of hold get one buffer of
# clock delay (flow/cts_skew.tcl). Clock buffers leave any rail crossing that
# carries more than CLOCK_SPREAD_UW of clock power, within CLOCK_SPREAD_REACH
# um (flow/clock_spread.tcl, runs/top_ir_spread.rst). The ECO stage swaps the
# drivers of pins routed over ECO_SLEW_PS, 20 ps inside the slew limit, to
# their fastest Vt (flow/eco_slew.tcl). Registers on port paths get the later
# clock only while their latency stays within SKEW_PORT_PS of the mean,
# counting the buffer as SKEW_BUFFER_PS: 0, so no later than the mean, since
# the tree stage read u_ingress.head_entry[71] 14 ps past the mean where the
# final parasitics read it 51 ps past. SKEW_BELOW_PS is 25 because the
# tree stage read the ingress head's advance 18 ps better than global route
# did in run top_r15. Global route gives SI pins SCAN_HOLD_PS of hold margin
# (flow/scan_hold.tcl).
LEVEL_SETTINGS_ste_way :=
LEVEL_SETTINGS_ste := SKEW_BELOW_PS=25 SKEW_LAUNCH_PS=60 SKEW_HOLD_PS=20 \
  SKEW_PORT_PS=0 SKEW_BUFFER_PS=25 SCAN_HOLD_PS=20 \
  CLOCK_SPREAD_UW=15 CLOCK_SPREAD_REACH=20 ECO_SLEW_PS=300
STAGE_ENV = CTS_GATE_FANOUT=$(CTS_GATE_FANOUT_$(1)) CTS_GATE_GAP=$(CTS_GATE_GAP_$(1)) REPAIR_TNS=$(REPAIR_TNS_$(1)) ROUTE_TOP_LAYER=$(ROUTE_TOP_LAYER_$(1)) \
  $(LEVEL_SETTINGS_$(1))
# The top's ECO also swaps cells on paths under ECO_HOLD_PS of hold to a
# slower Vt, where the setup slack at the cell stays above ECO_HOLD_SETUP_PS
# (flow/eco_hold.tcl), and then the cells of each path under ECO_SETUP_PS of
# setup, or ECO_SETUP_INPUT_PS from an input port, to the fastest Vt, where
# the hold slack at the cell stays above ECO_HOLD_PS (flow/eco_setup.tcl).
# ECO_SETUP_PS is 10, 5 ps above the margin of the stage's repair_timing,
# since in run top_r19 sign-off read an input path 2.1 ps short that the
# stage had left as it was; the flow read that path 12.6 ps easier than
# sign-off, so paths from inputs get 20 ps more.
ECO_SETTINGS_ste_way :=
ECO_SETTINGS_ste := ECO_HOLD_PS=5 ECO_HOLD_SETUP_PS=20 ECO_SETUP_PS=10 ECO_SETUP_INPUT_PS=30
ECO_ENV = $(STAGE_ENV) ECO_REROUTE=$(ECO_REROUTE_$(1)) $(ECO_SETTINGS_$(1)) BLOCK_MODEL=$(CLOSE_MODEL_$(1))

define route_rules
$(FLOW_BUILD)/$(1)/keys/cts.key: $(FLOW_BUILD)/$(1)/3_place.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(call STAGE_ENV,$(1)) \
	  flow/cts.tcl flow/cts_finish.tcl $(if $(LEVEL_SETTINGS_$(1)),flow/cts_skew.tcl flow/clock_spread.tcl) flow/stage_report.tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc \
	  $(FLOW_BUILD)/$(1)/3_place.odb $(VIEW_INPUTS_$(1))

$(FLOW_BUILD)/$(1)/4_cts.odb: $(FLOW_BUILD)/$(1)/keys/cts.key
	$(call run_tool,$(1),4_cts,$(OPENROAD_RUN) flow/cts.tcl,$(call STAGE_ENV,$(1)))
	$(call run_tool,$(1),4_cts_finish,$(OPENROAD_RUN) flow/cts_finish.tcl,$(call STAGE_ENV,$(1)))

$(FLOW_BUILD)/$(1)/keys/global_route.key: $(FLOW_BUILD)/$(1)/4_cts.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(ROUTE_SETTINGS) $(call STAGE_ENV,$(1)) \
	  flow/global_route.tcl $(if $(LEVEL_SETTINGS_$(1)),flow/scan_hold.tcl) flow/stage_report.tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc \
	  $(FLOW_BUILD)/$(1)/4_cts.odb $(VIEW_INPUTS_$(1)) $(if $(filter 1,$(BAND_GUIDES_$(1))),flow/band_guides.tcl)

$(FLOW_BUILD)/$(1)/5_1_global_route.odb: $(FLOW_BUILD)/$(1)/keys/global_route.key
	$(call run_tool,$(1),5_1_global_route,$(OPENROAD_RUN) flow/global_route.tcl,$(call STAGE_ENV,$(1)))
	$(if $(filter 1,$(BAND_GUIDES_$(1))),$(call run_tool,$(1),5_1_band_guides,$(OPENROAD_RUN) flow/band_guides.tcl))

$(FLOW_BUILD)/$(1)/keys/route.key: $(FLOW_BUILD)/$(1)/5_1_global_route.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(call STAGE_ENV,$(1)) \
	  flow/route.tcl flow/stage_report.tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc \
	  $(FLOW_BUILD)/$(1)/5_1_global_route.odb $(VIEW_INPUTS_$(1))

# With fault rounds the detailed route is kept as 5_route_detail.odb, so that
# the rounds can start again from it without a new detailed route
$(FLOW_BUILD)/$(1)/$(if $(filter-out 0,$(ROUTE_FAULT_ROUNDS_$(1))),5_route_detail.odb,5_route.odb): $(FLOW_BUILD)/$(1)/keys/route.key
	$(call run_tool,$(1),5_route,$(OPENROAD_RUN) flow/route.tcl,$(call STAGE_ENV,$(1)))
	$(if $(filter-out 0,$(ROUTE_FAULT_ROUNDS_$(1))),cd $(FLOW_BUILD)/$(1) && cp 5_route.odb 5_route_detail.odb && cp 5_route.spef 5_route_detail.spef \
	  && cp reports/route_drc.rpt reports/route_detail_drc.rpt)

$(FLOW_BUILD)/$(1)/keys/eco.key: $(FLOW_BUILD)/$(1)/5_route.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(call ECO_ENV,$(1)) \
	  flow/eco.tcl flow/eco_names.tcl flow/eco_swaps.tcl $(if $(filter 0,$(ECO_REROUTE_$(1))),flow/eco_slew.tcl flow/eco_hold.tcl flow/eco_setup.tcl flow/eco_list.tcl,flow/eco_faults.tcl) flow/stage_report.tcl flow/load.tcl flow/kit.tcl constraints/$(1).sdc constraints/$(1)_flow.sdc \
	  $(FLOW_BUILD)/$(1)/5_route.odb $(FLOW_BUILD)/$(1)/5_route.spef $(CLOSE_INPUTS_$(1))

$(FLOW_BUILD)/$(1)/5_2_eco.odb: $(FLOW_BUILD)/$(1)/keys/eco.key
	$(call run_tool,$(1),5_2_eco,$(OPENROAD_RUN) flow/eco.tcl,$(call ECO_ENV,$(1)))
	$(if $(filter 1,$(ECO_REROUTE_$(1))),$(call run_tool,$(1),5_2_eco_faults,$(OPENROAD_RUN) flow/eco_faults.tcl))
	$(if $(filter 0,$(ECO_REROUTE_$(1))),$(call run_tool,$(1),5_2_eco_slew,$(OPENROAD_RUN) flow/eco_slew.tcl,$(call ECO_ENV,$(1))))
	$(if $(filter 0,$(ECO_REROUTE_$(1))),$(call run_tool,$(1),5_2_eco_hold,$(OPENROAD_RUN) flow/eco_hold.tcl,$(call ECO_ENV,$(1))))
	$(if $(filter 0,$(ECO_REROUTE_$(1))),$(call run_tool,$(1),5_2_eco_setup,$(OPENROAD_RUN) flow/eco_setup.tcl,$(call ECO_ENV,$(1))))
	$(if $(filter 0,$(ECO_REROUTE_$(1))),$(call run_tool,$(1),5_2_eco_swaps,$(OPENROAD_RUN) flow/eco_swaps.tcl,BLOCK_MODEL=$(CLOSE_MODEL_$(1))))

# The stream merges the blocks' GDS, so a block's new layout streams the level again
$(FLOW_BUILD)/$(1)/keys/final.key: $(FLOW_BUILD)/$(1)/5_2_eco.odb $(BLOCK_GDS_$(1)) flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) \
	  flow/finish.tcl flow/stream.py flow/stage_report.tcl flow/load.tcl flow/kit.tcl \
	  constraints/$(1).sdc constraints/$(1)_flow.sdc $(FLOW_BUILD)/$(1)/5_2_eco.odb $(KLAYOUT_TECH) \
	  $(CLOSE_INPUTS_$(1)) $(BLOCK_GDS_$(1))

$(FLOW_BUILD)/$(1)/6_final.odb $(FLOW_BUILD)/$(1)/6_final.gds &: $(FLOW_BUILD)/$(1)/keys/final.key
	$(call run_tool,$(1),6_final,$(OPENROAD_RUN) flow/finish.tcl,BLOCK_MODEL=$(CLOSE_MODEL_$(1)))
	$(call run_tool,$(1),6_stream,klayout -zz -r flow/stream.py -rd tech=$(KLAYOUT_TECH) \
	  -rd layout=$(FLOW_BUILD)/$(1)/6_final.def -rd top=$(1) \
	  -rd lefs="$(IMAGE_LEFS) $(addsuffix .lef,$(foreach block,$(BLOCKS_$(1)),$(CURDIR)/$(FLOW_BUILD)/$(block)/views/$(block)))" \
	  -rd cells="$(STREAM_GDS) $(foreach block,$(BLOCKS_$(1)),$(FLOW_BUILD)/$(block)/6_final.gds)" \
	  -rd gds=$(FLOW_BUILD)/$(1)/6_final.gds)

cts-$(1): $(FLOW_BUILD)/$(1)/4_cts.odb
route-$(1): $(FLOW_BUILD)/$(1)/5_route.odb
eco-$(1): $(FLOW_BUILD)/$(1)/5_2_eco.odb
final-$(1): $(FLOW_BUILD)/$(1)/6_final.gds

# The picture is drawn before fill, whose cells only slow the drawing down
routed-image-$(1): $(FLOW_BUILD)/$(1)/5_2_eco.odb
	@mkdir -p doc/images
	$(call run_tool,$(1),write_def,$(OPENROAD_RUN) flow/write_def.tcl,DEF_DB=$(FLOW_BUILD)/$(1)/5_2_eco.odb)
	klayout -zz -r flow/image.py -rd layout=$(FLOW_BUILD)/$(1)/5_2_eco.def \
	  -rd lefs="$(IMAGE_LEFS) $(addsuffix .lef,$(foreach block,$(BLOCKS_$(1)),$(CURDIR)/$(FLOW_BUILD)/$(block)/views/$(block)))" \
	  -rd png=doc/images/$(1)_routed.png

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1) routed-image-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call route_rules,$(level))))

define fault_rules
$(FLOW_BUILD)/$(1)/keys/route_faults.key: $(FLOW_BUILD)/$(1)/5_route_detail.odb flow-force
	@$(FLOW_STAMP) $$@ $(KIT_SETTINGS) $(call STAGE_ENV,$(1)) $(call FAULT_ENV,$(1)) \
	  flow/route_faults_rounds.tcl flow/route_faults.tcl flow/route_faults_check.tcl flow/route_faults_lib.tcl \
	  flow/eco_names.tcl flow/stage_report.tcl flow/load.tcl flow/kit.tcl \
	  constraints/$(1).sdc constraints/$(1)_flow.sdc $(VIEW_INPUTS_$(1)) \
	  $(FLOW_BUILD)/$(1)/5_route_detail.odb $(FLOW_BUILD)/$(1)/5_route_detail.spef $(FLOW_BUILD)/$(1)/reports/route_detail_drc.rpt

$(FLOW_BUILD)/$(1)/5_route.odb: $(FLOW_BUILD)/$(1)/keys/route_faults.key
	cd $(FLOW_BUILD)/$(1) && cp 5_route_detail.odb 5_route.odb && cp 5_route_detail.spef 5_route.spef \
	  && cp reports/route_detail_drc.rpt reports/route_drc.rpt
	$(call run_tool,$(1),5_route_faults,tclsh flow/route_faults_rounds.tcl,$(KIT_SETTINGS) $(call STAGE_ENV,$(1)) $(call FAULT_ENV,$(1)))
endef

$(foreach level,$(FLOW_LEVELS),$(if $(filter-out 0,$(ROUTE_FAULT_ROUNDS_$(level))),$(eval $(call fault_rules,$(level)))))
