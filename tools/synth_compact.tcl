# Synthesis of the area-recovery revision

# Read settings
set top $::env(TOP)
set out $::env(SYNTH_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
set bank_macro [expr {[info exists ::env(BANK_MACRO)] ? $::env(BANK_MACRO) : "fakeram_256x64"}]

# Read slow-corner cells, LVT first, then RVT and SLVT, banks last
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/$bank_macro.lib

# Read the technology for wire estimates
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/$bank_macro.lef

# Bar cells
# DFFHQx4 has no scan twin, so every flop must map to DFFHQN, which the scan swap turns into SDFH.
# Scan flops come in only with that swap. The smallest drives (xp and x1p) are free here, unlike in the block's
# script: the router reached every pin of them with no violation, and repair still sizes only to the flow's list.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*}

# Keep registers
# The sign-off rtl check pairs registers by name, so none may be joined, dropped or inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# Read the design
read_rtl -top $top {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Synthesize
file mkdir $out/stages
# Search longer for the smaller mapping
synthesize -effort high -stages $out/stages
report_results
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv
write_netlist $out/$top.v
