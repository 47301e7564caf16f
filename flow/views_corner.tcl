# Libraries of one hand-off corner

# Read the technology, the cells of three thresholds and the banks
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$::env(BANK_MACRO).lef

# Read the cells of the session's corner only
# A view written with several corners loaded takes the slow clock-to-output at the fast corner too.
# The fast corner has two issues of the RVT gates; the one of the other corners is taken.
set view_corner [string toupper $::env(VIEW_CORNER)]
if {$view_corner ni {SS TT FF}} { error "VIEW_CORNER is $::env(VIEW_CORNER), not one of ss, tt, ff" }
foreach vt {LVT RVT SLVT} {
    foreach {group issue} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${view_corner}_nldm_$issue
    }
}

# The banks have one typical view, which serves every corner
read_liberty $platform/lib/NLDM/$::env(BANK_MACRO).lib
set_thread_count $::env(VIEW_THREADS)
