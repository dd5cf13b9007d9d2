# Garcinia-CTX layout picture

set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram7_64x256} {
    read_lef $platform_dir/lef/$master.lef
}
read_def $::env(IMAGE_DEF)

# draw the whole block at 20 pixels a micron
save_image -resolution 0.05 $::env(IMAGE_PNG)
