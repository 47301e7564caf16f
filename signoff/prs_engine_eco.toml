# Sign-off of the functional change on Release 1.0.1's routed layout, which is built at commit f15b465 only.
# The RTL of rtl/ holds this change now, and the block gets a layout of its own from it.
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

# The released layout as the start
# Only the cones of the changed registers were taken in, with every other cell locked in place. The cells under
# except are those that the change removed, as removed.txt of the change's build folder lists them. make
# eco-check-removed compares the two both ways, so a new patch must renew this list.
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
    "_059296_", "_059297_", "_059299_", "_059300_", "_059508_", "_059618_", "_065966_", "_065967_", "_068976_",
    "_068977_", "_068978_", "_068979_", "_068980_", "_068981_", "_068982_", "_068983_", "_068984_", "_068985_",
    "_068986_", "_068987_", "_068988_", "_069146_", "_069147_", "_069148_", "_069149_", "_069150_", "_069151_",
    "_069152_", "_069153_", "_069154_", "_069155_", "_071128_", "_071149_", "_071150_", "_071152_", "_075129_",
    "_075130_", "_077019_", "_077020_", "_077030_", "_077031_", "_077032_", "_077033_", "_077034_", "_077045_",
    "_077055_", "_077062_", "_077065_", "_077066_", "_077067_", "_077068_", "_077069_", "_077070_", "_077071_",
    "_077072_", "_077073_", "_077074_", "_077075_", "_077076_", "_077077_", "_077078_", "_077079_", "_077080_",
    "_077087_", "_077088_", "_077089_", "_077090_", "_077091_", "_077092_", "_077102_", "_077109_", "_077110_",
    "_077111_", "_077112_", "_077113_", "_077114_", "_077115_", "_077116_", "_077117_", "_077118_", "_077119_",
    "_077120_", "_077121_", "_077122_", "_077123_", "_077124_", "_077125_", "_077126_", "_077127_", "_077128_",
    "_077129_", "_077130_", "_077131_", "_077132_", "_077133_", "_077134_", "_077135_", "_077136_", "_077137_",
    "_077138_", "_077139_", "_077140_", "_077141_", "_077142_", "_077143_", "_077144_", "_077145_", "_077146_",
    "_077147_", "_077148_", "_077149_", "_077150_", "_077151_", "_077152_", "_077153_", "_077154_", "_077155_",
    "_077156_", "_077157_", "_077158_", "_077159_", "_077160_", "_077161_", "_077162_", "_077163_", "_077164_",
    "_077165_", "_077166_", "_077167_", "_077168_", "_077170_", "_077173_", "_077174_", "_077175_", "_077176_",
    "_077177_", "_077178_", "_077179_", "_077180_", "_077181_", "_077182_", "_077183_", "_077184_", "_077185_",
    "_077186_", "_077187_", "_077188_", "_077189_", "_077190_", "_077191_", "_077192_", "_077193_", "_077194_",
    "_077195_", "_077196_", "_077197_", "_077198_", "_077199_", "_077200_", "_077201_", "_077202_", "_077203_",
    "_077204_", "_077205_", "_077206_", "_077207_", "_077208_", "_077209_", "_077210_", "_077211_", "_077212_",
    "_077213_", "_077214_", "_077215_", "_077216_", "_077217_", "_077218_", "_077219_", "_077220_", "_077221_",
    "_077222_", "_077223_", "_077224_", "_077225_", "_077226_", "_077227_", "_077228_", "_077229_", "_077230_",
    "_077231_", "_077232_", "_077233_", "_077234_", "_077235_", "_077236_", "_077237_", "_077238_", "_077239_",
    "_077240_", "_077241_", "_077242_", "_077243_", "_077244_", "_077245_", "_077246_", "_077247_", "_077248_",
    "_077249_", "_077250_", "_077251_", "_077252_", "_077253_", "_077254_", "_077255_", "_077256_", "_077257_",
    "_077258_", "_077259_", "_077260_", "_077261_", "_077262_", "_077263_", "_077264_", "_077265_", "_077266_",
    "_077267_", "_077268_", "_077269_", "_077270_", "_077271_", "_077272_", "_077273_", "_077274_", "_077275_",
    "_077276_", "_077277_", "_077278_", "_077279_", "_077280_", "_077281_", "_077282_", "_077283_", "_077284_",
    "_077285_", "_077286_", "_077287_", "_077288_", "_077289_", "_077290_", "_077291_", "_077292_", "_077365_",
    "_077366_", "_077367_", "_077368_", "_077369_", "_077370_", "_077371_", "_077372_", "_077373_", "_077374_",
    "_077375_", "_077376_", "_077377_", "_077378_", "_077379_", "_077380_", "_077381_", "_077382_", "_077383_",
    "_077384_", "_077385_", "_077386_", "_077387_", "_077388_", "_077389_", "_077390_", "_077391_", "_077392_",
    "_077393_", "_077394_", "_077395_", "_077396_", "_077397_", "_077398_", "_077399_", "_077400_", "_077401_",
    "_077402_", "_077403_", "_077404_", "_077405_", "_077406_", "_077407_", "_077408_", "_077409_", "_077410_",
    "_077411_", "_077412_", "_077413_", "_077414_", "_077415_", "_077416_", "_077417_", "_077418_", "_077419_",
    "_077420_", "_077421_", "_077422_", "_077423_", "_077424_", "_077425_", "_077426_", "_077427_", "_077428_",
    "_077429_", "_077430_", "_077431_", "_077432_", "_077433_", "_077434_", "_077435_", "_077436_", "_077437_",
    "_077438_", "_077439_", "_077440_", "_077441_", "_077442_", "_077443_", "_077444_", "_077445_", "_077446_",
    "_077447_", "_077448_", "_077449_", "_077450_", "_077451_", "_077452_", "_077453_", "_077454_", "_077455_",
    "_077456_", "_077457_", "_077458_", "_077459_", "_077460_", "_077461_", "_077462_", "_077463_", "_077464_",
    "_077465_", "_077466_", "_077467_", "_077468_", "_077469_", "_077470_", "_077471_", "_077472_", "_077473_",
    "_077474_", "_077475_", "_077476_", "_077477_", "_077478_", "_077479_", "_077480_", "_077481_", "_077482_",
    "_077483_", "_077484_", "_077485_", "_077486_", "_077487_", "_077488_", "_077489_", "_077490_", "_077491_",
    "_077492_", "_077493_", "_077494_", "_077495_", "_077496_", "_077497_", "_077498_", "_077499_", "_077500_",
    "_077501_", "_077502_", "_077503_", "_077504_", "_077505_", "_077506_", "_077507_", "_077508_", "_077509_",
    "_077510_", "_077511_", "_077512_", "_077513_", "_077514_", "_077515_", "_077516_", "_077517_", "_077518_",
    "_077519_", "_077520_", "_077521_", "_077522_", "_077523_", "_077524_", "_077525_", "_077526_", "_077527_",
    "_077528_", "_077529_", "_077530_", "_077531_", "_077532_", "_077533_", "_077534_", "_077535_", "_077536_",
    "_077537_", "_077538_", "_077539_", "_077540_", "_077541_", "_077542_", "_077543_", "_077544_", "_077545_",
    "_077546_", "_077547_", "_077548_", "_077549_", "_077550_", "_077551_", "_077552_", "_077553_", "_077554_",
    "_077555_", "_077556_", "_077557_", "_077829_", "_077830_", "_078105_", "_078106_", "_078107_", "_078108_",
    "_078116_", "_079966_", "_079967_", "_081703_", "_081815_", "_081816_", "_081817_", "_086986_", "_086987_",
    "_086988_", "_086989_", "_086990_", "_086991_", "_086992_", "_086993_", "_086994_", "_086995_", "_086996_",
    "_086997_", "_086998_", "_086999_", "_087000_", "_087001_", "_087002_", "_087003_", "_087004_", "_087005_",
    "_087006_", "_087007_", "_087008_", "_087009_", "_087010_", "_087011_", "_087012_", "_087013_", "_087014_",
    "_087015_", "_087017_", "_087018_", "_087019_", "_087020_", "_087021_", "_087022_", "_087023_", "_087024_",
    "_087025_", "_087026_", "_087027_", "_087028_", "_087495_", "_087502_", "_087556_", "_090689_", "_090690_",
    "_090691_", "_090692_", "_090693_", "_090694_", "_090695_", "_090697_", "_090698_", "_090699_", "_090700_",
    "_090848_", "_090849_", "_090850_", "_092483_", "_092484_", "_092485_", "_092486_", "_092487_", "_092488_",
    "_092489_", "_092490_", "_092491_", "_092492_", "_093217_", "_093223_", "_093226_", "_093931_", "_093932_",
    "_093933_", "_093934_", "_093935_", "_093936_", "_093937_", "_093938_", "_093939_", "_093940_", "_093941_",
    "_093942_", "_093943_", "_094149_", "_094150_", "_094151_", "_094152_", "_094153_", "_094154_", "_094174_",
    "_094175_", "_094176_", "_094177_", "_094178_", "_094179_", "_094180_", "_094181_", "_094182_", "_094183_",
    "_094184_", "_094185_", "_094186_", "_094187_", "_094188_", "_094189_", "_094190_", "_094191_", "_094192_",
    "_094204_", "_094205_", "_094206_", "_094207_", "_094208_", "_094209_", "_094210_", "_094211_", "_094212_",
    "_094213_", "_094253_", "_094254_", "_094270_", "_094271_", "_094806_", "_094807_", "_094808_", "_094809_",
    "_094810_", "_094811_", "_094812_", "_094813_", "_094814_", "_094815_", "_094816_", "_094849_", "_094850_",
    "_094851_", "_094852_", "_094853_", "_094854_", "_094855_", "_094856_", "_094857_", "_094858_", "_094859_",
    "_094860_", "_094861_", "_094862_", "_094863_", "_094864_", "_094865_", "_094866_", "_094867_", "_094868_",
    "_094869_", "_094870_", "_094871_", "_094872_", "_094873_", "_094874_", "_094875_", "_094876_", "_094877_",
    "_094878_", "_094879_", "_094880_", "_094881_", "_094882_", "_094883_", "_094884_", "_094885_", "_094886_",
    "_094888_", "_094889_", "_094890_", "_094891_", "_094892_", "_095133_", "_095134_", "_095142_", "_095143_",
    "_095217_", "_095341_", "_095343_", "_095344_", "_095345_", "_095346_", "_095644_", "_095645_", "_095646_",
    "_095647_", "_095648_", "_095649_", "_095650_", "_095651_", "_095652_", "_095653_", "_095654_", "_095655_",
    "_095656_", "_095714_", "_095715_", "rebuffer2251", "rebuffer883", "rebuffer900", "rebuffer907", "remap4972",
    "remap4973"
]
reason = "these gates and buffers formed the released cones of q_real, pair_second and real_by_sine, and drove nothing once the new cones took over their data pins, so they were removed"

# Bounds of the change, derived from the two synthesized netlists (runs/eco_1.1.rst)
# 1429 new gates and 54 new registers, two chain buffers and an eighth of a scan enable leaf for each register,
# and repair of up to one buffer a gate
[[goal]]
figure = "cells_added"
max = 3027

# 758 released gates that no other endpoint reads, and a quarter more for the repair's buffers among them
[[goal]]
figure = "cells_removed"
max = 948

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

# Faults in the project's own checks
# The command takes the change's layout as built (make -o), so that make does not redo it in the copy.
[[fault]]
name = "removed_list_short"
patch = "tests/faults/removed_list_short.patch"
command = "make -o build/prs_engine_eco/final.def eco-check-removed"
says = "FAIL removed list: 1 removed cell missing from [frozen] except: rebuffer900"
needs = ["build/prs_engine_eco/removed.txt"]
release = true
