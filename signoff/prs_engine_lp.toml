include = "signoff/prs_engine_lp.limits.toml"
design = "build/prs_engine_lp/design.json"

# The kit's SRAM, eight banks of 256 words of 64 bits
[[macro]]
name = "fakeram_256x64"

# Activity for power from the sustained workload run, which the limits name
[power]
# Supply feeds at the chip's bumps, written by scripts/bump_sources.py (make lp-bump-sources) from the final DEF.
# The bumps are assumed at 50 um for each rail, the rails staggered by half a pitch, with 16 um pads, so each
# pad feeds the three M9 straps of its rail under it and the grid carries the current between bumps.
sources.VDD = [["M9", 43.580, 17.770], ["M9", 43.580, 67.770], ["M9", 43.580, 117.770], ["M9", 48.980, 17.770], ["M9", 48.980, 67.770], ["M9", 48.980, 117.770], ["M9", 54.380, 17.770], ["M9", 54.380, 67.770], ["M9", 54.380, 117.770], ["M9", 97.580, 17.770], ["M9", 97.580, 67.770], ["M9", 97.580, 117.770], ["M9", 102.980, 17.770], ["M9", 102.980, 67.770], ["M9", 102.980, 117.770], ["M9", 108.380, 17.770], ["M9", 108.380, 67.770], ["M9", 108.380, 117.770], ["M9", 146.180, 17.770], ["M9", 146.180, 67.770], ["M9", 146.180, 117.770], ["M9", 151.580, 17.770], ["M9", 151.580, 67.770], ["M9", 151.580, 117.770], ["M9", 156.980, 17.770], ["M9", 156.980, 67.770], ["M9", 156.980, 117.770]]
sources.VSS = [["M9", 19.280, 42.770], ["M9", 19.280, 92.770], ["M9", 24.680, 42.770], ["M9", 24.680, 92.770], ["M9", 30.080, 42.770], ["M9", 30.080, 92.770], ["M9", 73.280, 42.770], ["M9", 73.280, 92.770], ["M9", 78.680, 42.770], ["M9", 78.680, 92.770], ["M9", 84.080, 42.770], ["M9", 84.080, 92.770], ["M9", 121.880, 42.770], ["M9", 121.880, 92.770], ["M9", 127.280, 42.770], ["M9", 127.280, 92.770], ["M9", 132.680, 42.770], ["M9", 132.680, 92.770], ["M9", 170.480, 42.770], ["M9", 170.480, 92.770], ["M9", 175.880, 42.770], ["M9", 175.880, 92.770], ["M9", 181.280, 42.770], ["M9", 181.280, 92.770]]

# Layout files and modes
# The netlist is the revision copy's, synthesized with the block's script.
[files]
synth = "build/prs_engine_lp/synth/prs_engine_lp.v"
def = "build/prs_engine_lp/final.def"
gds = "build/prs_engine_lp/final.gds"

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

# Faults in the revision's own checks
# The block's fault in the RTL is carried through the patches into the revision's copy, which is made again.
[[fault]]
name = "lp_unreset_enable"
patch = "tests/faults/unreset_enable.patch"
build = "make -B lp-copy"
command = "make DESIGN_CONFIG=flow/prs_engine_lp.mk four-state"
says = "FOUR-STATE FAIL"

# The output buffer's valid flag without its reset leaves an entry gate's enable unknown, which the four-state reset
# run does not see.
[[fault]]
name = "lp_unknown_gate_enable"
patch = "lp/faults/unknown_gate_enable.patch"
build = "make -B lp-copy"
command = "make DESIGN_CONFIG=flow/prs_engine_lp.mk gate-enables"
says = "GATE-ENABLES FAIL"

# The routed netlist's run is taken on the layout as built (make -o), so that no stage is redone in the copy.
[[fault]]
name = "lp_unreset_enable_netlist"
build = "python3 scripts/reset_netlist_fault.py build/prs_engine_lp/final.v"
command = "make -o build/prs_engine_lp/final.def DESIGN_CONFIG=flow/prs_engine_lp.mk four-state-netlist"
says = "FOUR-STATE FAIL"
needs = ["build/prs_engine_lp/final.v"]

# A core smaller than the block's holds the revision's cells above the ceiling.
[[fault]]
name = "lp_core_shrunk"
patch = "lp/faults/core_shrunk.patch"
build = "make DESIGN_CONFIG=flow/prs_engine_lp.mk floorplan"
command = "make -o build/prs_engine_lp/scan_stitch.odb DESIGN_CONFIG=flow/prs_engine_lp.mk check-place-targets"
says = "FAIL utilization:"
needs = ["build/prs_engine_lp/synth/prs_engine_lp.v", "build/prs_engine_lp/floorplan.def"]
release = true

# A clock gate whose test enable is tied low stops its registers in shift.
[[fault]]
name = "lp_clock_gate_scan"
build = "python3 lp/faults/clock_gate_scan.py build/prs_engine_lp/final.v"
command = "make -o build/prs_engine_lp/final.def DESIGN_CONFIG=flow/prs_engine_lp.mk scan-shift"
says = "SCAN FAIL"
needs = ["build/prs_engine_lp/final.v"]
release = true

# The handshake benches: a core reset across the report handshake, and the drop of an occasion with no beat
[[extra_bench]]
top = "handshake_tb"
files = ["tests/benches/handshake_tb.sv"]
defines = ["DUT_MODULE=prs_engine_lp"]
plusargs = ["+test=report_reset", "+test=report_reset_full", "+test=drop", "+test=drop_edge"]
