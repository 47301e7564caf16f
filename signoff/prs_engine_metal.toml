# Sign-off of the metal-only change on the layout of the functional change, which is built at commit f15b465 only.
# The RTL of rtl/ holds this change now, and the block gets a layout of its own from it.
include = "signoff/prs_engine.limits.toml"
design = "build/prs_engine_metal/design.json"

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

# Layout files of the change, and the modes
# The netlist is the copy's with both patches, synthesized with the released script.
[files]
synth = "build/prs_engine_metal/synth/prs_engine.v"
def = "build/prs_engine_metal/final.def"
gds = "build/prs_engine_metal/final.gds"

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
from = ["u_cal_loop.state_center", "u_cal_loop.state_phase", "u_cal_loop.state_slope", "u_ingest.failed", "u_search.first_index", "u_search.first_power", "u_search.neighbour", "u_search.noise", "u_search.occasion", "u_search.peak_index", "u_search.peak_power", "u_search.status", "u_transform.u_control.transform_cycles"]
to = ["u_regs.report"]
reason = "report fields are held from the core's request until the acknowledge returns unless a core reset clears them: in this level's RTL a core reset after the fabric has sampled the request lets the fabric copy the cleared words 0 to 4; the fabric copies them on the capture pulse from the synchronized request"

# Release 1.1's routed layout as the start
# The change only connects spare cells by new wires: cells, places, sizes, fill, wells and implants stay as released,
# and so do the wires, vias and fill of the layers listed. The cut wires of the two nets that lost pins stay on
# those layers where they lead nowhere any more.
[frozen]
start = "build/prs_engine_eco/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree", "ports"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change on the spare cells of Release 1.1: two spares are connected and nine nets are wired again below M5"

# A metal-only change adds, removes, moves and resizes no cell
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"

# The fabric reset entry bench, written for this change
[[extra_bench]]
top = "fab_reset_tb"
files = ["metal/fab_reset_tb.sv"]
plusargs = ["+test=transfers", "+test=report"]

# Faults in the project's own tests and checks
# Without the RTL patch the copy is Release 1.1's design, whose slave still answers a read at reset entry.
[[fault]]
name = "slave_reset_registered"
build = "rm metal/rtl.patch"
command = "make metal-bench"
says = "read at entry"

# A pin that the cut nets lose, placed away from its wire, must stop the cut.
[[fault]]
name = "cut_pin_misplaced"
build = "sed -i -E 's/^(gone net533 _071653_\\/B) ([0-9]+)/\\1 1\\2/' build/prs_engine_metal/changes.txt"
command = "python3 metal/wires.py cut build/prs_engine_metal/metal_edit.def build/prs_engine_metal/changes.txt build/prs_engine_metal/fault_cut.def --held M5 M6 M7 M8 M9"
says = "no wire reaches _071653_/B in the released wiring"
needs = ["build/prs_engine_metal/metal_edit.def", "build/prs_engine_metal/changes.txt"]
