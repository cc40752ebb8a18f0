source [file dirname [info script]]/settings.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeregfile_32x46 fakeram_256x64 fakeram7_256x32 fakeram_256x128 fakeregfile_128x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Supply straps and signal wires hidden, so that macros, cells and the clock trees show
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE_PNG)
