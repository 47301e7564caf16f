# PRS engine four-lane derivative settings

# Design
# The sources are the derivative's copy of the patched design, made by make x4-copy.
export DESIGN_NAME = prs_engine_x4
DERIVATIVE_DESIGN = $(BUILD)/$(DESIGN_NAME)/design.json
ifeq ($(wildcard $(DERIVATIVE_DESIGN)),)
$(error $(DERIVATIVE_DESIGN) is missing: make x4-copy writes it)
endif
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DERIVATIVE_DESIGN)"))["files"]))')

# Floorplan
# The block's pin order and the derivative's locked outline: its first synthesis filled a 3:2 core to 47%, which
# gave a core of 214.974 x 143.370 um and, with the block's margin, a die of 217.134 x 145.530 um. The core is set
# here, not derived again, so that a change of a few gates cannot move the outline.
export CORE_UTILIZATION = 47
export CORE_ASPECT = 1.5
export CORE_WIDTH = 214.974
export CORE_HEIGHT = 143.370
export PIN_FILE = flow/prs_engine.pins

# Bank clock feeds on the global routes
# The derivative's extracted tree put the banks 14 to 16 ps nearer to the registers than the global routes' estimate,
# which left the far banks under the window's floor with the block's trunk and feeds. A stronger trunk and feed let
# every bank reach the block's aim.
export BANK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export BANK_FEED_BUFFERS = BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
export BANK_OFFSET_AIM = 60

# Port buffers
# Placement buffered ahb_haddr[1], so buffer_ports passed it by, and setup repair then removed that buffer and left
# the port on logic. The derivative takes such buffers out before buffer_ports.
export PORT_BUFFERS_ANEW = 1

# Hand-off views
# They are written from the derivative's own layout.
VIEWS_SOURCE = $(BUILD)/$(DESIGN_NAME)

# Four-state reset runs
# The block's run reads rtl/, so the derivative names its own copy, and its routed netlist gets the same run.
FOUR_STATE_DESIGN = $(DERIVATIVE_DESIGN)
export FOUR_STATE_WORK = $(BUILD)/$(DESIGN_NAME)/four_state
DERIVATIVE_CHECKS = four-state four-state-netlist handshake-bench
