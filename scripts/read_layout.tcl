# Layout from a database or a DEF

if {[info exists ::env(LAYOUT_DB)]} {
    read_db $::env(LAYOUT_DB)
    return
}
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram7_128x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
