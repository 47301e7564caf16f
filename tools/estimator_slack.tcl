# Slack of the estimator's product stages

# Read slow-corner cells as synthesis does
set platform $::env(PLATFORM_DIR)
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# Time the netlist as it stands
read_verilog [lindex $argv 0]
link_design -as_written prs_engine
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# Report the worst endpoint of each register group
foreach group {q_real pair_second rest_real carry_real carry_imag tone_product_a tone_product_b by_factor_real by_factor_imag} {
    puts "== $group"
    report_checks -to [list u_estimator.${group}*] -path_count 1 -format end
}
puts "== design"
report_worst_slack
