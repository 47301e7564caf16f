# PRS engine derivative with wide banks settings

# Design
# The sources are the derivative's copy of the patched design with the power and bank patches, made by make wide-copy.
export DESIGN_NAME = prs_engine_wide
DERIVATIVE_DESIGN = $(BUILD)/$(DESIGN_NAME)/design.json
ifeq ($(wildcard $(DERIVATIVE_DESIGN)),)
$(error $(DERIVATIVE_DESIGN) is missing: make wide-copy writes it)
endif
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DERIVATIVE_DESIGN)"))["files"]))')

# Constraints
# The block's constraints at the block's period, with the banks' derate on the wide SRAM.
export SDC_FILE = constraints/prs_engine_wide_func.sdc
export SHIFT_SDC_FILE = constraints/prs_engine_wide_shift.sdc
export COMMON_SDC_FILE = constraints/prs_engine_wide_common.sdc

# Banks
# Four 256x128 SRAMs in two pairs, one at each end of the north edge, each pair a 20 um channel apart with its
# pins facing the centre.
export BANK_MACRO = fakeram_256x128
export BANK_COUNT = 4
export BANK_PLAN = pairs
export BANK_MODEL = wide/models/fakeram_256x128.sv

# Floorplan
# The block's pin order, and the derivative's own outline: its synthesis at the RTL freeze filled a 3:2 core to 47%,
# which gave a core of 200.880 x 133.920 um and, with the block's margin, a die of 203.040 x 136.080 um. The core is
# set here, so that a change of a few gates cannot move the outline, and the checks hold the derivative to the 47%
# band on it.
export CORE_UTILIZATION = 47
export CORE_ASPECT = 1.5
export CORE_WIDTH = 200.880
export CORE_HEIGHT = 133.920
export PIN_FILE = flow/prs_engine.pins

# Bank clock feeds on the global routes
# The derivative's and the revision's stronger trunk and feed.
export BANK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export BANK_FEED_BUFFERS = BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R

# Transform target
# The bank read to bank write latency is read from the derivative's own transform unit bench.
export TRANSFORM_BENCH = wide/unit/transform/run.sh

# Hand-off views
VIEWS_SOURCE = $(BUILD)/$(DESIGN_NAME)

# Four-state reset runs, the clock gate enable run, the fabric reset entry bench and the routed netlist's equivalence
FOUR_STATE_DESIGN = $(DERIVATIVE_DESIGN)
export FOUR_STATE_WORK = $(BUILD)/$(DESIGN_NAME)/four_state
DERIVATIVE_CHECKS = four-state four-state-netlist handshake-bench gate-enables wide-fab-reset-bench equiv-final wide-unit-benches \
	wide-schedule wide-lanes wide-lemmas
