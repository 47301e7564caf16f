# PRS engine low-power revision settings

# Design
# The sources are the revision's copy of the patched design with its power patches, made by make lp-copy.
export DESIGN_NAME = prs_engine_lp
REVISION_DESIGN = $(BUILD)/$(DESIGN_NAME)/design.json
ifeq ($(wildcard $(REVISION_DESIGN)),)
$(error $(REVISION_DESIGN) is missing: make lp-copy writes it)
endif
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVISION_DESIGN)"))["files"]))')

# Floorplan
# The block's outline and pin order, so that the revision drops into the block's place: core 200.07 x 133.38 um,
# die 202.23 x 135.54 um with the block's margin. The clock gates take hold multiplexers out, so the revision may
# fill the outline to less than the block's 47%, never to more.
export CORE_WIDTH = 200.07
export CORE_HEIGHT = 133.38
export PIN_FILE = flow/prs_engine.pins
export UTILIZATION_CEILING = 47

# Bank clock feeds on the global routes
# With the block's trunk and feeds, the global routes put banks 0 and 1 only 43 and 39 ps ahead of the registers
# at the slow corner, and the extracted tree 37 and 33 ps, under the window's 40 ps. The derivative's stronger trunk
# and feed let every bank reach the block's aim.
export BANK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export BANK_FEED_BUFFERS = BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R

# Transform target
# The bank read to bank write count is taken on the level's own transform RTL, whose bank network holds clock gates.
export TRANSFORM_BENCH = lp/unit/transform/run.sh

# Hand-off views
# They are written from the revision's own layout.
VIEWS_SOURCE = $(BUILD)/$(DESIGN_NAME)

# Four-state reset runs, the fabric reset entry bench and the routed netlist's equivalence
# The block's run reads rtl/, so the revision names its own copy, and its routed netlist gets the same run.
FOUR_STATE_DESIGN = $(REVISION_DESIGN)
export FOUR_STATE_WORK = $(BUILD)/$(DESIGN_NAME)/four_state
DERIVATIVE_CHECKS = four-state four-state-netlist handshake-bench gate-enables lp-fab-reset-bench equiv-final
