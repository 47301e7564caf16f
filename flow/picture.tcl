# PRS engine layout picture

source flow/libraries.tcl
read_def $::env(PICTURE_DEF)

# Draw cells, banks and pins without the supply grid
set options {}
foreach layer {M5 M6 M7 M8 M9 V5 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
