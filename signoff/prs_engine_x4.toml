include = "signoff/prs_engine_x4.limits.toml"
design = "build/prs_engine_x4/design.json"

# The kit's SRAM, eight banks of 256 words of 64 bits
[[macro]]
name = "fakeram_256x64"

# Activity for power from the sustained workload run
[power]
workload = "test=workload"
# Supply feeds at the chip's bumps, written by scripts/bump_sources.py (make x4-bump-sources) from the final DEF.
# The bumps are assumed at 50 um for each rail, the rails staggered by half a pitch, with 16 um pads, so each
# pad feeds the M9 straps of its rail under it (three, or two at the west and east ends) and the grid carries the
# current between bumps.
sources.VDD = [["M9", 5.780, 22.765], ["M9", 5.780, 72.765], ["M9", 5.780, 122.765], ["M9", 11.180, 22.765], ["M9", 11.180, 72.765], ["M9", 11.180, 122.765], ["M9", 54.380, 22.765], ["M9", 54.380, 72.765], ["M9", 54.380, 122.765], ["M9", 59.780, 22.765], ["M9", 59.780, 72.765], ["M9", 59.780, 122.765], ["M9", 65.180, 22.765], ["M9", 65.180, 72.765], ["M9", 65.180, 122.765], ["M9", 102.980, 22.765], ["M9", 102.980, 72.765], ["M9", 102.980, 122.765], ["M9", 108.380, 22.765], ["M9", 108.380, 72.765], ["M9", 108.380, 122.765], ["M9", 113.780, 22.765], ["M9", 113.780, 72.765], ["M9", 113.780, 122.765], ["M9", 151.580, 22.765], ["M9", 151.580, 72.765], ["M9", 151.580, 122.765], ["M9", 156.980, 22.765], ["M9", 156.980, 72.765], ["M9", 156.980, 122.765], ["M9", 162.380, 22.765], ["M9", 162.380, 72.765], ["M9", 162.380, 122.765], ["M9", 205.580, 22.765], ["M9", 205.580, 72.765], ["M9", 205.580, 122.765], ["M9", 210.980, 22.765], ["M9", 210.980, 72.765], ["M9", 210.980, 122.765]]
sources.VSS = [["M9", 30.080, 47.765], ["M9", 30.080, 97.765], ["M9", 35.480, 47.765], ["M9", 35.480, 97.765], ["M9", 40.880, 47.765], ["M9", 40.880, 97.765], ["M9", 78.680, 47.765], ["M9", 78.680, 97.765], ["M9", 84.080, 47.765], ["M9", 84.080, 97.765], ["M9", 89.480, 47.765], ["M9", 89.480, 97.765], ["M9", 127.280, 47.765], ["M9", 127.280, 97.765], ["M9", 132.680, 47.765], ["M9", 132.680, 97.765], ["M9", 138.080, 47.765], ["M9", 138.080, 97.765], ["M9", 175.880, 47.765], ["M9", 175.880, 97.765], ["M9", 181.280, 47.765], ["M9", 181.280, 97.765], ["M9", 186.680, 47.765], ["M9", 186.680, 97.765]]

# Layout files and modes
# The netlist is the derivative copy's, synthesized with the block's script.
[files]
synth = "build/prs_engine_x4/synth/prs_engine_x4.v"
def = "build/prs_engine_x4/final.def"
gds = "build/prs_engine_x4/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prs_engine_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prs_engine_shift.sdc"]

# Scan, added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the twelve chains and the scan_en gates on scan_out are added after the floorplan; the RTL ties scan_out low"

# The specification budgets the scan ports in shift mode only; in functional mode they get the stream budget,
# so that the first flop of each chain is timed there too.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.325]
output_ns = [0.0, 0.325]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Inputs that the registers never read
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "AHB-Lite tells an active transfer by htrans[1] alone; htrans[0] only tells a sequential beat from a nonsequential one, which a slave of single word registers treats alike"

[[allow]]
what = "unread_input"
names = ["ahb_hwdata[20]", "ahb_hwdata[21]", "ahb_hwdata[22]", "ahb_hwdata[23]", "ahb_hwdata[24]", "ahb_hwdata[25]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]", "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "no register has a field above bit 19 (NOISE.noise_log2 is the highest), so write data bits 20 to 31 are dropped"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_config_crossing.config_request", "u_config_crossing.config_ack", "u_config_crossing.core_idle", "u_report_crossing.report_request", "u_report_crossing.report_ack"]
reason = "request, acknowledge and idle levels of the two handshakes, each through a two-stage sync_cell"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.first_stage"]
modes = ["func", "shift"]
reason = "the core reset is asynchronous at the pin and enters the core through reset_sync; with scan_en free in the shift mode its capture path into the first stage is live there too"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "u_core_reset.second_stage"]
reason = "each domain's reset reaches the other through a two-stage sync_cell in both crossings"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hop_count", "u_regs.hop_start", "u_regs.hop_length", "u_regs.gain", "u_regs.noise_start", "u_regs.noise_log2", "u_regs.k_noise", "u_regs.k_peak", "u_regs.ir_enable"]
reason = "the core copies the configuration fields at the first clk_core edge of the synchronized request and confirms the copy three edges later; the bus's ERROR rule holds them while a request is open, and a fabric reset, which clears them one clk_fab edge before it drops the request, reaches the core before it confirms, so a copy of cleared fields is never used"

[[crossing]]
scheme = "qualified"
from = ["u_cal_loop.state_center", "u_cal_loop.state_phase", "u_cal_loop.state_slope", "u_search.cycles", "u_search.first_index", "u_search.first_power", "u_search.neighbour", "u_search.noise", "u_search.occasion", "u_search.peak_index", "u_search.peak_power", "u_search.status"]
to = ["u_regs.report"]
reason = "words 0 to 4 are loaded when the search finishes and have no reset, so they hold from the core's request until the acknowledge returns, through a core reset too; the loop states of words 5 to 7 hold unless a core reset clears them, which the interface allows; the fabric copies the report on the capture pulse from the synchronized request"

# Faults in the derivative's own checks
# The block's fault in the RTL is carried through the patches into the derivative's copy, which is made again.
[[fault]]
name = "x4_unreset_enable"
patch = "tests/faults/unreset_enable.patch"
build = "make -B x4-copy"
command = "make DESIGN_CONFIG=flow/prs_engine_x4.mk four-state"
says = "FOUR-STATE FAIL"

# The routed netlist's run is taken on the layout as built (make -o), so that no stage is redone in the copy.
[[fault]]
name = "x4_unreset_enable_netlist"
build = "python3 scripts/reset_netlist_fault.py build/prs_engine_x4/final.v"
command = "make -o build/prs_engine_x4/final.def DESIGN_CONFIG=flow/prs_engine_x4.mk four-state-netlist"
says = "FOUR-STATE FAIL"
needs = ["build/prs_engine_x4/final.v"]

# The handshake benches: a core reset across the report handshake, and the drop of an occasion with no beat
[[extra_bench]]
top = "handshake_tb"
files = ["tests/benches/handshake_tb.sv"]
defines = ["DUT_MODULE=prs_engine_x4"]
plusargs = ["+test=report_reset", "+test=report_reset_full", "+test=drop", "+test=drop_edge"]
