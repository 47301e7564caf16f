# PRS engine area-recovery revision settings

# Design
# The sources are the revision's copy of the patched design with its power and area patches, made by make compact-copy.
export DESIGN_NAME = prs_engine_compact
REVISION_DESIGN = $(BUILD)/$(DESIGN_NAME)/design.json
ifeq ($(wildcard $(REVISION_DESIGN)),)
$(error $(REVISION_DESIGN) is missing: make compact-copy writes it)
endif
export RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVISION_DESIGN)"))["files"]))')
# The area patch changes an included table, so synthesis is redone when an included file changes.
export SYNTH_INCLUDES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(REVISION_DESIGN)"))["inc"]))')

# Synthesis
# The revision's own script, which frees the smallest drives and searches longer (see the specification's levers).
SYNTH_SCRIPT = tools/synth_compact.tcl

# Floorplan
# The block's pin order, and the revision's own outline: its synthesis at the RTL freeze holds 11,630.4 um2 of cells
# and banks by LEF areas, which at 47% and 3:2 gave a core of 192.672 x 128.520 um and, with the block's margin, a die
# of 194.832 x 130.680 um. The core is set here, so that a change of a few gates cannot move the outline, and the
# checks derive it again from the netlist and hold the revision to the band of 46.5 to 47.1% by LEF areas.
export CORE_UTILIZATION = 47
export CORE_ASPECT = 1.5
export CORE_WIDTH = 192.672
export CORE_HEIGHT = 128.520
export UTILIZATION_BAND = 46.5 47.1
export PIN_FILE = flow/prs_engine.pins

# Port buffers
# Placement buffered ahb_haddr[3] and [4], so buffer_ports passed them by, and setup repair then removed those
# buffers and left the ports on logic. As in the four-lane derivative, such buffers are taken out first.
export PORT_BUFFERS_ANEW = 1

# Bank clock feeds on the global routes
# The low-power revision's and the wide derivative's stronger trunk and feed.
export BANK_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export BANK_FEED_BUFFERS = BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
# On this outline the extracted tree put the east banks 16 to 18 ps further ahead of the registers than the global
# routes did (banks 4 and 5 at 84 ps, over the window's 80), and the west banks within 3 ps. Aiming 8 ps below the
# block's 60 ps lands both sides inside the 40 to 80 ps window.
export BANK_OFFSET_AIM = 52

# Transform target
# The area patches leave the transform as the low-power revision has it, clock gates in the bank network included,
# so the bank read to bank write count is taken with that revision's transform bench on this copy's RTL.
export TRANSFORM_BENCH = lp/unit/transform/run.sh

# Hand-off views
VIEWS_SOURCE = $(BUILD)/$(DESIGN_NAME)

# Four-state reset runs, the clock gate enable run, the fabric reset entry bench and the routed netlist's equivalence
FOUR_STATE_DESIGN = $(REVISION_DESIGN)
export FOUR_STATE_WORK = $(BUILD)/$(DESIGN_NAME)/four_state
DERIVATIVE_CHECKS = four-state four-state-netlist handshake-bench gate-enables compact-fab-reset-bench equiv-final compact-unit-benches \
	compact-lanes compact-rate
