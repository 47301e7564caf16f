# PRS engine faster speed grade settings

# Design
# The sources are the grade's copy of the patched design with the power and speed patches, made by make fast-copy.
export DESIGN_NAME = prs_engine_fast
GRADE_DESIGN = $(BUILD)/$(DESIGN_NAME)/design.json
ifeq ($(wildcard $(GRADE_DESIGN)),)
$(error $(GRADE_DESIGN) is missing: make fast-copy writes it)
endif
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GRADE_DESIGN)"))["files"]))')

# Constraints
# The block's constraints with clk_core and the core-cycle bounds at the grade's 678.1 ps period.
export SDC_FILE = constraints/prs_engine_fast_func.sdc
export SHIFT_SDC_FILE = constraints/prs_engine_fast_shift.sdc
export COMMON_SDC_FILE = constraints/prs_engine_fast_common.sdc

# Floorplan
# The block's pin order, and the grade's own outline: its synthesis at the RTL freeze filled a 3:2 core to 47%,
# which gave a core of 201.258 x 134.190 um and, with the block's margin, a die of 203.418 x 136.350 um. The core
# is set here, so that a change of a few gates cannot move the outline, and the checks hold the grade to the 47%
# band on it.
export CORE_UTILIZATION = 47
export CORE_ASPECT = 1.5
export CORE_WIDTH = 201.258
export CORE_HEIGHT = 134.190
export PIN_FILE = flow/prs_engine.pins

# Bank clock feeds on the global routes
# The derivative's and the revision's stronger trunk and feed.
export BANK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export BANK_FEED_BUFFERS = BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R

# Hold trim at the stream inputs
# Hold repair at the clock tree, the global routes and the routed design stacks buffers on the stream inputs, which
# left the timing models 23 to 33 ps short of the 325 ps input budget at SS. The routed design gives up those that
# its hold slack pays for at both corners (flow/port_hold_trim.tcl).
export PORT_HOLD_TRIM = 1

# Transform target
# The bank read to bank write count is taken on the level's own transform RTL, whose bank network holds clock gates.
export TRANSFORM_BENCH = lp/unit/transform/run.sh

# Hand-off views
VIEWS_SOURCE = $(BUILD)/$(DESIGN_NAME)

# Four-state reset runs, the fabric reset entry bench and the routed netlist's equivalence
FOUR_STATE_DESIGN = $(GRADE_DESIGN)
export FOUR_STATE_WORK = $(BUILD)/$(DESIGN_NAME)/four_state
DERIVATIVE_CHECKS = four-state four-state-netlist handshake-bench gate-enables fast-fab-reset-bench fast-output-mutants equiv-final
