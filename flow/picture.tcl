set kit $::env(FLOW_HOME)/platforms/asap7
read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_lef $kit/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# At this scale single cells are below a pixel, so their density is shown as a heat map
# and the power straps are left out.
save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option [list "Heat Maps/Placement Density" true] $::env(PICTURE_PNG)
