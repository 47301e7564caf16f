# Libraries of the slow and fast corners

# Read the technology, the cells of three thresholds and the banks
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MACRO).lef

# Read both corners
# The fast corner has two issues of the RVT gates; the one of the other corners is taken.
# Setup is repaired at the slow corner and hold at both. The banks have one typical view, which serves both.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_$issue
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/$::env(BANK_MACRO).lib
}
