# Picture of the region that the metal-only change rewired

source flow/libraries.tcl
read_def $::env(PICTURE_DEF)

# Highlight the changed nets over cells and the lower layers
set options {}
foreach layer {M6 M7 M8 M9 V6 V7 V8} {
    lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false} -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false}
set color 0
foreach net $::env(PICTURE_NETS) {
    select -type Net -name $net -highlight [expr {$color % 8}]
    incr color
}
save_image -area $::env(PICTURE_AREA) -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_FILE)
