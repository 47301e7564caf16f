include = "signoff/prs_engine.limits.toml"
design = "design.json"

# The kit's SRAM, eight banks of 256 words of 64 bits
[[macro]]
name = "fakeram_256x64"

# Activity for power from the sustained workload run
[power]
workload = "test=workload"
# Supply feeds at the chip's bumps, written by scripts/bump_sources.py (make bump-sources) from the final DEF.
# The bumps are assumed at 50 um for each rail, the rails staggered by half a pitch, with 16 um pads, so each
# pad feeds the three M9 straps of its rail under it and the grid carries the current between bumps.
sources.VDD = [["M9", 43.580, 17.770], ["M9", 43.580, 67.770], ["M9", 43.580, 117.770], ["M9", 48.980, 17.770], ["M9", 48.980, 67.770], ["M9", 48.980, 117.770], ["M9", 54.380, 17.770], ["M9", 54.380, 67.770], ["M9", 54.380, 117.770], ["M9", 97.580, 17.770], ["M9", 97.580, 67.770], ["M9", 97.580, 117.770], ["M9", 102.980, 17.770], ["M9", 102.980, 67.770], ["M9", 102.980, 117.770], ["M9", 108.380, 17.770], ["M9", 108.380, 67.770], ["M9", 108.380, 117.770], ["M9", 146.180, 17.770], ["M9", 146.180, 67.770], ["M9", 146.180, 117.770], ["M9", 151.580, 17.770], ["M9", 151.580, 67.770], ["M9", 151.580, 117.770], ["M9", 156.980, 17.770], ["M9", 156.980, 67.770], ["M9", 156.980, 117.770]]
sources.VSS = [["M9", 19.280, 42.770], ["M9", 19.280, 92.770], ["M9", 24.680, 42.770], ["M9", 24.680, 92.770], ["M9", 30.080, 42.770], ["M9", 30.080, 92.770], ["M9", 73.280, 42.770], ["M9", 73.280, 92.770], ["M9", 78.680, 42.770], ["M9", 78.680, 92.770], ["M9", 84.080, 42.770], ["M9", 84.080, 92.770], ["M9", 121.880, 42.770], ["M9", 121.880, 92.770], ["M9", 127.280, 42.770], ["M9", 127.280, 92.770], ["M9", 132.680, 42.770], ["M9", 132.680, 92.770], ["M9", 170.480, 42.770], ["M9", 170.480, 92.770], ["M9", 175.880, 42.770], ["M9", 175.880, 92.770], ["M9", 181.280, 42.770], ["M9", 181.280, 92.770]]

# Layout files and modes
[files]
synth = "build/prs_engine/synth/prs_engine.v"
def = "build/prs_engine/final.def"
gds = "build/prs_engine/final.gds"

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

# Faults in the project's own checks
# Commands on the layout take its database as built (make -o), because a patch or build step here changes an input
# of a flow stage, and make would otherwise redo the layout in the copy.
# The four-state run reads every register after reset, so an unknown CTRL enable shows in CTRL and STATUS.
[[fault]]
name = "unreset_enable"
patch = "tests/faults/unreset_enable.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

[[fault]]
name = "unreset_irq"
patch = "tests/faults/unreset_irq.patch"
command = "make four-state"
says = "FOUR-STATE FAIL"

# A dropped flop shows as a count mismatch, and a swapped input as a failed shift
[[fault]]
name = "skip_scan_flop"
build = "python3 tests/faults/scan_netlist.py skip"
command = "make -o build/prs_engine/final.def scan-shift"
says = "SCAN COUNT FAIL: one flop fewer shifted than stitched"
needs = ["build/prs_engine/final.v"]
release = true

[[fault]]
name = "swapped_scan_in"
build = "python3 tests/faults/scan_netlist.py swap"
command = "make -o build/prs_engine/final.def scan-shift"
says = "SCAN FAIL"
needs = ["build/prs_engine/final.v"]
release = true

[[fault]]
name = "slvt_swap"
build = "python3 tests/faults/slvt_swap.py"
command = "make -o build/prs_engine/final.def check-targets"
says = "FAIL slvt:"
needs = ["build/prs_engine/final.v", "build/prs_engine/synth/prs_engine.v", "build/prs_engine/floorplan.def"]
release = true

[[fault]]
name = "transform_bound_5000"
patch = "tests/faults/transform_bound_5000.patch"
command = "make -o build/prs_engine/final.def check-targets"
says = "FAIL transform_lanes1:"
needs = ["build/prs_engine/final.v", "build/prs_engine/synth/prs_engine.v", "build/prs_engine/floorplan.def"]
release = true

[[fault]]
name = "core_utilization_45"
patch = "tests/faults/core_utilization_45.patch"
build = "make floorplan"
command = "make -o build/prs_engine/scan_stitch.odb check-place-targets"
says = "FAIL utilization:"
needs = ["build/prs_engine/synth/prs_engine.v", "build/prs_engine/floorplan.def"]
release = true

[[fault]]
name = "bank_off_edge"
patch = "tests/faults/bank_off_edge.patch"
build = "make place"
command = "make -o build/prs_engine/scan_stitch.odb check-floorplan"
says = "check: FAIL bank 7 is not flush with the east edge"
needs = ["build/prs_engine/synth/prs_engine.v", "build/prs_engine/scan_stitch.odb"]
release = true

[[fault]]
name = "shift_port_typo"
patch = "tests/faults/shift_port_typo.patch"
command = "make -o build/prs_engine/scan_stitch.odb check-place"
says = "check: FAIL constraints:"
needs = ["build/prs_engine/scan_stitch.odb"]
release = true

[[fault]]
name = "bank_clock_detour"
build = "python3 tests/faults/bank_clock_spef.py"
command = "make -o build/prs_engine/final.def check-clocks-final"
says = "check: FAIL bank 3 is clocked"
needs = ["build/prs_engine/final.odb", "build/prs_engine/final.spef"]
release = true

# The fabric reset entry bench
[[extra_bench]]
top = "fab_reset_tb"
files = ["metal/fab_reset_tb.sv"]
plusargs = ["+test=transfers", "+test=report"]

# Without the slave's reset entry, the slave still answers a read at the first edge of a fabric reset.
[[fault]]
name = "slave_reset_registered"
build = "patch -R -p1 < metal/rtl.patch"
command = "make metal-bench"
says = "read at entry"

# The handshake benches: a core reset across the report handshake, and the drop of an occasion with no beat
[[extra_bench]]
top = "handshake_tb"
files = ["tests/benches/handshake_tb.sv"]
defines = ["DUT_MODULE=prs_engine"]
plusargs = ["+test=report_reset", "+test=report_reset_full", "+test=drop", "+test=drop_edge"]

# The search's report fields reset again, so a core reset after the fabric has sampled the request copies zeros.
[[fault]]
name = "report_fields_reset"
patch = "tests/faults/report_fields_reset.patch"
command = "make handshake-bench"
says = "REPORT W0 0000000000000000, the report was"

# The ingest keeps an occasion that has taken no beat, so IDLE stays 0 after ENABLE is cleared.
[[fault]]
name = "first_beat_kept"
patch = "tests/faults/first_beat_kept.patch"
command = "make handshake-bench"
says = "IDLE still 0 9 clk_fab cycles after the write"
