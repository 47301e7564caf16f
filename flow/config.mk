# PRS engine flow settings

# Design
export DESIGN_NAME = prs_engine
export PLATFORM = asap7
export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
export SDC_FILE = constraints/prs_engine_func.sdc
export SHIFT_SDC_FILE = constraints/prs_engine_shift.sdc
export COMMON_SDC_FILE = constraints/prs_engine_common.sdc

# Run
# Results repeat exactly only at a fixed thread count.
export THREADS = 8

# Banks
# The kit's SRAM of every bank, how many there are and how the floorplan sets them out, and the SRAM's model in the
# project's own simulations. A derivative with other banks sets all four.
export BANK_MACRO = fakeram_256x64
export BANK_COUNT = 8
export BANK_PLAN = ring
export BANK_MODEL = tb/models/fakeram_256x64.sv

# Floorplan
export CORE_UTILIZATION = 47
export CORE_ASPECT = 1.5
export CORE_MARGIN = 1.08

# The outline fixed at the RTL freeze of Release 1.0 from the 47% starting utilization: core 200.07 x 133.38 um,
# die 202.23 x 135.54 um
export CORE_WIDTH = 200.07
export CORE_HEIGHT = 133.38
export MACRO_CHANNEL = 20
export MACRO_ROWS_HALO = 2
export PIN_FILE = flow/prs_engine.pins
export PIN_LAYER = M5
export TAP_DISTANCE = 25

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.62

# Scan
export SCAN_CHAINS = 12
export SCAN_FAB_CHAIN = 11

# Spare cells
# Each group holds what an adder bit, a multiplexer (AO22 with an inverter) and a register need, with gates to spare.
export SPARE_GRID = 6 4
export SPARE_KEEPOUT = 3
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_CELLS = FAx1_ASAP7_75t_R XOR2x2_ASAP7_75t_R XNOR2x2_ASAP7_75t_R AO22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R \
	OAI22x1_ASAP7_75t_R NAND2x2_ASAP7_75t_R NOR2x2_ASAP7_75t_R AND2x2_ASAP7_75t_R OR2x2_ASAP7_75t_R INVx2_ASAP7_75t_R \
	INVx2_ASAP7_75t_R BUFx4_ASAP7_75t_R SDFHx2_ASAP7_75t_R

# Scan enable tree
export SCAN_ENABLE_FANOUT = 16
export SCAN_ENABLE_BUFFERS = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export SCAN_ENABLE_ROOT = BUFx12_ASAP7_75t_R
export SCAN_ENABLE_DELAY = HB4xp67_ASAP7_75t_R
export SCAN_ENABLE_DELAYS = 12
export SCAN_ENABLE_HOLD_MARGIN = 25

# Clock trees
# Clock wires are priced on M5 and the tree is built of LVT buffers, which keep insertion short.
export CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export CTS_ROOT_BUFFER = BUFx24_ASAP7_75t_L
export CTS_MAX_SKEW = 20
export HOLD_SLACK_MARGIN = 10
export DONT_USE_CELLS = DFFHQx4_ASAP7_75t_* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*
export BANK_GATE_CELL = ICGx4_ASAP7_75t_L
export BANK_TRIM_BUFFERS = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_R

# Bank clock feeds on the global routes
# The aim is the middle of the 40 to 80 ps window, because the extracted tree has put the banks from 6 ps nearer
# to 12 ps further ahead of the registers than the global routes' estimate did, depending on the layout.
export BANK_TRUNK_BUFFER = BUFx12_ASAP7_75t_L
export BANK_FEED_BUFFERS = BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_R BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_L \
	HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
export BANK_OFFSET_AIM = 60

# Routing
export ROUTING_ADJUSTMENT = 0.25
export ROUTE_THREADS = 12
# Each threshold has its own fill, since a gap takes the implant of the cells beside it.
export FILL_CELLS = $(foreach vt,L R SL,DECAPx10_ASAP7_75t_$(vt) DECAPx6_ASAP7_75t_$(vt) DECAPx4_ASAP7_75t_$(vt) \
	DECAPx2_ASAP7_75t_$(vt) DECAPx1_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))
