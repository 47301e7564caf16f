include = "signoff/prs_engine.limits.toml"
design = "build/prs_engine_eco/design.json"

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
# The netlist is the patched copy's, synthesized with the released script.
[files]
synth = "build/prs_engine_eco/synth/prs_engine.v"
def = "build/prs_engine_eco/final.def"
gds = "build/prs_engine_eco/final.gds"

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
modes = ["func"]
reason = "the core reset is asynchronous at the pin and enters the core through reset_sync"

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "u_core_reset.second_stage"]
reason = "each domain's reset reaches the other through a two-stage sync_cell in both crossings"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hop_count", "u_regs.hop_start", "u_regs.hop_length", "u_regs.gain", "u_regs.noise_start", "u_regs.noise_log2", "u_regs.k_noise", "u_regs.k_peak", "u_regs.ir_enable"]
reason = "configuration fields are held by the bus's ERROR rule while a request is open and copied three core cycles after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cal_loop.state_center", "u_cal_loop.state_phase", "u_cal_loop.state_slope", "u_ingest.failed", "u_search.first_index", "u_search.first_power", "u_search.neighbour", "u_search.noise", "u_search.occasion", "u_search.peak_index", "u_search.peak_power", "u_search.status", "u_transform.u_control.transform_cycles"]
to = ["u_regs.report"]
reason = "report fields are held from the core's request until the acknowledge returns, and the fabric copies them on the capture pulse from the synchronized request"

# The released layout as the start
# Only the cones of the changed registers were taken in, with every other cell locked in place. The cells under
# except are those that the change removed (removed.txt of the change's build folder); a new patch renews the list.
[frozen]
start = "build/prs_engine/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = [
    "_057217_", "_057218_", "_057219_", "_057220_", "_057221_", "_057222_", "_057223_", "_057224_", "_057225_",
    "_057226_", "_057523_", "_057524_", "_057525_", "_057526_", "_057527_", "_057528_", "_057529_", "_057530_",
    "_057531_", "_057532_", "_057533_", "_057826_", "_057827_", "_057828_", "_057829_", "_057830_", "_058003_",
    "_058004_", "_058086_", "_058087_", "_058088_", "_058089_", "_058407_", "_058408_", "_058409_", "_058410_",
    "_058411_", "_058412_", "_058413_", "_058414_", "_058415_", "_058416_", "_058417_", "_058418_", "_058419_",
    "_058420_", "_058421_", "_058422_", "_058423_", "_058424_", "_058425_", "_058426_", "_058427_", "_058574_",
    "_058575_", "_058576_", "_058577_", "_058578_", "_058579_", "_058580_", "_058581_", "_058582_", "_058583_",
    "_058584_", "_058585_", "_058586_", "_058587_", "_058588_", "_058589_", "_058590_", "_058591_", "_058592_",
    "_058593_", "_058594_", "_058611_", "_058612_", "_058613_", "_058614_", "_058621_", "_058622_", "_058623_",
    "_058624_", "_058625_", "_058626_", "_058627_", "_059186_", "_059292_", "_059293_", "_059294_", "_059295_",
    "_059296_", "_059297_", "_059299_", "_059300_", "_059508_", "_059618_", "_068976_", "_068977_", "_068978_",
    "_068979_", "_068980_", "_068981_", "_068982_", "_068983_", "_068984_", "_068985_", "_068986_", "_068987_",
    "_068988_", "_069146_", "_069147_", "_069148_", "_069149_", "_069150_", "_069151_", "_069152_", "_069153_",
    "_069154_", "_069155_", "_071128_", "_071149_", "_071150_", "_071152_", "_075129_", "_075130_", "_079966_",
    "_079967_", "_081703_", "_081815_", "_081816_", "_081817_", "_090689_", "_090690_", "_090691_", "_090692_",
    "_090693_", "_090694_", "_090695_", "_090697_", "_090698_", "_090699_", "_090700_", "_090848_", "_090849_",
    "_090850_", "_093217_", "_093223_", "_093226_", "_093931_", "_093932_", "_093933_", "_093934_", "_093935_",
    "_093936_", "_093937_", "_093938_", "_093939_", "_093940_", "_093941_", "_093942_", "_093943_", "_094149_",
    "_094150_", "_094151_", "_094152_", "_094153_", "_094154_", "_094174_", "_094175_", "_094176_", "_094177_",
    "_094178_", "_094179_", "_094180_", "_094181_", "_094182_", "_094183_", "_094184_", "_094185_", "_094186_",
    "_094187_", "_094188_", "_094189_", "_094190_", "_094191_", "_094192_", "_094204_", "_094205_", "_094206_",
    "_094207_", "_094208_", "_094209_", "_094210_", "_094211_", "_094212_", "_094213_", "_094253_", "_094254_",
    "_094270_", "_094271_", "_095133_", "_095134_", "_095142_", "_095143_", "_095217_", "_095341_", "_095343_",
    "_095344_", "_095345_", "_095346_", "_095644_", "_095645_", "_095646_", "_095647_", "_095648_", "_095649_",
    "_095650_", "_095651_", "_095652_", "_095653_", "_095654_", "_095655_", "_095656_", "_095714_", "_095715_"
]
reason = "these gates and buffers formed the released cones of the changed registers q_real and pair_second, and drove nothing once the new cones took over their data pins, so they were removed"

# Bounds of the change, derived from the two synthesized netlists (runs/eco_1.1.rst)
# 801 new gates and 54 new registers, two chain buffers and an eighth of a scan enable leaf for each register,
# and repair of up to half a buffer a gate
[[goal]]
figure = "cells_added"
max = 1371

# 224 released gates that no other endpoint reads, and a quarter more for the repair's buffers among them
[[goal]]
figure = "cells_removed"
max = 280

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
