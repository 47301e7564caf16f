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

# Hand-off views
# They are written from the revision's own layout.
VIEWS_SOURCE = $(BUILD)/$(DESIGN_NAME)

# Four-state reset runs and the fabric reset entry bench
# The block's run reads rtl/, so the revision names its own copy, and its routed netlist gets the same run.
FOUR_STATE_DESIGN = $(REVISION_DESIGN)
export FOUR_STATE_WORK = $(BUILD)/$(DESIGN_NAME)/four_state
DERIVATIVE_CHECKS = four-state four-state-netlist
