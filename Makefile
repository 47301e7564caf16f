# PRS engine build

# Stop at once without the kit's platform, which the flow scripts' installation holds
ifeq ($(strip $(FLOW_HOME)),)
$(error FLOW_HOME is not set: point it at the flow folder of the OpenROAD flow scripts, whose platforms/asap7 holds the kit's cells)
endif
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/lef),)
$(error FLOW_HOME is $(FLOW_HOME), which holds no platforms/asap7/lef)
endif

include flow/config.mk
include tools/tools.mk

# Build folder
# build/ may be a link to a cache; a fresh checkout gets a plain folder.
BUILD := $(shell test -e build || mkdir build; echo build)

# Settings of a derivative over the block's
ifdef DESIGN_CONFIG
include $(DESIGN_CONFIG)
endif
export RESULT_DIR = $(BUILD)/$(DESIGN_NAME)
export SYNTH_DIR = $(RESULT_DIR)/synth
LOG_DIR = $(RESULT_DIR)/logs

# Sources named by the design description
export TOP = $(DESIGN_NAME)
# Sources named by the design description, or the package and every unit before it exists
export RTL_FILES ?= $(shell if [ -f design.json ]; then python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'; else echo rtl/prs_pkg.sv $$(ls rtl/*.sv | grep -v prs_pkg); fi)
export NETLIST = $(SYNTH_DIR)/$(DESIGN_NAME).v
SDC_FILES = $(SDC_FILE) $(SHIFT_SDC_FILE) $(COMMON_SDC_FILE)
LIBRARIES = flow/libraries.tcl

PHONY_CHECKS = endpoints handshake-bench handshake-four-state bench-four-state lanes model-check cases-check eco-model-check eco-check unit-benches bench-function four-state four-state-netlist gate-enables scan-shift scan-shift-stitched scan-shift-four-state scan-shift-four-state-stitched unit-benches-four-state check-targets ci
.PHONY: $(PHONY_CHECKS) layout-signoff all synth cells unit-places floorplan place spares repair detail cts global-route detail-route eco final gds picture-routed bump-sources check-clocks-final check-scan-enable report-paths signoff check-clocks picture check-place check-floorplan check-placed equiv early ci-flow clean FORCE
all: gds

# Run a stage into its log, and show the end of the log if it fails
define run_stage
	@mkdir -p $(LOG_DIR)
	@echo "flow: $(1) started"
	@$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -30 $(LOG_DIR)/$(1).log; echo "flow: $(1) failed, see $(LOG_DIR)/$(1).log"; exit 1; }
	@echo "flow: $(1) done"
endef

# Synthesis
$(RESULT_DIR)/synth.key: FORCE
	@scripts/content_key $@ $(RTL_FILES) $(SYNTH_INCLUDES) $(SYNTH_SCRIPT) $(SDC_FILE) $(COMMON_SDC_FILE) THREADS=$(THREADS) \
		BANK_MACRO=$(BANK_MACRO) "SYNTH=$(SYNTH_VERSION)"

$(NETLIST): $(RESULT_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)
	$(call run_stage,synth,$(SYNTH))
	@grep -h "^cells\|^registers\|^area\|^worst slack" $(SYNTH_DIR)/results.txt

synth: $(NETLIST)

# Floorplan, pins, taps and power grid
$(RESULT_DIR)/floorplan.key: $(NETLIST) FORCE
	@scripts/content_key $@ $(NETLIST) flow/floorplan.tcl $(LIBRARIES) $(PIN_FILE) $(SDC_FILE) $(COMMON_SDC_FILE) \
		CORE_UTILIZATION=$(CORE_UTILIZATION) CORE_ASPECT=$(CORE_ASPECT) CORE_MARGIN=$(CORE_MARGIN) \
		CORE_WIDTH=$(CORE_WIDTH) CORE_HEIGHT=$(CORE_HEIGHT) \
		MACRO_CHANNEL=$(MACRO_CHANNEL) MACRO_ROWS_HALO=$(MACRO_ROWS_HALO) PIN_LAYER=$(PIN_LAYER) \
		BANK_MACRO=$(BANK_MACRO) BANK_COUNT=$(BANK_COUNT) BANK_PLAN=$(BANK_PLAN) \
		TAP_DISTANCE=$(TAP_DISTANCE) ROUTING=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/floorplan.odb: $(RESULT_DIR)/floorplan.key
	$(call run_stage,floorplan,$(PNR) flow/floorplan.tcl)

floorplan: $(RESULT_DIR)/floorplan.odb

# Scan flop swap
$(RESULT_DIR)/scan_swap.key: $(RESULT_DIR)/floorplan.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/floorplan.def flow/scan_swap.tcl $(LIBRARIES) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/scan_swap.odb: $(RESULT_DIR)/scan_swap.key
	$(call run_stage,scan_swap,$(PNR) flow/scan_swap.tcl)

# Global placement
$(RESULT_DIR)/place.key: $(RESULT_DIR)/scan_swap.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/scan_swap.def flow/place.tcl $(LIBRARIES) $(SDC_FILE) $(COMMON_SDC_FILE) \
		PLACE_DENSITY=$(PLACE_DENSITY) THREADS=$(THREADS) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/place.odb: $(RESULT_DIR)/place.key
	$(call run_stage,place,$(PNR) flow/place.tcl)

# Scan stitching by location, with the placed design's checks
$(RESULT_DIR)/scan_stitch.key: $(RESULT_DIR)/place.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/place.def flow/scan_stitch.tcl $(LIBRARIES) $(SDC_FILES) \
		SCAN_CHAINS=$(SCAN_CHAINS) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/scan_stitch.odb: $(RESULT_DIR)/scan_stitch.key
	$(call run_stage,scan_stitch,$(PNR) flow/scan_stitch.tcl)

place: $(RESULT_DIR)/scan_stitch.odb

# Spare cell groups over the core
$(RESULT_DIR)/spares.key: $(RESULT_DIR)/scan_stitch.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/scan_stitch.def flow/spares.tcl $(LIBRARIES) "SPARE_GRID=$(SPARE_GRID)" \
		SPARE_KEEPOUT=$(SPARE_KEEPOUT) SPARE_TIE=$(SPARE_TIE) "SPARE_CELLS=$(SPARE_CELLS)" "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/spares.odb: $(RESULT_DIR)/spares.key
	$(call run_stage,spares,$(PNR) flow/spares.tcl)

spares: $(RESULT_DIR)/spares.odb

# Scan enable tree, and repair of slew, load and setup
$(RESULT_DIR)/repair.key: $(RESULT_DIR)/spares.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/spares.def flow/repair.tcl $(LIBRARIES) $(SDC_FILE) $(COMMON_SDC_FILE) \
		SCAN_ENABLE_FANOUT=$(SCAN_ENABLE_FANOUT) "SCAN_ENABLE_BUFFERS=$(SCAN_ENABLE_BUFFERS)" \
		SCAN_ENABLE_ROOT=$(SCAN_ENABLE_ROOT) PORT_BUFFERS_ANEW=$(PORT_BUFFERS_ANEW) THREADS=$(THREADS) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/repair.odb: $(RESULT_DIR)/repair.key
	$(call run_stage,repair,$(PNR) flow/repair.tcl)

repair: $(RESULT_DIR)/repair.odb

# Detailed placement
$(RESULT_DIR)/detail_place.key: $(RESULT_DIR)/repair.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/repair.def flow/detail_place.tcl $(LIBRARIES) $(SDC_FILE) $(COMMON_SDC_FILE) \
		"PNR=$(PNR_VERSION)"

$(RESULT_DIR)/detail_place.odb: $(RESULT_DIR)/detail_place.key
	$(call run_stage,detail_place,$(PNR) flow/detail_place.tcl)

detail: $(RESULT_DIR)/detail_place.odb

# Clock trees, port budgets from the tree, setup and hold repair
$(RESULT_DIR)/cts.key: $(RESULT_DIR)/detail_place.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/detail_place.def flow/cts.tcl flow/corners.tcl flow/scan_enable.tcl $(SDC_FILES) \
		"CTS_BUFFERS=$(CTS_BUFFERS)" CTS_ROOT_BUFFER=$(CTS_ROOT_BUFFER) CTS_MAX_SKEW=$(CTS_MAX_SKEW) \
		HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) "DONT_USE_CELLS=$(DONT_USE_CELLS)" SCAN_ENABLE_DELAY=$(SCAN_ENABLE_DELAY) \
		SCAN_ENABLE_DELAYS=$(SCAN_ENABLE_DELAYS) SCAN_ENABLE_HOLD_MARGIN=$(SCAN_ENABLE_HOLD_MARGIN) BANK_GATE_CELL=$(BANK_GATE_CELL) "BANK_TRIM_BUFFERS=$(BANK_TRIM_BUFFERS)" THREADS=$(THREADS) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/cts.odb: $(RESULT_DIR)/cts.key
	$(call run_stage,cts,$(PNR) flow/cts.tcl)

cts: $(RESULT_DIR)/cts.odb

# Layout picture of the placed design
# The settings are passed to the script alone, so that the derivative's sub-make does not inherit the block's.
PICTURE_DEF ?= $(RESULT_DIR)/detail_place.def
PICTURE_FILE ?= $(RESULT_DIR)/placed.png
PICTURE_RESOLUTION ?= 0.2
picture: $(RESULT_DIR)/detail_place.odb
	$(call run_stage,picture,PICTURE_DEF=$(PICTURE_DEF) PICTURE_FILE=$(PICTURE_FILE) \
		PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) $(VIEW) flow/picture.tcl)

# Where the units' registers and the banks stand after detailed placement
unit-places: $(RESULT_DIR)/detail_place.odb
	$(PYTHON) scripts/unit_places.py $(RESULT_DIR)/detail_place.def

# Cells of the synthesized netlist by unit
cells: $(NETLIST)
	$(call run_stage,unit_cells,$(PNR) scripts/unit_cells.tcl)
	@grep -A40 "^unit" $(LOG_DIR)/unit_cells.log

# Standard-cell area by unit and class, and what the layout flow adds to the synthesized cells; for a revision,
# make lp-area-split or make compact-area-split. It reads the finished build and does not run the flow.
.PHONY: area-split
area-split:
	$(PYTHON) scripts/area_split.py $(NETLIST) --def $(RESULT_DIR)/final.def --stages --csv $(RESULT_DIR)/area_split

# Checks of the placed design
check-place: $(RESULT_DIR)/scan_stitch.odb
	$(call run_stage,check_func,CHECK_SDC=$(SDC_FILE) $(PNR) scripts/check_constraints.tcl)
	$(call run_stage,check_shift,CHECK_SDC=$(SHIFT_SDC_FILE) $(PNR) scripts/check_constraints.tcl)

check-floorplan: $(RESULT_DIR)/scan_stitch.odb
	$(call run_stage,check_floorplan,CHECK_DB=$(RESULT_DIR)/scan_stitch.odb CHECK_LEGAL=0 $(PNR) scripts/check_floorplan.tcl)

check-placed: $(RESULT_DIR)/detail_place.odb
	$(call run_stage,check_placed,CHECK_DB=$(RESULT_DIR)/detail_place.odb CHECK_LEGAL=1 $(PNR) scripts/check_floorplan.tcl)

# Setup endpoints below a bound, listed by unit and cause: make endpoints ENDPOINT_STAGE=STAGE, where placement is
# the stitched design before repair and repaired the detailed placement after it, both with ideal clocks and wires
# estimated from placement, and global_route the routed tree and the global routes
ENDPOINT_STAGE ?= placement
ENDPOINT_SLACK_PS ?= 0
ENDPOINT_DB = $(RESULT_DIR)/$(or $(word 2,$(subst :, ,$(filter $(ENDPOINT_STAGE):%,placement:scan_stitch \
	repaired:detail_place global_route:global_route))),unknown_stage).odb
ENDPOINT_LIST = $(RESULT_DIR)/endpoints_$(ENDPOINT_STAGE).tsv
endpoints: $(ENDPOINT_DB)
	$(call run_stage,endpoints_$(ENDPOINT_STAGE),ENDPOINT_DB=$(ENDPOINT_DB) ENDPOINT_STAGE=$(ENDPOINT_STAGE) \
		ENDPOINT_GUIDE=$(RESULT_DIR)/global_route.guide ENDPOINT_SLACK_PS=$(ENDPOINT_SLACK_PS) ENDPOINT_OUT=$(ENDPOINT_LIST) \
		$(PNR) scripts/endpoint_causes.tcl)
	@grep "^endpoints:\|^worst slack" $(LOG_DIR)/endpoints_$(ENDPOINT_STAGE).log
	$(PYTHON) scripts/endpoint_causes.py $(ENDPOINT_LIST)

# Global routing, with repair on the routes
$(RESULT_DIR)/global_route.key: $(RESULT_DIR)/cts.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/cts.def flow/global_route.tcl flow/bank_clocks.tcl flow/corners.tcl flow/scan_enable.tcl \
		$(SDC_FILE) $(COMMON_SDC_FILE) BANK_TRUNK_BUFFER=$(BANK_TRUNK_BUFFER) "BANK_FEED_BUFFERS=$(BANK_FEED_BUFFERS)" \
		BANK_OFFSET_AIM=$(BANK_OFFSET_AIM) ROUTING_ADJUSTMENT=$(ROUTING_ADJUSTMENT) HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) "DONT_USE_CELLS=$(DONT_USE_CELLS)" \
		ROUTING=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) ROUTE_THREADS=$(ROUTE_THREADS) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/global_route.odb: $(RESULT_DIR)/global_route.key
	$(call run_stage,global_route,$(PNR_ROUTE) flow/global_route.tcl)

global-route: $(RESULT_DIR)/global_route.odb

# Detailed routing and fill
$(RESULT_DIR)/detail_route.key: $(RESULT_DIR)/global_route.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/global_route.guide flow/detail_route.tcl flow/corners.tcl \
		"FILL_CELLS=$(FILL_CELLS)" ROUTING=$(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER) ROUTE_THREADS=$(ROUTE_THREADS) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/detail_route.odb: $(RESULT_DIR)/detail_route.key
	$(call run_stage,detail_route,$(PNR_ROUTE) flow/detail_route.tcl)

detail-route: $(RESULT_DIR)/detail_route.odb

# Timing repair on the routed design
$(RESULT_DIR)/eco.key: $(RESULT_DIR)/detail_route.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/detail_route.def flow/eco.tcl flow/corners.tcl flow/scan_enable.tcl $(SDC_FILE) $(COMMON_SDC_FILE) \
		HOLD_SLACK_MARGIN=$(HOLD_SLACK_MARGIN) "DONT_USE_CELLS=$(DONT_USE_CELLS)" "FILL_CELLS=$(FILL_CELLS)" \
		ROUTE_THREADS=$(ROUTE_THREADS) "PNR=$(PNR_VERSION)" $(if $(PORT_HOLD_TRIM),flow/port_hold_trim.tcl PORT_HOLD_TRIM=1)

# With PORT_HOLD_TRIM set, the hold buffers that the stream inputs can spare are taken off the repaired design
$(RESULT_DIR)/eco.odb: $(RESULT_DIR)/eco.key
	$(call run_stage,eco,$(PNR_ROUTE) flow/eco.tcl)
	$(if $(PORT_HOLD_TRIM),$(call run_stage,port_hold_trim,$(PNR_ROUTE) flow/port_hold_trim.tcl))

eco: $(RESULT_DIR)/eco.odb

# Final views, extraction and reports
$(RESULT_DIR)/final.key: $(RESULT_DIR)/eco.odb FORCE
	@scripts/content_key $@ $(RESULT_DIR)/eco.def flow/final.tcl flow/corners.tcl $(SDC_FILE) $(COMMON_SDC_FILE) \
		ROUTE_THREADS=$(ROUTE_THREADS) "PNR=$(PNR_VERSION)"

$(RESULT_DIR)/final.def: $(RESULT_DIR)/final.key
	$(call run_stage,final,$(PNR_ROUTE) flow/final.tcl)

final: $(RESULT_DIR)/final.def

# GDS of the final layout, merged with the kit's cells
PYTHON ?= $(or $(PYTHON_EXE),python3)
$(RESULT_DIR)/final.gds: $(RESULT_DIR)/final.def flow/merge_gds.py
	$(call run_stage,merge_gds,$(PYTHON) flow/merge_gds.py $(RESULT_DIR)/final.def $@)

gds: $(RESULT_DIR)/final.gds

# Hand-off views of the routed block
# Each model is written and read in a session of its own, from its mode's constraints without input drivers.
# VIEWS_SOURCE names the layout's folder, by default the design's own.
VIEWS_SOURCE ?= $(RESULT_DIR)
export VIEWS_DIR ?= $(VIEWS_SOURCE)/views
export VIEWS_WORK ?= $(BUILD)/views_work
export VIEW_THREADS = 4
VIEW_CORNERS = ss tt ff
VIEW_MODES = func shift
VIEW_LAYOUT = $(addprefix $(VIEWS_DIR)/$(DESIGN_NAME),.lef .v _pg.v _ss.spef _ff.spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).sdc))
VIEW_MODELS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(mode)_$(corner).lib))
VIEW_FILES = $(VIEW_LAYOUT) $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv $(VIEW_SDCS) $(VIEW_MODELS)
.PHONY: views check-views

$(VIEWS_DIR)/views.key: $(VIEWS_SOURCE)/final.gds FORCE
	@scripts/content_key $@ $(VIEWS_SOURCE)/final.def $(VIEWS_SOURCE)/final.spef $(VIEWS_SOURCE)/final.gds \
		flow/views.tcl flow/views_corner.tcl flow/views_model.tcl scripts/write_sdc.tcl scripts/pin_file.py \
		$(SDC_FILES) /opt/signoff/sdc.tcl VIEW_THREADS=$(VIEW_THREADS) "PNR=$(PNR_VERSION)"

$(VIEW_LAYOUT) &: $(VIEWS_DIR)/views.key
	$(call run_stage,views,VIEW_CORNER=ss $(PNR) flow/views.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_DIR)/views.key
	cp $(VIEWS_SOURCE)/final.gds $@

$(VIEWS_DIR)/$(DESIGN_NAME)_pins.csv: $(VIEWS_DIR)/views.key
	$(call run_stage,views_pins,$(PYTHON) scripts/pin_file.py $(VIEWS_SOURCE)/final.def $@)

$(VIEWS_DIR)/$(DESIGN_NAME)_func_%.sdc: $(VIEWS_DIR)/views.key
	$(call run_stage,views_func_$*,VIEW_MODE=func VIEW_CORNER=$* $(PNR) scripts/write_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.sdc: $(VIEWS_DIR)/views.key
	$(call run_stage,views_shift_$*,VIEW_MODE=shift VIEW_CORNER=$* $(PNR) scripts/write_sdc.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_func_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_func_%.sdc
	$(call run_stage,views_model_func_$*,VIEW_MODE=func VIEW_CORNER=$* $(PNR) flow/views_model.tcl)

$(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.lib: $(VIEWS_DIR)/$(DESIGN_NAME)_shift_%.sdc
	$(call run_stage,views_model_shift_$*,VIEW_MODE=shift VIEW_CORNER=$* $(PNR) flow/views_model.tcl)

views: $(VIEW_FILES)

# The view scripts read final.odb and final.spef from RESULT_DIR, and their logs go there
$(VIEW_FILES) $(VIEWS_DIR)/views.key views check-views: private RESULT_DIR = $(VIEWS_SOURCE)

# Read the views back as a top would, and time the stand-alone constraints against the flow's
# The slow models are also timed in a small top against the netlist and parasitics behind the same cells.
VIEW_READBACKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)_flow $(mode)_$(corner)_views))
check-views: views
	@rm -rf $(VIEWS_WORK)/readback
	@mkdir -p $(LOG_DIR)
	@for run in $(VIEW_READBACKS); do \
		set -- $$(echo $$run | tr _ ' '); \
		echo "check-views: timing $$1 $$2 from the $$3"; \
		READ_VIEWS_STEP=timing VIEW_MODE=$$1 VIEW_CORNER=$$2 VIEW_SOURCE=$$3 $(PNR) scripts/read_views.tcl \
			> $(LOG_DIR)/read_views_$$run.log 2>&1 || { tail -20 $(LOG_DIR)/read_views_$$run.log; exit 1; }; \
	done
	@for corner in $(VIEW_CORNERS); do \
		echo "check-views: clock arrivals from the pins at $$corner"; \
		READ_VIEWS_STEP=latency VIEW_CORNER=$$corner $(PNR) scripts/read_views.tcl \
			> $(LOG_DIR)/read_views_latency_$$corner.log 2>&1 || { tail -20 $(LOG_DIR)/read_views_latency_$$corner.log; exit 1; }; \
	done
	@for run in $(foreach mode,$(VIEW_MODES),$(mode)_model $(mode)_flat); do \
		set -- $$(echo $$run | tr _ ' '); \
		echo "check-views: top with the slow $$1 $$2"; \
		READ_VIEWS_STEP=top VIEW_MODE=$$1 VIEW_SOURCE=$$2 $(PNR) scripts/read_views.tcl \
			> $(LOG_DIR)/read_views_top_$$run.log 2>&1 || { tail -20 $(LOG_DIR)/read_views_top_$$run.log; exit 1; }; \
	done
	@$(PNR) scripts/read_views.tcl > $(LOG_DIR)/read_views.log 2>&1; status=$$?; \
		grep -h "^check:\|^read_views:\|Error" $(LOG_DIR)/read_views.log; exit $$status

# Layout picture of the routed design
picture-routed: $(RESULT_DIR)/final.def
	$(call run_stage,picture_routed,PICTURE_DEF=$(RESULT_DIR)/final.def PICTURE_FILE=$(RESULT_DIR)/routed.png \
		PICTURE_RESOLUTION=0.25 $(VIEW) flow/picture.tcl)

# Supply sources of the IR check, at the assumed bumps
bump-sources: $(RESULT_DIR)/final.def
	@$(PYTHON) scripts/bump_sources.py $(RESULT_DIR)/final.def

# Skew, insertion delay and the bank clock offset at both corners
CHECK_MAX_SKEW ?= 60
check-clocks: $(RESULT_DIR)/cts.odb
	$(call run_stage,check_clocks,CHECK_DB=$(RESULT_DIR)/cts.odb CHECK_MAX_SKEW=$(CHECK_MAX_SKEW) $(PNR) scripts/check_clocks.tcl)
	@grep "^check:" $(LOG_DIR)/check_clocks.log

check-clocks-final: $(RESULT_DIR)/final.def
	$(call run_stage,check_clocks_final,CHECK_DB=$(RESULT_DIR)/final.odb CHECK_SPEF=$(RESULT_DIR)/final.spef \
		CHECK_MAX_SKEW=$(CHECK_MAX_SKEW) $(PNR) scripts/check_clocks.tcl)
	@grep "^check:" $(LOG_DIR)/check_clocks_final.log

# Scan enable tree: structure, insertion and its worst setup and hold in the shift mode
check-scan-enable: $(RESULT_DIR)/final.def
	$(call run_stage,check_scan_enable,CHECK_DB=$(RESULT_DIR)/final.odb CHECK_SPEF=$(RESULT_DIR)/final.spef \
		$(PNR) scripts/check_scan_enable.tcl)
	@grep "^check:" $(LOG_DIR)/check_scan_enable.log

# Five worst setup paths at SS and hold paths at FF of each mode, for the run record
report-paths: $(RESULT_DIR)/final.def
	$(call run_stage,report_paths_func,REPORT_MODE=func $(PNR) scripts/report_paths.tcl)
	$(call run_stage,report_paths_shift,REPORT_MODE=shift $(PNR) scripts/report_paths.tcl)

# Four-state reset run of the RTL, or of the copy that FOUR_STATE_DESIGN describes
four-state:
	tools/four_state.sh $(FOUR_STATE_DESIGN)

# The same run on the routed netlist, on the kit's own cell models
four-state-netlist: $(RESULT_DIR)/final.def
	FOUR_STATE_WORK=$(RESULT_DIR)/four_state_netlist tools/four_state.sh -n $(RESULT_DIR)/final.v

# Enables of every clock gate after reset, in the RTL or the copy that FOUR_STATE_DESIGN describes
gate-enables:
	GATE_ENABLES_WORK=$(RESULT_DIR)/gate_enables tools/gate_enables.sh $(or $(FOUR_STATE_DESIGN),design.json)

# Scan shift through every chain of the routed and the stitched netlist
scan-shift: $(RESULT_DIR)/final.def
	tools/scan_shift.sh $(RESULT_DIR)/final.v $(LOG_DIR)/scan_stitch.log

scan-shift-stitched: $(RESULT_DIR)/scan_stitch.odb
	tools/scan_shift.sh $(RESULT_DIR)/scan_stitch.v $(LOG_DIR)/scan_stitch.log

# The same shift in four states, on the kit's own cell models
scan-shift-four-state: $(RESULT_DIR)/final.def
	tools/scan_shift.sh -s four-state $(RESULT_DIR)/final.v $(LOG_DIR)/scan_stitch.log

scan-shift-four-state-stitched: $(RESULT_DIR)/scan_stitch.odb
	tools/scan_shift.sh -s four-state $(RESULT_DIR)/scan_stitch.v $(LOG_DIR)/scan_stitch.log

# Targets that sign-off does not measure
check-targets: $(RESULT_DIR)/final.def
	$(PYTHON) scripts/check_targets.py

# Whole sign-off of the final layout, after the project's own checks
# The whole sign-off, under the release bars unless SIGNOFF_FLAGS says otherwise
# Each released level's final DEF and netlist must equal their committed digests as soon as it is built.
# The block comes first, with its views, then the four-lane derivative, the low-power revision, the faster speed
# grade, the derivative with wide banks and the area-recovery revision, each on a layout of its own.
SIGNOFF_FLAGS ?= --release
LAYOUT_CHECKS = check-place check-floorplan check-placed check-clocks-final check-scan-enable report-paths scan-shift \
	scan-shift-four-state check-targets
signoff: $(RESULT_DIR)/final.gds
	$(LAYOUT_DIGESTS) check --build $(BUILD) --level $(DESIGN_NAME)
	@$(MAKE) --no-print-directory four-state four-state-netlist $(LAYOUT_CHECKS) metal-bench-netlist handshake-bench \
		handshake-four-state
	@$(MAKE) --no-print-directory views check-views VIEWS_SOURCE=$(RESULT_DIR) VIEWS_DIR=$(RESULT_DIR)/views
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS)
	@$(MAKE) --no-print-directory x4-metal-bench
	@$(MAKE) --no-print-directory x4-gds
	$(LAYOUT_DIGESTS) check --build $(BUILD) --level prs_engine_x4
	@$(MAKE) --no-print-directory x4-layout-signoff
	@$(MAKE) --no-print-directory lp-gds
	$(LAYOUT_DIGESTS) check --build $(BUILD) --level prs_engine_lp
	@$(MAKE) --no-print-directory lp-layout-signoff
	@$(MAKE) --no-print-directory fast-gds
	$(LAYOUT_DIGESTS) check --build $(BUILD) --level prs_engine_fast
	@$(MAKE) --no-print-directory fast-layout-signoff
	@$(MAKE) --no-print-directory wide-gds
	$(LAYOUT_DIGESTS) check --build $(BUILD) --level prs_engine_wide
	@$(MAKE) --no-print-directory wide-layout-signoff
	@$(MAKE) --no-print-directory compact-gds
	$(LAYOUT_DIGESTS) check --build $(BUILD) --level prs_engine_compact
	@$(MAKE) --no-print-directory compact-layout-signoff

# Checks, views and sign-off of one layout, with the checks that a derivative's settings add
layout-signoff: $(RESULT_DIR)/final.gds
	@$(MAKE) --no-print-directory $(LAYOUT_CHECKS) $(DERIVATIVE_CHECKS)
	@$(MAKE) --no-print-directory views check-views VIEWS_SOURCE=$(RESULT_DIR) VIEWS_DIR=$(RESULT_DIR)/views
	signoff run signoff/$(DESIGN_NAME).toml $(SIGNOFF_FLAGS)

# Copy with the estimator change's bench additions
# The cases and unit vectors that the offset estimator's change added to the locked benches are kept as a patch
# (eco/bench.patch), which a copy of the tree takes. The derived designs start from that copy. The functional change
# and the metal-only change on Release 1.0.1's routed layout, with their scripts in eco/ and metal/, run at commit
# f15b465 and are no longer built: their RTL is part of rtl/.
BENCH_DIR = $(BUILD)/$(DESIGN_NAME)_bench
BENCH_COPY = $(BENCH_DIR)/copy
BENCH_PATCHES ?= eco/bench.patch
BENCH_DESIGN = $(BENCH_DIR)/design.json
BENCH_RTL_FILES = $(addprefix $(BENCH_COPY)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
.PHONY: bench-copy

$(BENCH_DIR)/copy.key: FORCE
	@scripts/content_key $@ $(BENCH_PATCHES) eco/copy.py design.json $$(git ls-files rtl tb tests model)

$(BENCH_DESIGN): $(BENCH_DIR)/copy.key
	$(call run_stage,bench_copy,$(PYTHON) eco/copy.py $(BENCH_COPY) $@ $(BENCH_PATCHES))

$(BENCH_DIR)/%: private LOG_DIR = $(BENCH_DIR)/logs

bench-copy: $(BENCH_DESIGN)

# Fabric reset entry bench on the block's RTL
.PHONY: metal-bench metal-bench-netlist
metal-bench:
	metal/fab_reset.sh --work $(RESULT_DIR)/fab_reset design.json

# The same bench on a netlist, by default the block's routed one (make metal-bench-netlist NETLIST=FILE)
metal-bench-netlist: NETLIST = $(RESULT_DIR)/final.v
metal-bench-netlist:
	metal/fab_reset.sh --netlist $(NETLIST) design.json

# Handshake benches: a core reset across the report handshake, and the drop of an occasion that has taken no beat
# They run on the level's own design description, the block's by default, with the level's bank model.
HANDSHAKE_DESIGN ?= $(or $(FOUR_STATE_DESIGN),design.json)
.PHONY: handshake-bench handshake-four-state
handshake-bench:
	tests/benches/run.sh --work $(RESULT_DIR)/handshake $(HANDSHAKE_DESIGN)

handshake-four-state:
	tools/handshake_four_state.sh --work $(RESULT_DIR)/handshake_four_state $(HANDSHAKE_DESIGN)

# Four-lane derivative
# A copy of the design with both changes gets its own top and LANES = 4, with the bench and cases to match, and runs through
# the block's flow with the settings of flow/prs_engine_x4.mk: make x4-TARGET makes TARGET for the derivative.
X4_CONFIG = flow/prs_engine_x4.mk
X4_DIR = $(BUILD)/prs_engine_x4
X4_DESIGN = $(X4_DIR)/design.json
.PHONY: x4-copy

$(X4_DIR)/copy.key: $(BENCH_DESIGN) FORCE
	@scripts/content_key $@ $(BENCH_DESIGN) $(BENCH_RTL_FILES) $(BENCH_DIR)/copy.key scripts/derive_copy.py scripts/run_lanes.py

$(X4_DESIGN): $(X4_DIR)/copy.key
	$(call run_stage,x4_copy,$(PYTHON) scripts/derive_copy.py $(BENCH_DESIGN) $(X4_DIR)/copy $@ --top prs_engine_x4 --lanes 4)

$(X4_DIR)/%: private LOG_DIR = $(X4_DIR)/logs

x4-copy: $(X4_DESIGN)

# The fabric reset entry bench on the derivative's RTL
.PHONY: x4-metal-bench
x4-metal-bench: $(X4_DESIGN)
	metal/fab_reset.sh --work $(X4_DIR)/fab_reset $(X4_DESIGN)

x4-%: x4-copy
	@$(MAKE) --no-print-directory DESIGN_CONFIG=$(X4_CONFIG) $*

# Low-power revision
# The design with both changes takes the power patches of lp/ in a copy of its own, gets its own top, and runs
# through the block's flow on the block's outline with the settings of flow/prs_engine_lp.mk: make lp-TARGET makes
# TARGET for the revision.
LP_CONFIG = flow/prs_engine_lp.mk
LP_DIR = $(BUILD)/prs_engine_lp
LP_PATCHES ?= $(sort $(wildcard lp/*.patch))
LP_PATCHED = $(LP_DIR)/patched
LP_DESIGN = $(LP_DIR)/design.json
.PHONY: lp-copy lp-fab-reset-bench lp-power-split equiv-final

$(LP_DIR)/copy.key: FORCE
	@scripts/content_key $@ $(BENCH_PATCHES) $(LP_PATCHES) eco/copy.py scripts/derive_copy.py \
		scripts/run_lanes.py design.json $$(git ls-files rtl tb tests model)

$(LP_DESIGN): $(LP_DIR)/copy.key
	$(call run_stage,lp_patch,$(PYTHON) eco/copy.py $(LP_PATCHED) $(LP_DIR)/patched.json $(BENCH_PATCHES) \
		$(LP_PATCHES))
	$(call run_stage,lp_copy,$(PYTHON) scripts/derive_copy.py $(LP_DIR)/patched.json $(LP_DIR)/copy $@ --top prs_engine_lp \
		--lanes 2)

$(LP_DIR)/%: private LOG_DIR = $(LP_DIR)/logs

lp-copy: $(LP_DESIGN)

# The fabric reset entry bench on the revision's RTL
lp-fab-reset-bench: $(LP_DESIGN)
	metal/fab_reset.sh --work $(LP_DIR)/fab_reset $(LP_DESIGN)

# Power of a sign-off power run by unit and class (make lp-power-split POWER_RUN=FOLDER POWER_NETLIST=FILE)
POWER_RUN ?= $(BUILD)/signoff/lp_power
POWER_NETLIST ?= $(LP_DIR)/final.v
lp-power-split:
	$(PYTHON) scripts/power_split.py $(POWER_RUN) $(POWER_NETLIST) --registers $(POWER_RUN)/registers.tsv

lp-%: lp-copy
	@$(MAKE) --no-print-directory DESIGN_CONFIG=$(LP_CONFIG) $*

# Faster speed grade
# The low-power revision's design with the speed patches of fast/ after the power patches, in a copy of its own
# whose description gives clk_core the grade's period; it runs through the block's flow on an outline derived
# from its own cells, with the settings of flow/prs_engine_fast.mk: make fast-TARGET makes TARGET for the grade.
FAST_CONFIG = flow/prs_engine_fast.mk
FAST_DIR = $(BUILD)/prs_engine_fast
FAST_PATCHES ?= $(sort $(wildcard fast/*.patch))
FAST_PATCHED = $(FAST_DIR)/patched
FAST_DESIGN = $(FAST_DIR)/design.json
FAST_PERIOD_NS = 0.6781
.PHONY: fast-copy fast-fab-reset-bench fast-output-mutants

$(FAST_DIR)/copy.key: FORCE
	@scripts/content_key $@ $(BENCH_PATCHES) $(LP_PATCHES) $(FAST_PATCHES) eco/copy.py \
		scripts/derive_copy.py scripts/fast_copy.py scripts/run_lanes.py design.json FAST_PERIOD_NS=$(FAST_PERIOD_NS) \
		$$(git ls-files rtl tb tests model)

$(FAST_DESIGN): $(FAST_DIR)/copy.key
	$(call run_stage,fast_patch,$(PYTHON) eco/copy.py $(FAST_PATCHED) $(FAST_DIR)/patched.json $(BENCH_PATCHES) \
		$(LP_PATCHES) $(FAST_PATCHES))
	$(call run_stage,fast_copy,$(PYTHON) scripts/fast_copy.py $(FAST_DIR)/patched.json $(FAST_DIR)/copy $@ \
		--top prs_engine_fast --period-ns $(FAST_PERIOD_NS))

$(FAST_DIR)/%: private LOG_DIR = $(FAST_DIR)/logs

fast-copy: $(FAST_DESIGN)

# The fabric reset entry bench on the grade's RTL
fast-fab-reset-bench: $(FAST_DESIGN)
	metal/fab_reset.sh --work $(FAST_DIR)/fab_reset $(FAST_DESIGN)

# Mutants of the grade's output stage against every run of the locked testbench
fast-output-mutants: $(FAST_DESIGN)
	$(PYTHON) scripts/output_mutants.py $(FAST_DESIGN) $(FAST_DIR)/output_mutants

fast-%: fast-copy
	@$(MAKE) --no-print-directory DESIGN_CONFIG=$(FAST_CONFIG) $*

# Derivative with wide banks
# The low-power revision's design with the bank patches of wide/ after the power patches, in a copy of its own whose
# description names the wide SRAM; it runs through the block's flow on four banks and an outline derived from its
# own cells, with the settings of flow/prs_engine_wide.mk: make wide-TARGET makes TARGET for the derivative.
# WIDE_FAULT_PATCHES follow the bank patches, for the sign-off's faults in the derivative's own RTL.
WIDE_CONFIG = flow/prs_engine_wide.mk
WIDE_DIR = $(BUILD)/prs_engine_wide
WIDE_PATCHES ?= $(sort $(wildcard wide/*.patch))
WIDE_FAULT_PATCHES ?=
WIDE_PATCHED = $(WIDE_DIR)/patched
WIDE_DESIGN = $(WIDE_DIR)/design.json
WIDE_MACRO = fakeram_256x128
WIDE_MODEL = wide/models/$(WIDE_MACRO).sv
.PHONY: wide-copy wide-fab-reset-bench

$(WIDE_DIR)/copy.key: FORCE
	@scripts/content_key $@ $(BENCH_PATCHES) $(LP_PATCHES) $(WIDE_PATCHES) $(WIDE_FAULT_PATCHES) \
		eco/copy.py scripts/derive_copy.py scripts/wide_copy.py scripts/run_lanes.py design.json WIDE_MACRO=$(WIDE_MACRO) \
		$$(git ls-files rtl tb tests model)

$(WIDE_DESIGN): $(WIDE_DIR)/copy.key
	$(call run_stage,wide_patch,$(PYTHON) eco/copy.py $(WIDE_PATCHED) $(WIDE_DIR)/patched.json $(BENCH_PATCHES) \
		$(LP_PATCHES) $(WIDE_PATCHES) $(WIDE_FAULT_PATCHES))
	$(call run_stage,wide_copy,$(PYTHON) scripts/wide_copy.py $(WIDE_DIR)/patched.json $(WIDE_DIR)/copy $@ \
		--top prs_engine_wide --macro $(WIDE_MACRO) --config $(WIDE_CONFIG) --sdc constraints/prs_engine_wide_func.sdc)

$(WIDE_DIR)/%: private LOG_DIR = $(WIDE_DIR)/logs

wide-copy: $(WIDE_DESIGN)

# The fabric reset entry bench on the derivative's RTL
wide-fab-reset-bench: $(WIDE_DESIGN)
	BANK_MODEL=$(WIDE_MODEL) metal/fab_reset.sh --work $(WIDE_DIR)/fab_reset $(WIDE_DESIGN)

# The derivative's own benches: every changed unit in Verilator and the four-state simulator, the map and schedule
# check with its two faults, and the testbench's short runs at one, three and four lanes
.PHONY: wide-unit-benches wide-schedule wide-lanes wide-lemmas
wide-unit-benches: $(WIDE_DESIGN)
	wide/unit/transform/run.sh $(WIDE_DIR)/copy/rtl
	wide/unit/transform/run.sh -s "$(UNIT_SIM)" $(WIDE_DIR)/copy/rtl
	python3 wide/unit/front/run_units.py $(WIDE_DIR)/copy/rtl
	wide/unit/top/run.sh $(WIDE_DIR)/copy/rtl

wide-schedule:
	python3 scripts/wide_schedule.py
	wide/tests/test_wide_schedule.sh

wide-lanes: $(WIDE_DESIGN)
	python3 scripts/wide_lanes.py $(WIDE_DIR)/patched.json

# The search lemmas, the derivative's own and the locked ones, proved on the derivative's search
wide-lemmas: $(WIDE_DESIGN)
	python3 wide/formal/prove_lemmas.py --rtl $(WIDE_DIR)/copy/rtl --work $(WIDE_DIR)/lemmas

wide-%: wide-copy
	@$(MAKE) --no-print-directory DESIGN_CONFIG=$(WIDE_CONFIG) $*

# Area-recovery revision
# The low-power revision's design with the area patches of compact/ after the power patches, in a copy of its own; it
# runs through the block's flow on an outline derived from its own cells at the RTL freeze, with the settings of
# flow/prs_engine_compact.mk: make compact-TARGET makes TARGET for the revision. COMPACT_FAULT_PATCHES follow the area
# patches, for the sign-off's faults in the revision's own RTL.
COMPACT_CONFIG = flow/prs_engine_compact.mk
COMPACT_DIR = $(BUILD)/prs_engine_compact
COMPACT_PATCHES ?= $(sort $(wildcard compact/*.patch))
COMPACT_FAULT_PATCHES ?=
COMPACT_PATCHED = $(COMPACT_DIR)/patched
COMPACT_DESIGN = $(COMPACT_DIR)/design.json
.PHONY: compact-copy compact-fab-reset-bench

$(COMPACT_DIR)/copy.key: FORCE
	@scripts/content_key $@ $(BENCH_PATCHES) $(LP_PATCHES) $(COMPACT_PATCHES) $(COMPACT_FAULT_PATCHES) \
		eco/copy.py scripts/derive_copy.py scripts/run_lanes.py design.json $$(git ls-files rtl tb tests model)

$(COMPACT_DESIGN): $(COMPACT_DIR)/copy.key
	$(call run_stage,compact_patch,$(PYTHON) eco/copy.py $(COMPACT_PATCHED) $(COMPACT_DIR)/patched.json $(BENCH_PATCHES) \
		$(LP_PATCHES) $(COMPACT_PATCHES) $(COMPACT_FAULT_PATCHES))
	$(call run_stage,compact_copy,$(PYTHON) scripts/derive_copy.py $(COMPACT_DIR)/patched.json $(COMPACT_DIR)/copy $@ \
		--top prs_engine_compact --lanes 2)

$(COMPACT_DIR)/%: private LOG_DIR = $(COMPACT_DIR)/logs

compact-copy: $(COMPACT_DESIGN)

# The fabric reset entry bench on the revision's RTL
compact-fab-reset-bench: $(COMPACT_DESIGN)
	metal/fab_reset.sh --work $(COMPACT_DIR)/fab_reset $(COMPACT_DESIGN)

# The revision's own benches: the folded sine table against its generator, the sine table bench in Verilator and
# the four-state simulator on the revision's copy and on the low-power revision's, whose table is not folded, the
# copy's front-end benches in both, and the testbench's short runs at one, three and four lanes
.PHONY: compact-unit-benches compact-lanes
compact-unit-benches: $(COMPACT_DESIGN) $(LP_DESIGN)
	compact/tests/test_sine_table.sh
	compact/unit/sincos/run.sh $(COMPACT_DIR)/copy/rtl
	compact/unit/sincos/run.sh -s "$(UNIT_SIM)" $(COMPACT_DIR)/copy/rtl
	compact/unit/sincos/run.sh $(LP_DIR)/copy/rtl
	compact/unit/sincos/run.sh -s "$(UNIT_SIM)" $(LP_DIR)/copy/rtl
	python3 $(COMPACT_DIR)/copy/tb/unit/front/run_units.py --build $(COMPACT_DIR)/unit_front sincos offset_estimator derotator
	python3 $(COMPACT_DIR)/copy/tb/unit/front/run_units.py -s "$(UNIT_SIM)" --build $(COMPACT_DIR)/unit_front_four_state \
		sincos offset_estimator derotator

compact-lanes: $(COMPACT_DESIGN)
	python3 compact/lanes.py $(COMPACT_DIR)/patched.json

# Unit rate of the area-recovery revision against the low-power revision's, on the hop plan with the most shared
# tones and on the workload; COMPACT_RATE_FLAGS='-s "$(UNIT_SIM)"' runs it in the four-state simulator on one thread
COMPACT_RATE_FLAGS ?=
.PHONY: compact-rate
compact-rate: $(LP_DESIGN) $(COMPACT_DESIGN)
	$(PYTHON) compact/rate/run_rate.py $(COMPACT_RATE_FLAGS) --reference $(LP_DESIGN) --work $(BUILD)/compact_rate \
		$(COMPACT_DESIGN)

compact-%: compact-copy
	@$(MAKE) --no-print-directory DESIGN_CONFIG=$(COMPACT_CONFIG) $*

# Digests of the released levels' final DEF and netlist
# Every level is compared byte for byte with runs/layout_digests.txt. After a deliberate change of a level's
# inputs or of the router, make layout-digests-write on a clean build writes the list anew.
LAYOUT_DIGESTS = $(PYTHON) scripts/layout_digests.py
.PHONY: layout-digests layout-digests-write

layout-digests:
	$(LAYOUT_DIGESTS) check --build $(BUILD)

layout-digests-write:
	$(LAYOUT_DIGESTS) write --build $(BUILD)

# Reference model checks, and the committed cases against a fresh run of their generator
model-check:
	python3 model/check_model.py

cases-check:
	python3 model/make_cases.py
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

# Model checks on a copy of the tree with the estimator change's bench additions
eco-model-check:
	eco/run.sh --model-only $(BUILD)/eco

# The same copy's model checks, estimator unit benches and testbench at one and two lanes
eco-check:
	eco/run.sh --lanes "1 2" $(BUILD)/eco

# Unit benches of the RTL
unit-benches:
	tb/unit/transform/run.sh
	python3 tb/unit/front/run_units.py
	tb/unit/top/run.sh
	tb/unit/fabric/run

# Unit benches in the four-state simulator, one target a runner so that make -j can run them side by side
UNIT_FOUR_STATE = unit-four-state-transform unit-four-state-front unit-four-state-top unit-four-state-fabric
.PHONY: $(UNIT_FOUR_STATE)
unit-benches-four-state: $(UNIT_FOUR_STATE)

unit-four-state-transform:
	tb/unit/transform/run.sh -s "$(UNIT_SIM)"

unit-four-state-front:
	python3 tb/unit/front/run_units.py -s "$(UNIT_SIM)"

unit-four-state-top:
	tb/unit/top/run.sh -s "$(UNIT_SIM)"

unit-four-state-fabric:
	tb/unit/fabric/run -s "$(UNIT_SIM)"

# Testbench runs in the four-state simulator
bench-four-state:
	tb/run_bench.sh -s "$(BENCH_SIM)"

# Testbench at one, three and four lanes
lanes:
	python3 scripts/run_lanes.py 1 3 4

# Mutant proofs under proved input bounds (meas_index_clamp, report_ack_reset), about 3 min on 4 threads of an idle
# machine; report_ack_reset took 776 s on a loaded one, so each proof gets 1,500 s
.PHONY: mutant-bounds
mutant-bounds:
	python3 scripts/assumed_proof.py --timeout 1500 --jobs 4

# Bench, coverage and mutants of the sign-off command
bench-function:
	signoff run signoff/$(DESIGN_NAME).toml --only lock,design,bench,coverage,mutants -j 8 --out $(BUILD)/signoff/function

early: $(RESULT_DIR)/scan_stitch.odb
	@echo "flow: early sign-off on $(RESULT_DIR)/scan_stitch.def"
	signoff run signoff/$(DESIGN_NAME).toml --early $(RESULT_DIR)/scan_stitch.def

equiv: $(RESULT_DIR)/scan_stitch.odb
	$(call run_stage,equiv,tools/equiv.sh)

# The same proof for the routed netlist
equiv-final: $(RESULT_DIR)/final.def
	$(call run_stage,equiv_final,EQUIV_NETLIST=$(RESULT_DIR)/final.v tools/equiv.sh)

ci-flow: check-place check-floorplan equiv early

# Everything that continuous integration runs
# Steps joined by + run side by side, each flow at its own pinned thread count, so that their results repeat.
CI_STEPS = model-check cases-check eco-check+lanes+metal-bench unit-benches unit-benches-four-state four-state \
	bench-four-state handshake-bench+handshake-four-state bench-function+ci-flow check-place-targets \
	scan-shift-four-state-stitched \
	x4-handshake-bench+lp-handshake-bench+fast-handshake-bench+wide-handshake-bench+compact-handshake-bench \
	x4-ci-flow+lp-ci-flow+fast-ci-flow+wide-ci-flow+compact-ci-flow x4-check-place-targets lp-fab-reset-bench lp-check-place-targets \
	lp-gate-enables fast-fab-reset-bench fast-check-place-targets fast-gate-enables wide-fab-reset-bench \
	wide-check-place-targets wide-gate-enables wide-schedule+wide-unit-benches compact-fab-reset-bench \
	compact-check-place-targets compact-gate-enables compact-unit-benches+compact-rate

# Run every step even after a failure, so one run lists them all, and fail after the summary
ci:
	@run=0; passed=""; failed=""; \
	for step in $(CI_STEPS); do \
		run=$$((run + 1)); start=$$(date +%s); targets=$$(echo $$step | tr + ' '); \
		echo "ci: $$step started"; \
		if $(MAKE) --no-print-directory --output-sync=recurse -j $$(echo $$targets | wc -w) $$targets; then \
			passed="$$passed $$step"; echo "ci: $$step passed after $$(( $$(date +%s) - start )) s"; \
		else \
			failed="$$failed $$step"; echo "ci: $$step FAILED after $$(( $$(date +%s) - start )) s"; \
		fi; \
	done; \
	count=$$(echo $$passed | wc -w); \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; fi; \
	echo "ci: $$count of $$run steps passed:$${passed:- none}"; \
	[ -z "$$failed" ] && [ $$run -gt 0 ]

check-place-targets: $(RESULT_DIR)/scan_stitch.odb
	$(PYTHON) scripts/check_targets.py utilization

clean:
	rm -rf $(RESULT_DIR)

FORCE:
