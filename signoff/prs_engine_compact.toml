include = "signoff/prs_engine_compact.limits.toml"
design = "build/prs_engine_compact/design.json"

# The kit's SRAM, eight banks of 256 words of 64 bits
[[macro]]
name = "fakeram_256x64"

# Activity for power from the sustained workload run, which the limits name
[power]
# Supply feeds at the chip's bumps, written by scripts/bump_sources.py (make compact-bump-sources) from the final DEF.
# The bumps are assumed at 50 um for each rail, the rails staggered by half a pitch, with 16 um pads, so each
# pad feeds the three M9 straps of its rail under it and the grid carries the current between bumps.
sources.VDD = [["M9", 43.580, 15.340], ["M9", 43.580, 65.340], ["M9", 43.580, 115.340], ["M9", 48.980, 15.340], ["M9", 48.980, 65.340], ["M9", 48.980, 115.340], ["M9", 54.380, 15.340], ["M9", 54.380, 65.340], ["M9", 54.380, 115.340], ["M9", 92.180, 15.340], ["M9", 92.180, 65.340], ["M9", 92.180, 115.340], ["M9", 97.580, 15.340], ["M9", 97.580, 65.340], ["M9", 97.580, 115.340], ["M9", 102.980, 15.340], ["M9", 102.980, 65.340], ["M9", 102.980, 115.340], ["M9", 140.780, 15.340], ["M9", 140.780, 65.340], ["M9", 140.780, 115.340], ["M9", 146.180, 15.340], ["M9", 146.180, 65.340], ["M9", 146.180, 115.340], ["M9", 151.580, 15.340], ["M9", 151.580, 65.340], ["M9", 151.580, 115.340]]
sources.VSS = [["M9", 19.280, 40.340], ["M9", 19.280, 90.340], ["M9", 24.680, 40.340], ["M9", 24.680, 90.340], ["M9", 30.080, 40.340], ["M9", 30.080, 90.340], ["M9", 67.880, 40.340], ["M9", 67.880, 90.340], ["M9", 73.280, 40.340], ["M9", 73.280, 90.340], ["M9", 78.680, 40.340], ["M9", 78.680, 90.340], ["M9", 116.480, 40.340], ["M9", 116.480, 90.340], ["M9", 121.880, 40.340], ["M9", 121.880, 90.340], ["M9", 127.280, 40.340], ["M9", 127.280, 90.340], ["M9", 165.080, 40.340], ["M9", 165.080, 90.340], ["M9", 170.480, 40.340], ["M9", 170.480, 90.340], ["M9", 175.880, 40.340], ["M9", 175.880, 90.340]]

# Layout files and modes
# The netlist is the revision copy's, synthesized with the revision's own script.
[files]
synth = "build/prs_engine_compact/synth/prs_engine_compact.v"
def = "build/prs_engine_compact/final.def"
gds = "build/prs_engine_compact/final.gds"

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
name = "compact_unreset_enable"
patch = "tests/faults/unreset_enable.patch"
build = "make -B compact-copy"
command = "make DESIGN_CONFIG=flow/prs_engine_compact.mk four-state"
says = "FOUR-STATE FAIL"

# The output buffer's valid flag without its reset leaves an entry gate's enable unknown, which the four-state reset
# run does not see.
[[fault]]
name = "compact_unknown_gate_enable"
patch = "lp/faults/unknown_gate_enable.patch"
build = "make -B compact-copy"
command = "make DESIGN_CONFIG=flow/prs_engine_compact.mk gate-enables"
says = "GATE-ENABLES FAIL"

# The routed netlist's run is taken on the layout as built (make -o), so that no stage is redone in the copy.
[[fault]]
name = "compact_unreset_enable_netlist"
build = "python3 scripts/reset_netlist_fault.py build/prs_engine_compact/final.v"
command = "make -o build/prs_engine_compact/final.def DESIGN_CONFIG=flow/prs_engine_compact.mk four-state-netlist"
says = "FOUR-STATE FAIL"
needs = ["build/prs_engine_compact/final.v"]

# A core grown by 2% leaves the revision's cells under the band.
[[fault]]
name = "compact_core_grown"
patch = "compact/faults/core_grown.patch"
build = "make DESIGN_CONFIG=flow/prs_engine_compact.mk floorplan"
command = "make -o build/prs_engine_compact/scan_stitch.odb DESIGN_CONFIG=flow/prs_engine_compact.mk check-place-targets"
says = "FAIL utilization:"
needs = ["build/prs_engine_compact/synth/prs_engine_compact.v", "build/prs_engine_compact/floorplan.def"]
release = true

# A core sized from the Liberty areas, whose banks are 114 um2 smaller than by LEF, is not the derived one.
[[fault]]
name = "compact_core_liberty"
patch = "compact/faults/core_liberty.patch"
build = "make DESIGN_CONFIG=flow/prs_engine_compact.mk floorplan"
command = "make -o build/prs_engine_compact/scan_stitch.odb DESIGN_CONFIG=flow/prs_engine_compact.mk check-place-targets"
says = "FAIL derived_core:"
needs = ["build/prs_engine_compact/synth/prs_engine_compact.v", "build/prs_engine_compact/floorplan.def"]
release = true

# A clock gate whose test enable is tied low stops its registers in shift.
[[fault]]
name = "compact_clock_gate_scan"
build = "python3 lp/faults/clock_gate_scan.py build/prs_engine_compact/final.v"
command = "make -o build/prs_engine_compact/final.def DESIGN_CONFIG=flow/prs_engine_compact.mk scan-shift"
says = "SCAN FAIL"
needs = ["build/prs_engine_compact/final.v"]
release = true

# One wrong entry of the folded sine table: the patch of the revision's RTL leaves it, so it follows that patch.
[[fault]]
name = "compact_sine_entry"
build = "make -B compact-copy COMPACT_FAULT_PATCHES=compact/faults/sine_entry.patch"
command = "compact/unit/sincos/run.sh build/prs_engine_compact/copy/rtl"
says = "COMPACT UNIT SINCOS FAIL"

# An estimator that holds each shared tone a third cycle keeps its function but not the revision's rate.
[[fault]]
name = "compact_estimator_slow"
build = "make lp-copy && make -B compact-copy COMPACT_FAULT_PATCHES=compact/faults/estimator_slow.patch"
command = "python3 compact/rate/run_rate.py --reference build/prs_engine_lp/design.json --work build/compact_rate build/prs_engine_compact/design.json"
says = "RATE FAIL"

# The handshake benches: a core reset across the report handshake, and the drop of an occasion with no beat
[[extra_bench]]
top = "handshake_tb"
files = ["tests/benches/handshake_tb.sv"]
defines = ["DUT_MODULE=prs_engine_compact"]
plusargs = ["+test=report_reset", "+test=report_reset_full", "+test=drop", "+test=drop_edge"]
