# Revati-RDO implementation flow

LEVEL ?= rdo_quadrant
NUM_THREADS ?= 4

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:

# Kit and platform views
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/sky130hd
export TECH_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
export SC_LEF = $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
KLAYOUT_TECH = $(PLATFORM_DIR)/sky130hd.lyt
CELL_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
RC_RULES_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane

# Corners: slow for setup, fast for hold
export CORNERS = slow fast
export SLOW_CORNER = ss_100C_1v60
export FAST_CORNER = ff_n40C_1v95
export TYPICAL_CORNER = tt_025C_1v80
export SLOW_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.max.calibre
export FAST_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.min.calibre
export TYPICAL_RC_RULES = $(RC_RULES_DIR)/rules.openrcx.sky130A.nom.calibre
export SIGNAL_WIRE_LAYERS = met1 met2
export CLOCK_WIRE_LAYERS = met3 met4

# Cells that no stage may use, and those that synthesis leaves to scan
export DONT_USE_CELLS = sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* \
  sky130_fd_sc_hd__lpflow_*
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) sky130_fd_sc_hd__sdf* \
  sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
export TIE_CELL = sky130_fd_sc_hd__conb_1
export TIELO_CELL_AND_PORT = $(TIE_CELL) LO
export TIEHI_CELL_AND_PORT = $(TIE_CELL) HI
export ABC_DRIVER_CELL = sky130_fd_sc_hd__buf_1
export ABC_LOAD_FF = 5
export PORT_BUFFER_CELL = sky130_fd_sc_hd__buf_4
export HOLD_BUFFER_CELLS = sky130_fd_sc_hd__clkdlybuf4s* sky130_fd_sc_hd__dlygate* \
  sky130_fd_sc_hd__dlymetal*
export FANOUT_TREE_BUFFER = sky130_fd_sc_hd__buf_8
export FANOUT_TREE_LEAF = 24
export FANOUT_TREE_BRANCH = 12
export TAP_CELL = sky130_fd_sc_hd__tapvpwrvgnd_1
export TAP_DISTANCE = 14
export PLACE_SITE = unithd
export FILL_CELLS = sky130_fd_sc_hd__fill_1 sky130_fd_sc_hd__fill_2 \
  sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_8

# Scan: synchronizer stages that stay off the chains
export SCAN_ENABLE_PORT = scan_en
export SCAN_EXCLUDE = *u_reset_sync*/stage1_n *u_reset_sync*/stage2_n */stage1

# Level settings
export SYNTH_KEEP_MODULES =
export SYNTH_BLACKBOXES =
export SYNTH_BLACKBOX_PARAMETERS =
export SYNTH_PARAMETERS =
export MACROS =
export REPAIR_DONT_USE_CELLS =
export SETUP_MARGIN = 0.0
export GRT_REPAIR_ROUNDS = 1
export GRT_ALLOW_CONGESTION =
export GRT_REPAIR_CONGESTION_ITERATIONS =
export GRT_REPAIR_MARGIN_PCT =
export ECO_ROUNDS = 2
export ECO_ANTENNA_ROUNDS = 0
export ECO_SLEW_UPSIZE =
export ECO_SLEW_BUFFER =
export GRT_CRITICAL_NETS_PCT =
export ANTENNA_BUFFER_RATIO =
export ANTENNA_BUFFER_CELLS = sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
export CTS_GATE_BUFFER =
export CTS_GATE_FANOUT = 16
export CTS_DELAY_BUFFER = sky130_fd_sc_hd__clkbuf_8
export CTS_SKEW_BUFFER = sky130_fd_sc_hd__clkbuf_4
export CTS_SKEW_WINDOW = 0.15
export CTS_GATE_CLUSTER_SIZE = 4
export CTS_GATE_CLUSTER_DIAMETER = 50
export PARTITIONS =
export LEVEL_SCRIPTS =
export PLACE_DENSITY =
export DETAIL_PLACE_MAX_DISPLACEMENT =
export FANOUT_TREE_NETS =
export FANOUT_TREE_MIN_LOADS =
export FANOUT_TREE_MIN_SPAN =
export PLACE_REPORT_TCL =
export PLACE_ANCHOR_TCL =
export PORT_REPEATER_TCL =
export MIDDLE_GAP_REGISTERS =
export SCAN_EXCLUDE_RESET_SYNCHRONIZERS =
export CTS_LEVEL_TCL =
export ECO_CLOCK_TCL =
export ECO_CONGESTION_ITERATIONS =
export ROUTING_VIEW_LAYER =
include flow/$(LEVEL).mk

# A depth other than the RTL's builds beside the main results
ifneq ($(FIFO_DEPTH),)
SYNTH_PARAMETERS += FIFO_DEPTH=$(FIFO_DEPTH)
BUILD_DIR ?= build/$(LEVEL)_depth$(FIFO_DEPTH)
endif
export BUILD_DIR ?= build/$(LEVEL)
export REPORTS_DIR = $(BUILD_DIR)/reports
export RTL_FILES := $(shell jq -r '.files[]' designs/$(LEVEL).json)
export NUM_THREADS
export SDC_FILE

# The constraints source shared files, so every one of them counts
CONSTRAINTS = $(SDC_FILE) $(filter-out $(SDC_FILE),$(wildcard constraints/*))

# Run-time macro views
MACRO_DIR = $(BUILD_DIR)/macros
export MACRO_LEF_FILES = $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).lef)
export MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(MACRO_DIR)/$(macro).lib)
MACRO_GDS_FILES = $(foreach macro,$(MACROS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)
export SLOW_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(SLOW_CORNER).lib $(MACRO_LIB_FILES)
export FAST_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(FAST_CORNER).lib $(MACRO_LIB_FILES)
export TYPICAL_LIB_FILES = $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(TYPICAL_CORNER).lib $(MACRO_LIB_FILES)

# Hardened partitions, read through the abstract and the timing views that
# each partition's own build writes, one Liberty a corner
partition_views = $(foreach partition,$(PARTITIONS),build/$(partition)/views/$(partition)$(1))
PARTITION_VIEW_FILES = $(call partition_views,.lef) \
  $(foreach corner,$(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER),$(call partition_views,_$(corner).lib))
PARTITION_GDS_FILES = $(foreach partition,$(PARTITIONS),build/$(partition)/6_final.gds)
ifneq ($(strip $(PARTITIONS)),)
MACRO_LEF_FILES += $(call partition_views,.lef)
SLOW_LIB_FILES += $(call partition_views,_$(SLOW_CORNER).lib)
FAST_LIB_FILES += $(call partition_views,_$(FAST_CORNER).lib)
TYPICAL_LIB_FILES += $(call partition_views,_$(TYPICAL_CORNER).lib)
endif

# Routing views of the hard blocks, where a level asks for them
# The global router blocks the layer above a block's topmost obstruction
# when that is the top routing layer, so the blocks' met4 obstructions would
# close met5 over them. The views leave that layer's obstructions out, and
# the power grid stage puts them back as routing blockages of the level.
ROUTING_VIEW_DIR = $(BUILD_DIR)/routing_views
ifneq ($(ROUTING_VIEW_LAYER),)
export ROUTING_LEF_FILES = $(foreach lef,$(MACRO_LEF_FILES),$(ROUTING_VIEW_DIR)/$(notdir $(lef)))
export ROUTING_OBSTRUCTION_FILES = $(ROUTING_LEF_FILES:.lef=.obs)
else
export ROUTING_LEF_FILES = $(MACRO_LEF_FILES)
export ROUTING_OBSTRUCTION_FILES =
endif
define routing_view_rule
$(ROUTING_VIEW_DIR)/$(notdir $(1)): $(1) scripts/routing_view.py
	mkdir -p $(ROUTING_VIEW_DIR)
	python3 scripts/routing_view.py $(1) $(ROUTING_VIEW_LAYER) $$@ $$(@:.lef=.obs)
endef
ifneq ($(ROUTING_VIEW_LAYER),)
$(foreach lef,$(MACRO_LEF_FILES),$(eval $(call routing_view_rule,$(lef))))
endif

YOSYS = env TMPDIR=/tmp yosys
OPENROAD = openroad -exit -no_init -no_splash -threads $(NUM_THREADS)
RUN = scripts/run_stage.sh $(BUILD_DIR)
STAMP = scripts/stamp.sh
TOOL_VERSIONS := 'yosys=$(shell yosys -V)' 'openroad=$(shell openroad -version 2>/dev/null)'

# Each stage's settings, hashed into its stamp with the files it reads
settings = $(foreach name,$(1),'$(name)=$(strip $($(name)))')
# Optional settings count only when given, so that a level without them keeps its stamps
given_settings = $(foreach name,$(1),$(if $(strip $($(name))),'$(name)=$(strip $($(name)))'))
COMMON_SETTINGS = DESIGN CORNERS SLOW_CORNER FAST_CORNER DONT_USE_CELLS MACROS SDC_FILE
SYNTH_SETTINGS = $(COMMON_SETTINGS) SYNTH_KEEP_MODULES SYNTH_BLACKBOXES SYNTH_BLACKBOX_PARAMETERS \
  SYNTH_PARAMETERS SYNTH_DONT_USE_CELLS CLOCK_PERIOD ABC_DRIVER_CELL ABC_LOAD_FF \
  TIE_CELL
OPENROAD_SCRIPTS = scripts/open_design.tcl scripts/parasitics.tcl

# Every level as far as its settings take it, the partition first
LEVELS = rdo_quadrant revati_rdo

.PHONY: all level synth floorplan place cts grt route eco finish check_plan check_plan_selftest ci signoff model clean FORCE
all:
	for level in $(LEVELS); do $(MAKE) --no-print-directory LEVEL=$$level level || exit 1; done

level: $(FINAL_STAGE)

synth: $(BUILD_DIR)/1_synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(BUILD_DIR)/3_place.odb $(REPORTS_DIR)/place.png
cts: $(BUILD_DIR)/4_cts.odb
grt: $(BUILD_DIR)/5_1_grt.odb
route: $(BUILD_DIR)/5_route.odb
eco: $(BUILD_DIR)/5_3_eco.odb
finish: $(BUILD_DIR)/6_final.gds $(REPORTS_DIR)/final.png

# Macro views
$(MACRO_DIR)/%.lef $(MACRO_DIR)/%.lib: scripts/sram_views.sh
	scripts/sram_views.sh $* $(MACRO_DIR)

# Partition views, from the partition's own build when they are missing
define partition_rule
build/$(1)/views/%:
	env -u BUILD_DIR -u SDC_FILE -u REPORTS_DIR $$(MAKE) --no-print-directory LEVEL=$(1) finish

build/$(1)/6_final.gds:
	env -u BUILD_DIR -u SDC_FILE -u REPORTS_DIR $$(MAKE) --no-print-directory LEVEL=$(1) finish
endef
$(foreach partition,$(PARTITIONS),$(eval $(call partition_rule,$(partition))))

# Synthesis
$(BUILD_DIR)/stamps/synth: $(MACRO_LIB_FILES) FORCE
	@$(STAMP) $@ flow/synth.tcl $(RTL_FILES) $(MACRO_LIB_FILES) \
	  $(call settings,$(SYNTH_SETTINGS)) $(TOOL_VERSIONS)

$(BUILD_DIR)/1_synth.v: $(BUILD_DIR)/stamps/synth
	$(RUN) 1_synth $(YOSYS) -c flow/synth.tcl
	@for report in synth_stat synth_stat_no_buffers; do \
	  echo "$$report: $$(grep -E ' cells$$' $(REPORTS_DIR)/$$report.txt | tail -1 | awk '{print $$1}') cells," \
	    "$$(grep 'Chip area' $(REPORTS_DIR)/$$report.txt | tail -1 | sed 's/.*: //') um2"; \
	done

# Floorplan and power grid
$(BUILD_DIR)/stamps/floorplan: $(BUILD_DIR)/1_synth.v $(MACRO_LEF_FILES) $(ROUTING_LEF_FILES) \
  $(PARTITION_VIEW_FILES) FORCE
	@$(STAMP) $@ $(FLOORPLAN_TCL) $(LEVEL_SCRIPTS) scripts/scan_replace.tcl $(OPENROAD_SCRIPTS) \
	  $< $(MACRO_LEF_FILES) $(ROUTING_LEF_FILES) $(ROUTING_OBSTRUCTION_FILES) $(MACRO_LIB_FILES) \
	  $(PARTITION_VIEW_FILES) \
	  $(call settings,$(COMMON_SETTINGS) $(FLOORPLAN_SETTINGS)) \
	  $(call given_settings,PARTITIONS SCAN_EXCLUDE_RESET_SYNCHRONIZERS ROUTING_VIEW_LAYER) $(TOOL_VERSIONS)

$(BUILD_DIR)/2_1_floorplan.odb: $(BUILD_DIR)/stamps/floorplan
	@test -n "$(FLOORPLAN_TCL)" || { echo "flow/$(LEVEL).mk names no floorplan script"; exit 1; }
	$(RUN) 2_1_floorplan $(OPENROAD) $(FLOORPLAN_TCL)

$(BUILD_DIR)/stamps/pdn: $(BUILD_DIR)/2_1_floorplan.odb FORCE
	@$(STAMP) $@ $(PDN_TCL) $(LEVEL_SCRIPTS) $(OPENROAD_SCRIPTS) $< $(ROUTING_OBSTRUCTION_FILES) \
	  $(call settings,$(COMMON_SETTINGS) $(PDN_SETTINGS)) $(TOOL_VERSIONS)

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/stamps/pdn
	$(RUN) 2_2_pdn $(OPENROAD) $(PDN_TCL)

# Placement and scan chains
$(BUILD_DIR)/stamps/place: $(BUILD_DIR)/2_floorplan.odb $(CONSTRAINTS) FORCE
	@$(STAMP) $@ flow/place.tcl scripts/scan_stitch.tcl scripts/fanout_tree.tcl $(LEVEL_SCRIPTS) \
	  $(PLACE_REPORT_TCL) $(OPENROAD_SCRIPTS) $< $(CONSTRAINTS) \
	  $(call settings,$(COMMON_SETTINGS) $(PLACE_SETTINGS)) \
	  $(call given_settings,PLACE_DENSITY DETAIL_PLACE_MAX_DISPLACEMENT FANOUT_TREE_NETS PLACE_REPORT_TCL \
	    PLACE_ANCHOR_TCL MIDDLE_GAP_REGISTERS PORT_REPEATER_TCL PORT_REPEATER_CELL PORT_REPEATER_MIN_SPAN \
	    PORT_REPEATER_LOAD_SPREAD PORT_REPEATER_SPACING PORT_REPEATER_PHASES) \
	  $(TOOL_VERSIONS)

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/stamps/place
	$(RUN) 3_place $(OPENROAD) flow/place.tcl

$(REPORTS_DIR)/place.png: $(BUILD_DIR)/3_place.odb scripts/layout_image.py
	$(RUN) 3_place_image klayout -zz -r scripts/layout_image.py \
	  -rd def_file=$(BUILD_DIR)/3_place.def -rd image=$@ \
	  -rd lefs="$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES)"

# Clock tree
$(BUILD_DIR)/stamps/cts: $(BUILD_DIR)/3_place.odb $(CONSTRAINTS) FORCE
	@$(STAMP) $@ flow/cts.tcl scripts/clock_gate_buffers.tcl scripts/fanout_tree.tcl \
	  $(CTS_LEVEL_TCL) $(LEVEL_SCRIPTS) $(OPENROAD_SCRIPTS) $< $(CONSTRAINTS) \
	  $(call settings,$(COMMON_SETTINGS) $(CTS_SETTINGS)) \
	  $(call given_settings,CTS_LEVEL_TCL DETAIL_PLACE_MAX_DISPLACEMENT) $(TOOL_VERSIONS)

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/stamps/cts
	$(RUN) 4_cts $(OPENROAD) flow/cts.tcl

# Global and detailed routing
$(BUILD_DIR)/stamps/grt: $(BUILD_DIR)/4_cts.odb $(CONSTRAINTS) FORCE
	@$(STAMP) $@ flow/global_route.tcl $(OPENROAD_SCRIPTS) $< $(CONSTRAINTS) \
	  $(call settings,$(COMMON_SETTINGS) $(ROUTE_SETTINGS)) \
	  $(call given_settings,GRT_ALLOW_CONGESTION GRT_CRITICAL_NETS_PCT GRT_REPAIR_CONGESTION_ITERATIONS \
	    GRT_REPAIR_MARGIN_PCT) \
	  $(if $(ANTENNA_BUFFER_RATIO),flow/antenna_buffers.tcl \
	    $(call given_settings,ANTENNA_BUFFER_RATIO ANTENNA_BUFFER_CELLS DETAIL_PLACE_MAX_DISPLACEMENT)) \
	  $(TOOL_VERSIONS)

$(BUILD_DIR)/5_1_grt.odb: $(BUILD_DIR)/stamps/grt
	$(RUN) 5_1_grt $(OPENROAD) flow/global_route.tcl

$(BUILD_DIR)/stamps/route: $(BUILD_DIR)/5_1_grt.odb FORCE
	@$(STAMP) $@ flow/detail_route.tcl flow/route_retry.tcl $(OPENROAD_SCRIPTS) $< \
	  $(call settings,$(COMMON_SETTINGS) $(ROUTE_SETTINGS)) $(TOOL_VERSIONS)

# The first route, then each antenna repair round in a session of its own;
# the last round also writes the stage's database and reports
$(BUILD_DIR)/5_route.odb: $(BUILD_DIR)/stamps/route
	rm -f $@
	for round in $$(seq 0 $(ANTENNA_ROUTE_ROUNDS)); do \
	  rm -f $(REPORTS_DIR)/route_drc_access.txt; \
	  for try in 1 2 3 4; do \
	    status=0; \
	    ROUTE_ROUND=$$round $(RUN) 5_2_route_$$round $(OPENROAD) flow/detail_route.tcl || status=$$?; \
	    [ $$status -eq 75 ] || break; \
	    cp $(BUILD_DIR)/logs/5_2_route_$$round.log $(BUILD_DIR)/logs/5_2_route_$${round}_try$$try.log; \
	  done; \
	  [ $$status -eq 0 ] || exit 1; \
	done
	test -f $@

# Timing repair on the extracted routes
$(BUILD_DIR)/stamps/eco: $(BUILD_DIR)/5_route.odb $(CONSTRAINTS) FORCE
	@$(STAMP) $@ flow/eco.tcl flow/route_retry.tcl $(OPENROAD_SCRIPTS) $< $(CONSTRAINTS) \
	  $(call settings,$(COMMON_SETTINGS) $(ROUTE_SETTINGS) ECO_ROUNDS ECO_ANTENNA_ROUNDS ECO_SLEW_UPSIZE ECO_SLEW_BUFFER) \
	  $(call given_settings,GRT_ALLOW_CONGESTION GRT_REPAIR_CONGESTION_ITERATIONS ECO_CONGESTION_ITERATIONS) \
	  $(if $(ECO_CLOCK_TCL),$(ECO_CLOCK_TCL) $(CTS_LEVEL_TCL) $(LEVEL_SCRIPTS) scripts/fanout_tree.tcl \
	    $(call settings,ECO_CLOCK_TCL CTS_LEVEL_TCL $(CTS_SETTINGS))) \
	  $(TOOL_VERSIONS)

# Each round reads the last one's database and extracted wires, and the
# first round that finds nothing to repair ends the stage. With no rounds the
# routed database passes unchanged.
$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/stamps/eco
	rm -f $(BUILD_DIR)/5_3_eco.done $@
	input=5_route; \
	for round in $$(seq 1 $$(($(ECO_ROUNDS) + $(ECO_ANTENNA_ROUNDS)))); do \
	  rm -f $(REPORTS_DIR)/eco_drc_access.txt; \
	  for try in 1 2 3 4; do \
	    status=0; \
	    ECO_INPUT=$$input ECO_ROUND=$$round $(RUN) 5_3_eco_$$round $(OPENROAD) flow/eco.tcl || status=$$?; \
	    [ $$status -eq 75 ] || break; \
	    cp $(BUILD_DIR)/logs/5_3_eco_$$round.log $(BUILD_DIR)/logs/5_3_eco_$${round}_try$$try.log; \
	  done; \
	  [ $$status -eq 0 ] || exit 1; \
	  test -f $(BUILD_DIR)/5_3_eco.done && break; \
	  input=5_3_eco; \
	done
	if [ $$(($(ECO_ROUNDS) + $(ECO_ANTENNA_ROUNDS))) -eq 0 ]; then cp $(BUILD_DIR)/5_route.odb $@; fi
	test -f $@

# Fill, views and layout
$(BUILD_DIR)/stamps/finish: $(BUILD_DIR)/5_3_eco.odb $(CONSTRAINTS) FORCE
	@$(STAMP) $@ flow/finish.tcl flow/timing_model.tcl scripts/stream_gds.py \
	  $(OPENROAD_SCRIPTS) $< $(CONSTRAINTS) $(ROUTING_OBSTRUCTION_FILES) $(call settings,$(COMMON_SETTINGS)) \
	  $(call given_settings,ROUTING_VIEW_LAYER) $(TOOL_VERSIONS)

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/stamps/finish
	$(RUN) 6_1_finish $(OPENROAD) flow/finish.tcl
	for role in SLOW TYPICAL FAST; do \
	  TIMING_ROLE=$$role $(RUN) 6_2_model_$$role $(OPENROAD) flow/timing_model.tcl || exit 1; \
	done

$(BUILD_DIR)/klayout/$(notdir $(KLAYOUT_TECH)): $(KLAYOUT_TECH)
	mkdir -p $(dir $@)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TECH_LEF) $(SC_LEF) $(MACRO_LEF_FILES),<lef-files>$(abspath $(lef))</lef-files>)|' \
	  -e 's|<base-path>.*</base-path>|<base-path>$(abspath $(dir $@))</base-path>|' $< > $@

# The GDS reader finds a relative cell GDS path from the DEF's folder, so
# the partitions' layouts are given with absolute paths
$(BUILD_DIR)/6_final.gds: $(BUILD_DIR)/6_final.odb $(BUILD_DIR)/klayout/$(notdir $(KLAYOUT_TECH)) \
  $(PARTITION_GDS_FILES)
	$(RUN) 6_3_gds klayout -zz -r scripts/stream_gds.py \
	  -rd def_file=$(BUILD_DIR)/6_final.def -rd gds=$@ \
	  -rd tech=$(BUILD_DIR)/klayout/$(notdir $(KLAYOUT_TECH)) \
	  -rd cell_gds="$(wildcard $(PLATFORM_DIR)/gds/*.gds) $(MACRO_GDS_FILES) $(abspath $(PARTITION_GDS_FILES))"

# Picture of the routed layout, the metal layers only
$(REPORTS_DIR)/final.png: $(BUILD_DIR)/6_final.gds scripts/gds_image.py
	$(RUN) 6_4_image klayout -zz -r scripts/gds_image.py -rd gds=$< -rd image=$@ \
	  -rd layer_properties=$(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

# Placed design against the floorplan and scan plan
check_plan: $(BUILD_DIR)/3_place.odb
	$(RUN) check_plan $(OPENROAD) scripts/check_plan.tcl

# The plan check must fail on each deliberately wrong setting
check_plan_selftest: $(BUILD_DIR)/3_place.odb
	scripts/check_plan_selftest.sh "$(OPENROAD)"

# Checks on every landing: the bench, the partition placed and held to the
# plan, and each level's constraints on its placed or synthesized design
ci:
	env -u BUILD_DIR -u SDC_FILE -u REPORTS_DIR scripts/ci.sh

# Murphi models of bin ownership and slot order, outside CI
model:
	$(MAKE) -C model/murphi

# Every level from a clean checkout to GDS, sign-off and the own checks
signoff:
	env -u BUILD_DIR -u SDC_FILE -u REPORTS_DIR scripts/signoff_all.sh

clean:
	rm -rf $(BUILD_DIR)

FORCE:
include flow/handoff.mk
