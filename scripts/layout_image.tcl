# Layout picture

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Show cells and macros, without the power grid, 1600 pixels wide unless LAYOUT_IMAGE_WIDTH says otherwise
set width 1600
if {[info exists ::env(LAYOUT_IMAGE_WIDTH)]} {
    set width $::env(LAYOUT_IMAGE_WIDTH)
}
# With LAYOUT_IMAGE_SUPPLY set, show the supply straps on M8 and M9 alone, over the macros' outlines
if {[info exists ::env(LAYOUT_IMAGE_SUPPLY)] && $::env(LAYOUT_IMAGE_SUPPLY)} {
    set options [list -display_option {Nets/Signal false} -display_option {Nets/Clock false}]
    foreach layer {V0 M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 V9 Pad} {
        lappend options -display_option [list Layers/$layer false]
    }
} else {
    set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
}
save_image -width $width {*}$options $::env(LAYOUT_IMAGE)
puts "Wrote $::env(LAYOUT_IMAGE)"
